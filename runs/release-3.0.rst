Release 3.0: power recovery
===========================

Release 3.0 lays ``tsf_slice`` out again on new base layers, with the
function of release 2.1 at revision 5, the outline, pins, pin order, macro
places, spare clusters and straps of 2.0, and the measures of *Release 3.0:
power recovery* in the design plan: flat clock gates in front of the shadow
maps, the aligner's delay line written in place, gated DOUT registers, BIST
engine, comparators and register file, a planned ``clk`` tree and a power
sizing stage after routing. The figures of 2.1 are those of *Power of
release 2.1 by unit* and *Release 2.1 run*.

The first 3.0 layout (commit ``0b58d52``, judged at ``fb3dd9d``) missed the
goal on the ``clk`` arrival, 1.558 ns against 1.4 ns. Its tree was rebuilt
by a fifth attempt (commit ``3eaa436``, *Clock tree* below), and the figures
of 3.0 below come from that layout in the working build: its whole sign-off
run with ``--record`` (``signoff run signoff/tsf_slice.toml``), the
sign-off's BIST run (``make signoff-bist-power``), ``make checks`` and
``make release-bounds`` at ``abf02c2``. The first layout's figures stand
beside them where they differ. A clean-checkout ``make signoff`` at
``e51cbb9`` reproduced the layout byte for byte and SIGNOFF PASS, and
stopped at the scan shift bound (*Clean-checkout run*), so 3.0 is not
released.

Sign-off
--------

The whole run of ``signoff/tsf_slice.toml`` on the rebuilt layout passed
all 30 checks that apply, the goals included::

   PASS  equiv        6 of 6 items passed, 90 s
   PASS  crossings    17 of 17 items passed, 135 s
   PASS  slack        105 of 105 items passed, 187 s
   PASS  clocks       55 of 55 items passed, 302 s
   PASS  power        5 of 5 items passed, 328 s
   PASS  drc          3 of 3 items passed, 2101 s
   PASS  goals        19 of 19 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsf_slice: 30 passed; not applicable: rebuilt, levels, faults, record

The other checks are lock (with the locked bench of 2.1), design, bench,
coverage, mutants (the two survivors of 2.1), gate-level simulation, size,
RTL match, structure, frozen pins, pin order and outline against the view
of 2.0, placement, macros, grid, routing, antennas, IR drop, LVS, corners,
parasitics, electrical rules, constraints and exceptions. The first layout's
whole run gave SIGNOFF OPEN on the ``clk`` arrival alone; before that, its
first run also failed the crossings check on the spare flop beside
``axi_rvalid``, whose reset is the ``aresetn`` pin itself, until that flop
joined the crossing entry of the handshake registers.

================================== ============ ============ ============ ==========
Goal                               2.1          3.0, first   3.0          Bound
================================== ============ ============ ============ ==========
``power_mw``                       113.68       103.49       105.48       108
Setup, func, capture, bist, tap    +0.665 ns    +0.630 ns    +0.738 ns    +0.60 ns
``clk`` arrival, slow              1.773 ns     1.558 ns     1.330 ns     1.4 ns
``bench_latency_cycles``           76           76           76           76
``bench_force_idle_edge``          4            4            4            4
Hold, all modes (fast)             +0.072 ns    +0.090 ns    +0.098 ns    0
IR drop, traffic (sign-off)        0.36%        0.32%        0.35%        1.6%
================================== ============ ============ ============ ==========


Power
-----

================================ ========== ========== ========== ========
Figure, mW                       2.1        3.0, first 3.0        Change
================================ ========== ========== ========== ========
Full traffic, sign-off           113.68     103.49     105.48       -8.20
  macros                         63.69      63.67      63.67
  clock network                  13.86      9.31       11.61
  sequential                     27.04      21.08      21.12
  combinational                  9.09       9.42       9.08
BIST, sign-off's BIST run        75.94      70.20      73.09        -2.85
Full traffic, own run            106.15     97.85      99.83        -6.32
BIST, own run                    67.79      62.80      65.69        -2.10
Scan shift, own run              23.05      23.64      25.32        +2.27
================================ ========== ========== ========== ========

The goal of at most 108 mW is met. The plan's aim of 105 mW, which the
first layout met, is missed by 0.48 mW: the tree that meets the arrival goal
draws 2.3 mW more clock power in the sign-off than the first one. The scan
shift power by the own run is 2.27 mW above 2.1's, so the release bound on
it fails (see *What failed*).

Power by unit, full traffic, project's own run (``flow/power_units.tcl`` on
the layout with the dump of ``make ir-workloads``):

