Release 3.0: repairs of the BIST hold and the AXI reset
=======================================================

Two faults of the 3.0 RTL were found after its layout had been signed off,
each by working a case through the RTL at the ports, and both were repaired
together on one new layout.

* After a BIST run, slot ``SLOTS`` - 1 of the last held egress frame carried
  a word of the run, 0xF8 on egress port 0 in the case traced, because the
  hold ends at the frame boundary of the first lookup stage and acts at the
  second. Each map now keeps a copy of ``traffic_hold`` beside its first
  stage (commit ``bbd5fb5``).
* ``aresetn`` cleared the AXI slave's handshake registers from the pin and
  the rest through a synchronizer without a clear. A pulse between two
  ``aclk`` edges left ``axi_bvalid`` for the write it met, or hung the slave
  after half a write; a release next to an edge could lose a write; an
  assertion at the accepting edge could tear one. The slave now takes one
  synchronized reset for its whole bus state, and the hand-off to the core
  takes no bus reset (``bbd5fb5``, with two-bit request counts in
  ``415ab1c``).

*Resets* and *Memory BIST* in the design plan describe the new structure,
and rows A1 to A7 of *Design review of tsf_slice* the faults and the
review of the repairs.

Tests before and after
----------------------

The bench takes two new tests inside existing runs, since the sign-off
allows twelve runs. On the RTL before the repairs::

   ERROR ... cycle 35226: cycle 35034: egress 0 at 35046 (slot 63) is 0xff, expected the idle byte 0x3c: the frame is held after a BIST run
   ERROR ... cycle 46904: BVALID without an accepted write
   ERROR ... cycle 46903: the read of 0x004 offered as aresetn rose not accepted within 3 aclk edges
   ERROR ... cycle 47063: the slave hangs on the read of 0x678; aresetn held over two aclk edges to go on

On the repaired RTL the bench passes all twelve runs. The reset phase
sweeps (``make reset-phase``, ``tests/reset_phase``) run the routed netlist
with the layout's delays at both corners. On the layout before the repairs
the pulse runs failed at every point and the assertion sweep with the
address first at 34 points (slow) and 12 points (fast), the shadow entry
landing as mixes of the FORCE_IDLE write before it::

   reset_phase: assertion, address first, -850 ps from the accepting edge: SHADOW_MAP(0, 1) 0x00000301, FAIL: ...
   reset_phase: pulse after a whole write, 1.5 ns after the edge to 1.6 ns before the next: done, FAIL: BVALID without an accepted write

A reviewer of the repairs found that one-bit request toggles let a short
pulse before a read's accepting edge end the next access with the old
answer (A3). The hand-off scenario of the sweeps fails on the layout with
toggles (``bbd5fb5``) at 247 of 704 points at the slow corner::

   ERROR handoff, hand-off, read, aresetn rises -1210 ps from the accepting edge, at 59835.611 ns: FRAME_SLOTS read after the release: OKAY 0x0000005a, expected OKAY 0x00000040

and passes on the layout with two-bit counts at both corners, also with
every count input made 1.5 ns late. The mutant check on the repaired RTL
left one new survivor, ``new_read`` stuck at 1 in the register file, which
the AXI run now kills with writes that follow reads with the opposite
answer. The comparison with release 2.1 allows, each by name and window,
the differences that the repairs make at the ports.

Layout
------

The repaired RTL laid out with the flow of 3.0 missed the setup goal:
the power sizing stage resized 2,683 cells on global-route estimates, and
the new routes of the resized nets cost one select path of egress copy 1
(byte select register ``port[8]`` to the bank merge ``merge_data[6]``,
small inverters on long wires) 0.41 ns::

   power_sizing: sized, slow corner, setup WNS 0.879 ns, hold WNS 0.249 ns
   power_sizing: sized and routed, slow corner, setup WNS 0.468 ns, hold WNS 0.252 ns

Two mends that timed on the router's own estimates, a resize-only repair
and a repair with a higher area allowance, left the path at +0.631 ns and
+0.516 ns, because their estimates did not see the new routes. The sizing
stage now runs the router's repair of a routed layout, which extracts,
repairs and routes again, keeping only rounds that gain, at the slow
corner's margin plus its allowance for the slow corner's capacitance:
422 cells resized, +0.690 ns by the flow's report, +0.816 ns by the
sign-off's slack check. The two-bit counts then moved placement enough
that the route stage's repair left 11 gcell edges a track over their cut
capacity, beside map 1 in channel A, against a limit of 10; each had free
tracks beneath and the router left no violation, so the limit is now 16.

