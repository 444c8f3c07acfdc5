Design plan of tsf_slice
========================

``tsf_slice`` is one slice of a broadcast-and-select TDM fabric for a
video-distribution SONET/OTN cross-connect. It is one flat block in IHP SG13G2,
clocked at 140 MHz. The chip carries three slices. Each slice receives all 12
byte-wide ingress ports from the line framers and drives 4 of the 12 egress
ports, one byte per ``clk`` cycle on each port, which is 13.44 Gb/s in and
4.48 Gb/s out. Any egress slot can take any ingress slot, with unlimited
fanout.

The slice writes each aligned ingress byte into four copies of a slot memory,
one copy for each egress port. Each egress port reads its copy through a
double-buffered connection map and sends one byte per slot, or an idle byte
where the slot is unequipped. Production test is part of the design from the
first RTL: full scan with clock gating, memory BIST on all 12 macros at once,
and an IEEE 1149.1 TAP.

This page specifies how the slice is built. The ports, registers, resets and
TAP instructions, and everything else that you see from outside, are specified
in *Interface of tsf_slice*. Where the two touch, that page governs.

Sizes
-----

``SLOTS``, the number of timeslots in a fabric frame, is the parameter that
moves the size most. A frame is ``SLOTS`` cycles of ``clk``. ``SLOTS`` is 64.
The value is the default parameter of ``tsf_slice`` and is held nowhere else,
so synthesis and the testbench both take it from the RTL.

The value was chosen by the count rule: between 32 and 64, ``SLOTS`` takes the
value at which the synthesized instance count comes nearest 32,000. The count
includes every instance of the synthesized netlist (logic, flops, clock gates,
buffers, ties and the 12 macros), and the placed count is reported beside it.
Synthesis gave 18,965 instances at 48 slots and 24,241 at 64 slots with one
clock gate per shadow entry. The count grows with ``SLOTS`` and stays below
32,000 over the whole range, so 64 is the value nearest 32,000. With one clock
gate per byte lane of each shadow entry the design now synthesizes to about
22,900 instances at 64 slots, which does not change the choice. The run record
*Synthesis count and the choice of SLOTS* has the figures.

A map entry holds an unequipped flag, a 4-bit source port and a source slot of
``SLOT_BITS`` = ceil(log2 ``SLOTS``) bits.

================================ =============================== ============
Quantity                         Formula                         64 slots
================================ =============================== ============
``SLOT_BITS``                    ceil(log2 ``SLOTS``)            6
Map entry bits                   1 + 4 + ``SLOT_BITS``           11
Map flops                        4 x 2 x ``SLOTS`` x entry bits  5,632
Shadow clock gates               4 x 3 x ``SLOTS``               768
SRAM words used in each macro    2 x ``SLOTS``                   128
Frame period                     ``SLOTS`` x 7.142 ns            457 ns
================================ =============================== ============

The map flops are the largest single group, 5,632 of about 8,900 flops in the
synthesized netlist.

Units
-----

================== ============================================== ==========================
Unit               Module and contents                            Place
================== ============================================== ==========================
Ingress aligner    ``tsf_ingress_align``: input registers, offset  West column
                   measurement, 5-entry delay line per port,
                   aligned register, alarms
Frame timing       ``tsf_frame_timer``: fabric slot counter,       West column
                   write page, lookup index
Slot memory        ``tsf_slot_memory``: write registers W1 and     W1 in the west column,
                   W2, 12 ``tsf_sram_2p`` macros, read address     the rest in the channels
                   registers, DOUT registers
Connection maps    ``tsf_connection_map``, one per egress port:    Channels
                   shadow and active arrays, lookup, read-back
Select             ``tsf_select``, one per egress port: byte       Channels and east column
                   select, bank merge, idle insertion, egress
                   output register
Control            ``tsf_axi_slave`` (``aclk``),                   North band
                   ``tsf_registers`` (``clk``)
Test               ``tsf_tap``, ``tsf_mbist`` engine,              South band, comparators
                   ``tsf_mbist_compare`` (12)                      in the channels
Wrappers           ``tsf_sram_2p``, ``tsf_clock_gate``
                   (sg13g2_slgcp_1), ``tsf_sync``,
                   ``tsf_reset_sync``
================== ============================================== ==========================

The RTL instantiates the SRAMs, clock gates and synchronizers only through
these wrappers.

Data flow
---------

Ingress alignment
~~~~~~~~~~~~~~~~~

The ingress ports are registered at the pins. The aligner measures each port's
frame pulse against the fabric reference ``ing_fabric_fp``. A pulse 0 to 4
cycles after the reference sets that port's offset d, and the port is read from
its delay line at tap 4 - d, so all 12 ports leave the aligner in step. A pulse
outside this window, or a missing pulse, sets the port's alarm and keeps the
last good offset.

The frame timer's slot counter is restarted by the reference and otherwise
wraps at ``SLOTS``. It runs one cycle ahead of the write side and is the
lookup index. Its copy one cycle later gives the write slot and the write
page. The exact rules for restarts, the write page and the alarms are in
*Interface of tsf_slice*, section *Alignment rules*.

Slot memory
~~~~~~~~~~~

The slot memory holds 12 macros of type RM_IHPSG13_2P_256x32_c2_bm_bist, each
256 words of 32 bits with a write port A and a read port B. Macro m is bank b
of copy c, with m = 3c + b. Bank b holds ingress ports 4b to 4b + 3, port 4b in
bits 7:0, and copy c serves egress port c.

Each aligned cycle writes 96 bits, slot s of frame F, into all four copies
through port A, at macro address {0, F mod 2, s} with s extended to 6 bits.
In the same cycle, port B reads for egress slot s from page (F - 1) mod 2. A
page is therefore read one frame after it was written, and rewritten
one frame after that. The macro has no handling of a read and a write on one
address. This fixed offset of one frame is the only guard, and it holds
because the write and read pipelines take their slot numbers from the same
counter.

For egress port e and egress slot s, the active map entry gives an unequipped
flag, a source port p and a source slot t. Copy e reads address
{0, (F - 1) mod 2, t} in bank p / 4 only. The other two banks of the copy, and
all three for an unequipped slot, keep their enables low, which saves most of
the read power. An entry whose port is 12 or more, or whose slot is ``SLOTS``
or more, is kept as written and read as unequipped.

============================================ =================================================
Macro pins                                   Use
============================================ =================================================
``A_DIN``, ``A_ADDR``, ``A_MEN``, ``A_WEN``  functional write, driven by W2
``A_BM``                                     tied high, so that whole words are written
``A_REN``                                    tied low, because port A never reads in function
``B_ADDR``, ``B_MEN``, ``B_REN``             functional read, driven by the read address
                                             registers
``B_DOUT``                                   DOUT registers at the pins
``B_DIN``, ``B_BM``, ``B_WEN``               tied low, because port B never writes
``A_BIST_*``, ``B_BIST_*``, ``*_BIST_EN``    BIST engine, which writes through port A and
                                             reads through port B
``A_DLY``, ``B_DLY``                         tied high, as the datasheet requires
``A_CLK``, ``B_CLK``, ``*_BIST_CLK``         ``clk``, balanced with the DOUT registers
============================================ =================================================

While ``scan_en`` is high, all memory enables (functional and BIST) are held
low inside ``tsf_sram_2p``, so scan shift cannot write a macro.

Select and egress
~~~~~~~~~~~~~~~~~

The DOUT registers capture the read word of each bank at the macro pins. The
select stage of each copy picks byte p mod 4 from the bank that was read,
merges the three banks' bytes in the channel beside bank 2 and registers the
result there. Only one byte per copy travels on to the east column, 8 bits per
copy and 32 in all. The east column replaces the byte of an unequipped slot
with the idle byte and registers the egress byte and frame pulse at the pins.

Pipeline
~~~~~~~~

The table counts rising ``clk`` edges after the reference pulse is at the pins,
for slot 0 of a port with offset 0. ``S`` stands for ``SLOTS``.

================================================================ ===============
Stage                                                            Edge
================================================================ ===============
Input registers (the port delivers slot 0 in cycle 0)            1
Delay line, four stages for offset 0                             2 to 5
Aligned register                                                 6
Write register W1 (west column, one set per channel)             7
Write register W2 (beside each bank)                             8
SRAM write of slot 0                                             9
First lookup stage (group entry) of egress slot 0, next frame    S + 6
Second lookup stage (lookup register)                            S + 7
Read address register                                            S + 8
SRAM read of egress slot 0                                       S + 9
DOUT register                                                    S + 10
Byte select and bank merge register, beside bank 2               S + 11
Egress output register with ``egr_fp``                           S + 12
================================================================ ===============

Ingress slot t of frame F is written at edge 9 + t, and the last slot at edge
8 + S, one edge before the first read of that page at S + 9. The next write to
the same page starts at edge 9 + 2S, one edge after its last read at 8 + 2S. A
port with offset d delivers its slot 0 in cycle d and passes 4 - d delay
stages, so it reaches the aligned register at the same edge as a port with
offset 0.

The counter shows slot s one cycle before the write slot does, and each map
keeps its own copies of the counter. Lookup, read and write therefore take
their slot numbers from one counter and stay locked together.

Latency
~~~~~~~

The egress frame pulse that carries frame F leaves at cycle S + 12 after the
reference. For a port with offset d, whose frame pulse came d cycles after
the reference, the distance is S + 12 - d cycles. The largest distance, for
offset 0, is S + 12 (76 cycles at 64 slots) against the limit of S + 16 (80).
The 4 spare cycles are kept for register stages that placement may prove
necessary on the long west-to-east paths. The second lookup stage does not
use them, because the lookup starts one cycle earlier instead.

Connection maps and changeover
------------------------------

Each egress port has a shadow map and an active map of ``SLOTS`` entries, both
flop arrays. You write the shadow maps over AXI4-Lite and request a changeover,
which sets a pending flag. All four active maps load their shadow maps at the
``clk`` edge that ends the first-stage lookup of slot ``SLOTS`` - 1, a cycle
that the frame timer marks with ``frame_boundary``. The first-stage lookup of
slot 0 is then the first to read the new maps, and all four egress ports
change at egress slot 0 of the same frame. The copy clears the pending flag
and increments the changeover count.

