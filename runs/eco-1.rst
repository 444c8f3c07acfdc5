ECO 1: BIST failure diagnosis
=============================

Release 1.1 adds the BIST failure diagnosis (*Interface of tsf_slice*, section
*Failure diagnosis*) as a functional ECO on the routed layout of release 1.0.
The 1.0 RTL, constraints and flow scripts are unchanged, and the 1.0 build
that the ECO starts from gave the release's final DEF byte for byte. The ECO's
RTL, model and bench changes are ``eco/diagnosis.patch``, and the stage is
``flow/eco.tcl`` (*ECO 1: BIST failure diagnosis* in the design plan). The
figures below come from the ECO layout that ``make eco-final`` builds from
commit ``a4310fc`` on (the ECO stage has not changed since), and from its whole
sign-off run, ``signoff run signoff/tsf_slice_eco1.toml --record``, which ended
in SIGNOFF PASS.

The stage
---------

The cone comparison found 105 changed registers and 142 added ones, and no
removed one. The changed registers are the 32 bits of the register file's
answer, 29 of its held read value, its error bit, 31 bits of the TAP's shift
register, and the 12 comparator fail bits, whose new cone reads the bit
encoder's difference word::

   eco_cones: registers: 105 changed, 142 added, 0 removed
   eco_cones: 1729 gates copied, plan in build/eco1/flow/eco_plan.txt
   eco: 142 registers and 1729 gates added
   eco: 817 gates removed that drive nothing
   eco: 166 inputs moved to the nearest net of their buffer tree
   eco_scan: lengths with the new flops 556 556 561 576 609 581 575 556 561 570 557 556 556 556 555 555
   eco_scan: 478 flops moved across strip boundaries, lengths after 565 565 565 565 565 565 565 565 565 565 565 565 564 564 564 564
   eco_scan: 10 buffers removed from old scan paths
   eco: 3871 nets to route again
   eco: the router leaves 0 violations
   eco_scan: 16 chains of 564 to 565 flops written to build/eco1/flow/eco.chains

The new flops joined existing ``clk`` leaves where one within 100 um had room,
and 21 new leaf buffers, each on the parent net of a nearby leaf, took the
rest. Repair added 339 buffers against slew and fanout, 61 for setup and 89
hold buffers, all on new or changed nets, with every 1.0 cell locked and
don't-touch, and 485 of them stand in the final layout. Global routing left 3
gcell edges over the adjusted capacity, each with free tracks, and detailed
routing left no violation. The stage takes about 100 s on 8 threads.

The picture marks the new cells: the copied gates (green) beside the
comparators in the channels and beside the engine, the diagnosis flops and
the leaf buffers. 385 of them were legalized more than 50 um from their
module's place, because the south band and the channels around the engine
are full.

.. image:: eco-1-cells.png
   :width: 600

Three faults of the first trials shaped the stage:

* The first cone comparison matched nets by structure, and a new synthesis
  that sized and buffered gates differently marked 1,865 registers as
  changed. Random signatures of the nets' values fixed that, but a signature
  over equal random bits took the comparator's mismatch, which is 0 only when
  32 bits agree, for its ``compare_valid`` input: the first ECO layout failed
  the equivalence check on 73 registers. Signatures now hold the nets'
  inputs too, and a quarter of the words are biased towards 0 and a quarter
  towards 1, so that wide equalities show.
* The cone comparison first took layout nets by their synthesized names. The
  1.0 repair had rebuffered ``registers.held_address[6]`` with a pair of
  inverters, so the net ``_08307_`` that synthesis made as its complement
  carries the true value in the layout, and 53 registers failed
  equivalence. The comparison now reads the routed netlist itself.
* New instances were created with bare brackets in their names, while the
  database escapes them. The extraction then missed their pins, and the
  parasitics check failed on 482 nets. The stage now escapes the names.

Before and after
----------------

================================ ===================== =====================
Figure                           1.0 (``4d8df95``)     1.1 ECO
================================ ===================== =====================
Setup slack, slow corner         +0.596 ns             +0.588 ns
Hold slack, fast corner          +0.072 ns             +0.072 ns
Power, full traffic              111.8 mW              113.8 mW
Static IR drop, sign-off         VDD 0.31%, VSS 0.35%  VDD 0.32%, VSS 0.36%
Worst rail, own run at 1.25 x    1.03%                 1.04%
Cell area                        855,025 um2           877,097 um2
Utilization                      55.35%                55.95% (cap 56.00%)
Hold cells                       3.12%                 3.12%
Scan chains                      555 to 556 flops      564 to 565 flops
Scan flops                       8,894                 9,036
================================ ===================== =====================

The frozen check of the ECO configuration counts the changes against the 1.0
final DEF: 2,377 cells added, 827 removed, none resized and none moved, and
5,976 nets rerouted. The cells added are 1,729 copied gates, 142 flops and 21
leaf buffers, against the plan's 1,900 of the cone comparison, and 485 repair
buffers (335 for slew and fanout, 61 for setup and 89 for hold), within the
goal of 2,400.

