Runs
====

One row for each run that decided something. Slack in ns at the slow corner
for setup and the fast corner for hold (ideal clocks up to placement),
overflow in gcell edges over the adjusted capacity after global routing, DRC
as the router's count (and the deck's where the whole sign-off ran), area as
standard cells plus macros in um2. The trials of the bank gaps and the egress
3 map give slack and overflow at the routing stage's first global route, where
they were judged. The ECO trials ran on the working tree before commit
``a4310fc``, and their layouts were not kept. The first ECO 2 metal stage
ran on the working tree before commit ``c8dce6c``, and the ECO 2 stage row
is the working build's run of the checks that give the recorded figures.

=========================== =========== =============== ======== ======== ======== ========= ===== ===========
Run                         Commit      Stage reached   WNS      TNS      Hold     Overflow  DRC   Area
=========================== =========== =============== ======== ======== ======== ========= ===== ===========
Synthesis and SLOTS, 48     ``cd146f2`` placement       -0.497   -0.833   -0.672   11,491    n/a   1,765,333
Synthesis and SLOTS, 64     ``b9407a4`` placement       +0.018   0.000    -0.677   5         n/a   1,901,423
Per-lane clock gates        ``4acc834`` placement       -1.290   -6.085   -0.670   3,536     n/a   1,920,704
Map paths split             ``ed2054b`` placement       +0.415   0.000    -0.678   2         n/a   1,938,455
First route to GDS          ``8b3c3ae`` GDS             +0.524   0.000    +0.025   5         0     2,026,504
First whole sign-off run    ``660367e`` SIGNOFF PASS    +0.559   0.000    +0.068   5         0     2,026,504
Wider bank gaps (trial)     ``854e6b0`` placement       +0.554   0.000    -0.672   27        n/a   1,936,506
Wider west column (trial)   ``854e6b0`` placement       -0.085   -0.085   -0.685   97        n/a   1,935,655
Second whole sign-off run   ``3869ca2`` SIGNOFF PASS    +0.559   0.000    +0.068   5         0     2,026,504
In use, after L1 (trial)    ``7bc412c`` final           +0.504   0.000    +0.013   4         n/a   n/a
Wider gaps (trial)          ``a19b05a`` final           +0.307   0.000    -0.093   0         n/a   n/a
Map fence (trial)           ``a19b05a`` placement       n/a      n/a      n/a      16,604    n/a   n/a
South band fence (trial)    ``a19b05a`` global route    n/a      n/a      n/a      225       n/a   n/a
Map seeded east (trial)     ``a19b05a`` final           +0.488   0.000    -0.029   0         n/a   n/a
Gaps, map seeded east       ``a19b05a`` final           +0.587   0.000    -0.020   0         n/a   n/a
Whole sign-off, stopped     ``94a7285`` crossings fail  +0.653   0.000    +0.078   1         n/a   2,038,510
Third whole sign-off run    ``caf102c`` SIGNOFF PASS    +0.653   0.000    +0.078   2         0     2,038,510
Written pin order           ``dc2d2fb`` sign-off timing +0.596   0.000    +0.072   0         0     2,010,225
Fourth whole sign-off run   ``dc2d2fb`` SIGNOFF PASS    +0.596   0.000    +0.072   0         0     2,010,225
Release 1.0 run             ``4d8df95`` SIGNOFF PASS    +0.596   0.000    +0.072   0         0     2,010,225
ECO 1, equal random bits    (trial)     equiv fails     n/a      n/a      n/a      n/a       0     n/a
ECO 1, synthesized names    (trial)     equiv fails     n/a      n/a      n/a      n/a       0     n/a
ECO 1 sign-off run          ``a4310fc`` SIGNOFF PASS    +0.588   0.000    +0.072   3         0     2,032,297
Clean make signoff, 1.1     ``494988c`` checks killed   +0.588   0.000    +0.072   3         0     2,032,297
Release 1.1 run             ``0ed9f8a`` SIGNOFF PASS    +0.588   0.000    +0.072   3         0     2,032,297
Release 2.0 layout          ``eb41582`` SIGNOFF PASS    +0.665   0.000    +0.072   0         0     2,045,417
Trial re-strap to rev. 4    ``eb41582`` 7 checks pass   n/a      n/a      n/a      n/a       0     2,045,417
Release 2.0 run             ``6609b5d`` SIGNOFF PASS    +0.665   0.000    +0.072   0         0     2,045,417
ECO 2, first metal stage    (trial)     19 checks pass  +0.587   0.000    +0.072   n/a       0     2,045,417
ECO 2 metal stage           ``9f3b5ed`` 11 checks pass  +0.665   0.000    +0.072   n/a       0     2,045,417
Run at ``9f3b5ed``          ``9f3b5ed`` SIGNOFF PASS    +0.665   0.000    +0.072   n/a       0     2,045,417
Release 2.1 run             ``c1d3101`` SIGNOFF PASS    +0.665   0.000    +0.072   n/a       0     2,045,417
3.0 RTL, stock tree (trial) (trial)     final           +0.464   0.000    +0.019   4         0     2,112,416
Planned tree, nested gates  (trial)     tree stage      n/a      n/a      n/a      n/a       n/a   n/a
One builder run (trial)     (trial)     final           +0.421   0.000    0.000    2         0     2,096,647
Gates by 16 slots (trial)   (trial)     sign-off timing +0.611   0.000    +0.061   n/a       0     2,084,568
3.0, first whole run        ``0b58d52`` crossings fail  +0.630   0.000    +0.090   6         0     2,098,097
3.0, second whole run       ``fb3dd9d`` SIGNOFF OPEN    +0.630   0.000    +0.090   6         0     2,098,097
Spines of 3 members (trial) (trial)     route stopped   n/a      n/a      n/a      12        n/a   n/a
All gates on spines (trial) (trial)     final           +0.727   0.000    +0.085   n/a       0     n/a
3.0, rebuilt tree, run      ``3eaa436`` SIGNOFF PASS    +0.738   0.000    +0.098   6         0     2,103,402
Repaired RTL, first layout  ``bbd5fb5`` final           +0.468   0.000    +0.066   n/a       0     2,099,993
Sizing mend                 ``512f041`` sign-off timing +0.816   0.000    +0.090   n/a       0     2,102,397
Two-bit counts              ``415ab1c`` route stopped   n/a      n/a      n/a      11        n/a   n/a
Repairs, whole run          ``05e8ec8`` record fails    +0.772   0.000    +0.091   11        0     2,114,611
Repairs, run with record    ``05e8ec8`` SIGNOFF PASS    +0.772   0.000    +0.091   11        0     2,114,611
Repairs, fresh clone run    ``f7922e2`` SIGNOFF PASS    +0.772   0.000    +0.091   11        0     2,114,611
Hold mend, first layout     ``2273b01`` bounds fail     +0.985   0.000    +0.098   8         0     2,100,840
Gate groups of 4 (trial)    (trial)     final           +1.009   0.000    +0.082   15        n/a   2,139,583
Hold mend, run with record  ``bf78a57`` SIGNOFF PASS    +0.964   0.000    +0.094   10        0     2,117,990
Hold mend, fresh clone run  ``32121ff`` SIGNOFF PASS    +0.964   0.000    +0.094   10        0     2,117,990
=========================== =========== =============== ======== ======== ======== ========= ===== ===========

