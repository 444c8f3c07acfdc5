Releases of tsf_slice
=====================

Every release of ``tsf_slice`` is a commit that ``make signoff`` built and
judged in a clean checkout. Release 1.0 (``4d8df95``) is the first tapeout,
release 1.1 (``0ed9f8a``) adds ECO 1 on all layers, release 2.0
(``6609b5d``) is the next tapeout of the base layers, and release 2.1
(``c1d3101``) is a change of metal alone on 2.0. The README's release table
tells you how to rebuild each one, and *Release 1.0 run*, *Release 1.1 run*,
*Release 2.0 run* and *Release 2.1 run* hold their sign-off runs.

Up to commit ``6609b5d`` the targets table with its runs and the sections on
release 2.0 and the RTL freeze stood in the README, and the release runs
compared their figures against them there. They stand here now, unchanged in
their figures.

Release 3.0
-----------

Release 3.0 is in work and not released. Its layout in the working build
passes every check of the whole sign-off run but the goal on the ``clk``
arrival, and the project's checks but the bound on scan shift power;
*Release 3.0: power recovery* gives its figures against 2.1 and what stays
open.

Release 2.1
-----------

Release 2.1 is ECO 2 on the layout of release 2.0, made in metal alone: the
base-layer masks of 2.0 serve unchanged. Changes against release 2.0:

* FORCE_IDLE at 0x028: bit e sends the idle byte on egress port e from the
  byte launched at the fourth ``clk`` edge after the ``aclk`` edge that
  accepts the write (*Interface of tsf_slice*, section *Forced idle*).
  0x028 now completes with ``OKAY``.
* Revision 4: DESIGN_ID reads 0x5453_4604 and the IDCODE version is 4, by
  the re-strap of the 2.0 trial.
* 34 spare cells of nine clusters carry the change, connected and routed by
  ``flow/force_idle.tcl`` on a copy of the 2.0 final database. No cell was
  added, removed, moved, turned or resized, and only Metal1 to Metal5 and
  Via1 to Via4 differ from 2.0 (*Integration of tsf_slice*, section *Release
  2.1*).
* The RTL, model and bench of 2.0 stay on main, so that ``make`` rebuilds
  the 2.0 database, and ``eco/force_idle.patch`` carries the change to a
  copy. ``signoff/tsf_slice_eco2.toml`` judges 2.1 with a ``[frozen]`` table
  that keeps ``base_layers``, pins, pin order and outline, and goals of its
  own. ``make signoff`` builds and judges both releases.

The run record is *ECO 2: forced idle in metal* in ``runs/``, with the
metal stage, the sign-off, the project's checks and the table against 2.0;
*Release 2.1 run* holds the clean-checkout run of the release commit.

Sign-off of 2.1
~~~~~~~~~~~~~~~

Release 2.1 is commit ``c1d3101``. ``make signoff`` in a clean checkout of
that commit rebuilt the 2.0 database and the change on top, gave SIGNOFF PASS
for both configurations in their whole runs and in the release bars, passed
every check of the project on both layouts with each bad input failing, and
matched every figure of the README (*Release 2.1 run*). The frozen check
again read ``cells_removed`` 4, still counting tie cells left without a
connection. An earlier clean-checkout run at ``9f3b5ed`` gave SIGNOFF PASS
too, but its project checks of the two releases ran at once and one scan
capture simulation was killed for memory; ``c1d3101`` runs them one release
after the other and changes nothing else.

Closed with 2.1
~~~~~~~~~~~~~~~

* FORCE_IDLE and revision 4 in metal alone, with the plan's section and its
  review (T1 to T3, F1 to F3 and R7 to R10 of *Design review of tsf_slice*).
* The cause of the rise of the project's IR figure from 1.1 to 2.0 (R8): a
  fault of the run, fixed, with the corrected figures of 2.0 and 2.1.
* What ``cells_removed`` counts (R9), and the spare map's reset sources
  (R10).
* The README is short again (R7).

Left open with 2.1
~~~~~~~~~~~~~~~~~~

* tool: the frozen check's ``cells_removed`` reads 4 on 2.1 and counts tie
  cells left with no connection, not cells that left the layout; the
  comparison of the DEFs' components stands in.
