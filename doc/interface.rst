Interface of tsf_slice
======================

This page specifies what you see at the ports and registers of ``tsf_slice``
releases 2.0, 2.1 and 3.0. It is complete enough to build a testbench from. Release
2.1 differs from 2.0 in the FORCE_IDLE register and the revision alone. Release
3.0 differs from 2.1 in the revision, in the egress frames held after a BIST
run, which are idle in every slot, the last one included, and last until both
pages of the slot memory have been written whole after the run, and in the
reset of the AXI4-Lite slave, which every ``aresetn`` pulse now applies in
full. Sizes follow the parameter
``SLOTS`` (timeslots per frame, 32 to 64) and ``SLOT_BITS``, the width of a
slot number, which is 6 for 33 to 64 slots and 5 for 32.

Parameters
----------

================== ======= =========================================================
Parameter          Default Meaning
================== ======= =========================================================
``SLOTS``          64      Timeslots per fabric frame; a frame is ``SLOTS`` cycles
``MANUFACTURER``   0       11-bit JEDEC manufacturer code in IDCODE, set by the chip
================== ======= =========================================================

Ports
-----

Every port is a plain digital signal. Ingress and egress ports are timed by
``clk``, the AXI4-Lite ports by ``aclk``, and the TAP pins by ``tck``. Inputs
are sampled and outputs launched by the rising edge, except ``tdo`` and
``tdo_en``, which change on the falling edge of ``tck``. The scan pins are
timed by the clock of the chain's first and last flop during shift.

Ingress (west edge)
~~~~~~~~~~~~~~~~~~~

================= ===== ====== =========================================================
Port              Width Clock  Function
================= ===== ====== =========================================================
``ing_data``      96    clk    Byte of ingress port p in bits 8p+7:8p
``ing_fp``        12    clk    Frame pulse of port p, high with the byte of slot 0
``ing_fabric_fp`` 1     clk    Fabric frame reference, one cycle every ``SLOTS`` cycles
================= ===== ====== =========================================================

Egress (east edge)
~~~~~~~~~~~~~~~~~~

============ ===== ===== ====================================================
Port         Width Clock Function
============ ===== ===== ====================================================
``egr_data`` 32    clk   Byte of egress port e in bits 8e+7:8e
``egr_fp``   4     clk   Frame pulse of egress port e, high with egress slot 0
============ ===== ===== ====================================================

AXI4-Lite (north edge)
~~~~~~~~~~~~~~~~~~~~~~

The slave follows the AXI4-Lite protocol with 12-bit byte addresses and
32-bit data. ``AxPROT`` is not present because the slave ignores it.

=============== ===== ========= ==================================================
Port            Width Direction Function
=============== ===== ========= ==================================================
``aclk``        1     in        70 MHz bus clock, half of ``clk`` and aligned with it
``aresetn``     1     in        Bus reset, active low, asynchronous assertion
``axi_awaddr``  12    in        Write address
``axi_awvalid`` 1     in
``axi_awready`` 1     out
``axi_wdata``   32    in
``axi_wstrb``   4     in        Byte lanes of the write
``axi_wvalid``  1     in
``axi_wready``  1     out
``axi_bresp``   2     out       ``OKAY`` (0) or ``SLVERR`` (2)
``axi_bvalid``  1     out
``axi_bready``  1     in
``axi_araddr``  12    in        Read address
``axi_arvalid`` 1     in
``axi_arready`` 1     out
``axi_rdata``   32    out
``axi_rresp``   2     out       ``OKAY`` (0) or ``SLVERR`` (2)
``axi_rvalid``  1     out
``axi_rready``  1     in
=============== ===== ========= ==================================================

