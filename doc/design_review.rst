Design review of tsf_slice
==========================

Before design work the plan was reviewed against the requirements by working
concrete cases through it: area against the floorplan, timing budgets, clocks,
power and the hazards of the design. Each fault below was shown with a failing
case, and the plan was fixed. DR1 to DR9 come from the review of the first
plan, and DR10 to DR14 from the review of the changed architecture. DR15 to
DR17 are design faults that the testbench and placement found during the
work. The adopted rules at the end were suspected but not shown to fail, and
the plan keeps them.

Runs of the top-level testbench are named test=NAME. All twelve runs pass on
the current RTL. The floorplan check runs in CI on the placed scan netlist.
Sign-off checks are named as the sign-off command names them, and flow runs
by the title of their run record. An entry marked planned has not been run
yet.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With a changeover pending, the active maps were loaded at the edge that
       ends the lookup of slot 0, the same edge at which the lookup takes
       active entry 0. Egress slot 0 of that frame still carried the old
       connection on all four ports, and the new map began at slot 1.
     - high
     - The active maps load at the edge that ends the lookup of slot
       ``SLOTS`` - 1 (its first stage since DR17).
     - test=changeover, with a new map that changes slots 0 and
       ``SLOTS`` - 1 on all four ports
   * - DR2
     - A two-flop release synchronizer on ``trst_n`` kept the TAP in
       Test-Logic-Reset for two ``tck`` edges after release. A host that
       drives TMS 0, 1, 1, 0, 0 at once ends in Run-Test/Idle and its
       instruction is lost.
     - high
     - ``trst_n`` resets the TAP directly on assertion and release, and is
       timed against ``tck`` as a TAP pin.
     - test=tap (TMS 0, 1, 1, 0, 0 right after ``trst_n``), test=reset_tap;
       recovery and removal in sign-off slack of the tap mode (*First whole sign-off run*)
   * - DR3
     - A BIST compare straight from the DOUT pins is left about 0.93 ns after the
       5.66 ns clock to output, while the compare, OR tree and sticky bit
       need 1.0 to 1.9 ns. Setup fails in bist mode on all 12 macros.
     - high
     - BIST reads through port B and compares from the functional DOUT
       registers one cycle later, against expected data delayed to match. The
       read path of port A is unused in function and stays untested.
     - test=bist, test=bist_fault (a stuck cell in one named macro); sign-off
       slack in bist mode (*First whole sign-off run*)
   * - DR4
     - An outline taken from the synthesized netlist misses the scan flop
       swap, 14.5 um2 a flop or about 3 points at 6,800 flops, so placement
       would start at 53 to 56% instead of 52%.
     - high
     - The outline counts every flop at the area of its scan flop, and is
       fixed at RTL freeze.
     - floorplan check, in CI on the placed scan netlist
   * - DR5
     - Both rails' straps are on TopMetal1. A continuous VDD bus and a
       continuous VSS bus along one edge would each cut the other rail's
       straps and short the supplies, and TopMetal2 is not available to
       bridge them.
     - high
     - Each tap is a TopMetal1 pad on a group of straps of its rail. No
       rail has a continuous TopMetal1 edge bus, and a wide shape that must
       pass the other rail's straps drops to Metal5.
     - floorplan check in CI (taps on both edges, every supply pin joined);
       sign-off grid, routing and lvs checks (*First whole sign-off run*); IR
       drop of the traffic, BIST and scan shift workloads at 1.25 times their
       power (``make ir-workloads``, *Power and IR drop of the three
       workloads*)
   * - DR6
     - If ``aresetn`` asserts just before the ``clk`` edge that samples an AXI
       map write, reset-tree skew can show the request as valid with its
       address and data half cleared, and a wrong entry or a spurious
       changeover is written. ``rst_n`` could also clear the BIST results
       while the TAP still read done.
     - high
     - Registers that hand a request to another reset domain are cleared
       synchronously (tightened in DR12). The BIST results clear so that done
       falls before the data changes.
     - test=reset_axi (``aresetn`` at every phase of a write),
       test=reset_core, test=bist_fault (``rst_n`` during a TAP status read)
   * - DR7
     - A BIST start bit held in the TAP and edge-detected on ``clk`` either
       ran BIST again after a later ``rst_n``, stopping traffic for the whole
       run, or lost a request made during ``rst_n`` without a trace.
     - medium
     - The request clears on the engine's acknowledge. A request is not
       taken while the core is in reset, and BIST_STATUS shows the core in
       reset (completed in DR10).
     - test=bist_reset
   * - DR8
     - With the bank merge in the east column, the byte of each bank
       travelled east, 48 bits at the busy end of each channel instead of
       16.
     - medium
     - The three banks are merged in the channel beside bank 2, so one byte
       per copy reaches the east column.
     - congestion of the global route in *Placement: the map paths at
       140 MHz*
   * - DR9
     - The instance count that sets ``SLOTS`` was not defined. Counting cells
       without buffers always picks 64, and counting synthesis buffers could
       pick 40 to 48, a choice that moves 1,408 flops and about 8% of the
       outline.
     - medium
     - The count is all instances of the synthesized netlist, buffers, ties,
       clock gates and macros included, with the placed count beside it.
       Channels and grid are sized for 64 slots until ``SLOTS`` is set.
     - *Synthesis count and the choice of SLOTS*: 18,965 instances at 48
       slots, ``SLOTS`` set to 64
   * - DR10
     - A BIST request left set because ``tck`` stopped after Update-DR is
       still high after the next core reset, and BIST runs again without
       being asked.
     - medium
     - After a core reset the engine acknowledges a request that is already
       high without a run. Only a request seen low and then high starts a
       run.
     - test=bist_reset
   * - DR11
     - A core reset during an accepted AXI access leaves the master waiting
       for a response that the register file, now in reset, does not give.
     - high
     - The AXI slave, which ``rst_n`` does not reset, completes every accepted
       access that a core reset interrupts with ``SLVERR``.
     - test=reset_core
   * - DR12
     - Clearing the hand-off registers synchronously is not enough while the
       slave's address and data flops keep an asynchronous clear.
       ``aresetn`` then changes them inside the window in which the hand-off
       registers sample them, and a map write is torn.
     - high
     - The hand-off registers, and all flops that feed a ``clk``/``aclk``
       crossing, are cleared by a reset synchronized on assertion and
       release. Only the registers behind the handshake outputs and
       ``bus_live`` are cleared directly by ``aresetn``.
     - test=reset_axi; sign-off crossings check (passes on the routed
       layout, *First whole sign-off run*)
   * - DR13
     - March C- uses the macros' BIST pins and scan ends at the macro
       boundary, so an open or short on a functional input of one of the 12
       macros passes production test.
     - high
     - A second BIST part with ``BIST_EN`` low writes and reads through W1,
       W2, the read address registers and the functional pins, and toggles
       each data, address and enable bit.
     - test=bist, test=bist_fault (a stuck data pin in one named macro)
   * - DR14
     - The ``clk``/``aclk`` crossings are timed as synchronous paths, but
       nothing limited the skew between the two clock pins, so skew on the
       chip could break setup or hold on paths that passed sign-off.
     - high
     - The interface allows at most 100 ps between the ``clk`` and ``aclk``
       pins, and the constraints add 100 ps to the setup and hold uncertainty
       of all ``clk``/``aclk`` paths in all modes.
     - sign-off slack in every mode (*First whole sign-off run*)
   * - DR15
     - The AXI ready outputs were registered. With ready raised at an
       ``aclk`` edge just before ``rst_n`` fell, the slave accepted the
       transfer at the next edge, 13 ns into the core reset.
     - high
     - The ready outputs are gated by ``bus_core_reset``, a reset
       synchronizer of ``rst_n`` on ``aclk``, so they fall as soon as
       ``rst_n`` falls. Replaced by the fix of L1.
     - test=reset_core
   * - DR16
     - After a pulse of ``aresetn`` across a single ``aclk`` edge, the answer
       of the dropped access arrived at the first edge after the release,
       before the hand-off clear had seen the reset, and the slave raised
       ``axi_bvalid`` or ``axi_rvalid`` for it.
     - medium
     - ``axi_bvalid`` and ``axi_rvalid`` also need ``bus_live``, which
       ``aresetn`` clears at once and the first edge after the release sets.
     - test=reset_axi
   * - DR17
     - At placement the map lookup (a 64:1 multiplexer of 11-bit entries
       with the range check, -1.29 ns) and the map read-back (-0.50 ns at 48
       slots) missed 140 MHz.
     - high
     - The lookup has two register stages, started one cycle earlier so that
       latency and the changeover slot stay, and the read-back has three.
     - *Placement: the map paths at 140 MHz*; sign-off slack (*First whole sign-off run*)

