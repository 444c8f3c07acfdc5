Release 3.0: power recovery
===========================

Release 3.0 lays ``tsf_slice`` out again on new base layers, with the
function of release 2.1 at revision 5, the outline, pins, pin order, macro
places, spare clusters and straps of 2.0, and the measures of *Release 3.0:
power recovery* in the design plan: flat clock gates in front of the shadow
maps, the aligner's delay line written in place, gated DOUT registers, BIST
engine, comparators and register file, a planned ``clk`` tree and a power
sizing stage after routing. The figures of 2.1 are those of *Power of
release 2.1 by unit* and *Release 2.1 run*. The figures of 3.0 come from the
working build, whose layout commit ``0b58d52`` builds, and its whole sign-off
run with the configuration of ``fb3dd9d``
(``signoff run signoff/tsf_slice.toml``, the first with ``--record``), the sign-off's BIST run
(``make signoff-bist-power``) and ``make checks``. No clean-checkout run of
3.0 has been made yet, so 3.0 is not released.

Sign-off
--------

The whole run of ``signoff/tsf_slice.toml`` on the 3.0 layout passed 29 of
its 30 checks that apply: lock (with the locked bench of 2.1), design,
bench, coverage (100% of 794 lines and 375 branches), mutants (28 of 30, the
two survivors of 2.1), gate-level simulation, size, equivalence of 9,086
registers, RTL match, structure, crossings, frozen pins, pin order and
outline against the view of 2.0, placement, macros, grid, routing, antennas,
power, IR drop, DRC with the kit's extra rules, LVS, corners, parasitics,
slack in all five modes, clocks, electrical rules, constraints and
exceptions. The goals check stays open on the ``clk`` arrival alone, which
``signoff/pending`` lists, so the verdict is SIGNOFF OPEN and 3.0 is not
signed off. The first whole run, with ``--record``, also failed the
crossings check::

   FAIL  crossings    13 of 17 items passed, 166 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: aresetn (asynchronous) to spare_axi_slave_2_flop_0 (clk).

The spare cluster beside the AXI slave's ``axi_rvalid`` takes that
register's reset, the ``aresetn`` pin itself, where in 2.1 its anchor was a
register on the synchronized bus reset. The flop now stands in the crossing
entry of the handshake registers with the same reason, and the second whole
run, at ``fb3dd9d``, gave::

   PASS  crossings    17 of 17 items passed, 123 s
   PASS  drc          3 of 3 items passed, 2233 s
   OPEN  goals        18 of 19 items passed, 0 s
           fail clock_arrival_clk_func_slow_1p08V_125C_ns: 1.5579 (at most 1.4) [open: ...]
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN tsf_slice (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

================================== ============ ============ ==========
Goal                               2.1          3.0          Bound
================================== ============ ============ ==========
``power_mw``                       113.68       103.49       108
Setup, func, capture, bist, tap    +0.665 ns    +0.630 ns    +0.60 ns
``clk`` arrival, slow              1.773 ns     1.558 ns     1.4 ns
``bench_latency_cycles``           76           76           76
``bench_force_idle_edge``          4            4            4
Hold, all modes (fast)             +0.072 ns    +0.090 ns    0
IR drop, VDD and VSS, traffic      0.30%, 0.36% 0.27%, 0.32% 1.6%
================================== ============ ============ ==========


Power
-----

================================ ========== ========== ========
Figure, mW                       2.1        3.0        Change
================================ ========== ========== ========
Full traffic, sign-off           113.68     103.49       -10.19
  macros                         63.69      63.67
  clock network                  13.86      9.31
  sequential                     27.04      21.08
  combinational                  9.09       9.42
BIST, sign-off's BIST run        75.94      70.20      -5.74
Full traffic, own run            106.15     97.85      -8.30
BIST, own run                    67.79      62.80      -4.99
Scan shift, own run              23.05      23.64      +0.59
================================ ========== ========== ========

The goal of at most 108 mW is met, and so is the plan's aim of 105 mW. The
scan shift power by the own run is 0.59 mW above 2.1's, so the release
bound on it fails (see *What failed*).

Power by unit, full traffic, project's own run (``flow/power_units.tcl`` on
the 3.0 layout with the dump of ``make ir-workloads``):

