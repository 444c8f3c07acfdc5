Release 1.1 run
===============

Release 1.1 is commit ``0ed9f8a``, tagged ``v1.1``. It was built and judged
by ``make signoff`` in a fresh clone of that commit, placed beside the
project's checkout so that the lock check could compare the limits with the
locked copy. The build folder started empty. The whole target took 172
minutes on 15 cores and ended with exit status 0: it rebuilt the 1.0 layout
and the ECO, ran the whole sign-off of both configurations side by side, then
the BIST window's power and every check of the project on the ECO layout, and
last the release bars of both configurations.

The clone's final DEF of release 1.0 and the ECO's final DEF and routed
netlist were byte for byte those of the working build, and the ECO's GDS was
the same record for record apart from its time stamps. The layout is the one
that *ECO 1: BIST failure diagnosis* describes (built unchanged since commit
``a4310fc``).

Sign-off
--------

The four runs ended::

   SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tsf_slice_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
   SIGNOFF PASS tsf_slice_eco1: 31 passed; not applicable: rebuilt, levels, faults        (--release)

The check lines of the ECO configuration's whole run, from its report, in the
order they finished (goals and record come last)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
           note: the design has 23776 of the 64000 cells planned
   PASS  structure    7 of 7 items passed, 82 s
           note: latches that are listed: 4
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 23
   PASS  antenna      1 of 1 items passed, 196 s
   PASS  placement    3 of 3 items passed, 315 s
   PASS  equiv        6 of 6 items passed, 324 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  bench        17 of 17 items passed, 375 s
   PASS  grid         7 of 7 items passed, 389 s
   PASS  coverage     3 of 3 items passed, 470 s
   PASS  macros       7 of 7 items passed, 483 s
   PASS  rtl          6 of 6 items passed, 491 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  crossings    17 of 17 items passed, 556 s
           note: declared related, and left to timing where the SDC times them together: clk, aclk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/tap.scan_ctrl_gates_open, other/rst_n, other/aresetn
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 615 s
   PASS  electrical   46 of 46 items passed, 618 s
   PASS  frozen       7 of 7 items passed, 634 s
           note: placement: frozen.except allows 827 changes
           note: clock_tree: frozen.except allows 163 changes
   PASS  corners      21 of 21 items passed, 639 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        105 of 105 items passed, 644 s
   PASS  power        5 of 5 items passed, 985 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 28164.5 to 46440.9 ns of the run's 49904.7
   PASS  gatesim      24 of 24 items passed, 1034 s
   PASS  mutants      2 of 2 items passed, 1220 s
           note: survivor 10 (all): build/eco1/src/rtl/tsf_sync.sv:16: bus_core_sync.stage[0] stuck at 1
           note: survivor 14 (all): build/eco1/src/rtl/tsf_frame_timer.sv:61: frame_timer.write_page inverted
   PASS  exceptions   3 of 3 items passed, 1239 s
   PASS  clocks       55 of 55 items passed, 1243 s
   PASS  constrained  40 of 40 items passed, 1243 s
           note: timed by set_max_delay alone, with no port budget: aresetn, rst_n
   PASS  sdc          54 of 54 items passed, 1245 s
           note: the design's flow.sdc names constraints/func.sdc, which the main [[mode]] does not list
   PASS  ir           2 of 2 items passed, 1301 s
           note: static, with ideal supplies: VDD at the 6 points of power.sources; VSS at the 6 points of power.sources
   PASS  routing      6 of 6 items passed, 1445 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          10 of 10 items passed, 1709 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 6526 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tsf_slice_eco1: 31 passed; not applicable: rebuilt, levels, faults

The lock, the record of 23 figures within 2% and the frozen check against the
1.0 final database passed in both the ECO's runs. The 1.0 configuration's run
on the 1.0 layout keeps the three survivors of release 1.0, among them
``slot_memory.macro[2].read_enable`` stuck at 1, since its bench is the 1.0
bench without the read enable check; the ECO configuration's run, on the
patched bench, leaves the two that no pin observes. The release bars left the
kit's extra DRC rules out (``the kit's extra rules were not run: this is a
release of over 10,000 cells``); the whole runs before them ran the extra
rules, and both passed. ``signoff/pending`` lists no miss.

The project's checks
--------------------

``make eco-bist-power`` and ``make eco-checks`` then ran four at a time. Every
check passed and every bad input failed:

=========================== =================================================================
Check                       Result
=========================== =================================================================
BIST power and IR drop      PASS, 76.8 mW, worst rail 0.30%
``eco-cases``               the synthesis of a copy without the change stopped (``no
                            register mbist.diag.recorded``); the exceptions without one
                            removed gate failed against the change list
``scan-shift``              13,396 bits over 16 chains; the cut chain and the copy without
                            lockup latches failed
``reset-x``                 passed on the patched RTL and the routed netlist, failed on the
                            bad copy
``netlist-bench``           all twelve runs BENCH PASS, bist_fault with every diagnosis
                            field; the stuck macro 4 cell failed
``ir-workloads``            IR PASS: traffic 106.31 mW (1.042% at 1.25 times, VSS), BIST
                            68.76 mW, scan shift 23.36 mW; the cut grid and the rail over
                            the limit failed