=========================== ======= ======= ======= =============================================
Unit                        2.1     3.0     Change  Measure
=========================== ======= ======= ======= =============================================
clock tree                  12.44   10.57   -1.87   planned tree, gates at the roots of branches
aligner delay line          2.77    1.31    -1.46   written in place behind four gates
shadow map                  2.00    0.42    -1.58   32 group gates in place of 768 entry gates
DOUT registers              2.04    1.44    -0.60   gated after a read
comparators                 0.86    0.50    -0.36   gated around a compare
BIST engine and diagnosis   0.43    0.23    -0.20   one gate through a run
register file               0.54    0.38    -0.16   count, read value and answer gated
read address registers      0.68    0.55    -0.13   held between reads
W1 and W2 registers         5.40    5.25    -0.15
repair and hold buffers     6.32    6.42    +0.10   new placement and hold into the macros
aligner input and aligned   1.60    1.83    +0.23   longer wires to the in-place entries
map lookup and read-back    3.99    3.94    -0.05
select                      1.48    1.27    -0.21
macros                      64.27   64.47   +0.20   fixed by the requirements
=========================== ======= ======= ======= =============================================

Against the first layout, the clock tree draws 1.50 mW more, and the units
whose gates were copied or moved onto the spines draw 0.63 mW more (aligner
delay line +0.26, comparators +0.15, BIST engine +0.11, DOUT +0.04, register
file +0.04): a gate's own clock pin and latch switch in every cycle, and 18
copies add as many. The macros draw 0.22 mW more from the slower edge of
their feeds, and the repair buffers 0.28 mW less.

In scan shift every gate is open, and the own run reads 2.27 mW more than
in 2.1. The units that grew:

=========================== ======= ======= =======
Unit, scan shift, mW        2.1     3.0     Change
=========================== ======= ======= =======
clock tree                  4.32    6.28    +1.96
aligner delay line          0.54    0.69    +0.15
repair and hold buffers     2.40    2.41    +0.01
shadow and active maps      9.18    9.17    -0.01
all other units             6.61    6.77    +0.16
=========================== ======= ======= =======

In 2.1 the 768 entry gates, counted with the shadow map, drove their one to
six flops straight; in 3.0 the map and active gates drive 5,632 flops
through buffer trees of the clock tree, and in shift all of them switch. The
first layout's tree drew 4.70 mW there. The trees below the gates of the
rebuilt layout take larger buffers, which the tree builder picks when it
builds a gate's net on its own for the shortest arrival.

The sign-off counts about twice the own run's clock-pin energy of a flop
(*Power of release 2.1 by unit*), which is why its saving (8.20 mW) is
larger than the own run's 6.32 mW.

Clock tree
----------

``runs/clock-tree-planned.png`` draws the planned levels (pin buffer and
roots at the ``clk`` pin, spines from the foot of the bank gaps, branch
buffers, macro feeds and gates) and ``runs/clock-tree-built.png`` the whole
built tree, each line from a driver to its loads.

.. image:: clock-tree-planned.png
   :width: 600

.. image:: clock-tree-built.png
   :width: 600

================================== ================ ================ ================
Figure                             2.1              3.0, first       3.0
================================== ================ ================ ================
``clk`` arrival, sign-off, slow    1.773 ns         1.558 ns         1.330 ns
Mean, project's report, slow       1.725 ns         1.568 ns         1.342 ns
Spread, project's report, slow     0.252 ns         0.218 ns         0.179 ns
Skew, sign-off                     0.255 ns         0.219 ns         0.178 ns
Macro clock pins, slow (mean)      not reported     1.387 ns         0.805 ns
Levels of cells                    10               10               12
Tree cells, clock gates among them 2,524, 772       1,690, 40        1,969, 82
Clock wire                         230 mm           232 mm           252 mm
Clock nets switched, slow          not reported     66.1 pF          74.5 pF
Clock power, sign-off, traffic     13.86 mW         9.31 mW          11.61 mW
================================== ================ ================ ================

The 2.1 figures of the project's report are those of the report's present
form (halfway between early and late arrival, registers alone) on 2.1's own
parasitics, which were extracted with the platform's 2 ohm vias and read
about 0.05 ns early against the sign-off (R11 of *Design review of
tsf_slice*). The 3.0 parasitics take the LEF's 20 ohm vias, and the report
then reads 0.01 ns later than the sign-off. The level count of the rebuilt
tree includes the chains of balance buffers, which stand one above another
at a branch's input.

