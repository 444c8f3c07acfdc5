Release 2.1 run
===============

Release 2.1 is commit ``c1d3101``. It was built and judged by ``make
signoff`` in a fresh clone of that commit, placed beside the project's
checkout so that the lock check could compare the limits with the locked
copy, with an empty home folder, an empty build folder and only the tools'
paths in the environment, on 2026-12-22 from 14:21 UTC. The whole target
took 199 minutes on 15 cores and ended with exit status 0: it
built the 2.0 layout from the sources, applied the ECO 2 patch to a copy,
synthesized it, ran the metal stage on a copy of the 2.0 final database, ran
the whole sign-off of 2.0 and of 2.1 side by side, then the BIST window's
power of both, every check of the project on 2.0 and then on 2.1, the
comparison of the two layouts with its bad copies, and last the release bars
of both.

An earlier clean-checkout run at commit ``9f3b5ed`` gave SIGNOFF PASS for
both configurations, but two job servers ran the project's checks of 2.0 and
2.1 at once, and the machine killed one scan capture simulation (11.7 GB)
for memory, so that run's ``make signoff`` did not end clean. Commit
``c1d3101`` runs the checks of 2.0 and then those of 2.1, three at a time,
and changes nothing else; this run is the one that releases 2.1.

Sign-off
--------

The runs ended::

   SIGNOFF PASS tsf_slice_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL tsf_slice (not signed off): 2 passed; not run: ...          (BIST window: power, ir)
   SIGNOFF PARTIAL tsf_slice_eco2 (not signed off): 2 passed; not run: ...     (BIST window: power, ir)
   SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
   SIGNOFF PASS tsf_slice_eco2: 31 passed; not applicable: rebuilt, levels, faults        (--release)

The whole run of the 2.1 configuration, ``signoff/tsf_slice_eco2.toml``, in
the order its checks finished (goals and record come last)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  placement    3 of 3 items passed, 104 s
   PASS  antenna      1 of 1 items passed, 264 s
   PASS  grid         7 of 7 items passed, 368 s
   PASS  bench        17 of 17 items passed, 379 s
   PASS  equiv        6 of 6 items passed, 426 s
   PASS  crossings    17 of 17 items passed, 453 s
   PASS  rtl          6 of 6 items passed, 529 s
   PASS  coverage     3 of 3 items passed, 539 s
   PASS  macros       7 of 7 items passed, 585 s
   PASS  parasitics   3 of 3 items passed, 623 s
   PASS  electrical   46 of 46 items passed, 627 s
   PASS  frozen       4 of 4 items passed, 637 s
   PASS  corners      21 of 21 items passed, 646 s
   PASS  slack        105 of 105 items passed, 650 s
   PASS  gatesim      24 of 24 items passed, 1008 s
   PASS  power        5 of 5 items passed, 1204 s
   PASS  mutants      2 of 2 items passed, 1246 s
   PASS  clocks       55 of 55 items passed, 1324 s
   PASS  constrained  40 of 40 items passed, 1324 s
   PASS  exceptions   3 of 3 items passed, 1325 s
   PASS  sdc          54 of 54 items passed, 1327 s
   PASS  ir           2 of 2 items passed, 1389 s
   PASS  routing      6 of 6 items passed, 1418 s
   PASS  lvs          10 of 10 items passed, 1660 s
   PASS  drc          3 of 3 items passed, 5500 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s