Layout review
-------------

After the first sign-off the design was reviewed again from what had landed:
the records, constraints, flow scripts, the AXI slave's RTL and the layout
picture. L1 to L5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``axi_awready`` and ``axi_awvalid`` are high and ``rst_n`` falls
       30 ps before an ``aclk`` edge. The fix of DR15 cleared the ready
       outputs asynchronously, between edges, so the master's flop at the
       end of the chip's wire could still see the handshake while the
       slave's own logic did not, and the write then got no response. A
       false path from ``rst_n`` hid the case from timing.
     - high
     - ``rst_n`` reaches the slave through ``bus_core_sync``, two ``aclk``
       flops without a clear, so the ready outputs change only just after
       ``aclk`` edges. An access completed at the two edges before they fall
       is answered with ``SLVERR``, the edge that completes an access decides
       its outcome, and the false paths from ``rst_n`` and ``test_mode`` to
       the ready outputs are gone.
     - test=reset_core, which asserts ``rst_n`` at six offsets around two
       ``aclk`` edges (24 cases), on the RTL and on the routed netlist
       (``make netlist-bench``); its bus monitor fails on the earlier RTL
   * - L2
     - CI ended with a fixed line that claimed five passed steps, whatever
       ran.
     - low
     - ``make ci`` runs each step on its own and prints the counts of the
       steps that passed and failed, and fails when one failed.
     - CI
   * - L3
     - The run records gave slack figures but no paths, so nothing showed
       what limits the design.
     - medium
     - A closure record lists, for each mode, the worst setup path at the
       slow corner and the worst hold path at the fast corner, and the worst
       endpoints by path class, from the sign-off run of the final layout.
     - *Closure: worst paths of the final layout* (runs)
   * - L4
     - The east column, about 325 x 1,346 um, held only the egress
       registers, while the egress 3 map spilled 129 flops through the gaps
       of row 3 into the south band and overflowed the eastern gap's mouth.
     - medium
     - The spare width goes into the bank gaps (110 um), and the egress 3
       map is seeded over the east third of channel B. Better than the
       earlier floorplan on overflow and on setup at global route.
     - *Floorplan: the bank gaps and the egress 3 map* (runs); sign-off
   * - L5
     - A run record named its build folders by absolute paths of the build
       machine.
     - low
     - Build folders are named relative to the checkout.
     - *Floorplan: where the spare width goes* (runs)

ECO 1 review
------------

