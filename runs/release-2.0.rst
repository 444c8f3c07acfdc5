Release 2.0: the next base layers
=================================

Release 2.0 folds the BIST failure diagnosis of release 1.1 into the RTL,
moves the revision to 3 on four straps that a change of metal alone can move,
adds 50 clusters of spare cells, and lays the block out again in the frozen
outline with the pins of 1.1. The layout of this record was built by ``make``
at commit ``eb41582`` (the flow has not changed since), and the whole
sign-off run and the project's checks ran on it in the working build.

The flow
--------

The first flow stopped three times in the new spare cell stage, each time on
a fault of the script: a ``lmap`` body that ran a pin type as a command, a
tie cell marked don't-touch before its output was connected (ODB-0369), and a
strap check that took a tie cell with a net but no load for one in service.
After those fixes the flow ran from synthesis to GDS without a stop.

The fresh review of the plan (S6 to S10 of *Design review of tsf_slice*) then
changed two things in the layout, and the flow ran again from global
placement: each spare flop takes the reset net of its anchor register instead
of a tie cell, which removed 50 tie cells, and the select clusters hold four
delay cells like the other channel clusters.

================================== ==============================================
Stage                              Result
================================== ==============================================
Synthesis                          23,928 instances, of which the 8 strap tie
                                   cells (4 unused) and 12 macros
Floorplan check, scan netlist      52.47% of the frozen core (target 52.5 +/- 0.25)
Spare clusters                     50 clusters, 858 spare cells, 200 tie cells,
                                   13,104 um2
Scan chains                        16 of 567 to 568 flops, 9,086 flops with the
                                   50 spare flops, 4 lockup latches
Placement                          54.32%; ideal-clock setup -4.69 ns before
                                   the trees
Clock trees and repair             setup +0.226 ns, hold +0.189 ns (slow),
                                   +0.048 ns (fast)
Routing                            0 router violations; setup +0.497 ns, hold
                                   +0.051 ns after routed repair
Final                              56.32% (cap 56.9%), hold cells 3.64%
================================== ==============================================

A trial of ``signoff run --only size,structure,equiv,rtl,crossings`` on the
first 2.0 layout passed before the layout depended on the spares and straps:
the open spare outputs, the tie nets and the unused strap cells raise no
structure fault, and the spare flops, added at layout like scan, feed no
function with ``scan_en`` at 0.

Sign-off
--------

``signoff run signoff/tsf_slice.toml --record`` on the 2.0 layout in the
working build, in the order the checks finished::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  placement    3 of 3 items passed, 350 s
   PASS  crossings    17 of 17 items passed, 364 s
   PASS  coverage     3 of 3 items passed, 385 s
   PASS  rtl          6 of 6 items passed, 390 s
   PASS  bench        17 of 17 items passed, 394 s
   PASS  antenna      1 of 1 items passed, 464 s
   PASS  grid         7 of 7 items passed, 521 s
   PASS  macros       7 of 7 items passed, 700 s
   PASS  parasitics   3 of 3 items passed, 869 s
   PASS  electrical   46 of 46 items passed, 869 s
   PASS  corners      21 of 21 items passed, 881 s
   PASS  slack        105 of 105 items passed, 882 s
   PASS  routing      6 of 6 items passed, 1190 s
   PASS  power        5 of 5 items passed, 1308 s
   PASS  lvs          10 of 10 items passed, 1344 s
   PASS  ir           2 of 2 items passed, 1577 s
   PASS  gatesim      24 of 24 items passed, 1685 s
   PASS  exceptions   3 of 3 items passed, 1910 s
   PASS  clocks       55 of 55 items passed, 1913 s
   PASS  constrained  40 of 40 items passed, 1913 s
   PASS  sdc          54 of 54 items passed, 1915 s
   PASS  mutants      2 of 2 items passed, 2029 s
   PASS  drc          3 of 3 items passed, 6046 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote the 21 figures of ``runs/signoff.csv``, so its record check