Each shadow entry has one clock gate per byte lane (source slot, source port
and unequipped flag), enabled by a write to that entry with that lane's
strobe. A write with some lanes disabled therefore needs no multiplexer in
front of the flops. The active map of each port is clocked through one gate
enabled by the copy. The register file holds the write fields from the cycle
before the write strobe ``map_wr``, and each map copies them beside itself, so
only ``map_wr`` reaches the entry gates unregistered. A shadow write in the
same cycle as the copy lands after the copy, so the copy takes the old entry.
Both maps reset to all entries unequipped. The outcome of each case in which a write and a copy
meet is listed in *Interface of tsf_slice*, section *Connection maps and
changeover*.

Lookup and read-back
~~~~~~~~~~~~~~~~~~~~

A map spreads over half a channel, and a single index register driving a
64:1 multiplexer of 11-bit entries missed 140 MHz at placement. The entries of
each map are therefore read in groups of 16, and each group has its own copy
of the low slot bits, so that no register drives more than 16 multiplexer
inputs.

The lookup has two register stages. The first registers the entry of each
group at the low slot bits (edge S + 6 for egress slot 0). The second selects
the group, sends an out-of-range entry, or any entry while BIST holds the
traffic, as unequipped, and loads the lookup register (edge S + 7).

The read-back of a map entry over AXI4-Lite has three register stages: a copy
of the read pointer beside each group, a register per group beside its
entries, and the merge into the map's read-back register. The register file
answers four ``clk`` cycles after the access, because the read-back needs
three and the read value is registered once more before the answer.

Clocks
------

====== ================== ==========================================================
Clock  Period             Drives
====== ================== ==========================================================
clk    7.142 ns (140 MHz) datapath, maps, register file, BIST engine, all 12 macros
aclk   14.284 ns (70 MHz) AXI4-Lite slave only
tck    50 ns (20 MHz)     TAP
====== ================== ==========================================================

The chip makes ``aclk`` from the same source as ``clk``, and each rising edge
of ``aclk`` comes with every second rising edge of ``clk``. The two clocks are
therefore related. Registers pass data between them without synchronizers, and
these paths are timed at one ``clk`` period with no multicycle exception. The
chip keeps the skew between the ``clk`` and ``aclk`` pins within 100 ps at all
corners. The constraints add these 100 ps to the setup and hold uncertainty of
all paths between ``clk`` and ``aclk``, in all modes, on top of the 210 ps
setup and 50 ps hold uncertainty of each clock.

The AXI slave hands each access to the register file as a set of ``aclk``
registers that stay stable until the access is answered, with a count of
writes and a count of reads that mark a new access. The register file copies
them into ``clk`` registers beside the counts, decodes the access from the
copies, and turns each step of a count into a pulse of one ``clk`` cycle, so
that an access acts once. Read data and
the completion go back the same way, four ``clk`` cycles after the access
(see *Lookup and read-back*).

``tck`` is asynchronous to both. Each single-bit crossing to or from ``tck``
goes through a ``tsf_sync`` wrapper of two flops: the BIST request, the BIST
acknowledge, the core-in-reset flag, and the BIST busy and done flags. The
pass bit and the fail map cross as a qualified bus, which the TAP copies only
while its synchronized done flag shows that the result is stable and no
request of its own is waiting. The SCAN_CTRL settings are static ``tck``
registers that act only while ``test_mode`` is high. The constraints give each
``tck`` crossing, and the reset inputs, a maximum delay instead of a clock
group, so that no crossing is left untimed.

Clock gating uses ``tsf_clock_gate`` wrappers around sg13g2_slgcp_1, with
one gate per byte lane of each shadow map entry and one for each active map
(see *Connection maps and changeover*). The clock tree balances the macros'
clock pins with the clock pins of the DOUT registers, because the read path
has no margin for skew between them, and it balances the ``aclk`` tree with
the ``clk`` tree at the registers that exchange data.

Resets
------

Each clock domain has a reset of its own, which acts on that domain alone.
*Interface of tsf_slice*, section *Resets*, states what you see when
each reset is asserted alone and what happens to an access in the first cycle
after it. In summary:

* ``rst_n`` alone clears the datapath, the offsets, both maps, the changeover
  flag and count, the idle byte, the alarms and the BIST results, and stops a
  running BIST. The egress ports drive 0. The AXI slave keeps running. Its
  ready outputs fall at the second ``aclk`` edge after ``rst_n`` falls, and it
  answers every access that the reset meets or that it completes in that
  window with ``SLVERR``. The TAP keeps running,
  shows the core in reset and takes no BIST request.
* ``aresetn`` alone resets the AXI slave. A write whose address and data were
  both accepted is applied without a response, and a write of which only one
  part was accepted is dropped whole. Maps, traffic, a pending changeover and
  a running BIST are not affected.
* ``trst_n`` alone puts the TAP into Test-Logic-Reset with IDCODE selected and
  clears its BIST request. A running BIST finishes and its result stays
  readable.

``rst_n`` is asserted asynchronously and released through a
``tsf_reset_sync`` of two flops on ``clk``. While ``test_mode`` is high the
synchronizer is bypassed and the pin resets the core directly, so that the
tester controls reset in scan.

An asynchronous clear must never change the data or the enable of a
register that it does not clear itself, because such a register can then
load a mix of old and new values at the edge next to the reset. The resets
are therefore laid out by domain.

``aresetn`` is asserted asynchronously and released through a second
``tsf_reset_sync``, ``bus_reset``, of two ``clk`` flops. Its output clears
the bus state of the slave at once: the three ready offers, the halves held
of a write, the busy flag, ``axi_bvalid``, ``axi_rvalid`` and the response
registers. Every pulse of ``aresetn``, however short, therefore resets that
state, which leaves reset at one ``aclk`` edge, since the output is timed
against ``aclk`` for recovery and removal. Two ``clk`` flops take one
``aclk`` cycle, so the slave offers ready at the second ``aclk`` edge after
the release and takes an access at the third, as with a release in step with
``aclk``.

The slave hands an access to the core through registers that ``aresetn``
does not clear, because a write accepted in full before the reset must still
be applied. There is a two-bit count of writes and one of reads, each
stepped in Gray code by an access of its kind, and the address, data and
strobes of each part. A data register loads from the pins while its part is
not frozen, and freezes from the edge that accepts its part until the core
has answered. The freeze flags and the one flop of a count that steps are
single flops that sample the bus state, which the reset may clear inside
their setup window. Each settles either way without breaking an access,
because a data register's enable comes from a freeze flag's output, which
changes only at edges, and a count that steps hands over parts that were
frozen before or load from the pins at the same edge. An access that the
reset meets is therefore applied whole or dropped whole. The core echoes
both counts with its answer, and the slave finishes an access once both
echoes match. An access that a bus reset left in flight can be followed by
the next one before its echo returns, three ``aclk`` edges after the release.
A one-bit toggle would then return to the value of the echo from before the
reset and end the new access with the old answer, while the two-bit count
stays apart from it. The counts, the core's copies of them and the answer
registers are cleared synchronously while the core is in reset, through
``core_ready``, a ``tsf_sync`` of two ``clk`` flops that samples the core's
synchronized reset.

In the core, the answer steps of the register file have no asynchronous
clear, so that the answer echoes, data and error always load together. The
copy of the read value loads at an odd ``clk`` edge after the accepting
``aclk`` edge. A core reset inside that edge's setup window can leave it
holding a mix of old and cleared bits, but ``core_ready`` is then low at the
``aclk`` edge that takes the answer, and the slave ends the read with
``SLVERR``.

The three AXI ready outputs are also gated by ``bus_core_sync``, a
``tsf_sync`` of two ``aclk`` flops that samples ``rst_n`` without a clear of
its own. The ready outputs therefore change only just after ``aclk`` edges.
A clear straight from ``rst_n`` would take them down between edges, and a
reset just ahead of an edge could then show ready high at the master's flop
and low at the slave's own handshake logic, which would leave the write or
read without a response. With the synchronizer the slave can still take a
transfer at the first two ``aclk`` edges after ``rst_n`` falls. By the
second edge the register file's copy of the core reset, ``core_ready``, is
low, so the slave answers an access completed there with ``SLVERR``, as it
answers an access that the reset interrupts, and no access hangs. One part
of a write taken there waits for the other, and the write is carried out
normally if it completes after the release. ``core_ready`` falls before
``bus_core_sync`` does only because ``aclk`` is ``clk`` divided by two with
aligned edges.

``trst_n`` resets the TAP directly, on assertion and on release, as IEEE
1149.1 expects. It is timed against ``tck`` like the other TAP pins, so that
the TAP follows ``tms`` from the first ``tck`` edge after release.

Modes
-----

The design is timed in five modes. The mode names, clock names and port
prefixes are fixed, because the sign-off limits use them.

======= ============================ ================================ =================================================
Mode    Clocks                       Case analysis                    Checks
======= ============================ ================================ =================================================
func    ``clk``, ``aclk`` and        ``test_mode`` 0, ``scan_en`` 0   every functional path, the ingress, egress and
        ``tck`` at their periods                                      AXI port budgets, the ``clk``/``aclk`` crossings
shift   all three at 40 ns (25 MHz)  ``test_mode`` 1, ``scan_en`` 1   scan chains through the lockup latches, scan
                                                                      pins at 40% of 40 ns
capture as func                      ``test_mode`` 1, ``scan_en`` 0   at-speed capture with resets from the pins,
                                                                      clock gates forced open or not
bist    as func                      ``test_mode`` 0, ``scan_en`` 0,  engine to the macro BIST pins, engine to W1
                                     macro ``BIST_EN`` pins 1         and the read address registers, DOUT
                                                                      registers to the comparators
tap     as func                      ``test_mode`` 0, ``scan_en`` 0   TAP pins at 40% of 50 ns, ``trst_n`` recovery
                                                                      and removal, the ``tck`` domain and crossings
======= ============================ ================================ =================================================