The BIST failure diagnosis of release 1.1 changes the architecture, so its
plan (*ECO 1: BIST failure diagnosis* in the design plan) had the same review.
E1 to E5 were found in the change request before the plan was written and are
fixed in it. E6 to E10 come from a reviewer who had no part in the plan and
worked cases through it. R1 to R4 are findings of the release review of 1.0,
closed in 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Chains of 555 and 556 flops allow 566. The 70 flops beside the engine
       in the chain of their strip give 585 or more, 5% over, while the other
       chains gain nothing.
     - high
     - The ECO stage splices each new flop into the chain of its strip and
       then moves flops at the strip boundaries into the neighbouring chain
       until all chains hold 564 or 565. Moved flops keep their places.
     - chain balance in the ECO stage and the floorplan check of the ECO
       layout; scan shift on the ECO's routed netlist
   * - E2
     - Leaves take at most 8 sinks. New flops need new leaf buffers, and a
       frozen check that excepts only the added flops and removed gates then
       fails on them.
     - medium
     - New flops join leaves with room, else new leaf buffers named
       ``eco_clock_leaf_*``, which the frozen check excepts with the added
       flops. Existing clock cells keep place and size.
     - sign-off frozen check of the ECO configuration
   * - E3
     - The 1.0 layout stands at 55.4% of the fixed core, and the change has
       no area bound.
     - high
     - The plan estimates cells and area, keeps new flops few (no ``tck``
       copy of the result), and a goal bounds the cell area.
     - sign-off goals; utilization in the floorplan check of the ECO layout
   * - E4
     - The frozen file list and synthesis script resolve ``rtl/...`` from the
       project root, so synthesis of the patched copy reads the 1.0 RTL and
       the ECO finds no changed register.
     - high
     - The copy gets its own file list, and the ECO synthesis stops unless
       the netlist holds the diagnosis registers.
     - the synthesis target's own failure on an unpatched copy; sign-off
       equiv of the final netlist with the patched synthesis
   * - E5
     - Hold cell share and the project's own IR run are no figures of the
       sign-off run, so goals on them can never pass.
     - medium
     - Goals bound only sign-off figures (cells moved, cells added, cell
       area, die area). Hold share, chain balance, utilization and own IR
       stay project checks on the ECO layout.
     - sign-off goals of the ECO configuration; ``make checks`` on the ECO
   * - E6
     - The floorplan check caps the placed design at 56.00%. With 855,025
       um2 of cells at 55.35%, the ECO may add 23,720 um2, and the plan's
       first estimate (25,000 um2) and its goal (880,025 um2) gave 56.04%.
     - high
     - The comparator's mismatch now reads the same difference word as the
       bit encoder, so the ECO removes the old byte compares, and the area
       goal is the cap itself, 878,745 um2.
     - sign-off goals; utilization in the floorplan check of the ECO layout
   * - E7
     - ``rst_n`` falls after a run. With the record cleared by ``rst_n`` and
       gated by done, the word at the TAP changes while the TAP's copy of
       done is still high for up to two ``tck`` edges, and a Capture-DR in
       that window loads a mix of the old word and 0.
     - medium
     - The record has no reset and clears only when a run starts. AXI reads
       it gated by done, and the TAP by its own copy of done, with no request
       or acknowledge pending, so the word is still whenever the TAP can load
       it.
     - sign-off crossings (qualified entry); test=bist_fault (capture right
       after ``rst_n``, survival of ``trst_n``)
   * - E8
     - New cells and repair could move or resize 1.0 cells, which the frozen
       placement check forbids.
     - medium
     - Every 1.0 cell is locked and marked don't-touch during the ECO's
       placement and repair. Only new cells are placed and sized, and the
       stage writes the list of added, removed and rerouted objects.
     - sign-off frozen check and goal ``cells_moved`` = 0
   * - E9
     - Fault-free macros leave BIST_DIAG at 0 in every run, so mutants of
       the macro choice, the bit or the saturation survive.
     - medium
     - The macro model plants stuck cells and stuck data pins in named
       macros, and the bench checks exact words against the model, with two
       macros failing together and more than 255 failing compares.
     - test=bist_fault and the added diagnosis runs; sign-off mutants
   * - E10
     - The plan omitted the readable decode of 0x024 (a read would answer
       ``SLVERR``), DESIGN_ID and the IDCODE version, and counted the
       functional pass's extra edge from the macro sample instead of the
       engine's launch.
     - low
     - The plan lists all four changes and counts edges from the engine's
       launch.
     - test=axi, test=tap
   * - R1
     - The 384 DOUT registers capture unknown values in scan capture, since
       no macro is read, but the chain description and the test program
       sequence did not say to mask them.
     - medium
     - The chain description marks each of them as masked on the unload
       after a capture, and the test program sequence says so.
     - the scan capture check, which confirms that the masked cells are
       exactly the cells that capture unknowns
   * - R2
     - The surviving mutant ``slot_memory.macro[2].read_enable`` stuck at 1
       breaks the rule that a copy reads only bank p / 4 for an equipped slot
       and no bank for an unequipped one, and no test checked that rule.
     - medium
     - The bench checks every macro's read enable against the rule on every
       cycle of the traffic runs.
     - test=workload, changeover, boundary and skew; sign-off mutants
   * - R3
     - The timed TAP runs had no bad input of their own.
     - low
     - A copy with a slowed TAP path must fail both timed TAP runs at both
       corners.
     - ``make timed-checks``
   * - R4
     - ``signoff run --release`` was not run for 1.0.
     - low
     - It runs for both configurations at 1.1 (``make release-frozen
       release-eco``, the last step of ``make signoff``), and what it fails
       stands in the pending list with its reason.
     - *ECO 1: BIST failure diagnosis* (runs)

Release 2.0 review
------------------

