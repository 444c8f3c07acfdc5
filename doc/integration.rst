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
The LEF gives the pin positions.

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

Resets
------

The block has three active-low resets, one for each clock domain, and you can
assert each alone. ``rst_n`` and ``aresetn`` may be asserted at any time.
The block releases them through synchronizers of its own. The core is ready at
most three ``clk`` cycles after ``rst_n`` rises, and the AXI slave accepts
accesses again at most three ``aclk`` cycles after ``aresetn`` rises. While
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
Full traffic             113.6 mW       sign-off power check (106.5 mW in the
                                        project's own run)
BIST on all 12 macros    75.2 mW        sign-off power check over the BIST window
                                        (67.5 mW in the project's own run)
Scan shift at 25 MHz     23.6 mW        the project's own run, random bits in
                                        every chain
======================== ============== ============================================

Budget the chip's grid for 1.25 times full traffic, about 142 mW, at 1.2 V on
the six VDD taps and the six VSS taps.

Test pins
---------

``test_mode`` and ``scan_en`` must be low in service and during BIST. Drive
them from the chip's test controller or from test pins. ``scan_in[15:0]`` and
``scan_out[15:0]`` are the ends of 16 chains of about 556 flops each, shifted
at 25 MHz while ``test_mode`` and ``scan_en`` are high. SCAN_CTRL in the TAP
can hold the clock gates open and the memories idle during capture.

The scan chain description for the test program, with the order, length, and
scan-in and scan-out pin of every chain and the position of each lockup
latch, is generated from the stitched netlist and comes with the hand-off.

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

The IDCODE is {4'h1, 16'h5446, ``MANUFACTURER``, 1'b1}. ``MANUFACTURER`` is an
11-bit parameter for the JEDEC code of the chip's maker, 0 by default. The
value is built into the hard block, so give it before the block is hardened,
or rebuild the block with the parameter set.

Running BIST over the TAP
-------------------------

BIST tests all 12 macros at once. Ingress bytes are not written during the
run, about 22 us, and the egress ports send idle bytes from its start until
the second frame boundary after its end. Before you start it, ``clk`` must run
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

The same status is readable over AXI4-Lite in the BIST_STATUS register. A
request while a run is busy is ignored, and ``rst_n`` stops a run and clears
its result. If ``tck`` stops before the TAP sees the acknowledge, the request
stays set. The run still takes place once, and a later core reset does not
start it again.