In all modes the paths between ``clk`` and ``aclk`` carry the extra 100 ps of
uncertainty described under *Clocks*. Setup and hold must be met in all five
modes, at the slow corner (1.08 V, 125 C) and, for hold, also at the fast
corner.

Test
----

Scan
~~~~

All flops are scan flops except the TAP state machine, its instruction
register, the falling-edge flops of ``tdo`` and ``tdo_en``, and the SCAN_CTRL
bits. Shifting those would change the TAP state or the test settings in the
middle of a pattern. Scan flops replace the functional flops after the
floorplan. After global placement a script stitches 16 chains, from
``scan_in[i]`` to ``scan_out[i]``, in placement order. The die is cut into 16
strips from west to east, each holding one chain's share of the ``clk``
flops. Chain ``i`` runs north through the west half of strip ``i`` and back
south through its east half, so that it begins and ends at the south edge
beside its scan pins. The ``aclk`` and ``tck`` flops join, each clock as one
run between two lockup latches, the chain whose strip holds their centre. The
longest chain must be within 2% of the shortest. At about 8,900 scan flops a chain holds about
556 flops, so the rule leaves a spread of 11 flops. A pattern shifts in about
556 cycles, or 22 us at 25 MHz.

A lockup latch (sg13g2_dllrq_1) goes wherever a chain passes from one of
``clk``, ``aclk`` and ``tck`` to another, or between separately balanced
branches of one clock tree. The latch is transparent while the clock of the
launching flop is low, so the next flop sees the bit half a shift period
later, which covers skew of up to half a period between the branches. No
chain ends on the first stage of a synchronizer.

The test enable of every clock gate is ``scan_en``, or ``test_mode``
together with SCAN_CTRL bit 0, or the core in reset. The gates are therefore
open in shift, and in capture when you choose. They are also open during a
core reset, so that the gated flops take their reset at the first clock edge
in simulation from any start state. A reset that is low from time zero gives
a two-state simulation no falling edge, and the asynchronous clear of a gated
flop then acts only at a clock edge that reaches it. The memory enables are
held low while ``scan_en`` is high, and in capture when SCAN_CTRL bit 1 is
set.

Memory BIST
~~~~~~~~~~~

The BIST engine in the south band tests all 12 macros at once at the ``clk``
rate. A run has two parts:

1. March C- over all 256 words on the macros' BIST pins, with solid
   backgrounds, writing through port A and reading through port B. March C-
   takes 10 operations per word, 2,560 cycles. The engine does not read and
   write one address in the same cycle, and holds ``MEN`` and ``BIST_MEN``
   low for one cycle before and after each change of ``BIST_EN``, as the
   datasheet requires.
2. A pass through the functional pins with ``BIST_EN`` low. The engine
   replaces the aligned write at the input of W1 and the lookup result at the
   input of the read address registers, and reads all 12 banks together. It
   writes functional addresses 0 to 127 with a pattern that repeats the low
   address bits in each byte, reads them back, then does the same with the
   complement, which takes 4 x 128 = 512 cycles. This pass toggles each
   data, address and enable bit from W1 and W2, and from the read address
   registers, to the macro pins. Neither scan nor the March part reaches these
   connections.

Each macro has a comparator ``tsf_mbist_compare`` in the channel beside it. It
compares the functional DOUT register, one cycle after it loads, with the
expected word, and a mismatch sets the macro's sticky fail bit. The engine
sends the expected byte (``expect_valid``, ``expect_byte``) one edge ahead,
and each comparator copies it beside its macro, so that the wire across the
die has a whole cycle. Every BIST word is four copies of one byte. The
comparator therefore compares the upper three bytes with the lowest, and only
the lowest with the expected byte, which gives the expected byte a quarter of
the loads.

For a read launched by the engine at edge k - 1, the macro samples at edge k,
the DOUT register and the copy of the expected byte load at k + 1, and the
comparator decides at k + 2. In the functional pass the read address register
adds one edge. The compare cannot work from the macro pins, because the read
path leaves too little time (see *Budgets*). The read path of port A is
unused in function and is not tested.

A run takes 3,072 cycles plus a few idle cycles between elements, about
22 us, which is about 48 frames of 64 slots. The run overwrites the slot
memory, so traffic is held by two signals of the engine. ``write_hold`` stops
the write valid at W1 for the run only. ``traffic_hold`` sends every lookup as
unequipped, so that every egress slot carries the idle byte, from the start of
the run until both pages of the slot memory have been written whole by
traffic. Ingress writes resume when the run ends, in the middle of a frame,
and the first frame boundary after the end starts the first frame whose
writes all come after it (``frame_clean``). The frame timer marks a boundary
that a wrap reaches (``frame_wrap``, a register beside ``frame_boundary``): the
frame that it closes ran from slot 0 to ``SLOTS`` - 1 and wrote its page,
still ``write_page`` at that boundary, in every word. Such a frame, begun
after the run's end, sets that page's bit of ``page_whole``, and the hold
ends at the boundary that sets the second bit. With a reference every
``SLOTS`` cycles this is the third frame boundary after the run's end, and
at the latest it is the end of the second of two frames in a row that run
whole.

One whole page would not be enough. A frame that a reference restart cuts
short writes its page only up to the restart, and the page it leaves to the
read side after a late restart, or keeps writing after an early one, can
still hold words of the run behind the restart. If the hold ended after one
whole frame, a late restart in the first traffic frame would turn the read
side to the page in which the run ended, whose words before the run's end
are the run's. With both pages whole, every word that a later frame reads,
after any reference, was written by traffic after the run.

The frame boundary marks the first lookup stage's last slot, while the hold
acts at the second stage, so each map keeps a copy of ``traffic_hold`` beside
its first stage and holds the second stage one cycle longer. The hold
therefore ends with a whole egress frame, slot ``SLOTS`` - 1 included.

You start a run from the TAP. The TAP holds the request until it sees the
engine's synchronized acknowledge. The engine acknowledges a request when it
has started a run or refused it, and drops the acknowledge once the request is
low again. After a core reset the engine starts a run only on a request that
it has first seen low and then high. A request that is already high when the
core leaves reset is acknowledged without a run, so that a request left set
(for example because ``tck`` stopped after Update-DR) cannot run BIST again
after a core reset. Busy, done, pass and the fail map are readable through the
TAP and through AXI4-Lite.

TAP
~~~

The TAP implements the IEEE 1149.1 state machine with a 4-bit instruction
register holding IDCODE (selected at reset), BYPASS, BIST_CTRL, BIST_STATUS
and SCAN_CTRL. ``tdo`` and ``tdo_en`` change on the falling edge of ``tck``,
and ``tdo_en`` is high in Shift-IR and Shift-DR, for the chip's TDO driver.
The IDCODE manufacturer field is the parameter ``MANUFACTURER``. Its value is
built into the hard block, as *Integration of tsf_slice* explains. Codes,
lengths and fields are in *Interface of tsf_slice*, section *TAP*.

The instruction, the BIST request and SCAN_CTRL are loaded on the rising edge
of ``tck`` that enters Update-IR or Update-DR, half a cycle before the falling
edge that IEEE 1149.1 names. A host that stops ``tck`` in Update-DR has then
already made its request, and only the TDO flops use the falling edge.

Floorplan
---------

The outline is a rectangle about twice as wide as tall. Its area is fixed at
RTL freeze from 52% utilization, counting cells and macros over the core area
(see *Outline* under *Budgets*). The 12 macros stand in four rows, one row per
copy, with banks 0, 1 and 2 from west to east. The rows face each other in
pairs across two channels, so each channel holds the pins of two copies and
the logic that serves them.

======================== ==============================================================
Region, north to south   Contents
======================== ==============================================================
North band               AXI slave, register file, AXI pins centred on the north edge
Row 0 (R0, pins down)    copy 0
Channel A                pins of rows 0 and 1, maps 0 and 1, W2, read address and
                         DOUT registers, byte selects and merge, 6 BIST comparators
Row 1 (MX, pins up)      copy 1
Back-to-back gap         halos only, between the pinless edges of rows 1 and 2
Row 2 (R0, pins down)    copy 2
Channel B                as channel A, for copies 2 and 3
Row 3 (MX, pins up)      copy 3
South band               TAP, BIST engine, test pins, ``clk`` and ``rst_n``
======================== ==============================================================

A west column, beside all four rows, holds the input registers, the aligner,
the frame timer and W1. An east column holds the idle insertion and the egress
output registers. Ingress pins are on the west edge, facing the framers, and
egress pins on the east edge, facing the output serializers.

The gaps between the banks of a row are at least 40 um wide. Below Metal5 they
are the only vertical routes across a macro row, apart from the two columns.
A 40 um gap gives about 83 tracks on each of the vertical layers Metal2 and
Metal4, against roughly 75 map write and read signals from the north band and
50 BIST signals from the south band that must reach the far channel.

The frozen core is 2,699 um wide. The west column takes 230 um and each bank
gap 110 um, so a macro row spans 2,329 um and the east column keeps 141 um for
the egress registers beside their pins. The spare width went into the gaps
because they carry every route across a row below Metal5, and the egress 3 map
is seeded over the east third of channel B, so that it stays in its channel
instead of spilling through the gaps of row 3 into the south band. Both
choices came from the trials in *Floorplan: the bank gaps and the egress 3
map* (runs), which compared them with the earlier floorplan (west column
170 um, gaps 48 um, east column 325 um) at global route.

The write bus leaves W1 at the west end of each channel and runs east along
it, shrinking at each bank. The read data is registered at the macro pins
(384 bits), reduced to one byte per bank, and merged beside bank 2, so only 16
bits per channel, 32 in all, reach the east column. The channel height comes
from the first placement, not from this plan.

Pin order
~~~~~~~~~

Every pin has a fixed place, written in the pin order of the floorplan
(``flow/pin_order.txt``), and the floorplan script places each pin there. The
order follows the data flow:

* Ingress, west edge: the 12 ports from north to south in the order of the
  aligner lanes, each port's frame pulse above its data byte (bit 7 first),
  on a 56 um pitch centred on the back-to-back gap. Lane 0 is level with
  channel A and lane 11 with channel B. ``ing_fabric_fp``, which times every
  lane, sits between lanes 5 and 6.