Release 2.0 folds ECO 1 into the RTL, lays the block out again in the same
outline and adds spare cells and revision straps, so its plan (*Release 2.0:
the next base layers* in the design plan) had the same review. S1 to S5
were found in the change request before the plan was written and are fixed
in it. S6 to S10 come from a reviewer who had no part in the plan and worked
cases through it. R5 and R6 are findings of the release review of 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A later fix is judged by a frozen table that keeps ``base_layers``,
       but the only change stage of the flow, the ECO stage of 1.1, removes
       and places fill, creates cells and leaf buffers, repairs with new
       buffers and adds diodes, and no spare or strap was tried before
       tapeout.
     - high
     - The plan says what a metal stage may do and how it meets hold, slew
       and antennas without new cells. A trial re-strap from revision 3 to 4
       on a copy of the 2.0 database only connects, disconnects and routes.
     - the trial's configuration (frozen ``base_layers``), and its copy with
       one added buffer, which must fail
   * - S2
     - The spare clusters, their ties and the unused cell of each strap serve
       no function of 2.0, against the rule that every cell serves the
       function.
     - medium
     - The plan states that they serve repair of the function after tapeout
       and nothing else, bounds them at 1.5% of the cell area, and the
       instance count is reported with and without them.
     - *Release 2.0* in the plan; the synthesis and layout counts of the
       run record
   * - S3
     - The 2.0 scan netlist fills about 53% of the frozen core, outside the
       floorplan check's 52 +/- 0.5%, and the final layout about 56.4%,
       over the 56% cap.
     - medium
     - The outline stays. The plan derives the 2.0 netlist's figure (52.5%)
       and a placed cap (57.0%), each with its reason, and the README says
       that 52% was the freeze's figure for 1.0.
     - the floorplan check on every stage of 2.0 and its utilization bad
       case (``make check-cases``)
   * - S4
     - A hold fix at a macro pin needs up to 1.0 ns at the slow corner.
       From plain spare buffers (0.06 to 0.10 ns each at the fast corner) one
       such fix would take the buffers of about three clusters.
     - medium
     - The mix holds sg13g2_dlygate4sd3_1, four in each channel cluster
       beside the banks.
     - the spare cell map of the hand-off and the plan's mix
   * - S5
     - The diagnosis crossing into ``tck`` and the diagnosis constraints
       stood only in the ECO configuration and its mode files. With that
       configuration retired, the crossing would be unlisted and the
       ``clk`` to ``tck`` path timed without its bound.
     - medium
     - Both move into the main configuration and the constraints of every
       mode. Only the patch, the ECO's mode wrappers and its frozen tables
       leave main.
     - sign-off crossings, constrained and slack on the 2.0 layout
   * - S6
     - A fix that makes a spare flop a register bit readable over AXI finds
       its reset tied high. Every register of the interface has a reset
       value, so the equivalence check against the fix's RTL fails, and the
       nearest reset net may already drive 8 loads, the fanout limit.
     - medium
     - Each spare flop is reset by the reset net of the register beside
       which its cluster stands, and repair buffers that net with the rest.
       In scan it is reset from the pin like any other flop and captures 0.
     - the spare cell map (reset net of every spare flop); sign-off
       electrical and scan capture on the 2.0 layout
   * - S7
     - The re-strap passes only the frozen check: the RTL and equivalence
       checks see revision 4 where the sources say 3, the strap cells are
       don't-touch and refuse a new connection, and the interface calls
       DESIGN_ID a fixed value.
     - medium
     - A metal change comes with a copy of the sources at its new function
       (the trial's copy at revision 4), the stage lifts and restores the
       don't-touch mark of the cells it connects, and the interface gives
       DESIGN_ID bits 3:0 and the IDCODE version as the revision field.
     - the trial's configuration (frozen, equivalence, RTL, routing,
       antennas, LVS, DRC)
   * - S8
     - The k-means start lies at quantiles of each unit's registers, not
       evenly along the width as the plan said, so the map's thin west end
       of channel B gets clusters 570 um apart, and the select clusters in
       the channels hold two delay cells, not four.
     - medium
     - The plan describes the start as it is, which spreads clusters by the
       density of registers, and gives reach from the measured map. The
       select clusters hold four delay cells like the other channel
       clusters.
     - the spare cell map's distance from every register to its unit's
       nearest cluster
   * - S9
     - The figures do not hold: 1.0's own allowance was 3.99 points, so the
       cap is 56.84%, not 57.0%; a band of 52.5 +/- 0.5% lets a netlist at
       53.0% pass; the spares are 1.503% of the cell area, not within
       1.5%; a delay cell's worth of plain buffers takes 3 to 9 clusters.
     - low
     - The band is 52.5 +/- 0.25% and the cap 56.9%, each with its reason;
       the share is stated as about 1.5% with the exact figure, and the
       buffer figure is restated.
     - the floorplan check on every stage and its utilization bad case
   * - S10
     - The plan's fallback for a register on another clock (moving a spare
       flop's clock pin to a near leaf) does not work: ``aclk`` and ``tck``
       leaves exist only where their clusters stand, and a leaf built at 8
       sinks cannot take a ninth within the fanout limit.
     - low
     - The fallback is dropped. A fix on ``aclk`` or ``tck`` takes a spare
       flop of that clock's clusters, and a register on another clock
       elsewhere is stated as beyond a change of metal.
     - the plan's section *Spare cells*
   * - R5
     - A fresh clone lists no tags, while the README said that 1.0 and 1.1
       are tagged.
     - low
     - The README names each release by its commit in one table, with how
       to rebuild and judge it, and claims a tag only where a clone finds
       one.
     - the README's release table
   * - R6
     - The ECO placed 385 new cells more than 50 um from their module in
       full channels.
     - low
     - 2.0 places the diagnosis logic with its unit in the whole flow, and
       the same distance figure is reported for 2.0.
     - *Release 2.0* (runs), with the figure of both layouts

ECO 2 review
------------