* ``reset_core`` and ``reset_axi`` share one run of the patched bench, to
  stay within the twelve runs that the sign-off allows.
* The project's report of the new paths reads about 0.1 ns below the
  sign-off on the same paths.
* The items left open with 2.0 below, but the first: a fix with spare logic
  has now been made.

Targets and results of release 2.1
----------------------------------

Measured on the layout of release 2.1 by its sign-off configuration and the
project's checks with the patched bench (``make eco2-checks``), unless the
last column names another run. Conditions as for 2.0 below.

=============================== =============================== ============================== ==========================
Target                          Specification                   Measured                       Run
=============================== =============================== ============================== ==========================
Core clock, setup               140 MHz, 210 ps uncertainty     +0.665 ns in func, capture,    sign-off slack;
                                                                bist and tap; the new paths    eco2-paths
                                                                +0.560 ns (project's report)
Hold                            50 ps uncertainty, fast corner  +0.072 ns, worst of all modes; sign-off slack;
                                                                the new paths +0.241 ns        eco2-paths
Five modes                      setup and hold met in each      met in all five                sign-off slack
Latency, frame pulse to frame   one frame + 16 cycles (80)      76 cycles                      bench, test=workload
pulse
Egress throughput               4 bytes a cycle, 4.47 Gb/s      4.48 Gb/s                      bench, test=workload
FORCE_IDLE                      exact edge from the accepting   edge 4 on every port and       bench, test=force_idle;
                                ``aclk`` edge (interface)       write; with the layout's       netlist-bench,
                                                                delays at both corners         timed-checks
Peak workload                   heaviest of traffic, scan       full traffic: 113.7 mW;        sign-off power;
                                shift and BIST, each measured   BIST 75.9 mW; scan shift 23.1  eco2-bist-power;
                                                                mW                             ir-workloads
Static IR drop                  2% at 1.25 x peak (1.6% at the  VDD 0.30%, VSS 0.36% at        sign-off ir; ir-workloads
                                workload)                       full traffic; worst rail at
                                                                1.25 x each workload 0.73%
                                                                (own run)
Hold buffers                    under 8% of cell area           3.64% (no spare delay cell     final stage
                                                                used)
Scan chains                     16, longest within 2%           16 of 567 to 568 flops, the    chain trace, scan-shift,
                                                                chains of 2.0                  scan-capture
Metal-only change               no cell added, removed, moved   none; every base layer equal   sign-off frozen and
                                or resized; base layers of 2.0  to 2.0; 297 pins as 1.1        goals; eco2-compare;
                                                                                               pins-check
Spare cells                     repair in metal after tapeout   34 of 858 used, 9 clusters     spare-map
DRC and LVS                     clean, no waiver                clean, main and extra rules    sign-off drc, lvs
BIST and TAP                    working on the routed netlist   all twelve bench runs pass     sign-off gatesim,
                                                                on it; BIST, TAP, FORCE_IDLE   netlist-bench,
                                                                and scan pass with the         timed-checks
                                                                layout's delays at both
                                                                corners
=============================== =============================== ============================== ==========================

Targets and results of release 2.0
----------------------------------

Measured on the layout of release 2.0 by the whole sign-off run,
``signoff run signoff/tsf_slice.toml --record``, and the project's checks on
that layout (*Release 2.0: the next base layers*), unless the last column
names another run. Timing is at the slow corner (1.08 V, 125 C) for setup and
at the fast corner for hold, with extracted parasitics, 5% derates and the
specification's uncertainty. The README gives the same figures in short.

=============================== =============================== ============================== ==========================
Target                          Specification                   Measured                       Run
=============================== =============================== ============================== ==========================
Core clock, setup               140 MHz, 210 ps uncertainty     +0.665 ns in func, capture,    sign-off slack
                                                                bist and tap
Hold                            50 ps uncertainty, fast corner  +0.072 ns, worst of all modes  sign-off slack
Five modes                      setup and hold met in each      met in all five                sign-off slack
Port budgets                    ingress 2.9 ns, egress 3.2 ns,  held by the constraints; read  sign-off sdc;
                                AXI 7.1 ns, test pins 40%       back through the views         handoff-readback
clk and aclk pin skew           100 ps (interface)              added to the clk/aclk paths'   sign-off slack
                                                                uncertainty
Latency, frame pulse to frame   one frame + 16 cycles (80)      76 cycles                      bench, test=workload
pulse
Egress throughput               4 bytes a cycle, 4.47 Gb/s      4.48 Gb/s                      bench, test=workload
Peak workload                   heaviest of traffic, scan       full traffic: 113.7 mW;        sign-off power;
                                shift and BIST, each measured   BIST 75.9 mW; scan shift 23.0  signoff-bist-power;
                                                                mW                             ir-workloads
Static IR drop                  2% at 1.25 x peak (1.6% at the  VDD 0.30%, VSS 0.36% at        sign-off ir; ir-workloads
                                workload)                       full traffic; worst rail at
                                                                1.25 x each workload 1.28%
                                                                (own run, pessimistic)
BIST failure diagnosis          first failing compare, through  every field as the model       bench, test=bist_fault;
                                AXI4-Lite and the TAP           predicts for six fault sets,   netlist-bench,
                                                                on the RTL, the routed netlist timed-checks
                                                                and with its delays
Hold buffers                    under 8% of cell area           3.64%                          final stage
Scan chains                     16, longest within 2%           16 of 567 to 568 flops         floorplan check,
                                                                                               scan-shift
Utilization                     52% at the start                52.47% on the 2.0 scan         floorplan check
                                                                netlist, 56.32% placed
                                                                (cap 56.9%)
Outline                         about twice as wide as tall,    die 2718.24 x 1368.36 um,      sign-off goals;
                                fixed at RTL freeze; pins of    3,719,531 um2; 297 pins equal  pins-check
                                1.1                             to those of 1.1
Instance count                  about 32,000 (estimate),        23,924 synthesized at          synthesis
                                SLOTS 32 to 64                  SLOTS = 64, without spares
Spare cells, revision straps    repair in metal after tapeout   50 clusters, 13,104 um2        spare-map;
                                (release 2.0 request)           (1.47%); revision 3 on 4       signoff-restrap,
                                                                straps; a trial re-strap to 4  restrap-cases
                                                                passed, its bad copy failed
Macros                          12 SRAMs, 1,155,000 um2         12, 1,155,200 um2              sign-off goals
DRC and LVS                     clean, no waiver                clean, main and extra rules    sign-off drc, lvs
BIST and TAP                    working on the routed netlist   all twelve bench runs pass     sign-off gatesim,
                                                                on it; BIST, TAP and scan      netlist-bench,
                                                                pass with the layout's delays  timed-checks
                                                                at both corners
=============================== =============================== ============================== ==========================

Release 2.0
-----------

Changes against release 1.1:

* The diagnosis patch of 1.1 is ordinary source in ``rtl/``, ``model/`` and
  ``tb/``, and its constraints and its crossing into ``tck`` stand in every
  mode and in ``signoff/tsf_slice.toml``. The function is that of 1.1, but for
  the revision: DESIGN_ID reads 0x5453_4603 and the IDCODE version is 3.
* The revision comes from four ``tsf_revision_strap`` bits, each a tie cell
  in service with the opposite tie cell beside it, so a change of metal alone
  moves it (*Design plan of tsf_slice*, section *Revision straps*).
* 50 clusters of spare cells stand beside the registers of nine units: 858
  spare cells and 200 tie cells, 13,104 um2, 1.47% of the cell area. They and
  the unused strap cells serve the repair of the function after tapeout and
  nothing else. ``tsf_slice.spares`` of the hand-off maps them.
* The layout was built again in the frozen outline, with the macro places,
  bank gaps, grid, taps and pin order of 1.1. ``make pins-check`` compares
  the pins and outline with a table written from the 1.1 layout.
* 52% was the freeze's figure for the 1.0 scan netlist. The 2.0 scan netlist
  fills 52.47% of the same core, and the floorplan check holds it to 52.5 +/-
  0.25% and the placed design to 56.9% (*Design plan of tsf_slice*, section
  *Utilization*).
* ``make restrap`` moves the revision to 4 on a copy of the final database by
  connecting pins anew and routing, and ``signoff/tsf_slice_restrap.toml``
  judges it with a ``[frozen]`` table that keeps ``base_layers``. That trial is
  not released.

The figures of 2.0 against those of 1.1 are the table of *Release 2.0: the
next base layers*, section *Before and after*.

ECO 1's patch, its configuration and frozen exceptions, and its mode
wrappers in ``constraints/eco1/`` left main with the fold, and stand at
commit ``0ed9f8a``. The ECO stage's scripts (``flow/eco.tcl``,
``flow/eco_cones.py``, ``flow/eco_scan.tcl``) stay for the next ECO.