* Egress, east edge: each port's frame pulse above its byte. Egress 0 and 1
  are level with channel A, where copies 0 and 1 are read, and egress 2 and 3
  with channel B.
* AXI4-Lite, north edge, centred: the channels AW, W, B, AR and R from west to
  east, with ``aclk`` and ``aresetn`` between W and B, in the middle of the
  group.
* South edge: the scan pins of each chain at the foot of its strip,
  ``scan_in[i]`` under the west half and ``scan_out[i]`` under the east half,
  with the chains from west to east. ``scan_en``, ``test_mode``, ``rst_n``,
  ``clk`` and the six TAP pins sit together between chains 7 and 8, at the
  centre of the ``clk`` sinks, where the root of the ``clk`` tree is planned,
  and beside the TAP in the south band.

The scan pins' offsets follow the spread of the ``clk`` flops from west to
east in the placement, so that each chain's ends lie above its own pins.
The floorplan check holds every pin to its edge, its offset (within 0.2 um)
and its layer, and each edge to the order of the file. *Integration of
tsf_slice* gives the order as a table.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals use Metal1 to Metal5. The macros block Metal1 to Metal4, so only
Metal5, which runs horizontally, crosses a macro row outside the gaps.

The grid has three layers:

* Metal1 followpins along the standard-cell rows.
* Metal5 straps, horizontal, across the whole block. Over each macro they land
  on its Metal4 supply pins, and each macro needs straps over both its
  periphery supply (``VDD``, the 47 um band at the pin edge) and its array
  supply (``VDDARRAY``, the band beyond it), which are separate pins of the
  same rail, and over ``VSS``.
* TopMetal1 straps, vertical, across the whole block, in groups of three
  8 um straps, one group of each rail every 100 um.

TopMetal2 belongs to the chip. Each rail is fed at six taps, three on the north
edge and three on the south edge. Each tap is a TopMetal1 pad placed on a
group of straps of the same rail, and the other rail's straps stop short of it.
Both rails' straps share TopMetal1, so no rail may have a continuous TopMetal1
bus along an edge, because it would cut the straps of the other rail. Where a
wide shape of one rail must pass the other rail's straps, it drops to Metal5.
The taps are the sources of the IR analysis, and the strap widths come from an
IR estimate at 1.25 times the peak power.

The taps follow where the logic draws current. They sit on the strap groups
nearest one tenth, four tenths and three quarters of the width from the west
edge, because the west column and the west ends of the channels draw the most.
A grid analysis of the placed design found that the current stays on the
tapped strap groups. Moving the taps west and widening the TopMetal1 groups
took its drop from 19 to 12 mV on ``VDD`` and from 24 to 13 mV on ``VSS`` at
60 mW (estimate, placed design). The grid script writes the tap positions for
the IR analysis.

Budgets
-------

The figures below are at the slow corner (1.08 V, 125 C) unless stated
otherwise. The macro figures come from the kit's slow and fast Liberty of the
macro. Figures marked as estimates are replaced by the first synthesis,
placement or IR run.

Macro area
~~~~~~~~~~

One macro is 702.83 x 136.97 um, 96,267 um2. The 12 macros take 1.155 mm2,
which the sign-off limits hold as a minimum.

SRAM read path
~~~~~~~~~~~~~~

Clock to ``B_DOUT`` is 5.39 ns at a typical load and slew, 5.66 ns with the 5%
derate. The DOUT register (sg13g2_sdfrbpq_1) needs about 0.34 ns of setup.
What is left for the wire from the pin to the register and for clock skew is

   7.142 - 0.21 - 5.66 - 0.34 = 0.93 ns.

The DOUT registers therefore sit at the pins, with their clock balanced with
the macro clock, and nothing else fits in this cycle. A 32-bit compare with an
OR tree and a sticky bit needs 1.0 to 1.9 ns, which is why the BIST comparators
work one cycle later.

SRAM inputs
~~~~~~~~~~~

Input setup is 0.3 to 0.85 ns. Input hold is up to about 1.0 ns at the slow
corner and 0.4 ns at the fast corner. W2 and the read address registers sit
beside each bank, and hold is met with delay cells near the macro pins. About
620 functional input pins need one or two sg13g2_dlygate4sd3_1 (16.3 um2)
each, 0.01 to 0.02 mm2 or 1.5 to 3% of the cell area, inside the limit of 8% for
hold buffers (estimate).

Long paths
~~~~~~~~~~

W1 sits at the west end of each channel, and the farthest W2 beside the last
data pins of bank 2, 2 x (702.83 + 40) + 691 = 2,180 um away, about 2.2 mm. One
cycle leaves 7.142 - 0.21 - 0.34 - 0.5 (clock to output) = 6.1 ns, or 2.8 ns per
mm. A Metal3 or Metal4 wire with a sg13g2_buf_8 every 0.5 mm takes about 0.3 ns
a segment, about 1.3 ns over 2.2 mm (estimate), so the write bus needs one
buffered cycle and no further stage.

The longest read-side path runs from the DOUT registers of bank 0 through the
byte select to the merge register beside bank 2, also up to about 2.2 mm. With
about 0.6 ns of select and merge logic it takes about 2 ns of the same 6.1 ns.

Port budgets
~~~~~~~~~~~~

============ ======================== ===================================================
Ports        Budget                   What is left inside the block
============ ======================== ===================================================
``ing_*``    input delay 2.9 ns       3.7 ns to the input registers, which sit at the pins
``egr_*``    output delay 3.2 ns      3.7 ns for clock, register and pin wire, with the
                                      registers at the pins
``axi_*``    7.1 ns each way on       about 6.6 ns, with the registers at the pins
             14.284 ns
TAP pins     40% of 50 ns             30 ns for ``tms`` and ``tdi``, 5 ns from the falling
                                      edge for ``tdo`` and ``tdo_en``
``scan_*``   40% of 40 ns (shift)     24 ns each way
============ ======================== ===================================================

The 5 ns for ``tdo`` is the tightest of these. It covers the ``tck`` tree, the
falling-edge flop and the wire to the pin, so the TDO flops sit at the south
edge.

Latency
~~~~~~~

Ingress frame pulse to egress frame pulse is ``SLOTS`` + 12 cycles for a port
with offset 0, and less for later ports (see *Pipeline*). The limit is
``SLOTS`` + 16, so 4 cycles are spare for register stages that placement may
add.

IR drop
~~~~~~~

The limit is a static drop of 2% on each rail at 1.25 times the peak workload.
Static drop scales with current, so this is 1.6% at the workload itself, which
is what sign-off judges. On the 1.2 V supply that is 24 mV at 1.25 times the
peak, or 19.2 mV at the peak. The peak is the largest of three measured
workloads: full traffic with random payload, scan shift, and BIST on all 12
macros. If scan shift is the peak, the project's IR run at 1.25 times its
power stands beside sign-off's, because the testbench has no scan netlist.

The first estimate is 100 to 130 mW in function, most of it in the macros. At
1.25 times 130 mW each rail carries 135 mA, so the grid must keep the
effective resistance from the taps to the worst point below 0.18 ohm on each
rail, and each of the six taps carries about 23 mA (estimate). The 2% counts
from the taps inward. The drop in the chip's grid up to the taps adds to it
and belongs to the chip's share of the limit.

Measured on the final netlist, full traffic is the peak, so it is the
workload that sign-off judges. The BIST engine gives each macro one access a
cycle, a read or a write, where traffic writes and reads every macro in every
cycle. Scan shift runs at 25 MHz with the macros idle:

====================== ========== ========== ========================
Workload               Sign-off   Own run    Worst rail at 1.25 times
                                             (own run)
====================== ========== ========== ========================
Full traffic           113.6 mW   106.5 mW   VSS 1.44%
BIST on all 12 macros  75.2 mW    67.5 mW    VSS 1.39%
Scan shift             not run    23.6 mW    VSS 0.26%
====================== ========== ========== ========================

The project's own run (``make ir-workloads``) reads the resistances of the
technology LEF, whose cuts are 20 ohm on Via1 to Via4, and finds a drop about
three times that of sign-off, so it is the more pessimistic of the two. The
run record *Power and IR drop of the three workloads* gives both.

Outline
~~~~~~~

The core area is the macro area plus the cell area, over 0.52. The floorplan
script takes the cell area from the synthesized netlist and counts every flop
at the area of its scan flop, so that the scan swap does not raise the
utilization. A scan flop (sg13g2_sdfrbpq_1, 63.5 um2) is 14.5 um2 larger than
sg13g2_dfrbpq_1, which at about 8,900 flops is 0.129 mm2, or 3.6 points of
utilization. The clock trees, lockup latches and repair buffers come on top
of that, and the floorplan check let the placed 1.0 design reach at most 4
points above 52%. *Utilization* under *Release 2.0* gives the figures of
2.0.

The outline was frozen at RTL freeze from the scan netlist of commit
``2c2c55a``: cells 733,742 um2 with every flop as its scan flop, macros
1,155,200 um2, core 2,699.04 x 1,345.68 um and die 2,718.24 x 1,368.36 um,
3,719,531 um2. ``CORE_WIDTH`` and ``CORE_HEIGHT`` in the flow settings hold it,
and sign-off goals hold the die area and width. The scan netlist fills 52.01%
of the frozen core.

At 64 slots synthesis gives about 0.585 mm2 of cells, and 0.714 mm2 with the
scan flops. The core area is then (1.155 + 0.714) / 0.52 = 3.59 mm2, which at
two to one is about 2.68 x 1.34 mm. A macro row with two 48 um gaps takes
3 x 702.83 + 2 x 48 = 2,204 um, which leaves about 470 um across for the two
columns and the halos. With the frozen core and 110 um gaps the row takes
2,329 um, and the columns 230 and 141 um. The four rows take 548 um of height, which leaves about
790 um for the two channels, the gap and the two bands.

ECO 1: BIST failure diagnosis
-----------------------------

This section describes release 1.1 as commit ``0ed9f8a`` builds it. Release
2.0 folds the change into the RTL (see *Release 2.0: the next base layers*),
and the ECO's make rules, patch and configuration stand at that commit.

