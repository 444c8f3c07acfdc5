Power of release 2.1 by unit
============================

Release 2.1 of ``tsf_slice`` runs clk at 140 MHz (7.142 ns), aclk at
70 MHz and tck at 20 MHz, with 12 two-port SRAMs, 9,102 flops and 772 clock
gates. This record splits its power by group, by unit and by clock level
before any change is made for power, so that each change can be held to it.
Every figure is for the 2.1 layout (ECO 2 on 2.0, commit ``c1d3101``, built
from ``2612387``), at the typical corner (1.2 V, 25 C) with the extracted
typical parasitics, over the windows of *Power and IR drop of the three
workloads*. Glitches are not counted, because every dump comes from a run
without cell delays.

Runs
----

own
   ``make build/eco2/flow/8_final.chains``, then ``make ECO_STAGES=1
   LAYOUT_DIR=build/eco2/flow SYNTH_DIR=build/eco2/synth
   CHECKS_DIR=build/eco2/checks SOURCE_ROOT=build/eco2/src
   RTL_FILES=build/eco2/files.f LAYOUT_CHAINS=build/eco2/flow/8_final.chains
   ir-workloads``, which writes the dumps and ``build/eco2/checks/power/*.ir``.

units
   ``flow/power_units.tcl`` in the place-and-route tool, run the way
   ``ir-workloads`` runs ``flow/power_ir.tcl``, with
   ``DB_IN=build/eco2/flow/8_final.odb SPEF_IN=build/eco2/flow/6_final.typ.spef
   FLOW_SDC=constraints/func.sdc CORNERS=typ CLOCK_TREE_BUILT=1
   VCD_IN=build/eco2/checks/power/traffic.vcd VCD_SCOPE=tsf_slice_tb/dut
   WORKLOAD=traffic REPORT_OUT=build/eco2/checks/power/traffic.units``, and
   likewise for ``bist`` (``constraints/bist.sdc``) and ``shift``
   (``constraints/shift.sdc``, scope ``scan_shift_tb/dut``).
   ``UNIT_MAP_OUT`` names a file for each instance's unit and group.

activity
   ``python3 tests/power/register_activity.py
   build/eco2/checks/power/traffic.vcd --scope tsf_slice_tb/dut --out
   build/eco2/checks/power/traffic.activity``, and likewise for ``bist.vcd``
   and ``shift.vcd`` (scope ``scan_shift_tb/dut``).

sign-off
   ``signoff run signoff/tsf_slice_eco2.toml --only power -j 4 --out
   build/signoff/power_units_traffic``, and for the BIST window the same with
   ``-D power_run=test=bist,seed=9 -D power_from=bist_from_ns
   -D power_to=bist_to_ns --out build/signoff/power_units_bist``.

The sign-off writes the power of every instance to ``power/instances.tsv``.
Its figures by unit below add that table up with the unit of each instance
from the units run, so both methods are split the same way.

Power by group
--------------

The groups are the timer's: macros, the clock network (every buffer,
inverter and clock gate between a clock port and the pins it clocks),
sequential cells and the rest. The units run classifies every instance
itself and its sums match the timer's own report to 0.01 mW.

================ ============= ========= ============= ========= =========
Group, mW        Sign-off,     Own,      Sign-off,     Own,      Own,
                 traffic       traffic   BIST          BIST      shift
================ ============= ========= ============= ========= =========
Macros           63.69         64.26     24.80         24.80     1.11
Clock network    13.86         14.05     13.86         14.05     5.02
Sequential       27.04         18.75     26.93         18.61     13.41
Combinational    9.09          9.10      10.35         10.34     3.51
Total            113.68        106.15    75.94         67.79     23.05
================ ============= ========= ============= ========= =========

The sign-off has no scan shift workload. It runs the BIST window in the
``func`` mode, the own run in ``bist``.

The two methods differ mainly in the sequential group. An idle clk flop, one
whose Q never moves, costs 3.1 uW in the own run (``bist_engine``: 0.341 mW
for 111 flops) and 6.1 uW in the sign-off (0.677 mW). The Liberty tables
give 2.95 uW of clock-pin internal power at 140 MHz (see *Clock pin energy*),
so the own run is the one that agrees with the kit, and the sign-off counts
about one clock-pin energy more for each of the 3,318 flops that clk reaches
ungated. Savings below are taken from the own run, and in sign-off terms
the clock-pin part of each is about twice as large.

Power by unit
-------------

Units are named by instance patterns in the table at the top of
``flow/power_units.tcl``. Synthesis left 13,691 cells without a module prefix
(names such as ``_16142_``). Each of these takes the unit that most of its
loads belong to, so that the logic in front of a register counts with that
register. Repair and port buffers are looked through while tracing, so logic
behind a buffer still reaches the unit that the buffer serves. Cells that
drive only ports take the port's unit, and cells whose loads reach no unit
take their drivers' unit. Sixteen tie cells connect to nothing (ties whose loads
the ECO removed) and are reported as ``unconnected``. The router's own cells
keep units of their own: the clock tree (``clkbuf_*``, ``aclk_delay_*``), and
the repair buffers (``hold*``, ``rebuffer*``, ``load_slew*``, ``fanout*``,
``max_cap*``).

=========================== ===== ===== ======= ========= ===== ========= =====
Unit                        Cells Flops Own,    Sign-off, Own,  Sign-off, Own,
                                        traffic traffic   BIST  BIST      shift
=========================== ===== ===== ======= ========= ===== ========= =====
macros                      46    0     64.27   63.70     24.80 24.80     1.12
clock_tree                  1,807 0     12.44   12.25     12.44 12.25     4.32
repair_buffers              9,788 0     6.32    6.30      7.19  7.14      2.40
write_w2                    480   480   3.03    4.18      2.91  4.02      0.69
map_lookup                  3,283 308   3.01    3.85      3.10  3.85      0.71
aligner_delay               384   384   2.77    3.72      2.77  3.72      0.54
write_w1                    339   208   2.37    2.88      2.24  2.73      0.47
dout                        384   384   2.04    2.70      1.42  2.03      0.58
map_shadow                  4,852 2,900 2.00    2.23      2.01  2.26      4.94
select                      547   148   1.48    1.86      0.90  1.29      0.32
map_readback                5,915 300   0.98    1.67      0.97  1.84      0.74
comparators                 1,378 192   0.86    1.42      2.26  2.88      0.42
aligner_input               108   108   0.81    1.08      0.81  1.08      0.14
aligner_aligned             639   96    0.79    1.02      0.79  1.02      0.17
read_address                186   96    0.68    0.94      0.61  0.83      0.15
register_file               562   169   0.54    1.01      0.54  1.04      0.30
map_active                  2,907 2,896 0.37    0.52      0.36  0.59      4.24
bist_engine                 377   111   0.34    0.68      0.63  0.90      0.20
aligner_control             244   75    0.28    0.50      0.28  0.50      0.14
port_buffers                267   0     0.26    0.26      0.23  0.23      0.03
spares                      1,118 50    0.16    0.30      0.16  0.30      0.07
axi_slave                   283   75    0.11    0.22      0.12  0.23      0.14
frame_timer                 34    20    0.10    0.15      0.10  0.15      0.03
bist_diagnosis              269   29    0.09    0.18      0.09  0.18      0.07
tap                         302   71    0.03    0.07      0.03  0.07      0.11
scan_lockups, resets_straps 23    6     0.02    0.02      0.02  0.02      0.01
=========================== ===== ===== ======= ========= ===== ========= =====

Power is in mW. Fill, macro tie and unconnected cells draw nothing. The 772
clock gates sit in ``map_shadow`` (768) and ``map_active`` (4) and draw
1.61 mW of the clock network, 2.0 uW each.

Most of the repair buffers' power is the write path. Of their 6.32 mW in
traffic, 2.39 mW is in buffers that feed the W2 registers and 2.33 mW in
buffers that feed the macros (``serving`` lines of ``traffic.units``).

Clock trees
-----------

Level 0 is the port's net. A level holds the cells whose input is driven from
the level above, and its wire is that of the nets its cells drive. The
power of a cell includes the switching of the net it drives, so the clock
pins below a level count with that level. Figures are from the units run of
traffic.

===== ====== ============================================== =========== ====== =============
Level Cells  Cells by master                                Wire, um    mW     Pins clocked
===== ====== ============================================== =========== ====== =============
0     port                                                  178         0
1     1      buf_8                                          1,046       0.03
2     1      buf_8                                          676         0.03
3     2      buf_16                                         617         0.07
4     3      buf_16                                         4,117       0.19
5     10     buf_16 5, buf_8 2, slgcp 3                     5,671       0.34
6     26     buf_16 21, buf_8 4, slgcp 1                    18,145      0.95
7     143    buf_8 73, buf_4 27, buf_2 24, buf_16 12,       26,082      2.16
             slgcp 7
8     620    slgcp 390, buf_4 65, buf_2 56, buf_8 55,       40,877      3.24   164
             inv_8 29, inv_4 17, buf_1 7, buf_16 1
9     1,388  buf_4 502, slgcp 308, inv_4 181, buf_2 180,    107,997     6.01   7,116
             inv_8 116, buf_8 92, others 9
10    330    inv_4 91, buf_4 85, slgcp 63, buf_2 58,        24,885      0.78   1,720
             buf_8 20, others 13
All   2,524  of which 772 clock gates                        230,290     13.78  9,000
===== ====== ============================================== =========== ====== =============

clk reaches 9,000 pins: 8,950 flops (8,665 ``sdfrbpq_1``, 285
``sdfrbpq_2``), four clock pins of each macro and two lockup latches. The
insertion delay is 0.92 to 1.22 ns on the rising edge (skew 0.30 ns), from
the timer's clock latency report in the units run.

aclk passes the 14 cells of its delay line (levels 1 to 14, ``buf_2``) and a
tree of four levels (``buf_8``, two ``buf_16``, four ``buf_16``, eleven
cells) to 78 flops and a latch, with 1.9 mm of wire and 0.22 mW. Its
insertion delay is 1.13 to 1.29 ns. tck has five levels of 24 cells and
3.7 mm of wire to 74 flops and a latch, 0.05 mW, with an insertion delay of
0.34 to 0.44 ns.

Clock gates
-----------

Every clock gate is in the connection maps. The registers behind each kind,
and the share of clk cycles in which its output pulses, are from the
activity runs.

=========================================== ===== ========= =========== ===========
Gate                                        Gates Registers Pulses,     Pulses,
                                                  each      traffic     BIST
=========================================== ===== ========= =========== ===========
``egress[k].map.active_gate``               4     704       0           0
``egress[k].map.entry[n].slot_gate``        256   6         0           0
``egress[k].map.entry[n].port_gate``        256   4         0           0
``egress[k].map.entry[n].unequipped_gate``  256   1         0           0
=========================================== ===== ========= =========== ===========

The map is written and made active before either window opens, so none of
the 5,632 gated flops is clocked while traffic or BIST is measured. They
draw almost nothing: the whole ``map_active`` unit, 2,816 gated flops and 80
ungated read-select flops, draws 0.37 mW. Ungated, the 5,632 would draw about
20 mW more at the clock-pin energy below. The shift
workload opens every gate in every cycle.

Registers that hold
-------------------

A register holds mostly when its Q changes in at most 10% of the pulses at
its clock pin. Counts and shares are from the activity run of traffic, and
the clock-pin power is the count times the clock-pin power of one flop (3.55
uW on clk, 1.77 uW on aclk, 0.51 uW on tck).

=================== ===== ====== ========== =============== ===============
Unit                Clock Flops  Q holds,   Hold mostly     Clock pins, mW
                                 share
=================== ===== ====== ========== =============== ===============
map_readback        clk   300    0.9995     300             1.06
comparators         clk   192    0.9822     179             0.64
register_file       clk   169    0.9997     169             0.60
bist_engine         clk   111    1.0000     111             0.39
map_shadow (write   clk   84     0.9998     84              0.30
copy)
map_active (read    clk   80     0.9992     80              0.28
select)
aligner_control     clk   75     0.9708     71              0.25
write_w2            clk   480    0.5503     48              0.17
spares              clk   44     1.0000     44              0.16
map_lookup          clk   308    0.5861     44              0.16
axi_slave           aclk  75     0.9992     75              0.13
select              clk   148    0.6292     36              0.13
bist_diagnosis      clk   29     1.0000     29              0.10
dout                clk   384    0.8363     13              0.05
others                                      123             0.21
All                                         1,406           4.62
=================== ===== ====== ========== =============== ===============

The DOUT registers load their bank's read data in every cycle. Each copy
reads one of its three banks in a cycle, so every bank's ``read_enable`` is
high in 20% to 55% of the cycles and 33.3% on average. The 256 DOUT flops of
the banks not read are clocked for nothing in 66.7% of the cycles, while
their Q only moves after a read (0.16 changes a pulse). The aligner delay
line shifts in every cycle (384 flops, Q changes in 50% of the pulses with
random payload). In BIST the BIST engine changes in 24% of its pulses and
the comparators in 41%, while the DOUT registers hold in 98%.

Buses
-----

A bus is the nets from its source registers through every combinational
cell to the next registers or macros. Wire is the routed length in the
database, toggles are the dump's at the source pins, and switching is that
of the sources and every cell on the way. The cone also takes any other
load on the way, such as a scan connection or the comparators behind DOUT.

===================== ======= ====== ========= =============== ============ ===============
Bus                   Source  Nets   Wire, mm  Toggles a cycle Switching,   All cells on
                      pins                     a pin           mW           the way, mW
===================== ======= ====== ========= =============== ============ ===============
aligned -> W1         96      193    47.7      0.50            0.46         0.49
W1 -> W2              192     553    279.3     0.50            2.41         2.11
W2 -> macro           384     1,646  55.7      0.50            0.70         1.84
macro -> DOUT         768     804    28.6      0.08            0.09         0.03
DOUT -> byte select   384     1,934  191.4     0.16            1.55         1.55
-> merge
merge -> egress       32      159    54.8      0.50            0.49         0.47
===================== ======= ====== ========= =============== ============ ===============

The write bus carries 383 mm of wire and 3.6 mW of switching in traffic,
the read bus 275 mm and 2.1 mW. W1 to W2 is the longest stage, because each
of the 192 W1 bits in the west column reaches two W2 registers beside two
banks across the core.

Clock pin energy
----------------

From the typical Liberty tables (``sg13g2_stdcell_typ_1p20V_25C``), rise
plus fall internal energy of the clock pin at 0.10 ns of input slew, with
RESET_B high, SCE low and D equal to Q. The pin's own load (C V squared)
is drawn by the clock buffer that drives it.

================ =============== ============= =========================
Cell             Internal, pJ    Pin, fF        Power at 140 MHz, uW
                 a cycle                        (internal and pin)
================ =============== ============= =========================
sdfrbpq_1        0.0208-0.0214   2.94           3.55
sdfrbpq_2        0.0208-0.0214   2.94           3.55
dfrbpq_1         0.0208-0.0314   2.77           used on tck alone
slgcp_1          0.0146          4.98           3.0 (2.0 internal)
================ =============== ============= =========================

Gating a clk flop in a cycle therefore saves about 3.5 uW times the share of
cycles gated, less about 3 uW for each gate added.

Savings
-------

These are estimates for the traffic window from the figures above, not
measurements of a changed netlist.

=========================================== ======= =====================================
Change                                      mW      Basis
=========================================== ======= =====================================
Write the aligner delay line in place, four 2.2     384 flops clocked and toggled in one
entries of 96 bits, one entry a cycle               cycle of four: 3.0 mW (2.77 in the
                                                    unit, 0.23 of clock pins) to 0.75,
                                                    less four gates and a pointer
Gate the BIST engine, diagnosis and         1.1     332 flops holding in every cycle at
comparators in functional mode                      3.55 uW, less about 14 gates
Gate the DOUT registers of unread banks     0.9     384 flops gated in 66.7% of cycles,
                                                    less 12 gates
Gate the register file                      0.6     169 flops holding in 99.97% of cycles
All four                                    4.8     4.5% of the own traffic total
=========================================== ======= =====================================

The 300 read-back flops of the maps (1.06 mW) and the AXI slave (0.13 mW)
hold in the same way and are the next candidates. The comparators' logic
(0.20 mW) follows DOUT whether or not their registers are gated.

Not measured
------------

- Glitch power, in either method, because the dumps carry no cell delays.
- Insertion delay by level. Only each clock's range is reported.
- The share of cycles the map gates pulse outside the windows, while the map
  is written. The dumps cover the windows alone.
- The savings on a changed design. They are estimates, and the sign-off's
  method would give about twice their clock-pin part.
- Why the sign-off counts twice the Liberty clock-pin energy of a clocked
  flop. The difference is shown, not explained.

``flow/power_units.tcl`` stops when the dump reaches less than
``POWER_MIN_ANNOTATED`` percent of the pins, when an instance is left in no
unit, and when the instances do not add up to the design's power. A dump of
the traffic run cut to the top-level nets stopped it with
``the dump reaches 0.2% of the pins (295), under 95%``. Its first version
stopped with ``instance _30210__3 (sg13g2_tielo) is left in no unit`` on
the 2.1 layout, which led to the ``unconnected`` unit. The same cut dump
stopped ``tests/power/register_activity.py`` with ``scope tsf_slice_tb/dut
holds no register``, and the first 5 MB of the traffic dump with ``the dump
ends before $enddefinitions``.