Test and clocks (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ========= ===========================================================
Port          Width Direction Function
============= ===== ========= ===========================================================
``clk``       1     in        Core clock, 140 MHz
``rst_n``     1     in        Core reset, active low, asynchronous assertion
``tck``       1     in        TAP clock, up to 20 MHz, asynchronous to ``clk``
``tms``       1     in        TAP mode select, sampled on the rising edge of ``tck``
``tdi``       1     in        TAP data in, sampled on the rising edge of ``tck``
``tdo``       1     out       TAP data out, changes on the falling edge of ``tck``
``tdo_en``    1     out       High while ``tdo`` carries data (Shift-IR and Shift-DR)
``trst_n``    1     in        TAP reset, active low
``test_mode`` 1     in        High during scan test; low in service and during BIST
``scan_en``   1     in        Scan shift enable
``scan_in``   16    in        Scan chain inputs
``scan_out``  16    out       Scan chain outputs
============= ===== ========= ===========================================================

``test_mode`` and ``scan_en`` must be low in service. The RTL ties
``scan_out`` low and leaves ``scan_in`` unread; the scan step connects them.

Clocks
------

``aclk`` must be derived from the same source as ``clk`` and rise together
with every second rising edge of ``clk``. Registers exchange data between the
two clocks without synchronizers, so the chip must keep the skew between the
``clk`` and ``aclk`` pins within 100 ps at every corner. The block's
constraints add these 100 ps to the uncertainty of every path between the two
clocks. ``tck`` has no relation to either clock.

Fabric timing
-------------

A fabric frame has ``SLOTS`` slots, one per ``clk`` cycle. ``ing_fabric_fp``
marks slot 0 of the fabric frame. Each ingress port p marks its own slot 0 with
``ing_fp[p]``, which may come 0 to 4 cycles after the reference. The slice
measures this offset once per frame and delays the port so that all 12 ports
are in step.

================================================================= =============
Event, counted in cycles after the reference pulse at the pins    Cycle
================================================================= =============
slot 0 of a port with offset 0 at ``ing_data``                    0
slot 0 of a port with offset d at ``ing_data``                    d
slot 0 of the fabric frame written to the slot memory             9
egress slot 0 of the next frame at ``egr_data``, with ``egr_fp``  ``SLOTS`` + 12
================================================================= =============

The distance from an ingress frame pulse to the egress frame pulse that
carries the same frame is therefore ``SLOTS`` + 12 - d cycles for a port with
offset d. The limit is ``SLOTS`` + 16.

Egress slot s of frame F+1 carries, for each egress port e, the byte that the
active map entry (e, s) names: ingress port p, slot t of frame F. All four
egress ports are in step. The active entry selects the idle byte instead when
its unequipped flag is set, its port is 12 or more, or its slot is ``SLOTS``
or more. A byte may be sent to any number of egress slots and ports.

Alignment rules
~~~~~~~~~~~~~~~

The reference sets the fabric slot counter to 0. Without a reference the
counter wraps from ``SLOTS`` - 1 to 0. A reference that comes at any other
count than the wrap restarts the counter and sets the reference alarm, except
the first reference after the core leaves reset, which restarts the counter
without an alarm.

A frame boundary is every return of the counter to slot 0, by a wrap or by a
restart.

The slot memory has two pages, written and read alternately. The write page
changes at every wrap, and at a restart by a reference that comes
``SLOTS``/2 + 1 to ``SLOTS`` - 1 cycles after the previous reference, counted
modulo ``SLOTS``. A reference that comes 1 to ``SLOTS``/2 cycles after it keeps
the page. The page therefore never changes twice within ``SLOTS``/2 cycles. The
read side always uses the other page, so a read and a write never meet on one
address.

For each port, a frame pulse that comes 0 to 4 cycles after the reference sets
that port's offset. A pulse at any other time sets the port's alarm and keeps
the last good offset, and so do ``SLOTS`` cycles after a reference without any
pulse of the port. A misplaced pulse counts as a pulse there, and a frame that
the next reference cuts short sets no such alarm. A port's offset is 0 after
reset, and its measurement starts at the first reference after the core leaves
reset.

Connection maps and changeover
------------------------------

Each egress port has a shadow map and an active map of ``SLOTS`` entries. You
write the shadow maps over AXI4-Lite and request a changeover by writing 1 to
``CHANGEOVER`` bit 0. The request sets the pending flag. At the next frame
boundary at which the flag is already set, all four active maps copy their
shadow maps at once. Egress slot 0 of the following egress frame is then the
first slot to use the new maps, on all four ports. The copy clears the pending
flag and adds one to the changeover count. The copy is made at the ``clk`` edge
seven edges before the one that launches ``egr_fp`` of the first egress frame
with the new maps. In the table, a write or request is in the cycle of the copy
when the edge at which it acts is the copy's edge.

================================================ ===========================================
Case                                             Outcome
================================================ ===========================================
shadow write in the same cycle as the copy       the copy takes the old entry; the new value
                                                 stays in the shadow map for the next copy
changeover request while one is pending          merged: one copy, the count rises by one
changeover request in the cycle of the copy      waits for the next frame boundary
shadow write and changeover in the same access   not possible: they are different registers
read of ACTIVE_MAP or CHANGEOVER near the copy   returns the value after the copy when the
                                                 copy is made by ``clk`` edge 2 (ACTIVE_MAP)
                                                 or ``clk`` edge 4 (CHANGEOVER), counted
                                                 from the edge that accepts the read, and
                                                 the value before it otherwise
================================================ ===========================================

Both maps reset to all entries unequipped, so the egress ports send the idle
byte until you load a map and request a changeover.

Forced idle
~~~~~~~~~~~

Release 2.1 adds FORCE_IDLE. While its bit e is 1, egress port e sends the
IDLE_BYTE value in every slot, whatever its active map holds, so you can
squelch a port with one write. ``egr_fp``, the maps, the changeover and the
other ports go on as before. A changeover while a port is forced switches all
four active maps in the same slot, and the forced port shows its new map once
it is released. A forced port follows a change of IDLE_BYTE in the same
cycle as the unequipped slots of the other ports.

Byte lane 0 writes bits 3:0. A write without lane 0 completes with ``OKAY``
and changes nothing. A read returns the four bits in [3:0] and 0 above.

A write that sets or clears bits takes effect at an exact ``clk`` edge. Count
the rising ``aclk`` edge that accepts the write's last part (the later of the
address and the data) as ``clk`` edge 0, since ``aclk`` rises with every
second ``clk`` edge. The bytes that ``egr_data`` launches at edges 1 to 3 follow
the old setting, and the byte launched at edge 4 and every later one follow
the new setting. All ports that one write changes change at the same edge.

