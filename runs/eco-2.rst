ECO 2: forced idle in metal
===========================

ECO 2 makes release 2.1: FORCE_IDLE at 0x028 and revision 4, built from the
spare cells of release 2.0 and routed in metal alone on a copy of its final
database. The plan is *ECO 2: forced idle in metal* in the design plan. The
layout of this record was built by ``make`` in the working build, and again
byte for byte by ``make signoff`` in a clean checkout of commit ``9f3b5ed``
(DEF, routed netlist and synthesized netlist of 2.0 and 2.1). The release
commit ``c1d3101`` only orders the project's checks; its clean-checkout run
is *Release 2.1 run*, with the same figures.

The metal stage
---------------

``flow/force_idle.tcl`` finds the register file's address terms by following
the held address, write and reply registers to the one cell of a kind that
each enters, takes spare flops whose reset traces to the core reset, and
takes every gate from the nearest free spare. It moves the straps to 4,
routes the changed nets incrementally and stops on any cell added, moved,
turned or resized::

   force_idle: spares used: 34 (mux 8, buf_strong 5, flop 4, or_and 2, nor 3, nand 2, inv 6, and_or 4)
   force_idle: nets routed again: 74, tie nets removed: 1
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The first stage took its spares in the order of the plan. Its netlist passed
``signoff run --only structure,equiv,rtl`` before the routing was relied on,
and the 2.0 netlist against the same synthesis failed ``equiv`` with the four
FORCE_IDLE registers unmatched and 44 next states different. Routed and
judged on every check but the bench and DRC, it passed with setup +0.587 ns,
but the fresh review (F3 of *Design review of tsf_slice*) and the new path
report showed what it cost: ``not_writable`` ran out to ``spare_map_3`` and
back (+0.462 ns, the new worst path), one nor2_1 drove the write enable to
four clusters with 1.86 ns of slew (+0.577 ns), and a read-back gate stood
270 um from its register. The stage now takes a NAND from a spare o21ai as
well as a nand2, so the decode stays in ``spare_registers_2``, drives the
write enable from that cluster's buf_4, and gives the read value bits the
a21oi cells that make their wires shortest. The worst new path went from
+0.462 to +0.560 ns.

=============================== ================ ================
New path, slow corner setup     First stage      Final stage
=============================== ================ ================
``not_writable``                +0.462           +1.267
write enable to the load muxes  +0.577           +2.134
read value, worst bit           +0.537 (bit 3)   +0.560 (bit 1)
select stages                   +4.41            +4.41
hold at the fast corner, worst  +0.241           +0.241
=============================== ================ ================

Spares used, by cluster, are in the plan's table. The flops stand in
``spare_registers_4``, ``spare_map_3``, ``spare_map_7`` and
``spare_select_1``, whose ``RESET_B`` are branches of the core reset
(net12029, net7145, net12434, net12436), so no reset was moved. The tie net
of ``spare_registers_2`` whose loads all moved away was removed, and its tie
cell's output is open like a spare's.

Sign-off
--------

``make signoff`` in a clean checkout of commit ``9f3b5ed`` built the 2.0
database and the change on top, and judged both configurations side by
side. The whole run of ``signoff/tsf_slice_eco2.toml``, by the time each
check finished::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  antenna      1 of 1 items passed, 233 s
   PASS  grid         7 of 7 items passed, 388 s
   PASS  placement    3 of 3 items passed, 409 s
   PASS  coverage     3 of 3 items passed, 417 s
   PASS  bench        17 of 17 items passed, 441 s
   PASS  macros       7 of 7 items passed, 450 s
   PASS  rtl          6 of 6 items passed, 616 s
   PASS  crossings    17 of 17 items passed, 635 s
   PASS  parasitics   3 of 3 items passed, 659 s
   PASS  electrical   46 of 46 items passed, 661 s
   PASS  frozen       4 of 4 items passed, 675 s
   PASS  corners      21 of 21 items passed, 683 s
   PASS  slack        105 of 105 items passed, 690 s
   PASS  equiv        6 of 6 items passed, 825 s
   PASS  gatesim      24 of 24 items passed, 1177 s
   PASS  power        5 of 5 items passed, 1307 s
   PASS  exceptions   3 of 3 items passed, 1402 s
   PASS  constrained  40 of 40 items passed, 1406 s
   PASS  sdc          54 of 54 items passed, 1410 s
   PASS  mutants      2 of 2 items passed, 1475 s
   PASS  ir           2 of 2 items passed, 1576 s
   PASS  routing      6 of 6 items passed, 1616 s
   PASS  lvs          10 of 10 items passed, 1913 s
   PASS  drc          3 of 3 items passed, 6324 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tsf_slice_eco2: 31 passed; not applicable: rebuilt, levels, faults

