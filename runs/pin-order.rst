Floorplan: the written pin order
================================

Until commit ``1119925`` the pins were placed by the pin placer inside edge
regions, so their order within an edge was the placer's. It gathered all 109
ingress pins into 156 um of the west edge beside channel A, mixed the bits of
different ports, put ``axi_araddr[1:0]`` 400 um away from the rest of the AR
channel, and scattered the scan pins at both ends of the south edge, far from
the chains they serve. The pins now come from a written pin order
(*Design plan of tsf_slice*, *Pin order*), and the scan chains are stitched as
loops over strips of the die, so that both ends of chain ``i`` lie above
``scan_in[i]`` and ``scan_out[i]`` on the south edge.

The run is commit ``dc2d2fb`` against the layout of ``caf102c``. Both were
built to the final stage with the same settings, and judged at the routing
stage's first global route and then by the sign-off's slack and electrical
checks (``make signoff-timing``).

============================================== ================ ================
Figure                                         ``caf102c``      ``dc2d2fb``
============================================== ================ ================
Placement, congestion map: edges over capacity 0                0
Placement, global route wirelength             3,980,527 um     3,942,207 um
Placement, setup WNS (ideal clocks)            +0.396 ns        +0.441 ns
Routing stage, first global route: overflow    1 edge           0
Routing stage, first global route: setup WNS   +0.590 ns        +0.630 ns
Final stage, flow's setup WNS (slow)           +0.620 ns        +0.571 ns
Final stage, flow's hold WNS (fast)            +0.031 ns        +0.011 ns
Hold cells                                     4,200, 5.32%     2,005, 3.12%
``clk`` mean insertion delay, slow corner      1.683 ns         2.180 ns
``clk`` tree depth (root to register)          8 to 10          10 to 11
Sign-off setup, func (slow)                    +0.653 ns        +0.596 ns
Sign-off hold, all modes (fast)                +0.078 ns        +0.072 ns
Scan chains                                    555 to 556       555 to 556
============================================== ================ ================

The hold repair halved, and the cause is the clock tree, not the pins. Counted
by the register that each chain of delay cells feeds, the connection maps took
2,696 delay cells before and 222 now, while the SRAM inputs took 1,317 and
1,485. The maps copy each shadow entry into its active entry through two
clock gates of their own, and the new tree brings those gated branches closer
together, so the copy paths no longer need delay.

The one loss is 57 ps of setup on the SRAM read path, whose worst endpoint is
now ``slot_memory.macro[11].dout[26]``. The ``clk`` tree is up to two levels
deeper, with the same wire length (210,325 um against 211,067 um), so the
5% derate acts on 0.5 ns more of clock path that the macro and its DOUT
register do not share. A trial with ``clk`` back at its old place on the
south edge (x = 1,267 um) gave the same depth and a mean latency of 1.622 ns
at the clock tree stage against 1.614 ns, so the root's place is not the
cause. The depth follows the new spread of the sinks, and the read path keeps
+0.596 ns, so it was accepted.

The scan pins sit at the quarter points of each chain's strip, from the
spread of the ``clk`` flops in the placement of ``caf102c``. In the new
placement the first flop of each chain lies 236 to 275 um from its
``scan_in`` pin and the last 208 to 281 um from its ``scan_out`` pin, which
is the height of row 3 and the south band that the wires must cross. Chain 0
in the west column is the exception, at 572 and 454 um, because the aligner
leaves few flops in the column's south end. The stitching keeps the
``aclk`` and ``tck`` runs between two lockup latches each, 4 latches in all
as before.

The floorplan check holds every pin to its edge, offset and layer and each
edge to the order of the file. On a copy of ``5_place`` with ``ing_fp[3]``
and ``ing_data[29]`` swapped it fails::

   check_floorplan: FAIL pins: 3 faults, such as {ing_data[29] at 846.72 um, not 834.12} {ing_fp[3] at 834.12 um, not 846.72} {west edge out of order: ing_fp[3] where the pin order has ing_data[29]}