The goal of at most 1.4 ns for the ``clk`` arrival was missed by the first
four attempts and met by the fifth, each on a cause found in the previous
one:

============================================ ============ ========= ============
Attempt                                      Mean, slow   Spread    Setup, own
============================================ ============ ========= ============
Planned trunk, nested map gates, padding     2.50 (CTS)   0.47      not routed
One builder run below the planned cells      1.537        0.327     +0.421
Gates split by 16 slots, 2 ohm estimates     1.492        0.360     +0.495
Gates split, LEF via resistance estimates    1.568        0.218     +0.614
Builder slew aim 0.07 ns (trial)             1.488        0.207     +0.745
Planned nets kept, gates on spines, balance  1.342        0.179     +0.710
============================================ ============ ========= ============

The first attempt put a map gate in front of 192 entry gates, and the
branches below it took 1.35 ns where the others took 0.5, so 445 padding
cells made the tree 23 levels deep and its branches separately balanced
(N2). The flat map gates and one run of the tree builder below the planned
cells made one balanced tree. Splitting each map's 704-flop gates into four
of 176 flops cut the gated branches by a level. With the platform's 2 ohm
vias the builder's estimates put the tree 0.13 ns apart at the tree stage
and 0.36 ns apart after routing, which cost setup between channels; the
LEF's 20 ohm vias made the estimates hold (0.22 ns routed) at 0.08 ns more
insertion. A slew aim of 0.07 ns gave 1.488 ns for 23% more switched clock
capacitance and was not taken.

The fifth attempt began from a trace of every register's clock path on the
first layout. The average register passed 2.6 cells that drove a single
load: the builder, given the whole clock, rebuilt the root and spine nets
(a buffer under the root, a root buffer of its own at the foot of each
spine) and put a leaf buffer in front of every gate, so a map gate saw the
clock at about 1.0 ns, and the 176 registers behind it took three more
levels. Every other branch was padded to those. The rebuilt tree:

* gives the builder the nets below the branch buffers and gates alone, so
  the root, the spines and the macro feeds stay as laid out;
* hangs every gate on a spine, moved to the centre of its registers, and
  copies a gate for each further channel or band with four or more of its
  registers (18 copies): a compare gate whose registers lay on both sides
  of a macro row took a branch of five levels round the macros, at 1.78 ns;
* cuts the ungated registers into branches of at most 128 (22 branches in
  place of 10), since a whole bank of a channel took five levels below its
  buffer and became the latest branch;
* drives at most five members from each spine driver (24 spines) and at
  most four spines from each of seven roots, under one buffer at the pin,
  since with eight members on one spine the far gates of channel A saw the
  clock 0.2 ns after the near ones, and the port's driving cell is slow with
  several roots;
* gives the macros of each bank a feed of their own from the spine, so that
  they see the clock about 0.5 ns before their DOUT registers;
* builds the branch trees with the smaller leaf buffer and no inverters,
  since branches clock in every cycle (1.4 mW of the own run's traffic for
  0.02 ns of arrival), and the gated trees for the shortest arrival;
* then delays every branch or gate that ends more than 0.12 ns before the
  latest, by 2-drive buffers at its input (167 buffers), since the builder
  balances each net on its own and the branches ended up to 0.5 ns apart.

Trials on the way, judged at the tree stage unless noted: the spine drivers
at the centre of their members put the far loads on the root net and gave
1.558 ns; the builder's trees under every gate replaced by two levels of
the project's own left the weak gate driving spread-out loads, up to
3.06 ns; the smaller leaf buffer below the gates as well gave 1.401 ns
routed for 0.8 mW less scan shift power; only the 2- to 8-drive buffers
gave 1.435 ns. After the whole run, a feed for each macro on the spine of
its DOUT gate (T2 of *Design review of tsf_slice*) gave +0.829 ns of setup
routed, but a spread of 0.244 ns at a mean of 1.357 ns, and was not taken.

Timing
------

The worst setup path in every mode at speed is still a macro's read into
its DOUT register (``slot_memory.macro[4].sram.memory/B_DOUT[8]`` to
``dout[8]``, +0.738 ns at the slow corner, against +0.630 ns on the first
layout and +0.665 ns in 2.1). The macro's clock pins see the clock at
0.858 ns and the DOUT register at 1.290 ns, so the read path gains
0.43 ns, more than the 5% derate takes on the part of the clock path that
the two do not share. For the middle column's macros that is all but the
pin buffer, since their feeds and DOUT gates fall on spines of different
gaps (T2 of *Design review of tsf_slice*). Shift mode has +3.328 ns. Hold is met by +0.098 ns at the fast
corner in every mode and by +0.309 ns at the slow corner.