Records
-------

- *Synthesis count and the choice of SLOTS*: the instance counts at 48 and 64
  slots, and why 64.
- *Placement: the map paths at 140 MHz*: the map read-back, lookup and
  register decode paths and their fixes.
- *First route to GDS*: clock trees, routing and the causes met on the way.
- *First whole sign-off run*: every check of the sign-off on the routed
  layout, and the figures that ``runs/signoff.csv`` records.
- *Floorplan: where the spare width goes*: two trials that move the east
  column's spare width into the bank gaps or the west column, and why the
  floorplan in use was kept.
- *ECO 2: forced idle in metal*: the metal stage of release 2.1 on the spare
  cells of 2.0, its first run and review, the sign-off, what
  ``cells_removed`` counts, the fault of the project's IR run, the checks and
  the table against 2.0.
- *Power and IR drop of the three workloads*: full traffic, BIST and scan
  shift on the final netlist, the peak, and the drop at 1.25 times each.
- *Second whole sign-off run*: the run after RTL freeze, with the BIST window,
  coverage in CI and the gates-open check of the TAP run.
- *Floorplan: the bank gaps and the egress 3 map*: why the egress 3 map
  overflowed the eastern gap's mouth, the fences and seeds tried, and why the
  spare width now goes into the bank gaps.
