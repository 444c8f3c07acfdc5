Third whole sign-off run
========================

``signoff run signoff/tsf_slice.toml --record`` at commit ``caf102c``. The
layout was rebuilt from synthesis with what changed since the *Second whole
sign-off run*:

- the RTL change after freeze of commit ``7bc412c``: the AXI slave sees the
  core reset through two ``aclk`` flops, so its ready outputs change only at
  ``aclk`` edges, and the two false paths to the ready outputs are gone
- the bench's bus monitor and test=reset_core for a core reset around an
  ``aclk`` edge and for writes split across it
- the floorplan of *Floorplan: the bank gaps and the egress 3 map*: 110 um
  bank gaps, a 141 um east column and the egress 3 map seeded in the east of
  channel B
- the routing stage's overflow count from the router's final table, and the
  stitcher's rule for synchronizer first stages (below)
- the locked limits, which now hold the frozen die area as a goal

The check lines of the run, in the order they finished::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  placement    3 of 3 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  bench        17 of 17 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  macros       7 of 7 items passed, 264 s
   PASS  parasitics   3 of 3 items passed, 300 s
   PASS  electrical   46 of 46 items passed, 304 s
   PASS  crossings    16 of 16 items passed, 311 s
   PASS  corners      21 of 21 items passed, 316 s
   PASS  rtl          6 of 6 items passed, 319 s
   PASS  slack        105 of 105 items passed, 320 s
   PASS  gatesim      24 of 24 items passed, 465 s
   PASS  exceptions   3 of 3 items passed, 536 s
   PASS  clocks       55 of 55 items passed, 537 s
   PASS  constrained  40 of 40 items passed, 537 s
   PASS  sdc          54 of 54 items passed, 538 s
   PASS  mutants      2 of 2 items passed, 547 s
           note: survivor 11 (all): rtl/tsf_sync.sv:16: bus_core_sync.stage[0] stuck at 1
           note: survivor 12 (all): rtl/tsf_slot_memory.sv:102: slot_memory.macro[2].read_enable stuck at 1
           note: survivor 13 (all): rtl/tsf_frame_timer.sv:61: frame_timer.write_page inverted
   PASS  power        5 of 5 items passed, 552 s
   PASS  routing      6 of 6 items passed, 638 s
   PASS  ir           2 of 2 items passed, 654 s
   PASS  lvs          10 of 10 items passed, 937 s
   PASS  drc          3 of 3 items passed, 4595 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that ``--record`` wrote.

Main figures
------------

=============================== ========================== ==========================
Figure                          Second run (``3869ca2``)   This run (``caf102c``)
=============================== ========================== ==========================
Setup slack, slow corner        +0.559 ns                  +0.653 ns
Setup slack in shift            +3.359 ns                  +3.020 ns
Hold slack, fast corner         +0.068 ns                  +0.078 ns
Port register skew              0.090 ns                   0.041 ns
Power at the traffic workload   113.3 mW                   113.6 mW
IR drop at that workload        VDD 0.33%, VSS 0.44%       VDD 0.30%, VSS 0.43%
BIST power and IR drop          74.7 mW, VDD 0.28%,        75.2 mW, VDD 0.25%,
                                VSS 0.38%                  VSS 0.38%
Wire length                     3.40 m                     3.27 m
Synthesized instances           22,917                     22,928
=============================== ========================== ==========================

The BIST figures come from ``make signoff-bist-power`` on the same layout.
The worst setup path is still a macro's read into its DOUT register, now
from macro 8 (*Closure: worst paths of the final layout*). The shift figure is the bound
on the ``rst_n`` pin, whose worst path reaches the egress 1 map. Coverage stays at 100% of lines and branches.

Mutants
-------

27 of the 30 mutants are caught (one more was proved equivalent), and 20 of
the 20 in control logic. The two survivors of the second run remain, and one
is new: ``bus_core_sync.stage[0]`` stuck at 1, which holds the slave's copy of
the core reset high. It is not observable, because the slave also needs the
register file's ``core_ready`` before it offers ready, and ``core_ready``
falls no later than ``bus_core_sync`` after ``rst_n`` falls: with ``aclk`` at
half of ``clk`` and aligned, the last offer that ``core_ready`` allows is
taken at the second ``aclk`` edge (the third when its first flop misses the
edge), as the interface states, and ``bus_core_sync`` ends the ready outputs
at that same edge. The gate on ``bus_core_sync`` therefore adds nothing to
the function as long as ``aclk`` and ``clk`` keep their phase; it is the only
bound that does not rest on the timed ``clk`` to ``aclk`` crossing of
``core_ready``. The design is not changed to remove the mutant, and no test
at the pins can tell the two apart, so the survivor is listed here.

From a clean checkout
---------------------

``make signoff`` in a fresh clone of commit ``f192fd3`` rebuilt synthesis and
the layout, whose final DEF equals the one judged above, and its whole run
ended in SIGNOFF PASS (the lock check had no locked copy in that folder, and
the record check found all 23 figures within 2% of ``runs/signoff.csv``). The
BIST power run and ``make checks`` passed next. The whole target took 107
minutes on 15 cores, 91 of them in DRC.

Failed attempt
--------------

The run at commit ``94a7285`` was stopped once ``crossings`` had failed::

   FAIL  crossings    15 of 16 items passed, 234 s
           fail synchroniser/tap.bist_request: tap.bist_request to mbist.request_sync.stage[0]:
           stage 1 of 2 (mbist.request_sync.stage[0]) must feed one flip-flop of its own clock and
           nothing else, and feeds mbist.request_sync.stage[1], scan_lockup_0_1

With the new floorplan the stitcher spliced the ``tck`` flops into chain 0
right after ``mbist.request_sync.stage[0]``, so the first stage also drove the
lockup latch in front of them. A flop's scan input does not count, because
test_mode and scan_en close its multiplexer in service, but a lockup latch has
none. The stitcher kept first stages off the chain ends only. Commit
``caf102c`` also moves the splice point off a first stage and keeps a first
stage off the last place of a clock's run; the ``tck`` run now follows
``egress[3].map.entry[28].source_slot[0]``.

Not checked
-----------

Density is not checked, because the block carries no metal fill and leaves
fill to the chip. The power check runs without cell delays, so glitch power is
left out. The scan shift workload is measured by the project's own run only
(*Power and IR drop of the three workloads*).
