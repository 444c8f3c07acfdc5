First route to GDS
==================

The clock tree, routing and final stages were added and the design was built
from synthesis to GDS at 64 slots. The flow's own timing of the final stage
(``build/flow/reports/8_final``) reads the extracted layout at the slow and
fast corners with 5% derates and the specification's uncertainty.

===================== ============ ============ ============ ============
Mode                  Setup slow   Setup fast   Hold slow    Hold fast
===================== ============ ============ ============ ============
func                  +0.524       +2.663       +0.207       +0.025
capture               +0.524       +2.663       +0.207       +0.025
bist                  +0.524       +2.663       +0.207       +0.025
tap                   +0.524       +2.663       +0.207       +0.025
shift (40 ns)         +3.299       +3.578       +0.207       +0.025
===================== ============ ============ ============ ============

Slack in ns, TNS 0 in every mode. The router's checker leaves 0 violations and
the antenna check finds none. Global routing ends with 5 gcell edges over the
adjusted capacity by one track each, all with free tracks beneath them; the
route stage stops above 10 such edges.

Causes met on the way
---------------------

- Traffic piled up at the western bank gap, the only vertical route across a
  macro row below Metal5. Metal2 keeps its full capacity over the macros and in
  the bank gaps and their mouths, and the write registers W1 are fenced in the
  west column level with their channel, as the plan places them.
- The flow constraints timed ``scan_en`` into the TAP registers at the core
  period, and repair took those 56 paths for the worst of the design. The clock
  tree and routing stages leave out that setup check; in shift mode the
  sign-off times them at 40 ns.
- The slow corner's extra capacitance cost up to 0.5 ns on weak gates driving
  long wires. Repair now holds slews to 1.0 ns, and after detailed routing a
  repair on extracted parasitics runs with a 0.4 ns setup margin.
- The sign-off found 108 ports without a buffer; placement now buffers every
  port.

Hold cells after the routed repair::

   hold_cells: 3828 cells, 45685 um2, 5.24% of 871304 um2 of standard cells, limit 8%

Clock arrival means at the slow corner: clk registers 1.751 ns (spread 0.259),
SRAM clock pins 1.735, DOUT registers 1.742, aclk registers 1.917, tck
registers 0.686. The SRAM clock pins and the DOUT registers that capture them
lie within 7 ps of each other.

Not checked in this run: DRC, LVS, IR drop and power, which the whole sign-off
run judges.
