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

DRC ran the kit's main rules (wells, front end, back end) and six extra rule
sets, each extra set in one thread. The main rules and five extra sets found
nothing; the five took 9 to 50 minutes each. The sixth set holds 179 of the
extra rules and was still running 78 minutes in when this record was written,
so the run had not printed its drc line or its verdict, and
``runs/signoff.csv`` was not recorded. DRC is therefore not judged in full by
this run. The next whole run needs the time for that set, or the sign-off's
``extra_rules = false``, which its release bars use above 10,000 cells.

Excerpt of the DRC logs::

   front.lyrdb, back.lyrdb, wells.lyrdb: 0 items
   extra1.log  Number of DRC errors for maximum rule set: 0 (555 s)
   extra2.log  Number of DRC errors for maximum rule set: 0 (1241 s)
   extra3.log  Number of DRC errors for maximum rule set: 0 (1295 s)
   extra4.log  Number of DRC errors for maximum rule set: 0 (2977 s)
   extra5.log  Number of DRC errors for maximum rule set: 0 (777 s)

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
