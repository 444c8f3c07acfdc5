Release 2.0 run
===============

Release 2.0 is commit ``6609b5d``. It was built and judged by ``make
signoff`` in a fresh clone of that commit, placed beside the project's
checkout so that the lock check could compare the limits with the locked
copy, with an empty home folder and an empty build folder. The whole target
took 141 minutes on 15 cores and ended with exit status 0: it built
the layout from the sources, made the trial metal change, ran the whole
sign-off of 2.0 and the trial's checks side by side, then the BIST window's
power, every check of the project and the trial's bad copy, and last the
release bars.

The clone's synthesized netlist, final DEF, routed netlist and the trial's
changed DEF were byte for byte those of the working build, and its GDS was
the same record for record apart from its time stamps. The layout is the one
that *Release 2.0: the next base layers* describes.

Sign-off
--------

The runs ended::

   SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL tsf_slice_restrap (not signed off): 7 passed; not run: ...
   SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)

The whole run of the main configuration, in the order its checks finished
(goals and record come last)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  placement    3 of 3 items passed, 71 s
   PASS  antenna      1 of 1 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  bench        17 of 17 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  grid         7 of 7 items passed, 212 s
   PASS  macros       7 of 7 items passed, 221 s
   PASS  rtl          6 of 6 items passed, 294 s
   PASS  parasitics   3 of 3 items passed, 310 s
   PASS  electrical   46 of 46 items passed, 321 s
   PASS  crossings    17 of 17 items passed, 332 s
   PASS  corners      21 of 21 items passed, 332 s
   PASS  slack        105 of 105 items passed, 335 s
   PASS  gatesim      24 of 24 items passed, 562 s
   PASS  mutants      2 of 2 items passed, 632 s
   PASS  exceptions   3 of 3 items passed, 650 s
   PASS  clocks       55 of 55 items passed, 650 s
   PASS  constrained  40 of 40 items passed, 651 s
   PASS  power        5 of 5 items passed, 651 s
   PASS  sdc          54 of 54 items passed, 654 s
   PASS  ir           2 of 2 items passed, 814 s
   PASS  routing      6 of 6 items passed, 838 s
   PASS  lvs          10 of 10 items passed, 1124 s
   PASS  drc          3 of 3 items passed, 4932 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s

The release bars passed with the same 30 checks. Their DRC leaves the kit's
extra rules out at this size ("the kit's extra rules were not run: this is a
release of over 10,000 cells"); the whole run above ran them.

The record check compared the run's figures with ``runs/signoff.csv``,
which the working build's run had written, and every one agreed. The trial's
run passed frozen, equivalence, RTL, routing, antennas, LVS and DRC, as in
*Release 2.0: the next base layers*.

Project checks
--------------

``make checks`` and ``make restrap-cases`` passed in the clone, each bad
input failing as it must: scan shift on the routed netlist at three skews,
with a cut chain and chains without lockup latches failing; reset-x on the
RTL and the netlist, with the RTL without one reset failing; all twelve
bench runs on the netlist, with a stuck cell failing; the IR drop of the
three workloads, with a grid cut and an over-limit report failing; the
floorplan cases (utilization 57.90% against 56.9%, hold cells 9.00%, chains
549 to 568, two pins swapped); the timed runs at both corners with their 10
must-fail copies; the hand-off with its 6 bad cases and the spare cell map
with a spare output in use; the pins and outline against release 1.1, with
``aclk`` moved; and the trial metal change with one added buffer, which
failed the frozen check on ``base_layers``.

Against the README
------------------

Every figure of the README's targets table and of the release section
matched the clone's run: setup +0.665 ns and hold +0.072 ns, 113.7 mW at full
traffic with VDD 0.30% and VSS 0.36%, the BIST window 75.9 mW with VDD 0.24%
and VSS 0.30%, the project's own run 106.15, 67.78 and 23.03 mW with the
worst rail at 1.283% at 1.25 times full traffic, hold cells 3.64%, placed
54.32% and final 56.32%, chains of 567 to 568 flops, 297 pins equal to those
of 1.1, 50 clusters with 858 spare and 200 tie cells of 13,105 um2 (1.47%),
and 38,933 instances, 37,871 without the spares and unused strap cells.