Registers
---------

Byte addresses, 32-bit registers. Address bits 1:0 are ignored. Fields not
listed read 0. An access to an address that is not in the table, or a write to
a read-only register, completes with ``SLVERR`` and changes nothing; its read
data is 0. A write applies each field whose byte lane is enabled in
``axi_wstrb``. A write with no lane enabled to a writable register completes
with ``OKAY`` and changes nothing; to any other address it completes with
``SLVERR``.

================== =========================== ====== ============ ===================================================
Address            Name                        Access Reset        Fields
================== =========================== ====== ============ ===================================================
0x000              DESIGN_ID                   RO     0x5453_4605  [31:4] 0x5453_460, [3:0] revision (3 in 2.0,
                                                                   4 in 2.1, 5 in 3.0)
0x004              FRAME_SLOTS                 RO     ``SLOTS``    [7:0] slots per frame
0x008              CHANGEOVER                  RW     0            write [0] = 1 requests a changeover, 0 does nothing;
                                                                   read [0] pending, [31:16] changeover count
                                                                   (wraps at 65,536)
0x00C              IDLE_BYTE                   RW     0x00         [7:0] byte sent in unequipped slots
0x010              ALARMS                      RW1C   0            [11:0] ingress port alarms, [12] reference alarm;
                                                                   write 1 clears a bit, each bit with its own byte
                                                                   lane
0x014              OFFSETS_LOW                 RO     0            offset of port p (0 to 7) in [4p+2:4p]
0x018              OFFSETS_HIGH                RO     0            offset of port p (8 to 11) in [4(p-8)+2:4(p-8)]
0x020              BIST_STATUS                 RO     0            [0] busy, [1] done, [2] pass, [3] 0,
                                                                   [15:4] fail map, bit 4+m for macro m
0x024              BIST_DIAG                   RO     0            first failure of the last run, see
                                                                   *Failure diagnosis*
0x028              FORCE_IDLE (2.1)            RW     0            [3:0] bit e sends the idle byte on egress
                                                                   port e in every slot, see *Forced idle*
0x400 + 0x100e     SHADOW_MAP(e, s)            RW     0x0001_0000  [16] unequipped, [11:8] source port,
+ 4s, s < SLOTS                                                    [SLOT_BITS-1:0] source slot
0x800 + 0x100e     ACTIVE_MAP(e, s)            RO     0x0001_0000  as SHADOW_MAP
+ 4s, s < SLOTS
================== =========================== ====== ============ ===================================================

In release 2.0, 0x028 is not in the table and an access to it completes
with ``SLVERR``. In 2.1 and 3.0 it completes with ``OKAY``.

A map entry's byte lanes are independent: lane 0 writes the source slot, lane 1
the source port and lane 2 the unequipped flag. An entry keeps what was written
even where it is out of range; it is then sent as unequipped. An alarm that is
set in the same cycle as a write clears it stays set.