ECO 2 adds FORCE_IDLE and revision 4 to release 2.0 in metal alone, so its
plan (*ECO 2: forced idle in metal* in the design plan) had the same review.
T1 to T3 were found in the change request before it was filed and are fixed
in it. F1 to F3 come from a reviewer who had no part in the plan and worked
cases through it and through the first metal stage. R7 to R10 are findings
of the release review of 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - 97 of the register file's 169 flops on the 2.0 layout have no
       asynchronous reset, so their ``RESET_B`` and that of a spare flop
       beside them sit on a tie-high net. A FORCE_IDLE bit on such a flop is never
       cleared by ``rst_n``: a port stays forced after reset.
     - high
     - The stage takes only spare flops whose ``RESET_B`` traces back to the
       core reset, and the spare map gives each spare flop's reset net and
       source.
     - ``rst_n`` in mid-force in the bench on the RTL, the routed netlist and
       the timed runs; ``equiv`` and ``rtl`` of the ECO configuration
   * - T2
     - The request counted the forced byte from the ``clk`` cycle in which
       the access reaches the core, which no port shows and no netlist net
       names, so no check could run at gate level.
     - medium
     - The edge is counted from the rising ``aclk`` edge that accepts the
       write's last part, which the bench sees at the ports.
     - the bench's forced-idle checks on the RTL, the routed netlist and the
       timed runs
   * - T3
     - A pending row for the frozen check's ``cells_removed`` or a spare miss
       cannot stand beside SIGNOFF PASS: a failing item on the list gives
       SIGNOFF OPEN.
     - medium
     - Goals bound ``cells_added``, ``cells_moved`` and ``cells_resized``;
       ``base_layers`` fails on a removed cell; the ``cells_removed`` figure
       is traced in the run record, with a comparison of the DEFs'
       components standing in where the figure is wrong.
     - goals and frozen check of the ECO configuration; the component
       comparison's bad copy (``make layout-compare-cases``)
   * - F1
     - The first patch changed the RTL alone: the 2.0 model and bench expect
       revision 3 and ``SLVERR`` at 0x028, so all twelve runs fail on the
       patched copy (``test=axi`` reads DESIGN_ID 0x5453_4604), and no run
       writes FORCE_IDLE, so a mutant that drops the force survives.
     - high
     - The patch carries the model and bench: revision 4, 0x028 readable and
       writable (0x02C takes its place among the unmapped addresses), and the
       ``force_idle`` run. ``reset_core`` and ``reset_axi`` share one run to
       stay within twelve.
     - ``make eco2-function`` (bench, coverage, mutants of the patched copy,
       also in CI); the ``force_idle`` run fails on the 2.0 RTL
   * - F2
     - The interface described 2.0 alone: no FORCE_IDLE row, revision 3, and
       neither the edge, the resets' effect nor a changeover while forced,
       so a bench written from it expects ``SLVERR`` at 0x028.
     - medium
     - *Interface of tsf_slice* describes releases 2.0 and 2.1, with the
       register, *Forced idle* (edge 4, lane rule, changeover, idle byte)
       and both resets.
     - the ``force_idle`` run, written from it
   * - F3
     - The first metal stage took spares in the order of the plan, so
       ``not_writable`` ran out to ``spare_map_3`` and back (setup WNS 0.592
       to 0.462 ns, the new worst path), one nor2_1 drove the write enable
       to four clusters (1.86 ns slew), and a read-back gate stood 270 um
       from its register. Some new paths also start at ``aclk`` flops, with
       310 ps of uncertainty, not 210.
     - low
     - The stage takes a NAND from a spare o21ai as well as a nand2, so the
       decode and ``not_writable`` stay in ``spare_registers_2``; drives the
       write enable from that cluster's buf_4; and gives the read value bits
       the a21oi cells that make their four wires shortest. The plan gives
       the measured slacks.
     - the slack report of the new nets in four modes at both corners
       (``make eco2-paths``) and the sign-off's slack in every mode
   * - R7
     - The README had grown to about 23,000 characters with two release
       sections and long tables, against a short README with one picture
       and the targets table.
     - low
     - The README keeps the design, the picture, the targets, the release
       table, the test command and what is open; the rest moved to
       *Releases of tsf_slice* (runs) and *Building and checking tsf_slice*.
     - the README
   * - R8
     - The project's IR run put the worst rail at 1.28% at 1.25 times full
       traffic on 2.0 against 1.04% on 1.1, with the same grid, taps and
       power, and the cause was not traced.
     - medium
     - See *ECO 2 run* (runs).
     - the project's IR run of the three workloads (``make ir-workloads``)
   * - R9
     - The trial's frozen check read ``cells_removed`` 3 while no instance
       left the DEF.
     - low
     - Traced in *ECO 2 run* (runs); a comparison of the two DEFs'
       components stands beside it.
     - ``make layout-compare`` and its bad copies
   * - R10
     - The plan of 2.0 said that a fix that makes a spare flop a register
       needs no new reset connection, which is false beside a register
       without an asynchronous reset.
     - medium
     - The plan says which clusters' flops have a core reset, and the spare
       map gives each spare flop's reset net and source.
     - the spare map (``make spare-map``) and the plan's *Spare cells*

Release 3.0 review
------------------

