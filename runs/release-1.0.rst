Release 1.0 run
===============

Release 1.0 is commit ``4d8df95``, tagged ``v1.0``. It was built and judged
by ``make signoff`` in a fresh clone of that commit, placed beside the
project's checkout so that the lock check could compare the limits with the
locked copy. The build folder started empty. The whole target took 79
minutes on 15 cores and ended with exit status 0.

The layout is the one of the *Fourth whole sign-off run* (commit
``dc2d2fb``): no flow script, constraint or RTL file has changed since, and
the clone's final DEF was byte for byte the one of the working build. The
commits in between added the timed runs, the hand-off views and their
read-back, the copy without lockup latches for the timed scan shift, and the
typical corner of the read-back.

Sign-off
--------

The check lines of the run, in the order they finished::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  placement    3 of 3 items passed, 45 s
   PASS  antenna      1 of 1 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  bench        17 of 17 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  crossings    16 of 16 items passed, 192 s
   PASS  grid         7 of 7 items passed, 192 s
   PASS  rtl          6 of 6 items passed, 204 s
   PASS  macros       7 of 7 items passed, 230 s
   PASS  parasitics   3 of 3 items passed, 272 s
   PASS  electrical   46 of 46 items passed, 273 s
   PASS  corners      21 of 21 items passed, 283 s
   PASS  slack        105 of 105 items passed, 284 s
   PASS  gatesim      24 of 24 items passed, 528 s
   PASS  mutants      2 of 2 items passed, 540 s
   PASS  exceptions   3 of 3 items passed, 551 s
   PASS  clocks       55 of 55 items passed, 551 s
   PASS  constrained  40 of 40 items passed, 552 s
   PASS  sdc          54 of 54 items passed, 553 s
   PASS  power        5 of 5 items passed, 563 s
   PASS  ir           2 of 2 items passed, 673 s
   PASS  routing      6 of 6 items passed, 693 s
   PASS  lvs          10 of 10 items passed, 912 s
   PASS  drc          3 of 3 items passed, 3819 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found all 23 figures of ``runs/signoff.csv`` within its 2%.
The same three mutants survive as in the earlier runs (*Third whole sign-off
run*).

The project's checks
--------------------

``make signoff`` then ran ``signoff-bist-power`` and ``make checks`` side by
side. Every check passed and every bad input failed:

=========================== =================================================================
Check                       Result
=========================== =================================================================
BIST power and IR drop      PASS, 73.2 mW, worst rail 0.30%
``scan-shift``              passed on the routed netlist, failed on both broken copies
``reset-x``                 passed on the RTL and the routed netlist, failed on the bad copy
``netlist-bench``           all twelve runs BENCH PASS; the stuck macro 4 cell failed as
                            required
``ir-workloads``            IR PASS: traffic 104.77 mW (1.033% at 1.25 times), BIST
                            65.54 mW, scan shift 22.43 mW; the cut grid and the rail over
                            the limit failed as required
``check-cases``             passed on ``5_place`` and ``8_final``, failed as required on the
                            utilization, hold area, chain length and pin swap copies
``timed-checks``            all 15 timed runs pass; four copies failed as required
``handoff-checks``          18 views and the manifest, chain description PASS, read-back
                            and model validation PASS at slow, typ and fast, 6 of 6 bad
                            inputs failed
=========================== =================================================================

The verdicts of the timed runs::

   bist slow: PASS, 0 timing-check violations (0 explained), 46 s
   bist fast: PASS, 0 timing-check violations (0 explained), 42 s
   bist_fault slow: PASS, 0 timing-check violations (0 explained), 60 s
   bist_fault fast: PASS, 0 timing-check violations (0 explained), 59 s
   tap slow: PASS, 2 timing-check violations (2 explained), 134 s
   tap fast: PASS, 1 timing-check violations (1 explained), 130 s
   reset_tap slow: PASS, 2 timing-check violations (2 explained), 56 s
   reset_tap fast: PASS, 0 timing-check violations (0 explained), 56 s
   must fail: bist slow, untimed drive: FAIL, 140 timing-check violations (0 explained)
   scan_capture untimed: PASS, timing checks off, 203 s
   scan_capture slow: PASS, 0 timing-check violations (0 explained), 198 s
   scan_capture fast: PASS, 0 timing-check violations (0 explained), 225 s
   scan_capture_open slow: PASS, 0 timing-check violations (0 explained), 224 s
   scan_capture_open fast: PASS, 0 timing-check violations (0 explained), 234 s
   must fail: tied gate, SCAN FAIL: 520 of 8894 flops differ from the reference
   scan_shift slow: PASS, 0 timing-check violations (0 explained), 51 s
   scan_shift fast: PASS, 0 timing-check violations (0 explained), 49 s
   must fail: scan_shift slow, no lockup latches, SCAN FAIL: 33 of 13250 bits wrong
   must fail: scan_shift fast, no lockup latches, SCAN FAIL: 33 of 13250 bits wrong

The five explained rows are all setup checks on ``tap.data_shift[30]``, the
flop behind the lockup latch from ``clk`` to ``tck``, each matched to a change
of its scan input with ``scan_en`` low (*BIST and TAP on the final netlist*).
The manifest of the hand-off names commit
``4d8df95935e77ce38eca6d1db8ea4fad792bd430`` with a clean tree.

Against the README
------------------

Each figure of the README's table of targets was compared with this run:

=============================== ========================== ==========================
Figure                          README                     Release run
=============================== ========================== ==========================
Setup slack, slow               +0.596 ns                  +0.596 ns
Hold slack, fast                +0.072 ns                  +0.072 ns
Power, full traffic             111.8 mW                   111.8 mW
IR drop at that workload        VDD 0.31%, VSS 0.35%       VDD 0.308%, VSS 0.354%
BIST power                      73.2 mW                    73.2 mW
Own IR run, worst at 1.25x      1.03% (traffic, VSS)       1.033% (traffic, VSS)
Latency and throughput          76 cycles, 4.48 Gb/s       76 cycles, 4.4805 Gb/s
Coverage                        100% lines and branches    100%, 100%
Standard cell area              855,025 um2                855,025 um2
Synthesized instances           22,928                     22,916 without macros
=============================== ========================== ==========================

Every figure matches. The two instance counts differ only by the 12 macros:
the README gives the count of the synthesis step's instance table (22,928,
macros included), and the sign-off counts 22,916 cells without them.

Not run
-------

``signoff run --release`` was not run. Its bars leave the extra DRC rules out
at this size and otherwise add nothing that this project uses, since no item
is pending and no fault or extra bench is listed. The timed TAP runs still
have no bad copy of their own.