The whole sign-off run of the ECO configuration::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  placement    3 of 3 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  bench        17 of 17 items passed, 253 s
   PASS  grid         7 of 7 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  antenna      1 of 1 items passed, 307 s
   PASS  macros       7 of 7 items passed, 312 s
   PASS  crossings    17 of 17 items passed, 359 s
   PASS  parasitics   3 of 3 items passed, 482 s
   PASS  electrical   46 of 46 items passed, 483 s
   PASS  rtl          6 of 6 items passed, 524 s
   PASS  corners      21 of 21 items passed, 582 s
   PASS  slack        105 of 105 items passed, 588 s
   PASS  frozen       7 of 7 items passed, 605 s
           note: placement: frozen.except allows 827 changes
           note: clock_tree: frozen.except allows 163 changes
   PASS  gatesim      24 of 24 items passed, 917 s
   PASS  mutants      2 of 2 items passed, 1005 s
   PASS  power        5 of 5 items passed, 1146 s
   PASS  exceptions   3 of 3 items passed, 1206 s
   PASS  clocks       55 of 55 items passed, 1206 s
   PASS  constrained  40 of 40 items passed, 1208 s
   PASS  sdc          54 of 54 items passed, 1211 s
   PASS  ir           2 of 2 items passed, 1387 s
   PASS  routing      6 of 6 items passed, 1460 s
   PASS  lvs          10 of 10 items passed, 1737 s
   PASS  drc          3 of 3 items passed, 5853 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsf_slice_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Two mutants survive, as in release 1.0: ``bus_core_sync.stage[0]`` stuck at 1
and ``frame_timer.write_page`` inverted, neither observable at a pin (*Third
whole sign-off run*). The read enable mutant of release 1.0 now fails the
bench's check of the read enables (R2), and a mutant of the bit encoder of
macro 0, which survived the first ECO bench, fails the run with bit 31 of
macro 0 stuck at 1 that was added for it.

The project's checks on the ECO layout
--------------------------------------

``make eco-checks`` ran every check of the project on the ECO layout with the
patched RTL, model and bench, and every one passed, each bad input failing as
it must:

=========================== ================================================================
Check                       Result
=========================== ================================================================
``eco-cases``               the synthesis of a copy without the change stopped on the
                            missing diagnosis registers; exceptions without one removed
                            gate failed against the change list
``scan-shift``              13,396 bits over 16 chains, at three skews; the cut chain and
                            the copy without lockup latches failed
``reset-x``                 no control output unknown on the patched RTL and the routed
                            netlist; the bad copy failed
``netlist-bench``           all twelve bench runs BENCH PASS on the routed netlist; the
                            stuck macro 4 cell failed
``ir-workloads``            traffic 106.31 mW, BIST 68.76 mW, scan shift 23.36 mW; worst
                            rail at 1.25 times 1.042% (VSS, traffic); the cut grid and the
                            rail over the limit failed
``timed-checks``            bist, bist_fault, tap and reset_tap at both corners, scan
                            capture (9,036 flops, exactly the 384 masked cells unknown) and
                            scan shift pass with the layout's delays; the ten copies that
                            must fail did
``handoff-checks``          views, chain description with masks, read-back and model
                            validation pass at slow, typ and fast; 6 of 6 bad inputs failed
=========================== ================================================================

The timed ``bist_fault`` run at the slow corner met two setup checks on
``mbist.request_sync.stage[0]``, the first stage of the synchronizer of the
TAP's request, where the request from ``tck`` changed near a ``clk`` edge. That
stage samples an asynchronous input by design, and the judge of the timed
runs now explains checks on synchronizers' first stages.

The sign-off's power and IR checks over the BIST window (``make
eco-bist-power``) gave 76.8 mW and passed. ``signoff run --release`` passed
for both configurations: 30 checks for the 1.0 configuration and 31 for the
ECO's, whose record check found its 23 figures within 2% of
``runs/signoff.csv``::

   SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tsf_slice_eco1: 31 passed; not applicable: rebuilt, levels, faults

Clean-checkout make signoff
---------------------------

``make signoff`` ran in a clean clone of commit ``494988c``, placed beside the
project so that the lock check applied. Its build gave the final DEF of
release 1.0 and the ECO's final DEF and netlist byte for byte as the working
build. Both whole sign-off runs passed, with the lock and, for the ECO, the
record of its 23 figures::

   SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tsf_slice_eco1: 31 passed; not applicable: rebuilt, levels, faults

Setup +0.588 ns, hold +0.072 ns and 113.8 mW came out as in the working build,
and the BIST window's power and IR checks passed. The target still failed:
``make signoff`` then ran the ECO's checks beside the two runs, and the untimed
scan capture simulation (9.8 GB) was killed for memory while both runs were in
DRC and LVS, so the scan
capture check saw an unfinished unload, and the release bars never ran. Every
other check of the project that had finished passed. Commit ``955c867`` runs
the checks after the two sign-off runs, as for release 1.0. In a clean
checkout of commit ``0ed9f8a`` the whole target then passed, with figures
equal to these (*Release 1.1 run*).

What was not checked
--------------------

* The cone comparison's signatures are not a proof; the sign-off's
  equivalence check of the final netlist with the patched synthesis is, and
  it passed.
* The floorplan check's own bad-input cases need a placed stage, which the
  ECO layout has not, so they ran on the 1.0 layout only.
* The chains were re-cut by moving flops at strip boundaries; 478 flops
  changed chain, and their places stayed.
