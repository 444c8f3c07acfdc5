Design review of tsf_slice
==========================

Before design work the plan was reviewed against the requirements by working
concrete cases through it: area against the floorplan, timing budgets, clocks,
power and the hazards of the design. Each fault below was shown with a failing
case, and the plan was fixed. DR1 to DR9 come from the review of the first
plan, and DR10 to DR14 from the review of the changed architecture. The
adopted rules at the end were suspected but not shown to fail, and the plan
keeps them.

Test runs of the top-level testbench are named test=NAME. Flow runs and
sign-off checks are named in words. An entry marked planned does not exist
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
       ``SLOTS`` - 1.
     - test=changeover (planned), with a new map that changes slots 0 and
       ``SLOTS`` - 1 on all four ports
   * - DR2
     - A two-flop release synchronizer on ``trst_n`` kept the TAP in
       Test-Logic-Reset for two ``tck`` edges after release. A host that
       drives TMS 0, 1, 1, 0, 0 at once ends in Run-Test/Idle and its
       instruction is lost.
     - high
     - ``trst_n`` resets the TAP directly on assertion and release, and is
       timed against ``tck`` as a TAP pin.
     - test=tap, test=reset_tap (planned), recovery and removal in the
       sign-off slack of the tap mode (planned)
   * - DR3
     - A BIST compare straight from the DOUT pins is left about 0.93 ns after the
       5.66 ns clock to output, while the compare, OR tree and sticky bit
       need 1.0 to 1.9 ns. Setup fails in bist mode on all 12 macros.
     - high
     - BIST reads through port B and compares from the functional DOUT
       registers one cycle later, against expected data delayed to match. The
       read path of port A is unused in function and stays untested.
     - sign-off slack in bist mode (planned), test=bist and test=bist_fault
       (planned)
   * - DR4
     - An outline taken from the synthesized netlist misses the scan flop
       swap, 14.5 um2 a flop or about 3 points at 6,800 flops, so placement
       would start at 53 to 56% instead of 52%.
     - high
     - The outline is computed at RTL freeze from the placed cell area after
       the scan swap, with clock gates and lockup latches.
     - floorplan check of utilization on the placed scan netlist (planned)
   * - DR5
     - Both rails' straps are on TopMetal1. A continuous VDD bus and a
       continuous VSS bus along one edge would each cut the other rail's
       straps and short the supplies, and TopMetal2 is not available to
       bridge them.
     - high
     - Each tap is a TopMetal1 pad on a group of straps of its rail. No
       rail has a continuous TopMetal1 edge bus, and a wide shape that must
       pass the other rail's straps drops to Metal5.
     - sign-off grid, routing and LVS checks, IR run on the three workloads
       (planned)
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
     - test=reset_axi, test=reset_core and test=bist_reset (planned), each
       reset at every phase of a write and of a status read
   * - DR7
     - A BIST start bit held in the TAP and edge-detected on ``clk`` either
       ran BIST again after a later ``rst_n``, stopping traffic for the whole
       run, or lost a request made during ``rst_n`` without a trace.
     - medium
     - The request clears on the engine's acknowledge. A request is not
       taken while the core is in reset, and BIST_STATUS shows the core in
       reset (completed in DR10).
     - test=bist_reset (planned)
   * - DR8
     - With the bank merge in the east column, the byte of each bank
       travelled east, 48 bits at the busy end of each channel instead of
       16.
     - medium
     - The three banks are merged in the channel beside bank 2, so one byte
       per copy reaches the east column.
     - channel congestion of the first global route in the placement run,
       floorplan check (planned)
   * - DR9
     - The instance count that sets ``SLOTS`` was not defined. Counting cells
       without buffers always picks 64, and counting synthesis buffers could
       pick 40 to 48, a choice that moves 1,408 flops and about 8% of the
       outline.
     - medium
     - The count is all instances of the synthesized netlist, buffers, ties,
       clock gates and macros included, with the placed count beside it.
       Channels and grid are sized for 64 slots until ``SLOTS`` is set.
     - run record of the first synthesis, with the count at 48 slots and the
       chosen value (planned)
   * - DR10
     - A BIST request left set because ``tck`` stopped after Update-DR is
       still high after the next core reset, and BIST runs again without
       being asked.
     - medium
     - After a core reset the engine acknowledges a request that is already
       high without a run. Only a request seen low and then high starts a
       run.
     - test=bist_reset (planned)
   * - DR11
     - A core reset during an accepted AXI access leaves the master waiting
       for a response that the register file, now in reset, does not give.
     - high
     - The AXI slave, which ``rst_n`` does not reset, completes every accepted
       access that a core reset interrupts with ``SLVERR``.
     - test=reset_core (planned)
   * - DR12
     - Clearing the hand-off registers synchronously is not enough while the
       slave's address and data flops keep an asynchronous clear.
       ``aresetn`` then changes them inside the window in which the hand-off
       registers sample them, and a map write is torn.
     - high
     - The hand-off registers, and all flops that feed a ``clk``/``aclk``
       crossing, are cleared by a reset synchronized on assertion and
       release. ``axi_bvalid`` and ``axi_rvalid`` are cleared directly by
       ``aresetn``.
     - test=reset_axi at each phase of a write (planned), crossings check at
       sign-off (planned)
   * - DR13
     - March C- uses the macros' BIST pins and scan ends at the macro
       boundary, so an open or short on a functional input of one of the 12
       macros passes production test.
     - high
     - A second BIST part with ``BIST_EN`` low writes and reads through W1,
       W2, the read address registers and the functional pins, and toggles
       each data, address and enable bit.
     - test=bist and test=bist_fault (planned)
   * - DR14
     - The ``clk``/``aclk`` crossings are timed as synchronous paths, but
       nothing limited the skew between the two clock pins, so skew on the
       chip could break setup or hold on paths that passed sign-off.
     - high
     - The interface allows at most 100 ps between the ``clk`` and ``aclk``
       pins, and the constraints add 100 ps to the setup and hold uncertainty
       of all ``clk``/``aclk`` paths in all modes.
     - sign-off slack in every mode (planned)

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
     - scan shift simulation through every chain (planned)
   * - AR2
     - A map entry with a source port of 12 or more, or a source slot of
       ``SLOTS`` or more, reads a bank or word that holds no traffic.
     - none shown
     - Such an entry is kept as written and sent as unequipped.
     - test=boundary (planned)
   * - AR3
     - An AXI access that reaches the ``clk`` domain as a level is sampled by
       two ``clk`` edges and acts twice.
     - none shown
     - Each access reaches the register file as one ``clk`` cycle.
     - test=axi (planned)
   * - AR4
     - A reference pulse that moves toggles the write page twice in one frame,
       and a read meets a write on one page.
     - none shown
     - The write page changes only when the counter returns to slot 0, by a
       wrap or by a restart in the second half of the frame.
     - test=skew (planned)
   * - AR5
     - ``tdo_en`` is high outside Shift-IR and Shift-DR, so the chip's TDO
       pin drives where IEEE 1149.1 wants it inactive.
     - none shown
     - ``tdo_en`` is high in Shift-IR and Shift-DR only.
     - test=tap (planned)
   * - AR6
     - The falling-edge TDO flop on a chain adds a half-period hop to the
       chain and toggles ``tdo`` during shift.
     - none shown
     - The falling-edge TDO flops are not on a chain.
     - scan shift simulation through every chain (planned)
   * - AR7
     - Metal5 straps that land only on a macro's periphery supply leave its
       separate array supply pins unconnected.
     - none shown
     - The Metal5 straps land on both the periphery and the array supply pins
       of every macro.
     - sign-off grid check, IR run (planned)
   * - AR8
     - An ``aclk`` tree built apart from the ``clk`` tree adds its insertion
       difference to the ``clk``/``aclk`` paths.
     - none shown
     - The ``clk`` and ``aclk`` trees are balanced at the registers that
       exchange data.
     - sign-off slack in every mode (planned)