Release 1.1 adds the BIST failure diagnosis of *Interface of tsf_slice*,
section *Failure diagnosis*, as a functional ECO on the routed layout of
release 1.0. The 1.0 RTL, constraints and flow scripts stay as they are, so
that ``make`` still builds the 1.0 database. The RTL, model and bench changes
are a patch in ``eco/``, which the build applies to a copy. The ECO stage then
copies the changed logic into the routed 1.0 database.

Logic and its place
~~~~~~~~~~~~~~~~~~~

Each comparator in the channels gains a bit encoder. It XORs the word from
the DOUT register with four copies of the expected byte and finds the lowest
differing bit. The mismatch is now the OR of the same difference word, so the
1.0 byte compares drive nothing and leave the layout with the ECO. The
comparator registers its mismatch and that bit index beside its macro, 6
flops a macro, at the edge where the fail bit loads. For a read launched by
the engine at edge k - 1 that is edge k + 2, and k + 3 in the functional pass
(see *Memory BIST*). The 72 wires from the 12 comparators to the engine in the
south band cross the macro rows through the bank gaps, so they get the whole
next cycle.

The engine delays the step and word address of each read to line up with the
registered mismatch. A stage of 8 flops holds the functional half and address
for the extra edge of the functional pass, and three stages of 11 flops follow
the expected byte's pipeline. The capture stands beside the engine and loads
one edge after the registered mismatch: the first failing macro (lowest
index), its bit, the step and address, the recorded flag and the saturating
count of failing compares, 29 flops. The last compare of a run reaches the
capture two cycles before the engine's finish.

The record has no reset and clears only when a run starts. AXI4-Lite reads it
ANDed with done, so it reads 0 during a run and after ``rst_n`` without a
second copy. The TAP loads it into its 32-bit shift register at Capture-DR of
instruction 0x5, selected only while its synchronized done flag is high and no
BIST request or acknowledge is pending. The record is still whenever the TAP
can load it, also in the two ``tck`` cycles in which the TAP's copy of done
still shows a run that ``rst_n`` has just cleared, so the TAP needs no
``tck`` copy of it and no new flop.

The ECO changes the logic of these registers, and adds no other:

* the register file's read value and read decode: BIST_DIAG at 0x024 reads
  and answers ``OKAY``, and DESIGN_ID reads 0x5453_4602,
* the TAP's shift register: the BIST_DIAG instruction's 32-bit capture and
  shift, and the IDCODE version field 2,
* the comparators' fail bits, through the new difference word.

New flops: 72 in the channels and 70 beside the engine, 142 in all, every
one a ``clk`` scan flop without a clock gate.

Area
~~~~

The first estimate, from the content of the change, was 142 scan flops
(9,000 um2), 384 XORs and 12 bit encoders (8,000 um2), the capture, tag and
read multiplexers (3,000 um2) and copied cones and repair (5,000 um2), less the
1.0 byte compares (4,000 um2): about 21,000 um2. The ECO's cone comparison
(see *Build and checks*) then gave the cells to copy before any layout work:

============================================= ======== ============
Part                                          Cells    Area (um2)
============================================= ======== ============
Diagnosis flops, as scan flops                142      9,100
Gates copied from the new netlist             1,729    17,900
Leaf buffers for the new flops (estimate)     25       400
1.0 gates that drive nothing after the ECO    -820     -9,800
Repair of the new wires (estimate)            500      4,500
Total                                         1,900    22,100
                                              added
============================================= ======== ============

The copied gates hold the bit encoders, the capture, the tag stages, and the
new cones of the register file's read value, the TAP's shift register and the
comparators' fail bits, which replace the old ones. The 1.0 layout has 855,025
um2 of cells, 55.35% of the core with the macros. The floorplan check holds the
placed design to 56.00%, which leaves 23,720 um2 for the ECO. The sign-off goals
of the ECO bound the cell area at that cap, 878,745 um2, and the cells added at
2,400: the 1,900 of the cone comparison and 500 repair buffers.

Scan chains after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.0 chains hold 555 and 556 flops, and the 2% rule allows 566 against the
shortest. The 70 flops beside the engine fall in one or two strips, so they
cannot join their strip's chain alone. The ECO stage inserts each new flop
into the chain of its strip, where the chain passes nearest, and then moves
flops at the strip boundaries into the neighbouring chain until every chain
holds 564 or 565 of the 9,036 flops. A moved flop keeps its place, and only
its scan nets change. Every new flop is a ``clk`` flop spliced between two
``clk`` flops of the same clock, so no lockup latch is added, and no chain
ends on a synchronizer's first stage.

Clock tree after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

Every 1.0 clock cell keeps its place and size. A new flop joins the nearest
``clk`` leaf net that has fewer than 8 sinks. Where none is near, a new leaf
buffer is placed beside the new flops, driven from the nearest net of the
level above that can take another load. The new buffers are named
``eco_clock_leaf*``.

Build and checks
~~~~~~~~~~~~~~~~

The ECO build applies the patch to a copy under ``build/``, checks that it
applies exactly, synthesizes the copy with the 1.0 synthesis script and its
own file list, and stops unless the netlist holds the diagnosis registers.

The ECO stage then needs to know which registers changed, and which nets of the
new netlist the layout already has. No tool computes a functional patch, so
the cone comparison (``flow/eco_cones.py``) simulates both the new netlist and
the routed 1.0 netlist on the same random words at every register, port and
macro output, a quarter of them biased towards 0 and a quarter towards 1. A
register whose input differs, or depends on an added register, is changed,
and a new net whose value and inputs equal those of a layout net is taken from
the layout. The routed netlist serves as the reference, not the 1.0
synthesis, because repair rebuffers nets with pairs of inverters: a net can
keep its synthesized name and carry its complement. Equal signatures are not
a proof. The sign-off's equivalence check of the final netlist with the new
synthesis is.

The stage copies the cones of changed and added registers into the routed
database, removes the gates that drive nothing, and places the new cells
beside the module of their register with every 1.0 cell locked and marked
don't-touch. It then hangs the new flops on clock leaves, cuts the chains
again, repairs slew, setup and hold on the changed nets, routes them, and
writes the change list and the chain description. The frozen final stage
writes the final layout, GDS, SPEF, netlist and views. The ECO's sign-off
configuration holds ports, pins, pin order, outline, placement and clock tree
frozen against the 1.0 final database, apart from the added flops, leaf
buffers and removed gates.

Release 2.0: the next base layers
---------------------------------

Release 2.0 is the next tapeout of the block's base layers. It has the
function of release 1.1, with the BIST failure diagnosis now part of the
RTL, and is laid out again in the frozen outline with the same pins and pin
order, so that the chip takes it in place of 1.1. It adds spare cells and a
revision number that a change of metal alone can move. Release 1.0
(``4d8df95``) and 1.1 (``0ed9f8a``) stay buildable at their own commits.

The fold
~~~~~~~~

The diagnosis patch of release 1.1 is now ordinary source in the RTL, the
reference model and the testbench. This is an RTL change after the freeze,
and its reason is the change of release 1.1 (see *ECO 1: BIST failure
diagnosis*). The only other functional change is the revision, which moves
to 3: DESIGN_ID reads 0x5453_4603 and the IDCODE version field is 3. The
diagnosis constraints and the crossing of the diagnosis record into ``tck``
are part of every mode and of the main sign-off configuration.

Revision straps
~~~~~~~~~~~~~~~