Sign-off
~~~~~~~~

Release 2.0 is commit ``6609b5d``, and it is signed off. ``make signoff`` in
a clean checkout of that commit rebuilt the synthesized netlist, the final
DEF and routed netlist and the trial's changed DEF byte for byte as the
working build, and ended with exit status 0 after 141 minutes:
**SIGNOFF PASS** for ``signoff/tsf_slice.toml`` (30 checks, DRC with the
extra rules, LVS and the record of its 23 figures included), every check of
the project passed with each bad input failing, the trial metal change passed
its seven checks and its bad copy failed, and the release bars
(``signoff run --release``) passed. Every figure of the targets table matched
that run (*Release 2.0 run*). ``signoff/pending`` lists no miss.

Closed
~~~~~~

* The fold, the straps and the spare cells, with the plan's section and its
  review (S1 to S10 of *Design review of tsf_slice*).
* The trial metal change passed its frozen ``base_layers`` check and the
  checks that it touches, and its copy with one added buffer failed.
* The releases are named by commit in one table, without a tag claim (R5).
* The distance of the diagnosis logic from its module is reported for both
  layouts (R6, below).

Left open
~~~~~~~~~

* The diagnosis logic stands farther from its module's registers in 2.0
  than in 1.1 (591 of 832 cells more than 50 um away, against 395 of 798 on
  1.1), because placement follows connections, not hierarchy (*Release 2.0:
  the next base layers*, section *The diagnosis logic*). 1.1's figure of 385
  cells measured legalization moves of the ECO, which a full placement has
  no counterpart for.