stands as not compared. The figures of the targets table come from it: setup
+0.665 ns (func, capture, bist and tap at the slow corner), hold +0.072 ns
(fast corner), 113.7 mW at full traffic with the drop VDD 0.30% and VSS
0.36%. The BIST window (``make signoff-bist-power``) gave 75.9 mW, VDD 0.24%
and VSS 0.30%. The two mutants that survive are the two of 1.1, neither
observable at a pin. The diagnosis crossing into ``tck`` passed as a
qualified entry of the main configuration, and its bound as an exception
with a reason (30 exceptions, as in 1.1).

Project checks
--------------

``make checks`` on the 2.0 layout passed, and each bad input failed as it
must:

============================ ==========================================================
Check                        Result on 2.0, and the bad input that failed
============================ ==========================================================
scan shift                   every chain at three skews; a cut chain and chains
                             without lockup latches fail
reset-x                      RTL and routed netlist; the RTL without one reset fails
                             (53 unknown samples)
netlist bench                all twelve runs; a stuck cell in macro 4 fails
IR of three workloads        worst rail 1.283% at 1.25 x traffic; a grid cut and an
                             over-limit report fail
floorplan cases              utilization 57.90% against 56.9%, hold cells 9.00%
                             against 8%, chains 549 to 568, two pins swapped: all fail
timed runs, both corners     BIST, TAP, scan capture and shift with the layout's delays;
                             10 must-fail copies fail
hand-off                     views, read-back in a small top, model against the routed
                             netlist; 6 bad cases fail
spare cell map               written; a copy with a spare output in use is refused
pins and outline             297 pins, die and core equal to release 1.1; a copy with
                             ``aclk`` moved 4.8 um fails on it
============================ ==========================================================

The chain description masks 384 flops, the DOUT registers, and the scan
capture check found exactly those to capture unknowns. No spare flop is
masked, since each captures its tied-low D input.

Trial metal change
------------------

``make restrap`` moves the revision from 3 to 4 on a copy of the final
database. ``flow/metal_change.tcl`` reads the straps (revision 3), lifts the
don't-touch mark of the six tie cells that change, connects three nets anew,
routes them, and stops on any cell added, removed, moved or resized::

   metal_change: revision 3 on the straps, 4 wanted
   metal_change: bit 0 from revision_strap.strap[0].tie_high to revision_strap.strap[0].tie_low on _08390_
   metal_change: bit 1 from revision_strap.strap[1].tie_high to revision_strap.strap[1].tie_low on _08408_
   metal_change: bit 2 from revision_strap.strap[2].tie_low to revision_strap.strap[2].tie_high on _08420_
   metal_change: 3 nets changed and routed again, no cell added, moved or resized

The first run stopped on the strap cells' don't-touch mark (ODB-0370), which
the stage now lifts for the change alone. The router left no violation and
no antenna fault. ``signoff/tsf_slice_restrap.toml`` judges the change against
a copy of the sources at revision 4 and a synthesis of it, with a
``[frozen]`` table that keeps ``base_layers``, pins, pin order and outline of
the 2.0 final DEF:

``make signoff-restrap`` (``--only frozen,equiv,rtl,routing,antenna,lvs,drc``)::

   PASS  antenna      1 of 1 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  rtl          6 of 6 items passed, 213 s
   PASS  frozen       4 of 4 items passed, 269 s
   PASS  routing      6 of 6 items passed, 880 s
   PASS  lvs          10 of 10 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 5623 s
   SIGNOFF PARTIAL tsf_slice_restrap (not signed off): 7 passed; not run: ...

The frozen check found 0 changes of ``base_layers``, pins, pin order and
outline. Its figures read 0 cells added, moved and resized, 4 nets rerouted
and 3 cells removed. Both DEFs hold 151,609 components and the stage counts
every instance before and after, so the 3 match the three nets that it
deleted, the open output nets of the tie cells that now drive a bit. The
equivalence and RTL checks compare against the synthesis and the RTL at
revision 4. The run is partial by design: it judges the checks that a metal
change touches.