The revision is four bits wide. DESIGN_ID bits 3:0 and IDCODE bits 31:28
read the same four bits, and DESIGN_ID bits 7:4 stay 0. Each bit comes from a
``tsf_revision_strap`` wrapper that holds one sg13g2_tiehi and one
sg13g2_tielo. The cell of the bit's value drives it, and the other stands
beside it with its output open. Synthesis keeps both cells as instantiated
(don't-touch), the floorplan marks them don't-touch before it repairs tie
fanout, so that no tie cell of their own replaces them, and placement puts
the unused cell next to the one in service.

To move a bit, you cut its net from the output of the cell in service and
connect it to the output of the cell beside it. Revision 4 changes bits 0
and 1 from high to low and bit 2 from low to high, three nets in all.

Spare cells
~~~~~~~~~~~

A late fix usually needs a register bit with its write decode and read-back,
a gate in a select or an enable, an inverted or delayed control, or a hold
fix. Each of 50 clusters therefore holds:

================================== ===== ===========================================
Cell                               Count Use
================================== ===== ===========================================
sg13g2_nand2_1, sg13g2_nor2_1      2, 2  decode, gating of a select or enable
sg13g2_inv_1                       2     inverted control
sg13g2_a21oi_1, sg13g2_o21ai_1     1, 1  AND-OR and OR-AND with an inverted output
sg13g2_mux2_1                      1     select, register with a load enable
sg13g2_xor2_1                      1     compare, inverted bit
sg13g2_buf_1, sg13g2_buf_4         1, 1  delay, slew on a longer wire
sg13g2_dlygate4sd3_1               2     hold, 4 in the channel clusters
sg13g2_sdfrbpq_1                   1     register bit, on its unit's clock
sg13g2_antennanp                   1     antenna diode for a fix's new wire
sg13g2_tielo                       4     every input tied low, 8 loads at most each
================================== ===== ===========================================

A hold fix at a macro pin took one or two sg13g2_dlygate4sd3_1 a pin in 1.0.
One delay cell gives 0.54 to 0.70 ns at the slow corner and 0.27 to 0.32 ns
at the fast corner, so two meet the 1.0 ns of the worst pin. A plain
sg13g2_buf_1 gives 0.04 to 0.10 ns at the fast corner, so one delay cell's
worth from buffers alone would take those of 3 to 9 clusters. The clusters
that stand in the channels beside the banks (map, slot memory and select)
therefore hold four delay cells.

Every data input is tied low and every output is open. A spare flop is
clocked from its unit's clock port (``clk``, ``aclk`` or ``tck``) ahead of any
clock gate, so the tree builder balances it with the unit's registers, and
it is reset by the reset net of the register beside which its cluster
stands, so repair buffers that net with the rest. It is stitched into the
chains like any other flop, with its D input tied low. A fix that makes it a
register therefore needs no new clock or scan connection. Its reset is a
reset only where that register has one: the spare map gives each spare flop's
reset net and its source, and in seven clusters beside registers without an
asynchronous reset (three of the AXI slave, two of the register file and two
of the BIST controller) it is a tie-high net, so a register there needs
its ``RESET_B`` moved to a branch of the core reset in metal. The spare
flops are not don't-touch, because the tree builder connects their clock
pins, so repair may size one like any register (one stands as
sg13g2_sdfrbpq_2 in 2.0). A fix that
needs a register on another clock takes a spare flop of a cluster on that
clock: ``aclk`` drives only the AXI slave and ``tck`` only the TAP, and their
clusters stand there. A register on another clock elsewhere cannot be made
by a change of metal, because it would need a new clock leaf and, in its
chain, a lockup latch. The chain description is written again from the
changed database after every fix.

A metal change cannot add a diode. The router avoids most antenna faults by
changing layers near the input, and where a new wire still needs a diode it
takes the cluster's spare diode.

The clusters are spread by the density of registers. After global
placement, the flow groups each unit's registers into its share of clusters
by k-means, started at even quantiles of the registers along x, so that the
denser parts of a unit get more clusters. It puts each cluster beside the
register nearest its group's centre, and detailed placement then legalizes
it with the rest:

============= ===================== ======== ========
Unit          Part of the floorplan Clusters Clock
============= ===================== ======== ========
axi_slave     north band            3        ``aclk``
registers     north band            4        ``clk``
tap           south band            3        ``tck``
mbist         south band            4        ``clk``
ingress_align west column           5        ``clk``
frame_timer   west column           2        ``clk``
slot_memory   west column, channels 6        ``clk``
select        east column, channels 6        ``clk``
map           channels              17       ``clk``
============= ===================== ======== ========

A cluster is named for the unit that it stands beside, and its cells are
``spare_<unit>_<n>_<role>_<k>``. The 17 map clusters share two channels of
about 2,300 um, so they stand about 270 um apart on average and more where
the maps are thin. A wire across a macro row must pass a bank gap, because
the macros block Metal1 to Metal4, so a fix takes a cluster on its own side
of the row, of its own unit or of a unit beside it on the same clock. The
spare cell map of the hand-off gives the distance from every register to the
nearest cluster of its unit. On the 2.0 layout, nine registers in ten of
each unit have one within 240 um (Manhattan), apart from the select stages
(410 um) and the slot memory (530 um), whose registers stand beside all 12
macros and share the channels with the 17 map clusters. Every macro has a
cluster with four delay cells within 170 um.

Count and area: 50 clusters hold 858 spare cells and 200 tie cells, 13,104
um2, about 1.5% of the cell area (about 885,000 um2), with the four unused
strap cells 29 um2 more.

Why these cells are there
~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements ask that every cell serve the function. The spare cells
and the second cell of each strap serve the repair of the function after
tapeout, which a production block must allow, and nothing else. Their share
stays at about 1.5% of the cell area. The instance count is reported with and
without them, and the count compared with the estimate of 32,000 is the one
without them.

Utilization
~~~~~~~~~~~

The outline of the freeze stays. 52% was the freeze's figure for the 1.0
scan netlist, which filled 52.01% of the frozen core. The 2.0 scan netlist,
with the diagnosis folded in, fills 52.48%, so the floorplan check holds the
unplaced stages to 52.5 +/- 0.25%. The band takes a change of synthesis of
9,000 um2 either way, but not a change of content the size of the fold
(17,000 um2). The spare clusters, 0.36 points, come in at global placement.
1.0's cap allowed 4 points for clock trees, lockup latches and repair above
the scan netlist, and used 3.3. The placed cap is therefore 52.5 + 4 + 0.4 =
56.9%, with the spares rounded up. The final layout is expected near 56.2%.

How the spares and straps meet each check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Equivalence and the RTL match: the straps are in the RTL and the
  synthesized netlist, so both compare them like any cell. The spare cells
  drive nothing. The spare flops are added at layout, as scan is, and the
  comparison in functional mode (``scan_en`` 0) sees them feed no function.
* Structure: a spare output has no net, and each tie net drives inputs
  only, so no net is unread or undriven. A trial of
  ``signoff run --only size,structure,equiv,rtl,crossings`` on the first 2.0
  layout passed before the layout depended on it.
* Scan capture: a spare flop captures its D input, which is tied low, so it
  loads a known 0 and needs no mask.
* Timing: a spare flop has a scan path only. The spare gates have no path.
* Power: the spare flops load the clock trees, 50 of 9,086 sinks.
* LVS: open outputs and tied inputs are ordinary connections.
* Chain description: spare flops are listed like other cells, with their
  cluster's name.
* Hold cell share: the check counts the cells that hold repair adds. A later
  fix that uses spare delay cells for hold counts them too.

The next metal change
~~~~~~~~~~~~~~~~~~~~~

A metal change is judged by a configuration of its own with a ``[frozen]``
table that keeps ``base_layers`` (the same cells in the same places, fill
too), pins, pin order and outline. The spares, straps and filler cells of
2.0 are all that it can use. The ECO stage of 1.1 removes and places fill,
creates cells, adds clock leaf buffers and diodes and repairs with new
buffers, so none of it is a metal change. A metal stage may only connect
and disconnect pins of existing cells and route the changed nets
incrementally. It resizes nothing, adds no buffer or diode, and meets hold
with spare delay cells, slew with spare sg13g2_buf_4 and antennas with
layer changes or a spare diode.

Every metal change also changes the function, so it has a copy of the
sources with the change, as the trial below has with the revision, and its
equivalence and RTL checks compare against that copy. The straps and spare
cells are don't-touch in the database, and the stage lifts that mark on the
cells that it connects anew and sets it again.

A trial re-strap of the revision from 3 to 4, on a copy of the 2.0 final
database and not released, shows that such a stage passes the frozen check
of ``base_layers``, and a copy of it with one added buffer must fail.

ECO 2: forced idle in metal
---------------------------

Release 2.1 adds one register, FORCE_IDLE, and moves the revision to 4, as a
change of metal alone on the 2.0 layout. The base-layer masks of 2.0 serve
unchanged. A port can then be squelched with one write, for example while its
far end is switched, without loading 64 unequipped entries and waiting for a
changeover. As for ECO 1, the RTL, model and bench of 2.0 stay as they are so
that ``make`` rebuilds the 2.0 database, and the change is the patch
``eco/force_idle.patch``, which ``make`` applies to a copy.

The change in the RTL
~~~~~~~~~~~~~~~~~~~~~

FORCE_IDLE is word 0x00A (byte address 0x028) of the register file, RW, reset
0 by the core reset like IDLE_BYTE. Bit e is ANDed, inverted, into the
equipped flag of port e's select stage where it enters ``merge_equipped``, so
the forced port sends the idle byte in every slot and the changeover, the maps
and the frame pulse go on as before. The write is taken in the access cycle
with byte lane 0, the address becomes readable and writable for the access
check, and the read value takes the four bits. The revision moves to 4 on the
straps, as in the trial re-strap.

Counted from the rising ``aclk`` edge that accepts the write's last part,
which is also a rising ``clk`` edge (edge 0), the request toggle is sampled at
edge 1, the access cycle runs from edge 1 to edge 2, FORCE_IDLE changes at edge
2, ``merge_equipped`` at edge 3 and ``egr_data`` at edge 4. The byte launched at
edge 4 is the first that follows the new setting, on every port that the write
changes. The bench checks this edge at the ports on the RTL and the netlists.

The gate-level patch
~~~~~~~~~~~~~~~~~~~~

The cone of the change on the 2.0 routed netlist is small, because the
register file already decodes its held word address in terms that the new
word shares:

* ``address_7_2_low`` is low for words 0x008 to 0x00B (bits 7:2 = 0000_10),
  ``address_9_8_zero`` is high below the map windows and ``address_0_low``
  is the inverted bit 0.
* ``not_writable`` is high where no writable register is addressed. It
  feeds both the write error and the readable term of the read error, so
  ANDing it with the inverted FORCE_IDLE decode makes the word writable and
  readable at once. The write access, the answer's error bit (SLVERR to
  OKAY) and the zeroing of the answer data for an error all follow.
* The write access (inverted), ``held_strobe[0]``, ``held_data[3:0]``, the
  read value's load enable (``reply_capture`` and no hand-off clear,
  inverted) and the next state of ``read_held[3:0]``.
* ``equipped[2]`` of each select stage, which drives ``merge_equipped``.

The stage finds these nets from the register names by following each to the
one cell of a given kind that it enters, and stops if any is not there as
planned. The nets' names in the 2.0 database are ``_03673_``, ``_03660_``,
``_03654_``, ``_03665_``, ``_16096_`` and ``_08368_``.

The patch, in spare cells:

=============================== ============ =====================================================
Function                        Cells        Inputs
=============================== ============ =====================================================
word 0x00A, low active          NAND, nor,   ``held_address[1]``, ``address_0_low``,
                                NAND, inv    ``address_7_2_low``, ``address_9_8_zero``
not_writable without 0x00A      NAND, inv    ``not_writable``, decode (both loads move over)
FORCE_IDLE write                NAND, nor,   decode, ``held_strobe[0]``, write access (inverted);
                                buf_4        the buffer drives the four load muxes
read value taken at 0x00A       nor          read load enable (inverted), decode (inverted)
register bit e                  flop, mux    mux: bit, ``held_data[e]``, write; flop D from the mux
read value bit e                a21oi, inv   read taken, bit, old next state of ``read_held[e]``
wire to the select stage        buf_4        bit e
select stage of port e          mux          ``equipped[2]``, tied low, forced bit; to ``merge_equipped``
=============================== ============ =====================================================

That takes 34 spare cells: 8 mux2, 4 sdfrbpq, 5 buf_4, 2 nand2, 2 o21ai, 3
nor2, 6 inv and 4 a21oi. A NAND is a spare nand2 or a spare o21ai whose A2
stays tied low, whichever stands nearer. The inverted bit of a spare mux2 is
its tied-low A1 input, so a select gate costs one cell. The stage takes the
flops with their load mux and buffer first, then each gate from the free
spare of its kind nearest the centre of what it connects, and gives the four
read value bits the a21oi cells that make their four wires to ``read_held``
shortest, each with an inverter of its own cluster where one is free:

=================== ======================================================== ================================
Cluster             Cells used                                               Left free
=================== ======================================================== ================================
spare_registers_2   2 nand2, o21ai, 2 nor2, 2 inv, buf_4 (decode and         xor2, buf_1, 2 delay, flop,
                    write); a21oi (read 1); mux2 (select stage of port 1)    diode
spare_map_3         o21ai (lane 0), nor2 (read taken), a21oi (read 0),       2 nand2, nor2, xor2, buf_1,
                    2 inv (read 0 and 1); flop, mux2 and buf_4 of            4 delay, diode
                    FORCE_IDLE[1]
spare_registers_4   flop, mux2 and buf_4 of FORCE_IDLE[0]                    all else
spare_map_7         flop, mux2 and buf_4 of FORCE_IDLE[2]                    all else
spare_select_1      flop, mux2 and buf_4 of FORCE_IDLE[3]; a21oi and inv     2 nand2, 2 nor2, inv, o21ai,
                    (read 3)                                                 xor2, buf_1, 4 delay, diode
spare_registers_1   a21oi and inv (read 2)                                   all else
spare_map_13        mux2, select stage of port 0                             all else
spare_select_3      mux2, select stage of port 2                             all else
spare_mbist_4       mux2, select stage of port 3                             all else
=================== ======================================================== ================================

Every tapped net keeps eight loads or fewer, the fanout limit. The tie net
of ``spare_registers_2`` whose loads all move away is removed, and its tie
cell's output is left open like a spare's.

Where the register bits stand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register bit is one spare flop, and each cluster has one. Four clusters
stand beside the register file and six beside the select stages, but two of
the register file's four flops (``spare_registers_2`` and
``spare_registers_3``) sit beside registers that are cleared synchronously,
so their ``RESET_B`` is on a tie-high net and the bit would never be cleared
by ``rst_n``. The stage therefore takes only flops whose ``RESET_B`` traces
back to the core reset, the driver of IDLE_BYTE's reset, and needs no new
reset connection. Each bit has three wires on the register file's side (the
write data, the shared write enable and the read-back) and one to its select
stage, so the stage weighs a flop's distance from ``held_data`` twice and its
distance from the port's select stage once, over the eight nearest such
flops. The four bits stand in ``spare_registers_4`` (port 0), ``spare_map_3``
(port 1), ``spare_map_7`` (port 2) and ``spare_select_1`` (port 3), 180 to
370 um from the held write data. Their ``RESET_B`` nets (net12029, net7145,
net12434 and net12436 in the spare map) are branches of the core reset tree,
already timed for recovery and removal in every mode.

Timing
~~~~~~

Every new path ends at a ``clk`` register within one cycle, 7.142 ns, at the
slow corner with 5% OCV and 210 ps of uncertainty, or 310 ps where it starts
at an ``aclk`` flop (the hand-off clear from the bus reset synchronizer):

* Write decode to a register bit: held address to the decode gates in
  ``spare_registers_2``, within 60 um, then the buffered write enable to the
  four load muxes, 150 to 470 um.
* Read-back: a register bit to its a21oi, and from there to ``read_held``,
  up to 250 um (bit 2), with the read load's own decode path.
* Register bit to its port's select stage, through the cluster's buf_4:
  190 um (port 1), 510 um (port 2), 990 um (port 0) and 1,140 um (port 3),
  the last two across a macro row through the bank gaps. The select mux of
  port 1 stands 240 um from ``merge_equipped``, the others 70 to 130 um.

The nearest measure on the 2.0 layout is IDLE_BYTE, whose bits run 1,500 to
2,500 um from the register file to the egress registers at the east edge and
meet their cycle with margin; the forced bit runs less far and enters a
register stage earlier. A buf_4 drives 1,100 um of wire well inside the slew
limit. The old ``equipped[2]`` to ``merge_equipped`` path gains a mux and up
to 240 um of wire, which adds to hold margin.