Macro m is bank b of copy c with m = 3c + b. Copy c serves egress port c, and
bank b holds ingress ports 4b to 4b + 3.

Bus behaviour
~~~~~~~~~~~~~

The slave handles one access at a time. It accepts a write address and write
data in either order, or together, and applies the write once it holds both.
``axi_bvalid`` follows once the write has been applied, so a read accepted
after a write response always returns the written value. When a complete write
and a read address are waiting in the same ``aclk`` cycle, the write goes
first. When a read address waits beside only one half of a write, the read goes
first. The slave never accepts a second access before the master has taken
the response of the first.

Each access reaches the core as one ``clk`` cycle, so it never acts twice.
Count the ``aclk`` edge that completes it as ``clk`` edge 0, as under *Forced
idle*. A write to a shadow map entry changes the entry at ``clk`` edge 3, and
every other write, a changeover request included, acts at ``clk`` edge 2. A
read returns a map entry as it stood after ``clk`` edge 2, and any other
register as it stood after ``clk`` edge 4.

Resets
------

Each reset acts on its own domain, in full, for a low pulse of any length.
While a domain is in reset, no port in front of it accepts a transfer. For the
AXI4-Lite port this holds at ``aclk`` edges: the logic behind it is the register
file in the core domain, whose reset the slave sees through a synchronizer, as
stated below.

``rst_n`` alone
~~~~~~~~~~~~~~~

Asserting ``rst_n`` clears the datapath, the offsets, both maps (all entries
unequipped), the changeover flag and count, the idle byte, FORCE_IDLE (2.1),
the alarms and the BIST results, and stops a running BIST. ``egr_data`` and ``egr_fp`` are 0
while the core is in reset. The clear reaches them asynchronously within 4 ns
of ``rst_n`` falling, so a sample taken sooner may still show the last
bytes.

The AXI4-Lite slave is in the ``aresetn`` domain and keeps running. The
register file and the maps behind it are in the core domain, so the slave
stops taking transfers for them. It samples ``rst_n`` through two ``aclk``
flops, and its ready outputs change only just after rising ``aclk`` edges,
so you never see a ready output change between edges. After ``rst_n`` falls,
``axi_awready``, ``axi_wready`` and ``axi_arready`` fall just after the second
rising ``aclk`` edge, or after the third when ``rst_n`` falls inside the setup
window of the first, so a transfer can still be accepted at the first two
edges (three). They stay low while the core is in reset and for at most eight
``aclk`` cycles after ``rst_n`` rises.