On the first layout, before the tree's estimates took the LEF's via
resistance, the routed tree's branches spread 0.36 ns apart, and the worst
path was a byte select in channel B into the merge register of channel A,
+0.421 ns, with its capture clock 0.3 ns ahead of its launch. With the
estimates right the spread fell to 0.22 ns and that path left the top of
the list.

The power sizing stage resized 2,783 cells on the slow corner's extracted
wires, keeping a margin of 0.75 ns (2,305 on the first layout). Its first
form timed on the nominal wires alone and gave away up to 0.5 ns on a
comparator path that the slow corner's capacitance needs (+0.495 ns by the
project's report); taking the scaled parasitics that the final stage
writes ended that.

Area, hold cells, counts
------------------------

============================== ================ ===============================
Figure                         2.1              3.0
============================== ================ ===============================
Synthesized instances          23,920           31,102 (31,090 by the sign-off)
Scan netlist utilization       52.47%           53.73%
Placed utilization             56.32%           55.71%
Standard cell area, final      890,217 um2      948,202 um2 (first: 942,897)
Hold cells                     3.64%            2.14% (first: 2.72%)
Chains                         16 of 567 to 568 16 of 570
Lockup latches                 4                4
============================== ================ ===============================

The macros' early clock spares hold cells at their inputs: 2.14% of the
cell area against 2.72% on the first layout.

Buses
-----

=================== ============ ============ ============ ============
Bus                 Wire, 2.1    Wire, 3.0    mW, 2.1      mW, 3.0
=================== ============ ============ ============ ============
aligned to W1       47.7 mm      52.9 mm      0.46         0.54
W1 to W2            279.3 mm     254.7 mm     2.41         2.21
W2 to macros        55.7 mm      104.0 mm     0.70         1.08
macros to DOUT      28.6 mm      55.2 mm      0.09         0.16
DOUT to merge       191.4 mm     237.8 mm     1.55         1.38
merge to egress     54.8 mm      21.2 mm      0.49         0.18
=================== ============ ============ ============ ============

The write bus grew from 383 to 412 mm and the read bus from 275 to 314 mm.
The rebuilt tree kept the placement of the first layout, so the buses moved
by under 1%.
The 2,816 muxes in front of the shadow flops fill the channels where W2 and
the DOUT registers stand, and the W2 registers moved a little off their
macros' pins. The gated DOUT registers toggle less, so the read bus draws
less despite its length.

Function and test
-----------------

=========================================== ======================================================
Check                                       Result on 3.0
=========================================== ======================================================
Model and bench runs against 2.1            equal but for DESIGN_ID; the model with the egress
(``make model-compare``)                    delay at 13 and the run list without ``force_idle``
                                            fail
Every output port against the 2.1 RTL       748,909 samples equal over the twelve runs; a copy
(``make port-compare``)                     with one egress byte late and a copy whose DOUT gate
                                            misses one read fail
Twelve bench runs on the routed netlist     pass; a stuck cell in macro 4 fails the BIST run
Timed BIST, BIST fault, TAP, TAP reset,     pass at both corners; the untimed drive and a late
FORCE_IDLE                                  ``tms`` fail (see below on ``force_idle``)
Scan shift, three skews, and timed shift    pass; a cut chain and a copy without lockup latches
                                            fail
Scan capture with masks, untimed and timed  9,120 flops as the reference, 384 unknown, exactly
                                            the 384 masked; a map gate with its test enable tied
                                            low and both mask copies fail
Reset from an unknown start, RTL and        pass; the RTL without the reset of ``axi_bvalid``
netlist                                     fails
IR drop of three workloads                  peak is full traffic, 99.83 mW by the own run, worst
                                            rail 0.69% at 1.25 times; a grid cut from the macros
                                            and a rail over the limit fail
Floorplan cases, pins against 1.1           pass, each bad copy fails
Hand-off views, read-back, model            pass at three corners; six bad inputs fail
validation
Spare map                                   50 clusters, four straps; a map that lists a used
                                            spare as free fails
Release bounds                              BIST 73.09 mW, hold cells 2.14%, spread 0.179 ns
                                            pass; scan shift 25.32 mW fails
Trial metal change to revision 6            bits 0 and 1 moved to their other tie cells;
(``make restrap signoff-restrap``)          frozen ``base_layers``, pins, pin order and
                                            outline, equivalence and RTL at revision 6,
                                            routing, antennas, LVS and DRC pass; a copy
                                            with one added buffer fails the frozen check
=========================================== ======================================================

