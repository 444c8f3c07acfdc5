Integration of tsf_slice
========================

``tsf_slice`` is delivered as a hard block in IHP SG13G2 that uses Metal1 to
TopMetal1. The chip carries three of them, each receiving all 12 ingress ports
and driving 4 of the 12 egress ports. This page tells you what the chip must
provide around the block. The ports and registers are specified in *Interface
of tsf_slice*, and the design in *Design plan of tsf_slice*.

Pins and budgets
----------------

The block is about twice as wide as tall, and its pins are grouped by edge.

====== ============================================================ ==================================
Edge   Pins                                                         Budget at the block's pins
====== ============================================================ ==================================
West   ``ing_data[95:0]``, ``ing_fp[11:0]``, ``ing_fabric_fp``      inputs arrive 0 to 2.9 ns after
                                                                    ``clk``
East   ``egr_data[31:0]``, ``egr_fp[3:0]``                          the chip has 3.2 ns after ``clk``
North  ``aclk``, ``aresetn``, ``axi_*``, centred on the edge        7.1 ns each way on ``aclk``
South  ``clk``, ``rst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``,      TAP pins 40% of the ``tck``
       ``tdo_en``, ``trst_n``, ``test_mode``, ``scan_en``,          period, scan pins 40% of the
       ``scan_in[15:0]``, ``scan_out[15:0]``                        shift period
====== ============================================================ ==================================

Each port is timed with an sg13g2_buf_2 as its driver and a load of 20 fF.

Pin order
~~~~~~~~~

Every pin has a fixed place, which the floorplan takes from the pin order
(``flow/pin_order.txt``) and the LEF repeats. Offsets are pin centres in um,
counted from the south end of the west and east edges and from the west end
of the north and south edges. The pins of one row follow each other at the
row's pitch in the order listed, and a bus written ``[7:0]`` starts with bit 7.

====== ========== ======= ====== ===========================================================
Edge   First pin  Pitch   Layer  Pins in order
====== ========== ======= ====== ===========================================================
west   1014.72    -4.2    Metal3 ``ing_fp[0]``, ``ing_data[7:0]``
west   958.44     -4.2    Metal3 ``ing_fp[1]``, ``ing_data[15:8]``
west   902.58     -4.2    Metal3 ``ing_fp[2]``, ``ing_data[23:16]``
west   846.72     -4.2    Metal3 ``ing_fp[3]``, ``ing_data[31:24]``
west   790.44     -4.2    Metal3 ``ing_fp[4]``, ``ing_data[39:32]``
west   734.58     -4.2    Metal3 ``ing_fp[5]``, ``ing_data[47:40]``
west   690.06             Metal3 ``ing_fabric_fp``
west   678.72     -4.2    Metal3 ``ing_fp[6]``, ``ing_data[55:48]``
west   622.44     -4.2    Metal3 ``ing_fp[7]``, ``ing_data[63:56]``
west   566.58     -4.2    Metal3 ``ing_fp[8]``, ``ing_data[71:64]``
west   510.72     -4.2    Metal3 ``ing_fp[9]``, ``ing_data[79:72]``
west   454.86     -4.2    Metal3 ``ing_fp[10]``, ``ing_data[87:80]``
west   398.58     -4.2    Metal3 ``ing_fp[11]``, ``ing_data[95:88]``
east   1067.22    -4.2    Metal3 ``egr_fp[0]``, ``egr_data[7:0]``
east   977.34     -4.2    Metal3 ``egr_fp[1]``, ``egr_data[15:8]``
east   435.96     -4.2    Metal3 ``egr_fp[2]``, ``egr_data[23:16]``
east   346.08     -4.2    Metal3 ``egr_fp[3]``, ``egr_data[31:24]``
north  1054.08    4.8     Metal2 ``axi_awaddr[11:0]``, ``axi_awvalid``, ``axi_awready``
north  1140.48    4.8     Metal2 ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``,
                                 ``axi_wready``
north  1342.08    4.8     Metal2 ``aclk``, ``aresetn``
north  1370.88    4.8     Metal2 ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``
north  1409.28    4.8     Metal2 ``axi_araddr[11:0]``, ``axi_arvalid``, ``axi_arready``
north  1495.68    4.8     Metal2 ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid``,
                                 ``axi_rready``
south  1410.24    4.8     Metal2 ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``trst_n``,
                                 ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``
====== ========== ======= ====== ===========================================================

The scan pins stand one each on the south edge (Metal2), with ``scan_in[i]``
under the west half of chain ``i``'s strip and ``scan_out[i]`` under its east
half:

===== ========= ========== ===== ========= ==========
Chain scan_in   scan_out   Chain scan_in   scan_out
===== ========= ========== ===== ========= ==========
0     68.16     168.96     8     1466.40   1536.96
1     331.20    555.84     9     1608.00   1680.00
2     695.52    751.20     10    1756.32   1837.44
3     812.64    879.36     11    1910.88   1977.12
4     945.60    1010.40    12    2043.36   2109.60
5     1074.72   1138.08    13    2175.84   2242.08
6     1203.84   1272.00    14    2307.36   2371.68
7     1337.28   1399.68    15    2465.28   2588.64
===== ========= ========== ===== ========= ==========

The framers must deliver each port's frame pulse 0 to 4 cycles after
``ing_fabric_fp``, and ``ing_fabric_fp`` must come once every ``SLOTS``
cycles, which is 64 in this block. The three slices can share one reference.

Clocks
------

``clk`` runs at 140 MHz and ``aclk`` at 70 MHz. Derive ``aclk`` from the same
source as ``clk`` so that each rising edge of ``aclk`` comes with every second
rising edge of ``clk``. The block passes data between the two clocks without
synchronizers, so the skew between the ``clk`` and ``aclk`` pins must stay
within 100 ps at all corners, in both directions. The block's constraints
already spend these 100 ps on setup and hold. ``tck`` runs at up to 20 MHz and
has no relation to either clock.

During scan shift, drive ``clk``, ``aclk`` and ``tck`` in phase from one
25 MHz source. During capture and BIST, ``clk`` and ``aclk`` run at their
functional rates, with the same phase relation and skew limit.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers,
so balance the chip's tree to the block's clock pins with the insertion delay
below. The figures are in ns from each clock pin to the clock pins of the
registers (mean, least and greatest), measured on the final layout of
release 3.0 with the flow's extracted parasitics, one corner at a time, each
register taken halfway between its early and late arrival as the sign-off
takes it (``make final``, ``build/flow/reports/8_final/clocks.rpt``). The
``clk`` tree of 3.0 is a planned tree, about 0.45 ns shorter at the slow
corner than that of 2.0 and 2.1 (1.77 ns by the same measure), so rebalance
the chip's tree when 3.0 replaces 2.1. The macros see the clock about
0.5 ns before the registers, which the read path uses. The pins, pin order
and outline are those of 2.0 and 2.1.

=========================== ======================= ======================= =======================
Clock                       Slow (1.08 V, 125 C)    Typical (1.2 V, 25 C)   Fast (1.32 V, -40 C)
=========================== ======================= ======================= =======================
``clk``, 9,004 registers    1.317 (1.187 to 1.407)  0.860 (0.777 to 0.940)  0.597 (0.539 to 0.665)
``clk``, 12 macros          0.801 (0.711 to 0.891)  0.544 (0.471 to 0.616)  0.394 (0.335 to 0.455)
``aclk``, 92 registers      1.480 (1.461 to 1.486)  0.922 (0.916 to 0.926)  0.618 (0.612 to 0.621)
``tck``, 75 registers       1.338 (1.292 to 1.356)  0.865 (0.830 to 0.885)  0.594 (0.559 to 0.620)
=========================== ======================= ======================= =======================

Balance the chip's ``clk`` and ``tck`` trees to their figures. The ``aclk``
pin must stay within 100 ps of the ``clk`` pin, so ``aclk`` follows the
``clk`` figure. Its registers then see the clock 0.16 ns (slow) to 0.02 ns
(fast) after the ``clk`` registers. The block's own timing covers that
inside the block, and the AXI budgets, which count from the ``aclk``
registers, move by the same amount against the chip's AXI registers.

Resets
------

The block has three active-low resets, one for each clock domain, and you can
assert each alone. ``rst_n`` and ``aresetn`` may be asserted at any time, for
a low pulse of any length. The block releases them through synchronizers of
its own. The core is ready at most three ``clk`` cycles after ``rst_n`` rises,
and the AXI slave takes an access again by the third ``aclk`` edge after
``aresetn`` rises (the fourth when it rises inside the recovery window of the
bus reset synchronizer at an ``aclk`` edge). While
``test_mode`` is high, ``rst_n`` resets the core directly.

