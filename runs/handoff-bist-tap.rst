BIST and TAP on the final netlist
=================================

These are the hand-off results of the BIST, the TAP and scan on the routed
netlist (``6_final.v``) of the layout of commit ``dc2d2fb``, the layout of the
*Fourth whole sign-off run*. They come in two kinds of run.

Without delays, ``make netlist-bench`` runs each of the twelve bench runs of
``design.json`` on that netlist in the simulator (four states from unknown,
the kit's cell models) and requires BENCH PASS, then sees the BIST run fail
with a stuck cell that it does not expect. It ran in the clean checkout of the
fourth run. The sign-off's gate-level check runs the same twelve runs on the
same netlist from three random starts and from all ones, and every start
passed in that run.

With the layout's delays, ``make timed-checks`` writes SDF of the routed
layout at the slow and fast corners from the extracted parasitics, and runs
the bench's BIST, TAP and TAP reset runs, a scan capture run and the scan
shift on the netlist with those delays and every timing check of the cell
models on, ``clk`` at 7.142 ns (``tests/timed``). It ran on the same layout,
with the bench and scripts of the release.

With the layout's delays
------------------------

=================== ====== ====== ============================== ========
Run                 Corner Result Timing-check violations        Time
=================== ====== ====== ============================== ========
``bist``            slow   pass   0                              64 s
``bist``            fast   pass   0                              64 s
``bist_fault``      slow   pass   0                              96 s
``bist_fault``      fast   pass   0                              87 s
``tap``             slow   pass   2, both explained              176 s
``tap``             fast   pass   1, explained                   165 s
``reset_tap``       slow   pass   2, both explained              73 s
``reset_tap``       fast   pass   0                              64 s
scan capture, 00    none   pass   checks off                     225 s
scan capture, 00    slow   pass   0                              219 s
scan capture, 00    fast   pass   0                              222 s
scan capture, 11    slow   pass   0                              212 s
scan capture, 11    fast   pass   0                              220 s
scan shift          slow   pass   0                              36 s
scan shift          fast   pass   0                              35 s
=================== ====== ====== ============================== ========

Every cell, path delay and timing check of the SDF was applied, with the 12
macros timed at their pins, and the simulator's annotation line and violation
count of the slow ``bist`` run stand in *Log excerpts* (``tools/``)::

   [7153] bist: BIST done after about 3096 cycles
   BENCH PASS
   bist slow: PASS, 0 timing-check violations (0 explained), 64 s

The 95 wires that are not applied run from the output buffers into the output
ports (0.2 to 0.4 ps, below the netlist's precision). The five violations in
the TAP runs are all on ``tap.data_shift[30]``, the first ``tck`` flop after
the lockup latch that hands chain 6 from ``clk`` to ``tck``. The latch passes
``clk`` data at any phase of ``tck``, and the kit's cell model checks the scan
input whatever the scan enable holds. A monitor of the scan inputs behind the
lockup latches saw each change at the checked time with ``scan_en`` low, so
the flop took its functional input::

   tap slow: PASS, 2 timing-check violations (2 explained), 176 s
     explained, scan input behind a lockup latch, scan enable low: $setup tsf_slice_tb.dut.tap.data_shift[30]$_DFFE_PN0P_ at 29513.468 ns

The scan capture run loads a random pattern into all 16 chains at 40 ns,
gives one capture pulse on ``clk`` at 7.142 ns with ``scan_en`` low and
``test_mode`` high, unloads, and compares every flop with a copy of the same
netlist without delays whose flops were loaded by deposit and clocked once.
The capture changed 2,747 flops with SCAN_CTRL 00. The 384 DOUT registers
capture unknowns in both copies, because no macro is read, and are not
checked.

Four runs must fail, and do::

   must fail: bist slow, untimed drive: FAIL, 140 timing-check violations (0 explained)
   must fail: tied gate, SCAN FAIL: 520 of 8894 flops differ from the reference
   must fail: scan_shift slow, no lockup latches, SCAN FAIL: 33 of 13250 bits wrong
   must fail: scan_shift fast, no lockup latches, SCAN FAIL: 33 of 13250 bits wrong

The first drives the timed netlist 1 ns after each edge, as the bench does
without delays, before the clock trees reach the registers. The second ties
the test enable of ``egress[1].map.entry[5].slot_gate.gate`` low. The last
two shift the copy of the scan shift check whose four lockup latches are
plain connections, with the layout's delays and the clocks in phase at the
pins. The ``tck`` tree reaches its registers 1.6 ns before the ``clk`` tree at
the slow corner and 0.7 ns before it at the fast corner, so chain 6 takes the
bits of the ``tck`` flops one cycle early at both corners. The timed TAP runs have no bad copy of their own.

Without delays
--------------

========== ======= ==============================================================
Run        Result  Covers
========== ======= ==============================================================
workload   pass    sustained traffic with random payload, throughput, latency
changeover pass    slots 0 and SLOTS-1 on all four ports, writes at the copy edge
boundary   pass    boundary cases of the maps and the idle byte
skew       pass    port skew, alarms, a moving reference, OFFSETS and ALARMS
reset_core pass    rst_n alone, interrupted accesses end with SLVERR
reset_axi  pass    aresetn alone
reset_tap  pass    trst_n alone, in traffic and during a BIST run
tap        pass    IDCODE, BYPASS, instruction capture, unused codes, SCAN_CTRL
                   with the memories idle and with the clock gates open
bist       pass    BIST from the TAP, status through TAP and AXI
bist_fault pass    a stuck cell and a stuck data pin, each in its macro's bit
bist_reset pass    BIST requests around rst_n, stopped clocks and a busy engine
axi        pass    AXI4-Lite orders, back-pressure, SLVERR, byte lanes, ordering
========== ======= ==============================================================

With ``+sram_fault=macro[4] +sram_fault_addr=17`` the BIST run fails, as it
must::

   ERROR at 51084155, cycle 7153: BIST_STATUS after the run is 0x00000102, expected 0x00000006
   BENCH FAIL

The bench's own lines of the BIST and TAP runs follow, from
``build/checks/netlist_bench/`` of the run without delays.

test=bist
---------

::

   [0] bist: seed 9, clk period 7.142 ns
   [17] bist: resets released
   [71] bist: frame of 64 slots
   [3741] bist: wrote 256 map entries
   [3819] bist: changeover done
   [4057] bist: BIST busy
   [7153] bist: BIST done after about 3096 cycles
   FIGURE bist_from_ns 29035.8
   FIGURE bist_to_ns 50633.2
   [7679] bist: traffic after the run
   [8085] bist: draining the model
   [8332] bist: 3969 data bytes and 28332 idle bytes checked, 131 frame pulses
   FIGURE latency_cycles 76
   BENCH PASS

test=bist_fault
---------------

::

   [0] bist_fault: seed 10, clk period 7.142 ns
   sram model: tsf_slice_tb.dut.slot_memory.macro[2].sram.memory holds A_DIN[9] stuck at 0
   sram model: tsf_slice_tb.dut.slot_memory.macro[7].sram.memory holds bit 13 of word 0xb4 stuck at 1
   [17] bist_fault: resets released
   [71] bist_fault: frame of 64 slots
   [155] bist_fault: stuck cell in macro 7, stuck data pin in macro 2
   [283] bist_fault: BIST busy
   [3387] bist_fault: BIST done after about 3104 cycles
   [3600] bist_fault: second run clears the results at its start
   [3931] bist_fault: BIST busy
   [7035] bist_fault: BIST done after about 3104 cycles
   [7035] bist_fault: rst_n during a TAP status read
   [7116] bist_fault: rst_n asserted
   [7507] bist_fault: rst_n released
   [7837] bist_fault: BIST busy
   [10941] bist_fault: BIST done after about 3104 cycles
   [11252] bist_fault: rst_n asserted just before Capture-DR ends
   [11603] bist_fault: rst_n released
   [11691] bist_fault: draining the model
   [11938] bist_fault: 0 data bytes and 44720 idle bytes checked, 178 frame pulses
   FIGURE latency_cycles 76
   BENCH PASS

test=bist_reset
---------------

::

   [0] bist_reset: seed 11, clk period 7.142 ns
   [17] bist_reset: resets released
   [71] bist_reset: frame of 64 slots
   [3741] bist_reset: wrote 256 map entries
   [3819] bist_reset: changeover done
   [3819] bist_reset: request during rst_n is not taken
   [3821] bist_reset: rst_n asserted
   [4307] bist_reset: rst_n released
   [4924] bist_reset: rst_n after a finished run does not rerun it
   [5051] bist_reset: BIST busy
   [8155] bist_reset: BIST done after about 3104 cycles
   [8349] bist_reset: rst_n asserted
   [8403] bist_reset: rst_n released
   [8803] bist_reset: request left set while TCK stops, then rst_n
   [8917] bist_reset: TCK stopped
   [12005] bist_reset: BIST done after about 3072 cycles
   [12253] bist_reset: rst_n asserted
   [12307] bist_reset: rst_n released
   [12907] bist_reset: TCK running again
   [13239] bist_reset: rst_n during a run with TCK stopped
   [13953] bist_reset: rst_n asserted
   [14035] bist_reset: rst_n released
   [14656] bist_reset: request in the first TCK cycle after rst_n rises
   [14657] bist_reset: rst_n asserted
   [14800] bist_reset: rst_n released, Update-DR next
   [14923] bist_reset: the request was not taken; retry once the status shows the core ready
   [15379] bist_reset: BIST busy
   [18483] bist_reset: BIST done after about 3104 cycles
   [18715] bist_reset: a request waits while clk stands still, and trst_n clears it
   [18718] bist_reset: clk stopped
   [18718] bist_reset: clk running again
   [19119] bist_reset: a request made while clk stands still starts a run once clk runs
   [19120] bist_reset: clk stopped
   [19120] bist_reset: clk running again
   [22241] bist_reset: BIST done after about 3104 cycles
   [22491] bist_reset: request while busy is ignored
   [22623] bist_reset: BIST busy
   [25717] bist_reset: BIST done after about 3094 cycles
   [26587] bist_reset: draining the model
   [26835] bist_reset: 19 data bytes and 103981 idle bytes checked, 413 frame pulses
   FIGURE latency_cycles 76
   BENCH PASS

test=tap
--------

::

   [0] tap: seed 8, clk period 7.142 ns
   [17] tap: resets released
   [71] tap: frame of 64 slots
   [3741] tap: wrote 256 map entries
   [3819] tap: changeover done
   [3819] tap: TMS 0,1,1,0,0 right after trst_n, then IDCODE
   [4175] tap: IDCODE selected by trst_n, read from the first edge
   [4518] tap: IDCODE selected by Test-Logic-Reset through TMS
   [4889] tap: BYPASS and unused codes
   [6506] tap: IDCODE by instruction, with a pause in the shift
   [6863] tap: instruction scans through Pause-IR, and without a shift
   [7367] tap: SCAN_CTRL settings read back
   [7955] tap: SCAN_CTRL memory idle holds the memories only while test_mode is high
   [8244] tap: test_mode high for 77 cycles, memories held
   [8628] tap: test_mode high for 77 cycles, memories running
   [8795] tap: SCAN_CTRL gates open loads every map entry while test_mode is high
   [12381] tap: wrote 256 map entries
   [12459] tap: changeover done
   [12615] tap: test_mode high for 17 cycles, clock gates open
   [20205] tap: every shadow and active entry took the last write's fields
   [23789] tap: wrote 256 map entries
   [23915] tap: changeover done
   [24027] tap: BIST_STATUS and BIST_CTRL at rest
   [24603] tap: draining the model
   [24851] tap: 33493 data bytes and 65525 idle bytes checked, 389 frame pulses
   FIGURE latency_cycles 76
   BENCH PASS

test=reset_tap
--------------

::

   [0] reset_tap: seed 7, clk period 7.142 ns
   [17] reset_tap: resets released
   [71] reset_tap: frame of 64 slots
   [3741] reset_tap: wrote 256 map entries
   [3819] reset_tap: changeover done
   [3819] reset_tap: SCAN_CTRL set, then trst_n in mid-traffic
   [4443] reset_tap: trst_n during a BIST run
   [4569] reset_tap: BIST busy
   [7663] reset_tap: BIST done after about 3094 cycles
   [8283] reset_tap: draining the model
   [8531] reset_tap: 5286 data bytes and 27692 idle bytes checked, 134 frame pulses
   FIGURE latency_cycles 76
   BENCH PASS