Release 3.0 lays the block out again on new base layers to use less power,
with the function of 2.1, a planned ``clk`` tree and more clock gating
(*Release 3.0: power recovery* in the design plan). P1 to P7 were found in
the change request before it was filed and are fixed in it. N1 to N5 come
from a reviewer who had no part in the plan and worked cases through it and
through the RTL as it was being changed. R11 is a finding of the release
review of 2.1. T1 to T4 come from a second reviewer with no part in the
plan, who worked cases through the rebuilt ``clk`` tree (*Planned clk
tree*) and its reports.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Goals were set on BIST and scan shift power, the hold cell share,
       chain balance, spares, the scan netlist's utilization, the own IR run
       and the project's clock report. The goals check reads only the
       sign-off run's figures and fails on a missing one, the BIST power is
       the same ``power_mw`` figure measured only in a run of its own, the
       sign-off runs no scan shift workload, and ``clock_latency_ns`` takes
       the latest clock, ``aclk``. No SIGNOFF PASS was possible.
     - high
     - Goals bound only the sign-off's figures: ``power_mw``, the setup
       slack of func, capture, bist and tap at the slow corner, the ``clk``
       arrival at the slow corner, ``bench_latency_cycles`` and
       ``bench_force_idle_edge``. The rest are project checks of ``make
       signoff``, each with its bad input.
     - the goals check of the 3.0 run; ``make release-bounds`` and its bad
       inputs
   * - P2
     - A power aim left pending after three attempts fails the release bars,
       so a tapeout meeting every requirement would stay unsigned for an aim
       that the project set itself.
     - medium
     - The goal is ``power_mw`` at most 108 mW, 5% below 2.1. The aim of
       105 mW stands in the plan and the record with the figure reached.
       Only a miss of 108 mW after three well-founded attempts leaves 3.0
       unsigned.
     - the goals check; the run record's before-and-after table
   * - P3
     - The bench takes its expected bytes, delays and checks from the model
       and its runs from ``design.json``, neither locked. A change that moved
       the model's egress delay from 12 to 13 cycles would pass the bench,
       the latency limit and the record check (76 to 77 cycles is within
       2%).
     - high
     - Goals hold ``bench_latency_cycles`` at 76 and
       ``bench_force_idle_edge`` at 4. ``make model-compare`` holds the model
       and the bench entries of ``design.json`` to 2.1's, DESIGN_ID aside,
       and ``make port-compare`` compares every output port with the 2.1
       RTL, cycle by cycle, over the twelve runs. Both run in CI.
     - ``make release-compare-cases``: the model with the egress delay at 13
       and ``design.json`` without the ``force_idle`` run fail
       ``model-compare``, a copy with one egress byte a cycle late fails
       ``port-compare``
   * - P4
     - The whole locked ``tb/``, its ``pending`` file included, beside
       ``signoff/pending`` makes the sign-off refuse to run with two lists
       of open items, CI's run among them.
     - medium
     - ``tb/`` is copied from the lock without its ``pending`` file, and
       ``signoff/pending`` stays the one list.
     - CI's lock, design and bench checks
   * - P5
     - Rebuilding 2.0 or 2.1 at its commit beside the lock of 3.0 fails the
       lock check: their bench files differ from the locked bench of 2.1 (5
       of 9 files at 2.0 and 2.1).
     - medium
     - Each release is judged with the locked files of its own time, the
       limits alone before 3.0, and the README's release table says so.
     - the README's release table
   * - P6
     - New gates take the test enable of the others, low in scan capture,
       so a gate in front of DOUT registers follows an enable loaded from a
       random scan bit. About half of the 12 groups are not clocked, keep
       their loaded bits while masked, and the capture check fails on
       "masked, but unloaded"; the 384 masks no longer name exactly the
       unknown flops.
     - high
     - A gate in front of flops that capture macro outputs also opens
       whenever ``test_mode`` is high, so capture clocks them in every
       pattern.
     - the scan capture check with its masks, untimed and at both corners
   * - P7
     - At a release the sign-off counts only the locked bench in the mutant
       and coverage checks, so a mutant of the new gating that a port could
       show but the twelve runs miss cannot be answered by a test in
       ``tests/``, and it uses the margin of the bars, where 2.1 already has
       two survivors.
     - medium
     - Each new enable either reaches a port in the twelve runs or changes
       no output, so that the sign-off's proof replaces its mutant; mutants
       run on the 3.0 RTL before it lands, and a survivor is listed with its
       cause.
     - the mutants check of the 3.0 RTL (``make function``)
   * - N1
     - Gating the register file's held copies and the maps' read-back on
       the access clocks only its first edge. The copies load at edge 1 of
       an access, the read-back stages at edges 2 to 5. After a read of
       IDLE_BYTE, a write of 1 to FORCE_IDLE finds the held address and
       write flag of the read and is lost, and a map read returns the
       previous read's entry.
     - high
     - The held copies, the map write fields and the read-back stages stay
       on the free clock. Only the changeover count (on the copy), the read
       value (on its capture) and the answer (on the reply) are gated, each
       also while the hand-off clears.
     - ``test=axi`` and ``test=force_idle``; ``make port-compare``
   * - N2
     - The first planned tree built each region's leaves on its own and
       padded early branches to a common mean, which makes them separately
       balanced branches. Every chain passes south band, channel B, channel
       A and north band and back, about 96 crossings without a lockup latch,
       and a crossing into a branch up to 0.28 ns later can miss shift hold
       at the fast corner.
     - high
     - The whole ``clk`` tree ends in one window: the tree builder builds
       each branch and gated branch, and a balance step delays every branch
       that ends more than 0.12 ns before the latest into that window, so
       the registers of every branch see the clock within 0.18 ns of each
       other at the slow corner (the builder's one-run tree of the first
       3.0 layout: 0.22 ns). The branches are balanced against each other,
       not alone, and a chain that crosses them is timed for hold in shift
       mode at both corners without a latch.
     - the tree's level report and spread (*Release 3.0*, runs); the scan
       shift check at three skews and the timed shift at both corners
   * - N3
     - With ``test_mode`` high and SCAN_CTRL bit 0 set, the test enable
       holds the delay line's entry gates open and every entry loads each
       cycle, so a port at offset 0 takes the byte of one cycle before
       instead of four. With an equipped map in that window every egress
       slot carries the wrong ingress byte; the bench's window has
       unequipped maps and misses it.
     - medium
     - Each entry keeps its load condition in front of its flops, so an open
       gate changes nothing. The rule stands for every gate: an open gate
       leaves the flops loading what 2.1's flops loaded.
     - the rule in the plan's *Rules for every new gate*; ``make
       port-compare`` covers the bench's own window, whose maps are
       unequipped, and no run yet drives the window with an equipped map
   * - N4
     - Gating the BIST engine only while busy loses the edge that leaves
       idle, so a requested run never starts; a diagnosis record gated on
       capture is never cleared by the next run; a comparator gated only on
       compare or clear keeps its fail pulse through the next cycle and
       counts a failure twice.
     - medium
     - The engine's gate opens on a seen request and stays open through a
       run and four cycles after; the record is on the engine's gate; a
       comparator's gate also opens in the cycle after a compare.
     - ``test=bist``, ``test=bist_fault``, ``test=bist_reset`` on the RTL
       and the routed netlist; timed BIST runs at both corners
   * - N5
     - A DOUT gate hung on the trunk as a branch of its own, apart from its
       macro's branch buffer, leaves the macro and its DOUT registers
       sharing only the trunk, and the padding balanced registers alone, so
       nothing held the macro against its own DOUT registers on the path
       with the least slack (+0.665 ns in 2.1).
     - medium
     - Each macro's clock pins and its DOUT gate hang on the branch of their
       bank, the macro pins ahead of the DOUT registers; the run record
       gives the read path's slack and its pessimism removal.
     - the sign-off's slack in every mode; the run record of 3.0
   * - R11
     - The project's report of the new paths of 2.1 read about 0.1 ns below
       the sign-off's slack on the same endpoints (0.560 against 0.680 ns at
       ``read_held[1]``), and its clock report a mean ``clk`` arrival of
       1.836 ns against the sign-off's 1.773 ns.
     - medium
     - Causes: the report timed with the kit's cell views (revision 0.1.4)
       where the sign-off reads the platform's copy (0.1.3, faster cells),
       0.137 ns at that endpoint; the router's extraction ran with the
       platform's 2 ohm via cuts where the sign-off extracts with the
       technology LEF's 20 ohm, up to 0.09 ns of slack and 0.048 ns of clock
       arrival; the clock report took the late arrival, where the sign-off
       takes each register halfway between early and late (0.111 ns), and
       counted the macros. The new-path report now times with the sign-off's
       cell views, the clock report takes midway arrivals of registers
       alone, the final extraction puts the LEF's resistances back, and on
       the sign-off's parasitics both agree within 1 ps (slack) and 0.3 ps
       (clock mean).
     - the clock and new-path reports against the sign-off's figures in
       *Release 3.0* (runs)
   * - T1
     - The tree builder builds each branch and gated branch on its own, and
       the balance step pads the early ones (167 buffers; the south band
       sits behind nine in series), which is the reading that N2 calls
       separately balanced. Chain 7 passes from ``w2_address[4]`` of
       macro 10 into ``core_reset.release_sync.stage[0]`` on the south
       branch, and the chains still hold 4 lockup latches, as in 2.1.
     - high
     - Not fixed in 3.0. The branches are balanced against each other into
       one window (0.18 ns at slow, 0.10 ns at fast), and every crossing is
       timed for hold in shift mode at both corners (+0.098 ns at the fast
       corner). The 16 chains change branch 3,348 times in placement order,
       so a latch at each change is no fix; stitching each chain branch by
       branch after the tree, with a latch where it leaves one, stays open
       for a later layout, and the README lists it.
     - sign-off slack in shift mode; the scan shift check at three skews and
       the timed shift at both corners (*Release 3.0*, runs)
   * - T2
     - The macro feeds are grouped by the macros' clock pins and the DOUT
       gates by the centre of their registers, and the middle column lies
       almost halfway between the two bank gaps, so the feeds of macros 1,
       4, 7 and 10 and their DOUT gates hang on different spines. The worst
       path in every mode at speed, macro 4 ``B_DOUT[8]`` to ``dout[8]``
       (+0.738 ns), shares only the pin buffer and gets 0.02 ns back from
       pessimism removal.
     - medium
     - Not fixed in 3.0: the path meets the goal of +0.60 ns with 0.14 ns to
       spare. A trial with a feed for each macro on the spine of its DOUT
       gate gave +0.829 ns by the project's report, but moved the spine
       groups so that the registers spread 0.244 ns (the bound is 0.252 ns)
       at a mean of 1.357 ns, so it was not taken. The plan states the
       shared part as it stands.
     - sign-off slack in every mode; the worst path in *Release 3.0* (runs)
   * - T3
     - The plan counted on the tree to win back shift power, but every gate
       and each of the 18 copies switches its clock pin in every cycle,
       the balance buffers are ungated, and in shift every gated tree runs:
       the own run gives 25.32 mW against 2.1's 23.05 mW, and the sign-off's
       clock power rose from 9.31 to 11.61 mW at full traffic.
     - medium
     - Listed: the shift bound stands in ``signoff/pending`` and the missed
       aim in the README. Dropping copies for a few registers and the
       smaller leaf buffer below the gates (24.52 mW, but 1.40 ns of
       arrival) were weighed against the arrival goal.
     - ``make release-bounds``; the sign-off's power check
   * - T4
     - The ``aclk`` tree is matched to ``clk`` on placement estimates and a
       mix of the corners. Routed, the ``aclk`` registers see the clock
       0.111 ns after the ``clk`` registers at the slow corner, on top of the
       100 ps the chip may leave between the pins, and nothing bounds it.
     - low
     - Not fixed in 3.0: the paths between the two clocks meet setup and hold
       in every mode (+2.396 ns on the ``aclk`` paths). The integration notes
       give the difference at each corner.
     - sign-off slack; the clock report's ``aclk`` and ``clk`` rows