The record check compared the figures that the working build's run with
``--record`` wrote (commit ``9f3b5ed``). The frozen check's figures were
``cells_added`` 0, ``cells_moved`` 0, ``cells_resized`` 0, ``cells_removed``
4 and ``nets_rerouted`` 88 (the 74 nets of the stage and neighbours whose
wires the router moved). Setup +0.665 ns and hold +0.072 ns are those of
2.0, since the worst paths do not pass the change; power 113.7 mW at full
traffic with the drop VDD 0.30% and VSS 0.36%, and over the BIST window
(``make eco2-bist-power``) 75.9 mW, VDD 0.24% and VSS 0.30%. The two mutants
that survive are those of 2.0. The main configuration in the same run gave
SIGNOFF PASS as for release 2.0 (30 checks).

The frozen check kept ``base_layers``, pins, pin order and outline, and the
goals held ``cells_added``, ``cells_moved`` and ``cells_resized`` at 0 and the
bench's ``force_idle_edge`` at 4.

What cells_removed counts
~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen check reports ``cells_removed`` 4 on 2.1, and read 3 on the trial
re-strap, although no instance left the layout: both DEFs have 151,609
components, and the check's own instance lists of the start and the final
layout are equal. The figure counts tie cells that are left with no
connection at all. The re-strap deletes the single-pin nets of the three tie
cells that it takes out of service (``_16136_``, ``_16138_`` and ``_16139_``
in 2.0), and 2.1 also removes ``spare_registers_2_low_0``; the netlist that
the check writes then holds those four cells with an empty port list. tool:
the figure named for removed cells counts cells left unconnected. The
project's comparison of the two DEFs' components (``make eco2-compare``,
``handoff/def_components.py``) stands beside it: no component added,
removed, moved, resized or turned, fill included. Its bad copy, the final
DEF without one component, fails (``make eco2-cases``).

The IR run of the project
-------------------------

The project's IR run put the worst rail at 1.28% at 1.25 times full traffic
on 2.0 against 1.04% on 1.1 with the same grid, taps and power. The cause was
a fault of the run. Each layout stage sources the platform's wire values,
which stay in the database's technology, and the solver read them: Metal1 at
1.37 ohm a square (the technology LEF gives 0.135) and 2 ohm a via cut (the
LEF gives 20). With Metal1 ten times too resistive, the worst points were the
ends of Metal1 rail stubs fed from one side. The new placement of 2.0 put 20
input buffers of ``ing_data`` at x = 9.6 to 41 um on the stub at y = 827.8
um, whose first via stack stands at x = 84.6 um (on 1.1 they stood at 58 to
92 um), and the clock buffer ``clkbuf_leaf_640_clk`` near the end of the
stub at y = 559.4 um. Power by region moved by 0.4 mW at most, and the spare
cells draw 0.16 mW in all. ``flow/power_ir.tcl`` now puts the LEF's
resistances back before it solves:

======== ============= ============= =================== ===================
Workload 2.0, mW       2.1, mW       2.0 at 1.25 x       2.1 at 1.25 x
======== ============= ============= =================== ===================
traffic  106.15        106.15        0.728% (VSS)        0.728% (VSS)
BIST     67.78         67.79         0.447% (VDD)        0.447% (VDD)
shift    23.03         23.05         0.178% (VSS)        0.178% (VSS)
======== ============= ============= =================== ===================

Drops are the worst rail at 1.25 times each workload, with the LEF's
resistances; the recorded 1.283% of 2.0 becomes 0.728%, and the same run on
the 1.1 layout gives 0.716% at traffic. The sign-off's own IR check, with the
kit's resistances, was never affected.

Project checks
--------------

``make eco2-checks`` ran every project check on the 2.1 layout with the
patched bench, and each bad input failed as it must:

============================ ==========================================================
Check                        Result on 2.1, and the bad input that failed
============================ ==========================================================
scan shift                   every chain at three skews; a cut chain and chains
                             without lockup latches fail
scan capture and masks       9,086 flops captured as the reference did, the 384 masked
                             flops exactly the unknown ones, untimed and with the
                             layout's delays at both corners; a missing mask flag and
                             a clock gate's test enable tied low fail