=========================== ======= ======= ======= =============================================
Unit                        2.1     3.0     Change  Measure
=========================== ======= ======= ======= =============================================
clock tree                  12.44   9.07    -3.37   planned tree, gates at the roots of branches
aligner delay line          2.77    1.05    -1.72   written in place behind four gates
shadow map                  2.00    0.42    -1.58   32 group gates in place of 768 entry gates
DOUT registers              2.04    1.40    -0.64   gated after a read
comparators                 0.86    0.36    -0.50   gated around a compare
BIST engine and diagnosis   0.43    0.12    -0.31   one gate through a run
register file               0.54    0.34    -0.20   count, read value and answer gated
read address registers      0.68    0.55    -0.13   held between reads
W1 and W2 registers         5.40    5.24    -0.16
repair and hold buffers     6.32    6.70    +0.38   new placement and hold into the macros
aligner input and aligned   1.60    1.82    +0.22   longer wires to the in-place entries
map lookup and read-back    3.99    3.93    -0.06
select                      1.48    1.28    -0.20
macros                      64.27   64.25   -0.02   fixed by the requirements
=========================== ======= ======= ======= =============================================

In scan shift every gate is open, and the own run reads 0.59 mW more than
in 2.1. The units that grew:

=========================== ======= ======= =======
Unit, scan shift, mW        2.1     3.0     Change
=========================== ======= ======= =======
clock tree                  4.32    4.70    +0.38
aligner delay line          0.54    0.64    +0.10
repair and hold buffers     2.40    2.50    +0.10
shadow and active maps      9.18    9.15    -0.03
all other units             6.61    6.65    +0.04
=========================== ======= ======= =======

In 2.1 the 768 entry gates, counted with the shadow map, drove their one to
six flops straight; in 3.0 the 32 map and active gates drive 5,632 flops
through buffer trees of the clock tree, and in shift all of them switch.

The sign-off counts about twice the own run's clock-pin energy of a flop
(*Power of release 2.1 by unit*), which is why its saving (10.19 mW) is
larger than the own run's 8.30 mW.

Clock tree
----------

``runs/clock-tree-planned.png`` draws the planned levels (root at the ``clk``
pin, spines at the foot of the bank gaps, branch buffers and gate roots) and
``runs/clock-tree-built.png`` the whole built tree, each line from a driver
to its loads.

.. image:: clock-tree-planned.png
   :width: 600

.. image:: clock-tree-built.png
   :width: 600

================================== ================ ================
Figure                             2.1              3.0
================================== ================ ================
``clk`` arrival, sign-off, slow    1.773 ns         1.558 ns
Mean, project's report, slow       1.725 ns         1.568 ns
Spread, project's report, slow     0.252 ns         0.218 ns
Skew, sign-off                     0.255 ns         0.219 ns
Levels of cells                    10               10
Tree cells, clock gates among them 2,524, 772       1,690, 40
Clock wire                         230 mm           232 mm
Clock nets switched, slow          not reported     66.1 pF
Clock power, sign-off, traffic     13.86 mW         9.31 mW
================================== ================ ================

The 2.1 figures of the project's report are those of the report's present
form (halfway between early and late arrival, registers alone) on 2.1's own
parasitics, which were extracted with the platform's 2 ohm vias and read
about 0.05 ns early against the sign-off (R11 of *Design review of
tsf_slice*). The 3.0 parasitics take the LEF's 20 ohm vias, and the report
then reads 0.01 ns later than the sign-off.

The goal of at most 1.4 ns for the ``clk`` arrival is missed after four
attempts, each on a cause found in the previous one:

============================================ ============ ========= ============
Attempt                                      Mean, slow   Spread    Setup, own
============================================ ============ ========= ============
Planned trunk, nested map gates, padding     2.50 (CTS)   0.47      not routed
One builder run below the planned cells      1.537        0.327     +0.421
Gates split by 16 slots, 2 ohm estimates     1.492        0.360     +0.495
Gates split, LEF via resistance estimates    1.568        0.218     +0.614
Builder slew aim 0.07 ns (trial)             1.488        0.207     +0.745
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
insertion. A sweep of the trunk's grouping and places, cell choices and
the builder's settings found only the slew aim of 0.07 ns lower, at 1.488
ns for 23% more switched clock capacitance, which works against the
release's aim, so it was not taken. What limits the tree: the builder
rebuilds the nets between the planned cells, so spines that spread the top
fanout add levels rather than remove them, and it gives each 176-flop
gated branch four levels below its gate where two would do, then pads every
other branch to it. The miss stands in ``signoff/pending``.

Timing
------

The worst setup path in every mode at speed is still a macro's read into
its DOUT register (``slot_memory.macro[4].sram.memory/B_DOUT[25]`` to
``dout[25]``, +0.630 ns at the slow corner, against +0.665 ns in 2.1). The
macro's clock pins now see the clock about 0.2 ns before their DOUT
registers (1.387 against 1.585 ns at slow), which the read path gains, but
the DOUT registers sit behind their gate, whose delay falls in the part of
the clock path that the two do not share and takes the 5% derate. Shift
mode has +3.310 ns. Hold is met by +0.090 ns at the fast corner in every
mode and by +0.289 ns at the slow corner.