The 2.0 configuration, ``signoff/tsf_slice.toml``, passed the same checks
but ``frozen`` (30), with DRC done at 5538 s. The release bars passed with
the same checks, one configuration after the other (DRC at 1066 s for 2.0
and 996 s for 2.1); their DRC leaves the kit's extra rules out at this size
("the kit's extra rules were not run: this is a release of over 10,000
cells"), and the whole runs above ran them. Both DRC runs took the kit's
extra rules, side by side, which is why they took longer than the 4932 s of
the release 2.0 run. The record checks compared every figure with those
that the working build's runs with ``--record`` had written, and all agreed
(23 of 23 for 2.0, 24 of 24 for 2.1).

The frozen check of 2.1 read ``cells_added`` 0, ``cells_moved`` 0,
``cells_resized`` 0, ``nets_rerouted`` 88 and again ``cells_removed`` 4.
Its own instance lists of the start and final layouts both hold 151,609
instances with the same names, cells and places; the final netlist that it
writes holds ``spare_registers_2_tie_low_0`` with an empty port list, where
the start has it driving ``spare_registers_2_low_0``. The figure still
counts tie cells left without a connection, so the ``tool:`` item stays open
(*ECO 2: forced idle in metal*, section *What cells_removed counts*).

The inputs that the sign-off read, by SHA-256, for a later run to compare:

============================== ================================================================
File                           SHA-256
============================== ================================================================
2.0 final DEF                  ``ad2775e77f69472b1c78c8f806928c67739e0ece19509672a3d3b1fe9337dca2``
2.0 final GDS                  ``48341fdd1beb0c031869fa242623ac835698c9a3074bcd10c8d7187a1809970b``
2.0 synthesized netlist        ``a9292ff5acf7bf5541cfdf076fa475dfa10b0146d6c51e5618b3063b8d9aeac5``
2.1 final DEF                  ``816960ab9c3ac38edcf987d94e6e6cbced6e1df828c4de3d233f34dabdf6f89c``
2.1 final GDS                  ``23625fe840a76306a38a1b59a42dc51d4ca608356d418d9275628a89e645ee27``
2.1 synthesized netlist        ``a44033e7e31f35b46eadc7006062831a2079c54fdacfb1fc97e9793a9fdf2053``
============================== ================================================================

The GDS files carry time stamps, so only the DEF and netlist hashes are
expected to repeat.

Project checks
--------------

The project's checks of 2.0 and then of 2.1 passed in the clone, each bad
input failing as it must:

* floorplan cases on 2.0 (utilization 57.90% against 56.9%, hold cells
  9.00%, chains of 549 to 568, two pins swapped);
* scan shift on the routed netlists of both releases at three skews of
  ``aclk`` and ``tck``, with a cut chain and chains without lockup latches
  failing; the chain trace (16 chains of 567 to 568 flops, 4 lockup
  latches);
* scan capture without delays and at both corners, with a clock gate's test
  enable tied low and a mask flag missing or extra failing;
* reset-x on the RTL and the netlist, with the RTL without the reset of
  ``axi_bvalid`` failing (53 unknown samples);
* all twelve bench runs on the netlists, with a stuck cell in macro 4
  failing;
* the timed BIST, TAP and scan runs at both corners, the FORCE_IDLE run on
  2.1 among them, with the untimed drive and a late ``tms`` failing;
* the IR drop of the three workloads, with a cut grid and an over-limit
  report failing; on 2.1 106.15, 67.79 and 23.05 mW with the worst rail at
  0.728% at 1.25 times full traffic (2.0: 106.15, 67.78 and 23.03 mW,
  0.728%);
* the hand-off views of both releases with their read-back at three corners
  and its 6 bad cases, the spare map (2.0: 0 spares in use, revision 3; 2.1:
  34 in use, revision 4), with a spare output in use refused on 2.0 and a
  map that lists ``spare_registers_1_flop_0`` as free refused on 2.1;
* pins and outline of both against release 1.1 (297 pins), with ``aclk``
  moved failing;
* the comparison of 2.0 and 2.1: the 151,609 components the same, and only
  Metal1 to Metal5 and Via1 to Via4 different, with the areas that
  *Integration of tsf_slice* gives; the DEF without one component and the
  GDS with one cell shifted by 5 um both failed, as did the ECO synthesis of
  a copy with the revision alone.

The hand-off manifests of this run read "tree modified (1 paths differ from
the commit)". The one path is ``handoff/__pycache__/``, which the run's own
Python scripts wrote into the clone; a later commit makes git ignore it.

Against the README
------------------

Every figure of the README's targets table matched the clone's runs: setup
+0.665 ns (0.664762 in every mode but shift) and hold +0.072 ns (0.071766)
on both layouts, 113.7 mW at full traffic (113.67 on 2.0, 113.68 on 2.1)
with the drop VDD 0.30% and VSS 0.36%, the BIST window 75.9 mW (VSS 0.30%),
scan shift 23.1 mW and the worst rail 0.73% at 1.25 times full traffic in
the project's own run, hold cells 3.64%, 56.32% utilization, 16 chains of
567 to 568 flops, 297 pins equal to those of 1.1, 50 clusters with 34 spare
cells in use on 2.1, the bench's FORCE_IDLE edge 4, latency 76 cycles and
4.48 Gb/s. Synthesis gave 23,916 cells for 2.0 and 23,920 for the patched
copy, and the wire length was 3,298,819 um on 2.0 and 3,308,507 um on 2.1.
The two mutants that survive in both configurations are those that the
README lists: ``bus_core_sync.stage[0]`` stuck at 1 and
``frame_timer.write_page`` inverted, neither observable at a pin.