Repairs of release 3.0 review
-----------------------------

The 3.0 RTL was repaired after its first layout in two places: the traffic
hold after a BIST run and the reset of the AXI slave (*Resets* and *Memory
BIST* in the design plan). A1 and A2 are those faults, found on the 3.0 RTL
by working cases through it at the ports. A3 to A7 come from a reviewer who
had no part in the repairs and worked cases through them, edge by edge, in
copies of the slave and register file with a reset tree delay added by hand.
A second repair of the hold mended A7, with a new layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - After a BIST run, slot ``SLOTS`` - 1 of the last held egress frame
       carried a word of the run (0xF8 on egress port 0, whose entry names
       ingress slot 7 of page 0), because the hold ends at the frame
       boundary of the first lookup stage and acts at the second.
     - medium
     - Each map keeps a copy of ``traffic_hold`` beside its first lookup
       stage, so the second stage is held one cycle longer.
     - ``test=bist_egress`` in the ``bist_reset`` run (five runs ending at
       different slots), which fails on the earlier RTL
   * - A2
     - ``aresetn`` cleared the handshake registers from the pin and the rest
       of the slave through a synchronizer without a clear: a pulse between
       two ``aclk`` edges left ``axi_bvalid`` for the write it met, or hung
       the slave after half a write; a release next to an edge dropped a
       write; an assertion at the accepting edge could launch a request with
       the address of the previous access (FORCE_IDLE 0x5). In the core,
       ``reply`` was cleared by the core reset and the answer registers were
       not, so a reset at the reply edge could answer a read with stale data.
     - high
     - ``bus_reset``, a ``tsf_reset_sync`` of two ``clk`` flops, clears the
       slave's bus state at once and releases it at one ``aclk`` edge; the
       hand-off takes no bus reset, its data registers load from the pins
       under freeze flags, and the answer steps of the register file take no
       asynchronous clear.
     - ``test=aresetn_pulse`` in the reset run; ``make reset-phase`` at both
       corners, whose pulse runs and assertion sweep fail on the layout
       before the repairs
   * - A3
     - With one-bit toggles, a pulse ending just before the edge that accepts
       a read lets that read reach the core while the slave resets; the next
       access, taken three ``aclk`` edges after the release, toggles back to
       the value of the echo from before the reset and ends with the earlier
       read's data and OKAY.
     - medium
     - Each kind of access steps a two-bit count in Gray code, whose echo of
       an access in flight differs from the next access's count.
     - the hand-off scenario of ``make reset-phase``, which fails at 247 of
       704 points at the slow corner on the layout with toggles (``bbd5fb5``)
       and passes on the layout with counts
   * - A4
     - A short ``rst_n`` pulse that ``core_ready`` shows for one ``clk``
       cycle alone would clear the core's copies of the counts but not the
       slave's, and the last write would act again.
     - low
     - No fault in the slice: the reviewer's copy drove the register file
       with the pin. ``tsf_reset_sync`` holds the core reset until the
       second ``clk`` edge after the pin rises, so ``core_ready`` is low for
       at least two ``clk`` cycles, which hold an ``aclk`` edge.
     - ``test=reset_core``; the ``rst_n`` sweeps of ``make reset-phase``
   * - A5
     - The three-cycle bound on the next access after ``aresetn`` rises is
       missed by the recovery window of the synchronizer's first flop at an
       ``aclk`` edge.
     - low
     - The interface gives the fourth edge for that case.
     - the release sweep of ``make reset-phase`` (every point taken by the
       third edge on the 3.0 layout)
   * - A6
     - The TAP sees done two ``tck`` edges late, so after a core reset it
       could copy the BIST result once the core had cleared it, and show
       done with pass 0 and no failing macro.
     - low
     - The result bits keep the last run through a core reset and clear
       when a run starts; the register file reads them gated by done.
     - not covered at that phase by a test; listed
   * - A7
     - A reference that restarts the counter in the frame after a BIST run
       makes a short frame whose boundary ended the hold, so the first frame
       after the hold read words of the run (0xBC, the complement pattern of
       word 3, on egress port 0 after an early restart). Ending the hold
       after one whole frame is not enough either: a late restart in the
       first traffic frame turns the read side to the page in which the run
       ended, whose words before the end are the run's.
     - medium
     - The hold ends when both pages have been written whole by frames begun
       after the run's end: the frame timer marks the boundaries that a wrap
       reaches, and the engine notes each page written whole.
     - ``test=bist_restart`` in the ``bist_reset`` run (eight runs, restarts
       early and late in the first and second frame after the end), which
       fails on the earlier RTL and on a copy that ends the hold after one
       whole frame

