Fourth whole sign-off run
=========================

The layout of commit ``dc2d2fb`` (pins from the written pin order, chains
stitched as loops over strips, *Floorplan: the written pin order*) was built
and signed off from a clean clone of that commit: ``make final gds views
picture``, then ``signoff run signoff/tsf_slice.toml --record``, then ``make
signoff-bist-power checks``, which is the sequence of ``make signoff`` with
the figures recorded. The final DEF of the clone was byte for byte the one of
the working build.

The check lines of the run, in the order they finished, but for the lock
check's, which found no locked files beside the clone and compared nothing::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 98 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  bench        17 of 17 items passed, 197 s
   PASS  macros       7 of 7 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 213 s
   PASS  crossings    16 of 16 items passed, 233 s
   PASS  rtl          6 of 6 items passed, 249 s
   PASS  parasitics   3 of 3 items passed, 307 s
   PASS  electrical   46 of 46 items passed, 315 s
   PASS  corners      21 of 21 items passed, 328 s
   PASS  slack        105 of 105 items passed, 332 s
   PASS  gatesim      24 of 24 items passed, 568 s
   PASS  exceptions   3 of 3 items passed, 636 s
   PASS  clocks       55 of 55 items passed, 640 s
   PASS  constrained  40 of 40 items passed, 640 s
   PASS  sdc          54 of 54 items passed, 643 s
   PASS  mutants      2 of 2 items passed, 671 s
   PASS  power        5 of 5 items passed, 686 s
   PASS  ir           2 of 2 items passed, 811 s
   PASS  routing      6 of 6 items passed, 828 s
   PASS  lvs          10 of 10 items passed, 1094 s
   PASS  drc          3 of 3 items passed, 5248 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsf_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check compares the limits with the locked copy, which only the
project's own checkout can reach, so it was not applicable in the clone. Run
in the project's checkout on the same commit, it passed::

   PASS  lock         2 of 2 items passed, 0 s

Figures against the *Third whole sign-off run*:

=============================== ============= =============
Figure                          ``caf102c``   ``dc2d2fb``
=============================== ============= =============
Setup slack (func, slow)        +0.653 ns     +0.596 ns
Hold slack (all modes, fast)    +0.078 ns     +0.072 ns
Shift, ``rst_n`` bound          +3.020 ns     +3.551 ns
Standard cell area              883,310 um2   855,025 um2
Wire length                     3,267,430 um  3,209,007 um
Power, full traffic (typical)   113.6 mW      111.8 mW
IR drop, VDD and VSS            0.30%, 0.43%  0.31%, 0.35%
Power, BIST window              75.2 mW       73.2 mW
IR drop in BIST, VDD and VSS    0.25%, 0.38%  0.22%, 0.30%
Line and branch coverage        100%, 100%    100%, 100%
Mutants caught                  27 of 30,     27 of 30,
                                20 of 20      20 of 20
=============================== ============= =============

The same three mutants survive, none observable at a pin (*Third whole
sign-off run*). The worst drop of VSS, 4.25 mV, is at
``ingress_align.data_in[16]`` by the west edge, and the worst of VDD, 3.7 mV,
at ``slot_memory.macro[4].dout[10]`` in channel A.

The project's checks that followed (``make signoff-bist-power checks``) and
their results are in *BIST and TAP on the final netlist*, *Power and IR drop
of the three workloads*, ``tests/cases`` and ``tests/scan``.