An access is complete at the edge that accepts its last part: the read
address, or the later of a write's address and data. An access that is
complete at one of those edges after ``rst_n`` falls is answered with
``SLVERR`` (read data 0). So is an access that was complete before ``rst_n``
fell and whose response was not launched by the first rising ``aclk`` edge
after it (the second when ``rst_n`` falls inside that edge's setup window). A
response launched by that first edge is the normal one. When ``rst_n`` falls
inside the first edge's setup window, a response launched by the second edge is
either the normal one or ``SLVERR``. A write answered with ``SLVERR`` this way
may or may not have been applied, and the reset clears every register that a
write can reach in any case.

One part of a write that is accepted in that window waits for the other, and
the edge that completes the write decides. Because the slave leaves an idle
edge between two ready pulses, the second part can be accepted in the window
only when it is three edges long. A write completed after the ready outputs
rise again is applied and answered normally.

The TAP keeps running. BIST_STATUS shows the core in reset, and a BIST request
is not taken while it does.

The core leaves reset at most three ``clk`` cycles after ``rst_n`` rises. The slot
counter then runs from slot 0 and is restarted by the first reference.
Egress frames start from the counter, with idle bytes in every slot. Counting
the first rising ``clk`` edge that finds ``rst_n`` high as edge 0, the first
``egr_fp`` is launched by edge 8, and the next ones every ``SLOTS`` cycles
until the first reference.

``aresetn`` alone
~~~~~~~~~~~~~~~~~

Asserting ``aresetn`` resets the AXI4-Lite slave at once, for a low pulse of
any length and at any phase of ``aclk``: ``axi_bvalid``, ``axi_rvalid`` and all
three ready outputs go low, and the slave drops every response that it has not
given. A write whose address and data were both accepted before the reset is
applied, and gets no response. A write of which only one part was accepted is
dropped whole, and its other part, offered later, starts a new write. A read
that was accepted gets no response. When ``aresetn`` falls inside the setup
window of the edge that would accept the last part of an access, the access is
either taken or dropped, whole in both cases, and a taken write is applied
without a response. Maps, traffic, the changeover flag, FORCE_IDLE and a
running BIST are not affected.

The whole slave leaves reset at one ``aclk`` edge, and it takes an access again
at the third rising ``aclk`` edge after ``aresetn`` rises at the latest, or at
the fourth when ``aresetn`` rises inside the recovery window of a ``clk`` edge
that is also an ``aclk`` edge. An access that the reset left in the core does
not delay the next one.

``trst_n`` alone
~~~~~~~~~~~~~~~~

Asserting ``trst_n`` puts the TAP into Test-Logic-Reset with IDCODE selected
and clears its BIST request. A running BIST finishes and its result stays
readable. The TAP follows ``tms`` from the first rising edge of ``tck`` after
``trst_n`` rises.

Access right after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ =================================================
Case                                         Outcome
============================================ =================================================
AXI access offered in the first ``aclk``     waits with ready low, then completes normally
cycle after ``rst_n`` rises
AXI access offered in the first ``aclk``     waits with ready low for up to three cycles,
cycle after ``aresetn`` rises                then completes normally
TAP operation starting at the first ``tck``  acts normally, for example an IDCODE read
edge after ``trst_n`` rises
BIST request in the first ``tck`` cycle      not taken while BIST_STATUS still shows the core
after ``rst_n`` rises                        in reset; retry after it shows the core ready
============================================ =================================================

TAP
---

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. Capture-IR loads 0b0001. Data registers shift least significant bit
first. Unused instruction codes select BYPASS.

====== =========== ====== =========================================================
Code   Instruction Length Data register
====== =========== ====== =========================================================
0x1    IDCODE      32     {revision, 16'h5446, ``MANUFACTURER``, 1'b1}; selected at reset
0x2    BIST_CTRL   1      Update-DR with 1 requests a BIST run; Capture-DR loads
                          1 while a request waits for the engine
0x3    BIST_STATUS 16     Capture-DR only: [0] busy, [1] done, [2] pass,
                          [3] core in reset, [15:4] fail map; done and the
                          result show one ``tck`` cycle after busy falls, or
                          in the same cycle when the two flags reach ``tck``
                          at different edges, so a capture never reads busy
                          and done both 1, and one at the end of a run can
                          read both 0
0x4    SCAN_CTRL   2      [0] clock gates open during capture, [1] memories idle
                          during capture; both 0 after ``trst_n``, and kept
                          through a Test-Logic-Reset reached with ``tms``;
                          Capture-DR loads the current settings
0x5    BIST_DIAG   32     Capture-DR only: the record of the last run (fields as
                          BIST_DIAG), or 0 while the TAP's copy of done is low or a
                          BIST request or its acknowledge is pending
0xF    BYPASS      1      captures 0
====== =========== ====== =========================================================

``tdo`` and ``tdo_en`` change on the falling edge of ``tck``. The instruction,
the BIST request and SCAN_CTRL are loaded on the rising edge of ``tck`` that
enters Update-IR or Update-DR, half a cycle before the falling edge that IEEE
1149.1 names. No TDO value changes by this, and a host that stops ``tck`` in
Update-DR has already made its request. ``tdo_en`` is high
in Shift-IR and Shift-DR, for exactly the half-cycles in which ``tdo`` carries
data, and ``tdo`` is 0 while ``tdo_en`` is low.

SCAN_CTRL acts only while ``test_mode`` is high. Bit 0 holds every clock gate
open during capture. Bit 1 holds every memory enable low during capture. While
``scan_en`` is high every memory enable is low, whatever SCAN_CTRL holds.

With bit 0 set, every register behind a clock gate loads on each ``clk`` edge
while ``test_mode`` is high. In the connection maps, every shadow entry of all
four maps then takes the unequipped bit, source port and source slot of the
last AXI write (whatever its address), and each active map copies its shadow
map on every edge. Write the maps again after such a capture.

Memory BIST
-----------

A BIST run tests all 12 macros at once at the ``clk`` rate, in two parts:

1. March C- on the macros' BIST ports over all 256 words, with solid
   backgrounds (all 0 and all 1): write through port A, read through port B,
   one operation per cycle, never a read and a write of one address in one
   cycle.
2. A pass through the functional ports that checks the connections from the
   write registers and read address registers to every macro: the words at
   functional addresses 0 to 127 are written with pattern D(a) and read back,
   then written with the complement and read back, where D(a) repeats the low
   8 address bits in each byte.

Each macro has a comparator that checks every word read from the functional
output registers one cycle after they load, against the expected word. A
mismatch sets that macro's fail bit, which stays set until the next run starts
or ``rst_n``.

================================================== ========================================
Case                                               Outcome
================================================== ========================================
BIST request over the TAP, core out of reset, idle run starts; busy rises; done and fail map
                                                   clear
run ends                                           busy falls, done rises, pass = fail map
                                                   is 0
BIST request while busy                            ignored; the request is acknowledged
                                                   and the run goes on
BIST request while the core is in reset            not taken by the TAP
``rst_n`` during a run                             run stops, results clear, no rerun after
                                                   reset
request still set when the core leaves reset       acknowledged without a run, so a request
(for example ``tck`` stopped after Update-DR)      never reruns BIST after a core reset
``trst_n`` during a run                            run finishes, results stay readable
================================================== ========================================

During a run, ingress traffic is not written, because the run overwrites the
slot memory. From the start of a run, every egress slot carries the idle byte
until the first frame boundary by which each of the two pages has been
written whole, slots 0 to ``SLOTS`` - 1 within one frame, by frames that began
after the run's end. A frame that a reference restart ends before its slot
``SLOTS`` - 1 writes no page whole. The hold ends at a frame boundary, so
each egress frame after the run carries the idle byte in every slot or
traffic in every slot, and no egress byte after the run is a word that the
run wrote, whatever references come. With a reference every ``SLOTS`` cycles
the hold ends at the third frame boundary after the run's end, so the egress
ports send idle bytes for two to three frames after the run. A restart before
that boundary puts the end off: it comes at the latest at the end of the
second of two frames in a row that run whole, counted from the first frame
boundary after the run's end, and while every reference restarts the
counter before its wrap the hold lasts. Frame pulses continue.

Busy reads 1 from the start of a run to its end. The fail map and the pass
bit read 0 during a run and are loaded when it ends, with done.

A run takes about 10 x 256 + 4 x 128 cycles plus a few cycles between
elements: about 22 us at 140 MHz.

Failure diagnosis
~~~~~~~~~~~~~~~~~

A compare is one word read from one macro during a run and checked against its
expected word, which holds the expected byte in each of its four bytes. Every
read of a run reads all 12 macros, so each read gives 12 compares. The compare
fails where any bit of the word differs from the expected word. BIST_DIAG
records the first failing compare of the run: the one of the earliest read,
and of the lowest macro index among the macros that fail on that read.

======= ============ ===========================================================
Bits    Field        Value
======= ============ ===========================================================
[7:0]   FAIL_COUNT   failing compares of the run over all macros, saturating
                     at 255
[15:8]  ADDRESS      word address at the macro's read port for the first
                     failing compare: the March address, or the functional
                     address 0 to 127
[20:16] BIT          lowest bit (0 to 31) of that word that differs from the
                     expected word
[23:21] STEP         step of the run for that compare: March C- element 0 to 5,
                     6 for the pattern half and 7 for the complement half of the
                     functional pass
[27:24] MACRO        macro index 0 to 11
[30:28] --           0
[31]    RECORDED     1 when the run had a failing compare
======= ============ ===========================================================

BIST_DIAG behaves like the fail map: it reads 0 from the start of a run, is
loaded with done at the end of the run, and clears when the next run starts and
on ``rst_n``. ``trst_n`` leaves it unchanged. The TAP sees done through its own
two-flop copy, so for up to two ``tck`` cycles after ``rst_n`` clears done the
TAP can still load the last record, never a mix of it and 0. A run without a
failing compare leaves BIST_DIAG at 0. March element 0 only writes, so STEP is
never 0 in a recorded failure.

Release 1.0 had no BIST_DIAG register and no BIST_DIAG instruction (code 0x5
selected BYPASS), its DESIGN_ID read 0x5453_4601 and its IDCODE version field
was 1. Release 1.1 reads revision 2.

The revision is the same four bits in DESIGN_ID [3:0] and in the IDCODE
version field [31:28]. It is 3 in release 2.0, 4 in release 2.1 and 5 in
release 3.0, and a change of metal alone can set it to any value from 0 to 15.
