Second whole sign-off run
=========================

``signoff run signoff/tsf_slice.toml -j 12 --record`` at commit ``3869ca2``,
after RTL freeze. The layout is the one of *First route to GDS*: the flow
rebuilt it from the frozen outline, and the placed and final DEF compared
equal to those before. What changed since the *First whole sign-off run* is
the bench and the configuration:

- the BIST run prints its window (``bist_from_ns``, ``bist_to_ns``), so the
  sign-off can measure the BIST workload (``make signoff-bist-power``)
- the TAP run opens the clock gates through SCAN_CTRL and reads back every map
  entry, which kills the mutant that held a clock gate's test pin at 0
- the ``[power]`` workload comes from ``[vars]``, and two goals hold the
  frozen outline (die area and width)
- ``signoff/pending`` is empty, since ``make ir-workloads`` now reports all
  three workloads

The check lines of the run, in the order they finished::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  placement    3 of 3 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  bench        17 of 17 items passed, 206 s
   PASS  grid         7 of 7 items passed, 256 s
   PASS  antenna      1 of 1 items passed, 280 s
   PASS  rtl          6 of 6 items passed, 322 s
   PASS  crossings    16 of 16 items passed, 323 s
   PASS  parasitics   3 of 3 items passed, 336 s
   PASS  electrical   46 of 46 items passed, 337 s
   PASS  macros       7 of 7 items passed, 365 s
   PASS  corners      21 of 21 items passed, 367 s
   PASS  slack        105 of 105 items passed, 368 s
   PASS  gatesim      24 of 24 items passed, 626 s
   PASS  power        5 of 5 items passed, 654 s
   PASS  ir           2 of 2 items passed, 841 s
   PASS  exceptions   3 of 3 items passed, 846 s
   PASS  clocks       55 of 55 items passed, 850 s
   PASS  constrained  40 of 40 items passed, 850 s
   PASS  sdc          54 of 54 items passed, 852 s
   PASS  mutants      2 of 2 items passed, 870 s
   PASS  routing      6 of 6 items passed, 900 s
   PASS  lvs          10 of 10 items passed, 1204 s
   PASS  drc          3 of 3 items passed, 5920 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's main rules and six extra rule sets, each extra set in one
thread, and took 99 of the 106 minutes of the run. ``runs/signoff.csv`` holds
the 21 figures that ``--record`` wrote, the BIST window among them.

Main figures
------------

=============================== ====================================
Figure                          Value
=============================== ====================================
Setup slack, slow corner        +0.559 ns (func, capture, bist, tap);
                                +3.359 ns (shift)
Hold slack, fast corner         +0.068 ns
Clock latency, skew             1.825 ns, 0.252 ns
Port register skew              0.090 ns
Power at the traffic workload   113.3 mW (typical corner)
IR drop at that workload        VDD 0.33% (4.0 mV), VSS 0.44% (5.3 mV)
Die, frozen outline             3,719,531 um2 (goal)
Coverage                        100% of lines, 100% of branches
Mutants caught                  93.3% of 30, 100% of 20 in control logic
=============================== ====================================

Two mutants survive. ``slot_memory.macro[2].read_enable`` stuck at 1 reads
that bank in every cycle, but the select stage takes a bank's read data only
in the cycles after a read that the lookup asked for, the BIST compare takes
it only after its own reads, and the memory hold of test mode acts behind
this enable in the SRAM wrapper. ``frame_timer.write_page`` inverted swaps the
two pages for writes and reads alike, because the read page is taken as the
other page of the write address. Neither shows at any pin, so no test can
catch them.

From a clean checkout
---------------------

``make signoff`` in a fresh clone of commit ``1286b34`` rebuilt synthesis and
the layout, whose final DEF equals the one judged here, and its whole run
ended in SIGNOFF PASS as well (the lock check had no locked copy to compare
in that folder, and the record check found all 23 figures within 2% of
``runs/signoff.csv``). The BIST power run passed next. make then stopped
before the project's checks, because no rule named the chain description
``build/flow/5_place.chains``. Commit ``6f50161`` makes it from the floorplan
check of its stage, and ``make checks`` then passed in that clone in 5.5
minutes. The whole target took 115 minutes on 15 cores.

Stopped attempts
----------------

The run at commit ``1bb32c3`` was stopped during DRC, after every other
check had passed but ``crossings``, so that the TAP run's new check could go
into the recorded run. The run at ``6b9d41e`` was stopped once ``crossings``
had failed::

   FAIL  crossings    12 of 16 items passed, 225 s
           fail unlisted/func: 266 crossings with no [[crossing]] entry: axi_slave.bus_reset_sync.stage[1]
           (aclk) to registers.request_sample (clk), ...

The ``[vars]`` table had been placed above ``related_clocks``, so TOML read
``related_clocks`` as a variable, and the clk and aclk paths were no longer
declared related. Commit ``3869ca2`` moved the table below it.

Not checked
-----------

Density is not checked, because the block carries no metal fill and leaves
fill to the chip. The sign-off's power check runs without cell delays, so
glitch power is left out, and it judges the traffic workload alone. The BIST
and scan shift workloads are reported by *Power and IR drop of the three
workloads*.