Adopted rules
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Suspected case
     - Severity
     - Rule
     - Covered by
   * - AR1
     - A scan shift pattern toggles a memory enable and writes the macros.
     - none shown
     - All memory enables are low while ``scan_en`` is high.
     - scan shift simulation through every chain (``make scan-shift``)
   * - AR2
     - A map entry with a source port of 12 or more, or a source slot of
       ``SLOTS`` or more, reads a bank or word that holds no traffic.
     - none shown
     - Such an entry is kept as written and sent as unequipped.
     - test=boundary
   * - AR3
     - An AXI access that reaches the ``clk`` domain as a level is sampled by
       two ``clk`` edges and acts twice.
     - none shown
     - Each access reaches the register file as one ``clk`` cycle.
     - test=axi
   * - AR4
     - A reference pulse that moves toggles the write page twice in one frame,
       and a read meets a write on one page.
     - none shown
     - The write page changes only when the counter returns to slot 0, by a
       wrap or by a restart in the second half of the frame.
     - test=skew
   * - AR5
     - ``tdo_en`` is high outside Shift-IR and Shift-DR, so the chip's TDO
       pin drives where IEEE 1149.1 wants it inactive.
     - none shown
     - ``tdo_en`` is high in Shift-IR and Shift-DR only.
     - test=tap
   * - AR6
     - The falling-edge TDO flop on a chain adds a half-period hop to the
       chain and toggles ``tdo`` during shift.
     - none shown
     - The falling-edge TDO flops are not on a chain.
     - floorplan check in CI (chains); scan shift simulation through every
       chain (``make scan-shift``)
   * - AR7
     - Metal5 straps that land only on a macro's periphery supply leave its
       separate array supply pins unconnected.
     - none shown
     - The Metal5 straps land on both the periphery and the array supply pins
       of every macro.
     - floorplan check in CI (every supply pin joined); sign-off grid check
       and IR at the func workload (*First whole sign-off run*); the project's
       IR run fails on a copy without the VDD straps over the macros
       (``make ir-workloads``)
   * - AR8
     - An ``aclk`` tree built apart from the ``clk`` tree adds its insertion
       difference to the ``clk``/``aclk`` paths.
     - none shown
     - The ``clk`` and ``aclk`` trees are balanced at the registers that
       exchange data.
     - sign-off slack in every mode (*First whole sign-off run*)