reset-x                      RTL and routed netlist; the RTL without one reset fails
                             (53 unknown samples)
netlist bench                all twelve runs, ``force_idle`` among them; a stuck cell
                             in macro 4 fails
IR of three workloads        worst rail 0.728% at 1.25 x traffic; a grid cut and an
                             over-limit report fail
floorplan check              56.32% placed, pins, macros, layers and taps as on 2.0
                             (its cases stay with the 2.0 layout, whose placed stage
                             they need)
chains and balance           traced on the routed 2.1 layout: the 16 chains of 2.0,
                             567 to 568 flops, 4 lockup latches
timed runs, both corners     BIST, TAP, reset of the TAP, FORCE_IDLE, scan capture and
                             shift with the layout's delays; the must-fail copies fail
hand-off                     views and manifest, read-back in a small top, model
                             against the routed netlist; the bad cases fail
spare cell map               34 spares in use and shown used, 40 of 50 flops on the
                             core reset; a map that lists a used spare free is refused
pins and outline             297 pins, die and core equal to release 1.1; a copy with
                             ``aclk`` moved 4.8 um fails
layout comparison            every component and every base layer equal to 2.0; a DEF
                             without one cell and a GDS with one cell shifted fail
ECO synthesis                the register names of FORCE_IDLE found; a copy with the
                             revision alone fails
hold cell share              3.64%, as on 2.0: no spare delay cell was used for hold
============================ ==========================================================

The first timed ``force_idle`` run failed at the slow corner: the bench took
the egress pins 2.6 ns after ``rst_n`` fell and found the last bytes, where
the clear reaches the pins 3.9 ns after ``rst_n`` (the path that the
``rst_n`` bound of the constraints holds to 7.142 ns less the 3.2 ns egress
budget). The interface now states that the clear reaches the pins within 4
ns, and the bench takes a sample within 4 ns of ``rst_n`` falling as
cleared. The run passes at both corners.

Before and after
----------------

=========================== ======================== ========================
Figure                      2.0                      2.1
=========================== ======================== ========================
Setup, func, capture, bist, +0.665 ns                +0.665 ns
tap (slow)
Setup, shift (slow)         +4.251 ns                +4.251 ns
Hold, every mode (fast)     +0.072 ns                +0.072 ns
New paths, setup (slow)     n/a                      +0.560 ns (read value)
New paths, hold (fast)      n/a                      +0.241 ns (select stage)
Power, full traffic         113.7 mW                 113.7 mW
Power, BIST                 75.9 mW                  75.9 mW
Power, scan shift (own run) 23.0 mW                  23.1 mW
IR drop, sign-off, traffic  VDD 0.30%, VSS 0.36%     VDD 0.30%, VSS 0.36%
IR drop, BIST window        VDD 0.24%, VSS 0.30%     VDD 0.24%, VSS 0.30%
Worst rail, own run, 1.25 x 0.728% (1.283% recorded  0.728%
                            before the LEF fix)
Hold cell share             3.64%                    3.64%
Cell area                   890,217 um2              890,217 um2
Spares used                 0 of 858                 34: 8 mux2, 5 buf_4, 4
                                                     sdfrbpq, 2 nand2, 2 o21ai,
                                                     3 nor2, 6 inv, 4 a21oi
Nets routed again           n/a                      74 by the stage (3 straps
                                                     among them), 1 tie net
                                                     removed
Layers that differ          n/a                      Metal1 to Metal5, Via1 to
                                                     Via4
=========================== ======================== ========================

Setup and hold by mode are the sign-off's worst paths, which the change does
not touch: the worst setup path is still an SRAM's read data into its
``dout`` register, and the worst hold path ``axi_wdata[10]``. The project's
new path report reads about 0.1 ns below the sign-off on the same paths, so
its +0.560 ns is the cautious figure.

What was not checked
--------------------

* The bench's FORCE_IDLE checks cover the cases of the change request; the
  TAP's SCAN_CTRL with the gates open does not touch the register, which has
  no clock gate, and is not run.
* The two surviving mutants are those of 2.0 (``bus_core_sync.stage[0]``
  stuck at 1 and ``frame_timer.write_page`` inverted), neither observable at a
  pin. The new logic's own mutants were all caught in a second draw and by 22
  hand-made faults on its lines.
* ``reset_core`` and ``reset_axi`` share one bench run, to stay within the
  twelve runs that the sign-off allows.