* No fix with spare logic was tried. Reach from a unit's registers to its
  nearest cluster is up to 665 um for the register file and 990 um for the
  slot memory (``tsf_slice.spares``), so a fix there may take a cluster of a
  neighbouring unit.
* Two mutants survive: ``bus_core_sync.stage[0]`` stuck at 1 and
  ``frame_timer.write_page`` inverted. Neither is observable at a pin (*Third
  whole sign-off run*).
* Scan capture gives one capture pulse, not an at-speed launch and capture
  pair, and the mask flags are checked for that one pulse.
* The SRAM macros are black boxes in DRC and LVS, density is left to the
  chip's fill, and glitch power is not counted. The scan shift workload's
  power is measured by the project's own run only.
* The read-back of the views builds no clock tree and no routing in its top,
  and 27 pins have no arcs in the views (*Hand-off views and their
  read-back*).
* The tap mode's constraints are those of the func mode, since the TAP runs
  beside traffic.

RTL freeze
----------

The RTL was frozen at commit ``2c2c55a``. The outline was computed from the
scan netlist at 52% utilization and an aspect of two, as *Design plan of
tsf_slice*, section *Outline*, describes, and is now held by the flow
settings, by two sign-off goals of the project and by the die area goal of
the specification's locked limits:

=================== ===================================================
Item                Frozen value
=================== ===================================================
Die                 2,718.24 x 1,368.36 um, 3,719,531 um2
Core                2,699.04 x 1,345.68 um, 3,632,044 um2
Scan netlist        52.01% of the core at the freeze (cells 733,742 um2
                    with every flop as its scan flop, macros 1,155,200
                    um2); 52.47% in release 2.0
Run                 ``make floorplan`` at ``2c2c55a``; the placed and
                    final DEF equal those of the layout before the freeze
=================== ===================================================

Since the freeze, a change of the RTL names its reason (a report, a review
finding or a failing test) in its commit message. Commit ``7bc412c`` brings
the core reset into ``aclk`` through a synchronizer, so that the AXI ready
outputs change only at ``aclk`` edges (finding L1 of the design review).
Release 1.1 changed the RTL only through the ECO's patch. Release 2.0 folds
that patch into the RTL and adds the revision straps (commit ``dc04010``),
for the reason of release 1.1's change, and keeps the outline.