Before the tree's estimates took the LEF's via resistance, the routed
tree's branches spread 0.36 ns apart, and the worst path was a byte select
in channel B into the merge register of channel A, +0.421 ns, with its
capture clock 0.3 ns ahead of its launch. With the estimates right the
spread fell to 0.22 ns and that path left the top of the list.

The power sizing stage resized 2,305 cells (1,982 down, 323 up) on the slow
corner's extracted wires, keeping a margin of 0.75 ns. Its first form timed
on the nominal wires alone and gave away up to 0.5 ns on a comparator path
that the slow corner's capacitance needs (+0.495 ns by the project's
report); taking the scaled parasitics that the final stage writes ended
that.

Area, hold cells, counts
------------------------

============================== ================ ===============================
Figure                         2.1              3.0
============================== ================ ===============================
Synthesized instances          23,920           31,102 (31,090 by the sign-off)
Scan netlist utilization       52.47%           53.73%
Placed utilization             56.32%           55.71%
Standard cell area, final      890,217 um2      942,897 um2
Hold cells                     3.64%            2.72%
Chains                         16 of 567 to 568 16 of 570
Lockup latches                 4                4
============================== ================ ===============================

Buses
-----

=================== ============ ============ ============ ============
Bus                 Wire, 2.1    Wire, 3.0    mW, 2.1      mW, 3.0
=================== ============ ============ ============ ============
aligned to W1       47.7 mm      52.5 mm      0.46         0.55
W1 to W2            279.3 mm     253.6 mm     2.41         2.20
W2 to macros        55.7 mm      103.9 mm     0.70         1.07
macros to DOUT      28.6 mm      55.2 mm      0.09         0.16
DOUT to merge       191.4 mm     236.5 mm     1.55         1.38
merge to egress     54.8 mm      21.0 mm      0.49         0.18
=================== ============ ============ ============ ============

The write bus grew from 383 to 410 mm and the read bus from 275 to 313 mm.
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
FORCE_IDLE                                  ``tms`` fail
Scan shift, three skews, and timed shift    pass; a cut chain and a copy without lockup latches
                                            fail
Scan capture with masks, untimed and timed  9,120 flops as the reference, 384 unknown, exactly
                                            the 384 masked; a map gate with its test enable tied
                                            low and both mask copies fail
Reset from an unknown start, RTL and        pass; the RTL without the reset of ``axi_bvalid``
netlist                                     fails
IR drop of three workloads                  peak is full traffic, 97.85 mW by the own run, worst
                                            rail 0.66% at 1.25 times; a grid cut from the macros
                                            and a rail over the limit fail
Floorplan cases, pins against 1.1           pass, each bad copy fails
Hand-off views, read-back, model            pass at three corners; six bad inputs fail
validation
Spare map                                   50 clusters, four straps; a map that lists a used
                                            spare as free fails
Release bounds                              BIST 70.20 mW, hold cells 2.72%, spread 0.218 ns
                                            pass; scan shift 23.64 mW fails
Trial metal change to revision 6            bits 0 and 1 moved to their other tie cells;
(``make restrap signoff-restrap``)          frozen ``base_layers``, pins, pin order and
                                            outline, equivalence and RTL at revision 6,
                                            routing, antennas, LVS and DRC pass; a copy
                                            with one added buffer fails the frozen check
=========================================== ======================================================

The spare map first failed on nine spare flops whose scan output now drives
a hold buffer in front of the next flop's scan input: hold repair had put
them on the scan connection. The map now follows a flop's output through
buffers and delay cells and counts it idle when they end on scan inputs
alone. A map that lists a spare in service as free still fails.

What failed or was not checked
------------------------------

* The goal on the ``clk`` arrival, 1.558 ns against 1.4 ns, after four
  attempts (*Clock tree*). It stands in ``signoff/pending``, so the
  sign-off is OPEN and 3.0 is not signed off.
* The release bound on scan shift power: 23.64 mW by the own run against
  2.1's 23.05 mW. Every gate is open in shift, so the 32 map gates drive
  their flops through buffer trees that 2.1's 768 entry gates did not need,
  and the muxes in front of the shadow and delay line flops toggle with the
  scan data. It stands in ``signoff/pending`` under the project's own key,
  and ``make signoff`` stops on it.
* The release bars were not run: with an open item they cannot pass.
* No clean-checkout ``make signoff`` of 3.0 has run, so 3.0 has no release
  commit.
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
