First whole sign-off run
========================

``make signoff`` at commit ``660367e``: the layout of *First route to GDS*,
judged by the whole ``signoff run signoff/tsf_slice.toml --record``. Every
check ran in all five modes at the slow, typical and fast corners where it
times.

The check lines of the run, in the order they finished::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 105 s
   PASS  grid         7 of 7 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  bench        17 of 17 items passed, 134 s
   PASS  crossings    16 of 16 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  rtl          6 of 6 items passed, 224 s
   PASS  macros       7 of 7 items passed, 224 s
   PASS  parasitics   3 of 3 items passed, 361 s
   PASS  electrical   46 of 46 items passed, 362 s
   PASS  corners      21 of 21 items passed, 414 s
   PASS  slack        105 of 105 items passed, 417 s
   PASS  gatesim      24 of 24 items passed, 508 s
   PASS  power        5 of 5 items passed, 508 s
   PASS  exceptions   3 of 3 items passed, 606 s
   PASS  clocks       55 of 55 items passed, 608 s
   PASS  constrained  40 of 40 items passed, 608 s
   PASS  sdc          54 of 54 items passed, 609 s
   PASS  mutants      2 of 2 items passed, 620 s
   PASS  ir           2 of 2 items passed, 660 s
   PASS  routing      6 of 6 items passed, 752 s
   PASS  lvs          10 of 10 items passed, 1002 s

The run ended::

   PASS  drc          3 of 3 items passed, 5042 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's main rules (wells, front end, back end) and six extra rule
sets, each extra set in one thread; the largest extra set, 179 rules, took
most of the 84 minutes of the run. ``runs/signoff.csv`` holds the figures that
``--record`` wrote, against which later runs are compared. Density was not
checked, because the block carries no metal fill; density is left to the
chip's fill.

Main figures
------------

=============================== ====================================
Figure                          Value
=============================== ====================================
Setup slack, slow corner        +0.559 ns (func, capture, bist, tap);
                                +3.359 ns (shift)
Hold slack, fast corner         +0.068 ns
Clock latency, skew             1.825 ns, 0.252 ns
Port register skew              0.090 ns
Clock slew at the registers     75 ps (typical corner)
Power at the func workload      113 mW (typical corner)
IR drop at that workload        VDD 0.33% (4.0 mV), VSS 0.44% (5.3 mV)
Bench                           4.48 Gb/s egress, latency 76 cycles
Mutants caught                  27 of 30, 20 of 20 in control logic
=============================== ====================================

Open after this run
-------------------

- IR drop is judged at the func workload only. A trial of the sign-off's
  power and ir checks on the whole test=bist run (a copy of the configuration
  with that run as the workload, in ``build/``, not committed) gave 78.3 mW,
  VDD 0.28% and VSS 0.38%; that run holds traffic phases beside the 3,100
  cycles of BIST, so the figure is an average and not the BIST workload
  itself. The scan shift workload is not simulated for power, so the peak of
  the three is not named; ``signoff/pending`` lists it under
  ``ir_three_workloads``.
- The outline still follows the netlist at 52% on the scan netlist; it is not
  frozen yet. The east column is about 300 um wide, more than its logic needs,
  because the aspect ratio of two fixes the width; the bank gaps are where
  that width would serve routing.
- Three mutants survive: a clock gate's test pin stuck at 0 (shows only with
  scan_en high), an extra read enable of a bank that no output uses, and an
  inverted write page, which renames the two pages and is not seen at the
  pins.