Measured on the routed 2.1 layout with its extracted parasitics (``make
eco2-paths``), the worst path through a new net has +0.560 ns of setup slack
at the slow corner (the read value of bit 1, whose old next state is the
register file's read multiplexer across the die) and +0.241 ns of hold slack
at the fast corner (the select stage of port 2), the same in the func,
capture, BIST and TAP modes. ``not_writable`` keeps +1.27 ns and the write
enable +2.13 ns. If a hold check at the fast
corner misses, a spare delay cell goes into that wire; the channel clusters
hold four. Shift mode times only the scan paths, which do not change, and
capture, BIST and TAP modes time these paths like the functional mode.

Equivalence
~~~~~~~~~~~

The ECO netlist is compared with a synthesis of the patched copy (``equiv``)
and with the patched RTL (``rtl``). The register bits keep their spare names
and are matched by function. A first netlist, with the connections made and
before the routing was relied on, passed ``signoff run --only
structure,equiv,rtl``; the unchanged 2.0 netlist against the same synthesis
fails ``equiv`` with four FORCE_IDLE registers unmatched and 44 next states
different.

Scan
~~~~

The used spare flops stay where they are in their chains. They now capture
their function, through the load mux, so the chain description and its
capture masks are written again from the changed database. No new flop
takes a memory output, so no new mask is expected.

What the metal stage may do
~~~~~~~~~~~~~~~~~~~~~~~~~~~

As in *The next metal change*: connect and disconnect pins of existing cells,
lift and restore don't-touch on the cells that it connects, and route the
changed nets incrementally. No cell is added, removed, moved or resized,
fill included, and neither repair with new buffers nor diode insertion runs.
Antennas are met with layer changes or a spare diode. The stage compares
every cell's master, place and orientation with the start and stops on any
difference.

If the spares cannot close a path, no cell is added. After three
well-founded attempts the miss stands in ``signoff/pending`` with its figure
and cause, release 2.1 is not signed off, and it is released from the best
routed database with the README saying so.

Release 3.0: power recovery
---------------------------

Release 3.0 is the next set of base layers. It keeps the function of 2.1 at
every port, cycle by cycle, moves the revision to 5, and keeps the outline,
the pins and their order, the 12 macros' places, the spare clusters and the
four revision straps of 2.0. It is laid out again to use less power, with
no timing margin given away. The bench of 2.1 is locked and stays as it is,
and the model and run list may differ from 2.1's only in DESIGN_ID.

Targets
~~~~~~~

============================================ ==================== ===================
Figure                                       2.1                  3.0
============================================ ==================== ===================
Full traffic power, sign-off (``power_mw``)  113.7 mW             at most 108 mW, aim
                                                                  105 mW
Setup slack of func, capture, bist, tap,     +0.665 ns            at least +0.60 ns
slow corner
``clk`` arrival at the slow corner           1.773 ns             at most 1.4 ns
(sign-off's ``clock_arrival``)
Spread of the ``clk`` registers' arrivals    0.28 ns              at most 0.28 ns
(project's clock report, slow)
BIST power (sign-off's BIST run)             75.9 mW              not above 2.1's
Scan shift power (project's own run)         23.1 mW              not above 2.1's
Hold cells                                   3.64% of cell area   under 8%
Latency, FORCE_IDLE edge                     76 cycles, edge 4    the same
============================================ ==================== ===================

The sign-off's goals bound only figures of its own run: the power, the
slacks, the ``clk`` arrival, the latency and the FORCE_IDLE edge. The rest
are project checks of ``make signoff``. The aim of 105 mW is about a sixth
of the 50 mW that the macros leave.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

*Power of release 2.1 by unit* (runs) splits the 2.1 layout's power. Of
113.7 mW at full traffic, 63.7 mW is the macros, which every byte written
into four copies in every cycle and one bank read per copy fix. The clock
network draws 13.9 mW: 2,524 cells in ten levels with 230 mm of wire,
772 of them the clock gates of the shadow maps, which sit on the free
clock although a map is written only by AXI. Of the registers and logic,
the largest shares are the repair buffers of the write path (4.7 mW), W2
(4.2 mW), the map lookup (3.9 mW), the aligner's delay line (3.7 mW), W1
(2.9 mW) and the DOUT registers (2.7 mW). 1,406 flops on ``clk`` and
``aclk`` hold their value in at least 90% of the cycles and still take every
clock edge.

The sign-off charges a flop whose output never moves about 6.1 uW, twice
the Liberty clock-pin energy that the project's own run counts (3.1 uW), so
each flop gated saves about twice in the sign-off's figure what the own run
shows. Estimates below are in the sign-off's terms.

Measures
~~~~~~~~

===================================== ======== ============================================================
Measure                               Saving,  Cost
                                      mW
===================================== ======== ============================================================
Map gates in place of the 768 entry   2.5      32 gates; 2,816 muxes in front of the shadow flops, about
gates                                          7,000 more synthesized cells and 45,000 um2
Aligner delay line written in place   2.7      4 gates, a 2-bit pointer, a rotated tap select per port;
                                               the aligned register's input mux gains one level
BIST engine, diagnosis, comparators   1.8      13 gates and 12 flops; gates open whenever BIST can run
gated in function
DOUT registers of unread banks        1.5      12 gates and 12 flops; gates open on ``test_mode``
Register file gated                   0.5      3 gates
Planned ``clk`` tree                  1 to 2   buffers sized by slew; the macros ahead of their
                                               registers, which also spares hold cells at their inputs
Power sizing after routing            0.5      a scripted stage that keeps every slack above its margin
===================================== ======== ============================================================

The estimates add up to about 10 to 11 mW, which would give about 103 mW.
They overlap where a gate also removes tree buffers, so the plan counts on
reaching the goal with the first four and the tree, and on the aim with all
of them.

Map gates
~~~~~~~~~

Each group of 16 slots of a map gets one gate, enabled by a shadow write to
that map, in front of its 176 shadow flops, and the 192 entry gates of each
map go. A field loads through a mux when its lane of its entry is written,
or while the test enable holds the gates open, which is when a gated field
of 2.1 loaded too. A closed gate then quiets its part of the shadow map. The
active map's gate is split into the same groups with the copy as enable.
The gates stay one level deep: a map gate in front of the entry gates would
have put a gate, a fanout tree of 192 and a second gate between the tree and
each shadow flop, about 0.4 ns more insertion than any other branch, which
the tree would have had to give every other register too. Groups of 176
flops instead of 704 take one buffer level less below their gates.

Aligner delay line in place
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay line becomes four entries of 96 bits. A 2-bit pointer, reset by
``rst_n``, names the entry written from the input registers in each cycle,
and each entry has a gate enabled when the pointer names it. Data delayed by
k cycles (k = 1 to 4) is then in the entry k places behind the pointer, so a
port's tap (one-hot, as before) is rotated by the pointer into an entry
select, and the aligned register takes exactly the byte that it took
before, from the first cycle after reset. 96 flops are clocked in a cycle
instead of 384, and only they toggle. An entry also keeps its load
condition in front of its flops, so that with the gates held open by
SCAN_CTRL bit 0 in test mode it still loads only when the pointer names it
and the aligned bytes are those of 2.1.

BIST, diagnosis and comparators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One gate clocks the BIST engine's state, address, pattern, expect and tag
registers and the diagnosis record. It opens on a seen request, and a free
flop holds it open through a run and four cycles after it, so the start
from idle, the clear of the record and the last compare all take their
edges. Each comparator's gate opens on an expected byte, a compare, the
cycle after a compare (which clears the fail pulse) and a clear. The
request and acknowledge flops, the result flags, the holds of traffic and
every synchronizer stay on the free clock, so that a request is seen in the
same cycle as before.

DOUT registers
~~~~~~~~~~~~~~

A macro is read in a third of the cycles on average, and its DOUT
registers load the same value in the rest, because the macro's output holds
between reads. Each macro's 32 DOUT registers get a gate enabled by a flop
that holds the read enable that the macro sampled, or BIST's ownership of
the BIST pins, so they load in the cycle after a read. The flop resets to
1, so the registers take the macro's output at the first edge after reset
as they did. The gate is also open whenever ``test_mode`` is high.
Scan capture then clocks the DOUT registers in every pattern, and the 384
masks of the chain description stay exactly the flops that capture an
unknown from a macro. Each read address register also holds its value
while its read enable is low, so the macro's address pins move only for a
read.

Register file
~~~~~~~~~~~~~

The changeover count is gated by the copy, the read value by its capture
and the answer by the reply, each also open while the hand-off clears. The
held copies of an access, the map write fields and the read-back stages
stay on the free clock, because each loads in a cycle of its own after the
access (edges 1 to 5 of an AXI read of a map), and one gate per group on
the access would clock only the first. The request sample and last flags
and the answer echoes stay free, so the hand-off from ``aclk`` takes the
same cycles.

Rules for every new gate
~~~~~~~~~~~~~~~~~~~~~~~~

Every new gate is a ``tsf_clock_gate`` whose test enable is that of the
others, so shift clocks every flop. A gate in front of flops that capture
macro outputs also opens on ``test_mode`` (P6). Where a gate held open by
the test enable would make its flops load other values than 2.1's flops
took, the flops keep their load condition in front of them, so that every
port also shows 2.1's bytes in a test-mode window with the gates open. Each
enable either reaches a port in the twelve bench runs or changes no output:
a gate held open only costs power, and a gate held closed stops a load that
a port shows. The sign-off's mutant check then proves the first kind and
the bench kills the second (P7). Mutants run on the 3.0 RTL before it lands,
and a survivor is listed with the reason no port can show it.

Planned clk tree
~~~~~~~~~~~~~~~~

The tree is laid out from the floorplan by a script that finds the macros,
regions and sinks by query. A pin buffer and seven root buffers stand at
the ``clk`` pin on the south edge, each root taking at most four spines.
The spine drivers stand at the foot of the two bank gaps, the only
vertical routes below Metal5 across a macro row, and each drives at most
five members along the channel or band above it: branch buffers, macro
feeds and clock gates. The south band takes its branch at a root.

Every clock gate roots a branch of its own. It is moved to the centre of
its registers and hung on a spine, so that a closed gate quiets every
buffer below it and no gate waits below leaf buffers. A gate whose
registers lie in more than one channel or band is copied for each further
region with four or more of them, the copy taking every input of the gate,
so that no gated branch crosses a macro row (the compare registers of a
macro sit on both sides of its row). Within a region, registers of one gate
that lie more than 200 um apart along the channel form groups, and each
further group gets a copy however small: a comparator's diagnosis registers
sit by the engine, up to 1,000 um from its compare registers, and one gate
over both made the latest branch of the tree. The registers that no gate drives are
cut along x into branches of at most 128, each with its buffer at the centre
of its registers. The two macros of a bank take their four clock pins each
from a macro feed of their own on the spine.

The tree builder then builds the trees below the gates, and below the
branch buffers with the smaller leaf buffer and no inverters, since those
branches clock in every cycle. Leaf clusters hold at most 8 sinks (the
library's fanout limit). Given these nets alone, the builder keeps the
root, spines and macro feeds as laid out. It balances each net's tree on
its own, so a last step delays each branch or gate that ends more than
0.12 ns before the latest one, by buffers at its input, until it is within
that window. The whole ``clk`` tree thus ends in one window (0.18 to
0.22 ns from the earliest to the latest register on the 3.0 layouts, against
0.22 ns for the tree that the builder balanced in one run). A chain that passes from one branch to
another is timed for hold in shift mode at both corners and has no lockup
latch there, which T1 of *Design review of tsf_slice* keeps open, and
latches stay where a chain passes between ``clk``, ``aclk`` and ``tck``. The builder's estimates take the technology LEF's
via resistance, which the final extraction and the sign-off take.

The macros see the clock at the spine's level, about 0.5 ns before their
DOUT registers, which stand behind the DOUT gates. The read path thus gains
that time, more than the 5% derate costs it on the part of the clock path
that the two do not share. A feed goes to the spine of its macros' clock
pins and a DOUT gate to that of its registers, so in the middle column,
which lies halfway between the two gaps, the two share no spine (T2 of
*Design review of tsf_slice*). The macro also takes its
clock well ahead of the W2 and read address registers that launch into it,
which is hold margin at the SRAM inputs, where most hold cells of 2.1
stand. The ``aclk`` tree is matched to the ``clk`` tree as before (AR8).
*Release 3.0* (runs) draws the planned tree beside the built one.

Power sizing after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

A scripted stage after routing sizes down cells on paths with setup slack
above the flow's margin, then repairs hold and routes the changed nets
incrementally, keeping every mode's slack above +0.60 ns at the slow
corner.

Buses
~~~~~

The write bus is 383 mm of wire and the read bus 275 mm in 2.1, most of it
from W1 in the west column to W2 beside the banks. Their placement stays as
in 2.1, with W1 at the channel mouths, and the run record reports both
lengths again, since the new gates and tree move cells around them.

What does not change
~~~~~~~~~~~~~~~~~~~~

Every ingress byte is written into the four copies in every cycle, and each
copy reads one bank a cycle. No port shows a changed byte, response or
cycle, and the bench, latency and FORCE_IDLE edge stay those of 2.1.

Measures left out
~~~~~~~~~~~~~~~~~

* Gating the write registers or writing fewer copies. The requirements fix
  every byte into four copies in every cycle.
* Gating the macros' read clock in the cycles without a read. The Liberty
  view charges no clock energy at B_CLK while its enables are low, so there
  is nothing to save, and a gate would add delay to the read path.
* Other threshold voltages or supplies. The kit's cell library has one of
  each.
* Moving W1 into the channels to shorten the write bus. It would need a
  register stage more across the core or a new floorplan, against the
  frozen outline and latency.

Utilization
~~~~~~~~~~~

The outline stays that of 1.0, frozen at 52%. The muxes in front of the
shadow flops and the new gates add about 45,000 um2 to the synthesized
netlist, so the 3.0 scan netlist fills 53.73% of the core and the placed
design 55.71%. The floorplan check holds the scan netlist to 53.75% within a
quarter of a point, and the placed design to the same growth above it as
before (4.4 points). Routing at this density left no overflow beyond the
route stage's limit and no router violation.

Cost in scan, test, hold and IR
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

36 gates and 32 flops are added, 768 gates go, and 288 flops fewer toggle.
The chains are stitched again by placement with the new flops, 16 within
2%, and the masks stay the 384 DOUT registers. Hold cells come mostly from
the SRAM inputs and stay under 8% of cell area. IR drop falls with the
power, and the project's IR run names the peak of the three workloads
again. Scan shift opens every gate, so the new gates and muxes draw a little
more in shift (about 0.1 mW), which the tree must win back to stay within
2.1's 23.05 mW.

Tests
~~~~~

``make model-compare`` and ``make port-compare`` run in CI. The second
compares every output port of the 3.0 RTL with the 2.1 RTL at revision 5
over the twelve runs, and fails on a copy whose new gate misses one enable
cycle. The locked bench, coverage and mutants run on the 3.0 RTL; the
netlist bench, gate-level simulation and the timed BIST, TAP, scan and
FORCE_IDLE runs on the routed netlist at both corners; scan shift and
capture with their masks, reset-x, chain trace and balance on the routed
layout; and ``make release-bounds`` holds the BIST and shift power, hold
cells, spread and counts to their bounds.

Sign-off figures
----------------

The testbench prints ``FIGURE egress_gbps``, ``FIGURE latency_cycles`` (the
largest ingress-to-egress frame pulse distance seen) and ``FIGURE frame_slots``
(``SLOTS``, read from the FRAME_SLOTS register), and the windows of the two
power workloads (``traffic_from_ns`` and ``traffic_to_ns`` of the workload
run, ``bist_from_ns`` and ``bist_to_ns`` of the BIST run). The sign-off limits hold the
egress throughput, the latency against ``SLOTS`` + 16, the macro area, the IR
drop, the routing layers, and the clock and port budgets of each mode. The
project's scripts measure utilization, chain balance, hold buffer area,
clock skew and insertion delay, and hold the placed design to the floorplan and
scan rules of this page.