On the rebuilt layout the timed ``force_idle`` run at the slow corner first
failed on three setup checks of the timing models::

   unexplained: $setup tsf_slice_tb.dut.egress[0].map.entry[2].source_slot[1]$_DFFE_PP0P_ at 66082.491 ns
   TIMED FAIL: force_idle slow

The run asserts ``rst_n`` in mid-traffic. The checks fell 7.27 ns after the
assertion, beyond the 7.142 ns within which the judge explained such checks.
The map entries' own reset arrives about 3 ns after the pin, and their data
input changed because ``egress[0].map.write_entry[1]``, cleared by the same
assertion, reaches it through 4.6 ns of logic. Every register is in reset
once the bound on ``rst_n`` paths has passed, and what a cleared register
changes reaches the others within one more core period, so the judge now
explains checks up to two periods after the assertion (*Timed runs of the
routed netlist*). The run then passed with 5 explained checks; the checks
that must fail still fail.

The spare map first failed on nine spare flops whose scan output now drives
a hold buffer in front of the next flop's scan input: hold repair had put
them on the scan connection. The map now follows a flop's output through
buffers and delay cells and counts it idle when they end on scan inputs
alone. A map that lists a spare in service as free still fails.

Clean-checkout run
------------------

A fresh clone of ``e51cbb9`` with an empty build folder ran ``make
signoff`` for 58 minutes. It rebuilt the layout from synthesis, and the
final DEF and netlist were byte for byte those of the working build. Then::

   PASS  drc          3 of 3 items passed, 2437 s
   PASS  goals        19 of 19 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tsf_slice: 31 passed; not applicable: rebuilt, levels, faults
   figures: power_mw=73.089                      (the sign-off's BIST run)
   bounds: FAIL scan shift power by own run 25.320 mW, at most 23.05 mW
   bounds: FAIL scan netlist utilization (%): build/flow/3_pdn.check: missing
   make: *** [Makefile:108: signoff] Error 2

Every project check of ``make checks`` passed with its bad inputs failing.
The release bounds read the floorplan check of the scan netlist, which no
earlier step of ``make signoff`` makes, so a clean build lacked it; the
bounds now make the checks and the clock report that they read
(``21a86c3``), and in the same clone they then failed on the shift power
alone. The steps after the bounds ran in that clone by hand: the bounds'
bad inputs failed, and the trial re-strap to revision 6 passed its 7 checks
(DRC in 2216 s) with the copy holding an added buffer failing the frozen
check. Every figure of the README's table matched this run.

What failed or was not checked
------------------------------

* The release bound on scan shift power: 25.32 mW by the own run against
  2.1's 23.05 mW (23.64 mW on the first layout). Every gate is open in
  shift, so the map gates drive their flops through buffer trees that 2.1's
  768 entry gates did not need, and the trees that meet the arrival goal
  take larger buffers than the first layout's. The smaller leaf buffer below
  the gates gave 24.52 mW at 1.40 ns of arrival, which still misses the
  bound and leaves no margin on the goal. It stands in ``signoff/pending``
  under the project's own key, and ``make signoff`` stops on it.
* The plan's aim of 105 mW: 105.48 mW (the goal of 108 mW is met).
* The tree builder builds each branch apart, and the balance step puts them
  into one window of 0.18 ns, so chains that cross branches have no lockup
  latch (N2, and T1 of the second review of the tree, which counts this a
  fault against the requirement). Shift hold is met at both corners by the
  sign-off and by the timed shift runs; no run skews a single branch.
* The clean-checkout ``make signoff`` stops at the scan shift bound, so
  3.0 has no release commit.
* The release bars (``make release-main``) were started in the clean clone
  after the re-strap and had not ended when this record was written; they
  are not counted.
* The savings by measure are differences of the own run's units between 2.1
  and 3.0, not runs with one measure at a time.
* No run drives the test-mode window with the gates held open (SCAN_CTRL
  bit 0) and an equipped map, where the delay line's load condition (N3)
  keeps the aligned bytes those of 2.1; the bench's window has unequipped
  maps, so ``make port-compare`` shows only that the ports agree there.
* Mutants: ``bus_core_sync.stage[0]`` stuck at 1 and ``frame_timer.write_page``
  inverted survive as in 2.1. A draw during the work also left
  ``mbist.engine_gate.enable`` stuck at 1 alive, a gate held open that
  changes no output; the sign-off did not prove it equivalent in that draw.
* As before: single-pulse scan capture, SRAMs as black boxes in DRC and LVS,
  no density check, glitch power not counted.