``timed-checks``            all 15 timed runs pass; the untimed drive, four late ``tms``
                            copies, the tied gate, two wrong mask files and two copies
                            without lockup latches failed (ten copies)
``handoff-checks``          18 views and the manifest, chain description with the 384
                            masks, read-back and model validation PASS at slow, typ and
                            fast; 6 of 6 bad inputs failed
=========================== =================================================================

The verdicts of the timed runs::

   bist slow: PASS, 0 timing-check violations (0 explained), 78 s
   bist fast: PASS, 0 timing-check violations (0 explained), 70 s
   bist_fault slow: PASS, 105 timing-check violations (105 explained), 207 s
   bist_fault fast: PASS, 22 timing-check violations (22 explained), 182 s
   tap slow: PASS, 4 timing-check violations (4 explained), 223 s
   tap fast: PASS, 1 timing-check violations (1 explained), 209 s
   reset_tap slow: PASS, 1 timing-check violations (1 explained), 81 s
   reset_tap fast: PASS, 0 timing-check violations (0 explained), 76 s
   must fail: bist slow, untimed drive: FAIL, 134 timing-check violations (0 explained)
   must fail: tap slow, tms late, ERROR at 27763300, cycle 3880: tdo_en is 0 in TAP state SHIFT_IR, expected 1
   must fail: tap fast, tms late, ERROR at 27763300, cycle 3880: tdo_en is 0 in TAP state SHIFT_IR, expected 1
   must fail: reset_tap slow, tms late, ERROR at 27563300, cycle 3852: tdo_en is 0 in TAP state SHIFT_IR, expected 1
   must fail: reset_tap fast, tms late, ERROR at 27563300, cycle 3852: tdo_en is 0 in TAP state SHIFT_IR, expected 1
   scan_capture untimed: PASS, timing checks off, 333 s
   scan_capture slow: PASS, 0 timing-check violations (0 explained), 252 s
   scan_capture fast: PASS, 0 timing-check violations (0 explained), 263 s
   scan_capture_open slow: PASS, 0 timing-check violations (0 explained), 247 s
   scan_capture_open fast: PASS, 0 timing-check violations (0 explained), 245 s
   must fail: tied gate, SCAN FAIL: 518 of 9036 flops differ from the reference
   must fail: mask missing, SCAN FAIL: mask of 383 flops, 1 unknown bits not masked and 0 masked bits known
   must fail: mask extra, SCAN FAIL: mask of 385 flops, 0 unknown bits not masked and 1 masked bits known
   scan_shift slow: PASS, 0 timing-check violations (0 explained), 59 s
   scan_shift fast: PASS, 0 timing-check violations (0 explained), 60 s
   must fail: scan_shift slow, no lockup latches, SCAN FAIL: 33 of 13396 bits wrong
   must fail: scan_shift fast, no lockup latches, SCAN FAIL: 33 of 13396 bits wrong

The counts of violations, each run's verdict and its explanations are those
of the working build; only the run times differ. Of the 133 explained checks,
125 fall within the bound of the ``rst_n`` paths after the bench asserts
``rst_n`` in mid-run (the diagnosis must clear on it, and the assertion is
asynchronous by design), 6 are scan inputs behind the lockup latch from
``clk`` to ``tck`` that changed with ``scan_en`` low, and 2 are on
``mbist.request_sync.stage[0]``, the first stage of the synchronizer of the
TAP's request. The manifest of the hand-off names commit
``0ed9f8acacbaf1b97e61decd377ef2565b7df7d9`` with a clean tree.

Against the README
------------------

Each figure of the README's table of targets and of its *ECO 1* section was
compared with this run:

=============================== ========================== ==========================
Figure                          README                     Release run
=============================== ========================== ==========================
Setup slack, slow               +0.588 ns                  +0.5876 ns
Hold slack, fast                +0.072 ns                  +0.0721 ns
Power, full traffic             113.8 mW                   113.77 mW
IR drop at that workload        VDD 0.32%, VSS 0.36%       VDD 0.319%, VSS 0.358%
BIST power                      76.8 mW                    76.79 mW
Own IR run, worst at 1.25x      1.04% (traffic, VSS)       1.042% (traffic, VSS)
Workloads of the own IR run     106.31, 68.76, 23.36 mW    106.31, 68.76, 23.36 mW
Latency and throughput          76 cycles, 4.48 Gb/s       76 cycles, 4.4805 Gb/s
Coverage                        100% lines and branches    100% (756 of 756), 100%
                                                           (351 of 351)
Standard cell area              877,097 um2                877,097 um2 (8.771e+05)
Utilization                     55.95%                     55.95%
Hold cell share                 3.12%                      3.12%
Scan chains                     564 to 565 flops           564 to 565, 4 lockup latches
Synthesized instances           24,059                     24,047 without macros
Registers changed, added        105, 142                   105, 142
1.0 layout, setup and hold      +0.596 ns, +0.072 ns       +0.5963 ns, +0.0723 ns
1.0 layout, traffic power       111.8 mW                   111.8 mW
=============================== ========================== ==========================

Every figure matches. The two instance counts differ only by the 12 macros,
as at release 1.0.

What this run does not show
---------------------------

The release bars leave the kit's extra DRC rules out at this size; the whole
runs of the same target ran them and passed. The open items of the README's
*Release 1.1* section stand as they are written there: this run closes none
of them.