- *Third whole sign-off run*: the run of the layout that the README
  describes, after the core reset change of L1 and the new floorplan, and the
  stopped run whose scan chain fed a lockup latch from a synchronizer.
- *Closure: worst paths of the final layout*: the worst setup and hold path of
  each mode, the worst endpoints by path class, and what limits the design.
- *Floorplan: the written pin order*: every pin placed from the pin order,
  chains stitched as loops over strips, and what moved at global route and
  sign-off.
- *Fourth whole sign-off run*: the run of the layout with the written pin
  order, made by ``make signoff`` in a clean checkout, and the figures that
  ``runs/signoff.csv`` records.
- *BIST and TAP on the final netlist*: the hand-off results of BIST, the
  TAP and scan on the routed netlist, without delays and with the layout's
  delays at the slow and fast corners, and the copies that must fail.
- *Hand-off views and their read-back*: the hand-off package, the block read
  back as a macro in a small top, and its timing model against the routed
  netlist.
- *Release 1.0 run*: ``make signoff`` in a clean checkout of the release
  commit, every check line, the project's checks, and the figures against
  the README.
- *ECO 1: BIST failure diagnosis*: the ECO stage on the routed 1.0 layout, the
  faults of its first trials, the figures before and after, and the ECO
  configuration's whole sign-off run.
- *Release 1.1 run*: ``make signoff`` in a clean checkout of the release
  commit, both configurations' whole runs and release bars, the project's
  checks on the ECO layout, and the figures against the README.
- *Release 2.0: the next base layers*: the fold, the revision straps and the
  spare clusters, the flow and the whole sign-off run of the 2.0 layout, the
  project's checks on it, the trial metal change to revision 4 and its bad
  copy, and the figures against 1.1.
- *Release 2.0 run*: ``make signoff`` in a clean checkout of the release
  commit, the whole run and release bars, the trial's checks, the project's
  checks, and the figures against the README.
- *Release 2.1 run*: ``make signoff`` in a clean checkout of the release
  commit of 2.1, both configurations' whole runs and release bars, the
  project's checks on both layouts, the layouts' comparison, the inputs'
  hashes and the figures against the README.
- *Power of release 2.1 by unit*: the power of the 2.1 layout by group,
  unit, clock level, gate and bus in three workloads, before any change for
  power.
- *Release 3.0: power recovery*: the 3.0 layout against 2.1, power by group
  and unit, the planned and built ``clk`` tree and its four attempts, timing,
  area, buses, the sign-off runs and the project's checks, and what failed.
- *Release 3.0: repairs of the BIST hold and the AXI reset*: the two faults,
  the tests that fail before the repairs and pass after them, the sizing
  stage's setup mend and the route stage's limit, the whole sign-off run and
  the project's checks on the repaired layout against the earlier 3.0
  layout, and what was not run.
- *Release 3.0: the BIST hold and reference restarts*: the fault that a
  reference restart after a BIST run exposed, why one whole page is not
  enough, the test that fails before the mend, the first layout and its
  spread, the clock plan's gate copies, the whole sign-off run and the
  project's checks on the new layout.
- *Releases of tsf_slice*: the targets table of release 2.0 with the run
  behind each figure, what release 2.0 changed, closed and left open, and the
  RTL freeze.