``make restrap-cases`` adds one ``sg13g2_buf_1`` to a copy of the changed DEF,
and the frozen check fails on it::

   FAIL  frozen       3 of 4 items passed, 110 s
   base_layers: 1 changes: metal_change_added_buffer (sg13g2_buf_1 new at 100.0 100.0 R0)

Before and after
----------------

Release 1.1 figures are those of *Release 1.1 run*. Slack is the worst of
the five modes, setup at the slow corner and hold at the fast corner.

==================================== ======================== ========================
Figure                               1.1 (``0ed9f8a``)        2.0
==================================== ======================== ========================
Setup slack, slow corner             +0.588 ns                +0.665 ns
Hold slack, fast corner              +0.072 ns                +0.072 ns
Power, full traffic (sign-off)       113.8 mW                 113.7 mW
Power, BIST (sign-off)               76.8 mW                  75.9 mW
Power, scan shift (own run)          23.4 mW                  23.0 mW
Static IR drop, sign-off, traffic    VDD 0.32%, VSS 0.36%     VDD 0.30%, VSS 0.36%
Static IR drop, sign-off, BIST       VDD 0.23%, VSS 0.30%     VDD 0.24%, VSS 0.30%
Worst rail, own run at 1.25 x        1.04% (traffic VSS)      1.28% (traffic VSS)
Hold cell share                      3.12%                    3.64%
Cell area                            877,097 um2              890,217 um2
Utilization, final                   55.95%                   56.32%
Scan chains                          564 to 565 flops         567 to 568 flops
clk insertion, slow, mean            2.199 ns                 1.835 ns
clk skew, slow (max - min)           0.283 ns                 0.281 ns
Instances, synthesized               24,059                   23,928, of which 4 unused
                                                              strap cells
Instances, placed (sign-off)         37,755                   38,921, of which 1,062
                                                              spare, tie and strap cells
Spare cells                          none                     858 and 200 tie cells in 50
                                                              clusters, 13,104 um2
==================================== ======================== ========================

The diagnosis logic
-------------------

The ECO of 1.1 reported 385 new cells legalized more than 50 um from the
place that the ECO aimed them at. That figure measures how far legalization
moved them, and a layout placed from the start has no such aim, so it has no
2.0 counterpart. ``handoff/diagnosis_distance.py`` measures instead, on both
layouts, the distance of the 142 diagnosis flops and the gates that only they
read from the centroid of their module's other registers:

=============== ========================== ========= ===============
Layout          More than 50 um away       Median    90th percentile
=============== ========================== ========= ===============
1.1 final       395 of 798                 49.5 um   200.9 um
2.0 final       591 of 832                 93.7 um   273.3 um
=============== ========================== ========= ===============

The 2.0 placer puts cells by what they connect to, not by their module: the
comparators' diagnosis bits of the banks far from the engine stand beside the
engine's record, which reads them, and ``slot_memory.macro[2].compare.diag_fail``
stands 1,058 um from its comparator. The figure is larger on 2.0, and timing
and routing are better there (setup +0.665 ns against +0.588 ns). The run::

   python3 handoff/diagnosis_distance.py --def build/flow/6_final.def \
     --names-from build/eco1/flow/reports/eco/eco_changes.txt --limit-um 50 --out diagnosis_distance.rpt

It needs the change list of the 1.1 ECO, which ``make`` at commit
``0ed9f8a`` writes, for the names of the added flops.

Not checked
-----------

* No fix with spare logic was made. The trial moves the revision only, and a
  metal change that uses spare gates, a spare flop or delay cells is a later
  job.
* The trial is judged by the checks that the change touches (frozen,
  equivalence, RTL, routing, antennas, LVS and DRC), not by timing or the
  bench at revision 4.
* The project's own IR run finds the worst rail at 1.28% at 1.25 times full
  traffic (VSS), against 1.04% on 1.1, within the 2% limit. The sign-off's
  drop moved the other way (VDD 0.32% to 0.30%, VSS 0.36% both), and the
  cause of the own run's rise was not traced.
* Repair sized one spare flop (``spare_tap_3_flop_0``, sg13g2_sdfrbpq_2),
  because the spare flops cannot be don't-touch while the tree builder
  connects them.