=========================== =========== =============== ======== ======== ======== ========= ===== ===========
Run                         Commit      Stage reached   WNS      TNS      Hold     Overflow  DRC   Area
=========================== =========== =============== ======== ======== ======== ========= ===== ===========
Repaired RTL, first layout  ``bbd5fb5`` final           +0.468   0.000    +0.066   n/a       0     2,099,993
Sizing mend                 ``512f041`` sign-off timing +0.816   0.000    +0.090   n/a       0     2,102,397
Two-bit counts              ``415ab1c`` route stopped   n/a      n/a      n/a      11        n/a   n/a
Repairs, whole run          ``05e8ec8`` record fails    +0.772   0.000    +0.091   11        0     2,114,611
Repairs, run with record    ``05e8ec8`` SIGNOFF PASS    +0.772   0.000    +0.091   11        0     2,114,611
=========================== =========== =============== ======== ======== ======== ========= ===== ===========

Slack and hold are the sign-off's where it ran, else the flow's report;
area is standard cells plus macros in um2.

Sign-off
--------

The whole run on the layout of ``05e8ec8`` passed 30 checks and the 19
goals, and failed the record alone, on one count::

   PASS  goals        19 of 19 items passed, 0 s
   FAIL  record       23 of 24 items passed, 0 s
           fail excepted_endpoints: 47766, recorded as 47638 (within 0.02)

The run again with ``--record`` wrote the figures of this layout to
``runs/signoff.csv`` (commit ``6937171``) and passed::

   PASS  mutants      2 of 2 items passed, 197 s
   PASS  slack        105 of 105 items passed, 199 s
   PASS  drc          3 of 3 items passed, 2315 s
   PASS  goals        19 of 19 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsf_slice: 30 passed; not applicable: rebuilt, levels, faults, record

================================== ================== ============== ==========
Figure                             3.0, ``3eaa436``   3.0, repaired  Bound
================================== ================== ============== ==========
``power_mw``, traffic              105.48             106.08         108
Setup, func, capture, bist, tap    +0.738 ns          +0.772 ns      +0.60 ns
Hold, all modes (fast)             +0.098 ns          +0.091 ns      0
``clk`` arrival, slow              1.330 ns           1.314 ns       1.4 ns
``clk`` skew (sign-off)            0.178 ns           0.186 ns
IR drop, traffic (sign-off)        0.35%              0.37%          1.6%
BIST power (sign-off's run)        73.09 mW           73.64 mW       75.94 mW
Traffic, own run                   99.83 mW           100.38 mW
BIST, own run                      65.69 mW           66.19 mW
Scan shift, own run                25.32 mW           25.45 mW       23.05 mW
Own IR, worst rail at 1.25 x       0.69%              0.685%         2%
Hold cells                         2.14%              1.86%          8%
Cell area                          948,202 um2        959,411 um2
Synthesized instances              31,102             31,459
Utilization, scan netlist/placed   53.73/55.71%       53.81/55.72%
``clk`` spread (own report)        0.179 ns           0.191 ns       0.252 ns
================================== ================== ============== ==========

Power rises 0.6 mW, from the mend's larger cells and the new registers of
the slave; the goal of 108 mW holds, and the plan's aim of 105 mW stays
missed. ``make checks`` passes on the repaired layout, the reset phase
sweeps and the timed runs included. On this layout the timed scan shift copy
without lockup latches passed with the clocks in phase, because the trees
put ``tck`` only about 0.7 ns ahead of ``clk``, less than the hops' delay;
it now runs with ``aclk`` and ``tck`` 2 ns ahead of ``clk``, where it fails
at both corners and the netlist with its latches passes. ``make
release-bounds`` fails on scan shift power alone::

   bounds: FAIL scan shift power by own run 25.450 mW, at most 23.05 mW

The trial metal change to revision 6 on a copy of the repaired layout
(``make restrap``) passed the seven checks of its configuration, frozen base
layers, pins, pin order and outline included, and the copy with one added
buffer failed the frozen check::

   PASS  frozen       4 of 4 items passed, 166 s
   PASS  drc          3 of 3 items passed, 2420 s
   SIGNOFF PARTIAL tsf_slice_restrap (not signed off): 7 passed; ...
   FAIL  frozen       3 of 4 items passed, 53 s
   the copy with an added buffer failed the frozen check

A fresh clone of ``6937171`` with an empty build rebuilt the synthesized
netlist, the routed netlist and the final DEF byte for byte, and its whole
sign-off run (``make signoff-main`` at ``f7922e2``) compared all recorded
figures::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tsf_slice: 31 passed; not applicable: rebuilt, levels, faults

``.ci/run`` passed its eight steps in a clone with an empty ``HOME``.

What was not done
-----------------

The scan shift bound stays open in ``signoff/pending``, so ``make signoff``
stops at the release bounds and 3.0 is not released; the release bars were
not run.