The block samples ``rst_n`` on ``aclk`` through a synchronizer of its own,
and the AXI ready outputs change only just after ``aclk`` edges. They fall at
the second ``aclk`` edge after ``rst_n`` falls (the third if it falls inside
an edge's setup window) and rise again at most eight ``aclk`` cycles after
``rst_n`` rises. An access that the slave completes in that window is
answered with ``SLVERR``, and a write of which only one part was accepted
there waits for the other, so a bus master needs no knowledge of the core
reset. Treat ``rst_n`` as asynchronous to ``aclk`` at the chip level.

``trst_n`` resets the TAP directly, with no synchronizer, so that the TAP
follows ``tms`` from the first ``tck`` edge after release. Release it like
``tms``, within the TAP pin budget after a rising edge of ``tck``, or while
``tck`` is stopped. Assert ``trst_n`` at power-up. If the chip cannot drive
it, tie it high and hold ``tms`` high for five ``tck`` cycles before you use
the TAP.

What each reset does alone is stated in *Interface of tsf_slice*, section
*Resets*.

Supply
------

The block has one supply net of each polarity, ``VDD`` and ``VSS``. Each is
fed at six taps, three on the north edge and three on the south edge. Each tap
is a TopMetal1 pad. TopMetal2 over the block belongs to the chip. Connect the
chip's grid to each pad through TopVia2, and do not draw TopMetal1 over the
block. The LEF gives the pads' positions. The taps are not evenly spaced.
On each edge the pairs of pads sit at about one tenth, four tenths and three
quarters of the width from the west corner, near the logic that draws the
most current.

The block's IR limit is 2% on each rail at 1.25 times its peak workload,
counted from the taps inward. The drop in the chip's grid up to the taps adds
to it and must fit into the chip's share. Full traffic is the peak. The
power of each workload at the typical corner, measured on the final netlist,
is:

======================== ============== ============================================
Workload                 Power          Source
======================== ============== ============================================
Full traffic             106.3 mW       sign-off power check (100.5 mW in the
                                        project's own run)
BIST on all 12 macros    73.7 mW        sign-off power check over the BIST window
                                        (66.3 mW in the project's own run)
Scan shift at 25 MHz     25.5 mW        the project's own run, random bits in
                                        every chain
======================== ============== ============================================

The figures come from the layout of release 3.0 built from its repaired RTL
(*Release 3.0: the BIST hold and reference restarts* in ``runs/``). Release 2.1 drew
113.7, 75.9 and 23.1 mW, and 2.0 the same within 0.1 mW.

Budget the chip's grid for 1.25 times full traffic, about 133 mW, at 1.2 V on
the six VDD taps and the six VSS taps.

Test pins
---------

``test_mode`` and ``scan_en`` must be low in service and during BIST. Drive
them from the chip's test controller or from test pins. ``scan_in[15:0]`` and
``scan_out[15:0]`` are the ends of 16 chains of 571 or 572 flops, shifted at
25 MHz while ``test_mode`` and ``scan_en`` are high.

Scan test
~~~~~~~~~

The test program reads the chain description, ``tsf_slice.scan`` of the
hand-off. It lists every chain from ``scan_in`` to ``scan_out`` with its
length, each flop in shift order with its clock, active edge and mask flag,
the lockup latches where they sit, and any inversion, and it repeats the
settings below. No chain is inverted, every flop takes the rising edge, and
the four lockup latches sit in chain 6, around its ``aclk`` and ``tck`` runs.

The mask flag (``MASK``, the sixth word of a ``cell`` line) is 1 on the 384
flops that capture an unknown value. These are the read data registers of
the 12 memories (``slot_memory.macro[m].dout``, 32 per macro), which load the
macro outputs at the capture edge. No read comes before that edge, because
the memory enables are low in shift, so the macro outputs hold whatever the
last read left. The flags are checked for a capture of one pulse on ``clk``
with ``aclk`` rising beside it (*Timed runs of the routed netlist*, section
*Scan capture*, in ``tests/timed/``). A second pulse carries the unknowns on
into the flops that take the read data, and the flags do not mark those.

Set the block up once:

1. Reset the TAP with ``trst_n``, which also clears SCAN_CTRL.
2. Load instruction 0x4 (SCAN_CTRL) and shift two bits, bit 0 first: bit 0
   holds every clock gate open during capture, bit 1 holds every memory
   enable low during capture. Update-DR loads them.
3. Move the TAP to Run-Test/Idle and keep ``tms`` low from here on. The TAP
   state machine is not on a chain, and Run-Test/Idle never loads SCAN_CTRL
   again, although the TAP's data register shifts with the chains.
4. Hold ``rst_n``, ``aresetn`` and ``trst_n`` high, and set ``test_mode``
   high. SCAN_CTRL acts only while ``test_mode`` is high.

Then, for each pattern:

1. Shift: set ``scan_en`` high and give 565 cycles of ``clk``, ``aclk`` and
   ``tck`` in phase at 25 MHz (40 ns). Drive ``scan_in`` and sample
   ``scan_out`` within 40% of the period (16 ns) of the rising edge. The
   first bit shifted in ends in the last flop of its chain. The memory
   enables are low while ``scan_en`` is high.
2. Capture: set ``scan_en`` low and give the capture pulses on ``clk`` (and
   ``aclk`` with every second one) at the functional rate, 7.142 ns.
3. Unload the result while the next pattern shifts in. Mask the bit of every
   flop whose mask flag is 1, and compare every other bit.

TAP
---

Connect ``tdo`` to the chip's TDO pad or to the ``tdi`` of the next TAP in
the chain, and use ``tdo_en`` as the enable of the TDO driver. Both change on
the falling edge of ``tck``. ``tdo_en`` is high in Shift-IR and Shift-DR
only, and ``tdo`` is 0 while ``tdo_en`` is low. With three slices in one
chain, the instruction path is three 4-bit registers long, and the slices
report the same IDCODE.

The instruction, the BIST request and SCAN_CTRL are loaded on the rising edge
of ``tck`` that enters Update-IR or Update-DR. You may therefore stop ``tck``
in Update-DR after a BIST request.

The IDCODE is {revision, 16'h5446, ``MANUFACTURER``, 1'b1}, with revision 3
in release 2.0 and 4 in release 2.1. ``MANUFACTURER`` is an
11-bit parameter for the JEDEC code of the chip's maker, 0 by default. The
value is built into the hard block, so give it before the block is hardened,
or rebuild the block with the parameter set.

Running BIST over the TAP
-------------------------

BIST tests all 12 macros at once. Ingress bytes are not written during the
run, about 22 us, and the egress ports send idle bytes from its start until
both pages of the slot memory have been written whole by frames begun after
its end: the third frame boundary after the end with a reference every
``SLOTS`` cycles, later where a reference restarts the counter (*Memory
BIST* in *Interface of tsf_slice*). Before you start it, ``clk`` must run
at 140 MHz, ``rst_n`` must be high and ``test_mode`` and ``scan_en`` must be
low. Data registers shift least significant bit first.

1. Reset the TAP with ``trst_n``, or with five ``tck`` cycles of ``tms`` high.
2. Load instruction 0x3 (BIST_STATUS) and shift 16 bits. Bit 3 (core in reset)
   and bit 0 (busy) must be 0.
3. Load instruction 0x2 (BIST_CTRL) and shift a single 1. Update-DR sets the
   request.
4. Keep ``tck`` running and capture BIST_CTRL until it reads 0, which shows
   that the engine has taken the request. This takes a few ``tck`` cycles.
5. Load instruction 0x3 again and capture BIST_STATUS until busy is 0 and done
   is 1. A run takes about 440 cycles of a 20 MHz ``tck``.
6. Read pass from bit 2 and the fail map from bits 15:4. Bit 4 + m is set when
   macro m = 3c + b (copy c, bank b) failed.
7. For a failing part, load instruction 0x5 (BIST_DIAG) and shift 32 bits:
   the first failing compare of the run, with its macro, step, word address
   and lowest failing bit, and the number of failing compares (*Interface of
   tsf_slice*, section *Failure diagnosis*). Log it for yield analysis.

The same status is readable over AXI4-Lite in the BIST_STATUS register, and
the diagnosis in BIST_DIAG. A
request while a run is busy is ignored, and ``rst_n`` stops a run and clears
its result. If ``tck`` stops before the TAP sees the acknowledge, the request
stays set. The run still takes place once, and a later core reset does not
start it again.

Hand-off views
--------------

``make handoff`` collects the views of the final layout into
``build/handoff/``, named after the design, with a manifest of their
checksums and the commit. The views of releases 2.0 and 2.1 are made by the
same target at their commits (``make eco2-handoff`` for 2.1). Use each view for these steps:

=============================== ===============================================================
View                            Use
=============================== ===============================================================
``tsf_slice.gds``               chip assembly, DRC and LVS of the chip (the SRAM layouts merged)
``tsf_slice.lef``               floorplan, placement and routing of the chip; the pins stand on
                                the block's own tracks (0.48 um on Metal2, 0.42 um on Metal3
                                from the block's origin), so place the block on a matching origin
``tsf_slice_<corner>.lib``      chip timing with the block as a macro, at the slow, typical and
                                fast corners
``tsf_slice.v``                 the scan-inserted, routed netlist for flat timing, gate-level
                                simulation, equivalence and ATPG
``tsf_slice.<corner>.spef``     the block's parasitics for flat timing with the netlist
``tsf_slice.<mode>.sdc``        the block's constraints of func, shift, capture, bist and tap,
                                for flat timing of the block alone
``tsf_slice_<corner>.sdf``      delays of the routed block at the slow and fast corners, for
                                timed simulation
``tsf_slice.scan``              the chain description for the test program
``tsf_slice_pin_order.txt``     the pin order that the floorplan places the pins from
``tsf_slice.spares``            the spare cells and revision straps, for a fix in metal alone
=============================== ===============================================================

The timing views carry the block's 5% derates in their setup and hold arcs
but not in their clock-to-output arcs. Time the chip with cell derates of 5%
both ways, as the block's own constraints do. Read without them, every output
of the view is up to 0.18 ns early at the slow corner, for setup and hold
alike (*Hand-off views and their read-back* in ``runs/``). The views were
written without driving cells at the ports, so give the chip's own drivers.
27 pins have no arc in the views: ``test_mode`` and ``scan_en``, which func
mode holds low, and bits that the block never reads or drives
(``axi_araddr[1:0]``, ``axi_awaddr[1:0]``, ``axi_wdata[31:17]``,
``axi_wdata[15:13]``, ``axi_wstrb[3]``, ``axi_bresp[0]``, ``axi_rresp[0]``).

Fixes in metal alone
--------------------

Release 2.0 has the pins, pin order and outline of release 1.1, so the chip
takes it in place of 1.1. Its base layers hold 50 clusters of spare cells
and four revision straps, so that a later fix can be made by changing metal
alone. ``tsf_slice.spares`` of the hand-off lists them.

To plan a fix, you take the spares from the cluster of the unit that the fix
touches: gates for a decode, a select or an enable, the flop for a register
bit, delay cells for hold, the strong buffer for a long wire and the diode
where the new wire breaks an antenna rule. Each spare flop already has its
unit's clock, its anchor register's reset and a place in a scan chain, and
captures 0 in scan. A fix connects and disconnects pins of these cells and
routes the changed nets, and moves, adds or resizes no cell.

The revision in DESIGN_ID [3:0] and the IDCODE version field is 3 in 2.0
and 4 in 2.1. To change it, you connect each changed bit's net to the tie
cell beside the one that drives it now. The strap table of the map gives the change for each bit.

A spare flop's reset is its anchor register's, which is a tie-high net in
seven clusters (the map's reset source column says which), so a register
bit there needs its reset moved to the core reset in metal. A fix of this
kind changes the function, so judge it as ECO 2 (release 2.1) was judged: against a copy of the sources with the fix,
with a ``[frozen]`` table that keeps ``base_layers``, pins, pin order and
outline, and with the chain description written again from the changed
layout.

Release 2.1
-----------

Release 2.1 is a revision of 2.0 in metal alone. Every cell of 2.0, fill
included, stands in the same place with the same orientation, and the pins,
pin order and outline are those of 2.0, so the chip takes it in place of 2.0
with the same base-layer masks. It adds FORCE_IDLE at 0x028 (bit e sends the
idle byte on egress port e, see *Interface of tsf_slice*, section *Forced
idle*) and reads revision 4 in DESIGN_ID and the IDCODE.

A layer-by-layer comparison of the two GDS files (``make eco2-compare``)
finds these layers different, and no other:

============ ================= ==========
Layer        GDS layer         Area, um2
============ ================= ==========
Metal1       8/0               19
Via1         19/0              5
Metal2       10/0              549
Via2         29/0              13
Metal3       30/0              1,155
Via3         49/0              8
Metal4       50/0              1,435
Via4         66/0              4
Metal5       67/0              517
============ ================= ==========

Every base layer up to and including Cont is the same, as are TopVia1 and
TopMetal1 with the grid. The change uses 34 spare cells of nine clusters
(``tsf_slice.spares`` of the 2.1 hand-off shows them in use), and the chain
description is written again from the changed layout: the chains are those
of 2.0, and the four spare flops that hold FORCE_IDLE now capture its next
state.

What was not checked
--------------------

* The SRAM macros are black boxes in the DRC and LVS of the block. Their
  layouts are the kit's, merged unchanged.
* Density is left to the chip's fill. The block has no metal or active fill,
  and the DRC was run without the density rules.
* Glitch power is not counted. The power figures come from zero-delay
  simulation activity.
* The scan shift workload's power is measured by the project's own run only,
  since the sign-off bench has no scan netlist.
