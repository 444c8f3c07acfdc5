Hand-off views and their read-back
==================================

This is the record of the hand-off package of the final layout of commit
``dc2d2fb`` (*Fourth whole sign-off run*), of the read-back of its abstract
and timing model in a small top, and of the model's check against the routed
netlist. ``make handoff`` collects the package into ``build/handoff/`` with a
manifest of checksums, ``make handoff-readback`` and ``make handoff-validate``
run the two checks, and ``make handoff-cases`` runs each check once on a bad
input.

Timing views
------------

The Liberty views are written one corner a session, from the func constraints
with every ``set_driving_cell`` line left out of a copy in the build folder,
because a timing model can count a port's driving cell into each of its arcs.
With this router the three views came out byte for byte the same as those of
the sign-off run, and a slow view written from the unfiltered constraints was
also the same, so the trap did not show here. The filter stays, and stops the
view step if a driving cell is left in another form.

Scan chains
-----------

The description was generated from the chains file of the stitched placement
and checked against the routed netlist. Every scan input is driven by the
previous cell through buffers and inverters alone, the inverters come in pairs,
and every one of the 8,894 scan flops is on one chain.

======================== =========================================================
Item                     Result
======================== =========================================================
Chains                   16, scan_in[n] to scan_out[n]
Lengths                  556 flops (chains 0 to 13), 555 (chains 14 and 15)
Clocks                   8,764 flops on clk, 75 on aclk, 55 on tck, all on the
                         rising edge
Lockup latches           4, all in chain 6, each on the launching clock and open
                         while it is low: after cells 213 (clk to aclk), 288
                         (aclk to clk), 500 (clk to tck) and 555 (tck to clk)
Inversion                none, scan_in to scan_out and at every cell
Held in shift            test_mode 1, scan_en 1, rst_n, aresetn and trst_n high,
                         clk, aclk and tck in phase at 40 ns
Held in capture          test_mode 1, scan_en 0, the resets high
======================== =========================================================

Read-back in a small top
------------------------

The top holds the block at 40.32 um from each die edge and 292 registers, one
for each block pin other than the clocks. Clocks are ideal, which stands for
a top tree that balances the block's insertion delay (the model's clock tree
arcs), and wires are estimated from the placement. Share is the register's
part of a pin's path: clock to output and wire for an input, wire and setup
for an output. Slacks are the worst of the group, in ns.

======== ====== ======= ============ ============ ============ ============ ============
Group    Pins   Budget  Share, slow  Setup, slow  Hold, slow   Setup, fast  Hold, fast
======== ====== ======= ============ ============ ============ ============ ============
ingress  in     2.900   0.448        5.102        0.894        6.247        0.295
egress   out    3.200   0.222        5.986        0.573        6.544        0.205
AXI      in     7.100   0.328        10.255       0.646        12.507       0.230
AXI      out    7.100   0.224        12.643       0.416        13.524       0.133
TAP      in     20.000  0.314        24.133       0.582        24.520       0.205
TAP      out    20.000  0.202        24.150       25.373       24.529       25.127
scan     in     2.857   0.310        5.354        0.883        6.328        0.292
scan     out    2.857   0.216        5.529        0.641        6.385        0.215
resets   in     7.142   0.294        5.237        none         6.290        none
======== ====== ======= ============ ============ ============ ============ ============

Both corners pass, and so does the typical corner (1.2 V, 25 C), whose worst
setup slack at the block's pins is 5.844 ns (``ing_data[80]``) and worst hold
slack 0.237 ns (``axi_rdata[24]``). The worst hold slack of the whole top, 0.075 ns at the fast
corner, is a launch register feeding itself, not a block pin; at the block's
pins it is 0.133 ns (``axi_rdata[24]``). 27 pins have no
timing arc in the func mode: ``test_mode`` and ``scan_en``, which the mode
holds, and address, data and response bits that the block never reads or
drives (``axi_araddr[1:0]``, ``axi_awaddr[1:0]``, 18 bits of ``axi_wdata``,
``axi_wstrb[3]``, ``axi_bresp[0]``, ``axi_rresp[0]``).

Model against the routed netlist
--------------------------------

Every port was timed in the model and in the routed netlist with its SPEF and
the func constraints, with plain port delays at the clock pins in both, and
the slacks were compared. The figures are the largest difference of setup or
hold slack in each group, in ns.

======== ====== ============== ============== ============== ==============
Group    Pins   Slow, derated  Slow, as is    Fast, derated  Fast, as is
======== ====== ============== ============== ============== ==============
ingress  in     0.002          0.005          0.001          0.002
egress   out    0.002          0.141          0.001          0.057
AXI      in     0.001          0.002          0.002          0.001
AXI      out    0.002          0.171          0.001          0.069
TAP      in     0.002          0.006          0.002          0.003
TAP      out    0.002          0.046          0.002          0.020
scan     in     0.002          0.004          0.001          0.002
scan     out    0.002          0.163          0.001          0.064
======== ====== ============== ============== ============== ==============

The largest difference is 2 ps with the derates, and 0.171 ns as the model is
written (``axi_awready``, slow corner). At the typical corner the largest
difference is 2 ps with the derates and 0.105 ns as written
(``axi_awready``), and all 290 ports are within 0.020 ns with the derates.

The setup and hold arcs of the model carry the block's 5% derates, and its
clock-to-output arcs do not. Read as it is, the model puts every output up to
0.171 ns early for setup and late for hold at the slow corner, which is
optimistic both ways. A top that derates cells by 5%, as the block's own
constraints do, reads every port within 2 ps of the routed netlist, so the
read-back top derates, and *Integration of tsf_slice* asks the chip team to
do the same.

Checks on bad inputs
--------------------

``make handoff-cases`` builds each bad input from the real one: the first two
``tck`` cells of the chain list swapped, the first lockup latch left out, a
``tck`` cell listed on ``clk``, a driving cell in the views' constraints, an
ingress budget of 0.2 ns in the read-back, and the fast model compared with
the slow netlist::

   cases: chain description of swapped.chains failed as it must:
   chains: FAIL chain 6: tap.data_shift[17]$_DFFE_PN0P_/SCD is driven by tap.data_shift[30]$_DFFE_PN0P_/Q, not by scan_lockup_6_500/Q
   cases: chain description of no_lockup.chains failed as it must:
   chains: FAIL chain 6: axi_slave.axi_rdata[4]$_SDFFE_PP0P_/SCD is driven by scan_lockup_6_213/Q, not by registers.answer_data[11]$_SDFFE_PP0P_/Q
   cases: chain description of wrong_clock.chains failed as it must:
   chains: FAIL chain 6: tap.data_shift[29]$_DFFE_PN0P_ is clocked by tck, not clk
   cases: views constraints with a driving cell failed as they must:
   views: a driving cell is left in the constraints
   cases: read-back with a 0.2 ns ingress budget failed as it must:
   FAIL ingress input: ing_data[3] takes 0.448 ns of a 0.2 ns budget
   cases: fast model against the slow netlist failed as it must:
   validate: FAIL slow, 290 ports, 526 beyond 0.020 ns
   cases: 6 passed, 0 failed

Not checked
-----------

The read-back does not build a clock tree or route, so the top's insertion
delay and the wires to the pins are estimates. With the block at 40.32 um,
the macro placer could align only some of the block's pins with the top's
track grid (MPL-0002), so the chip must choose the block's origin to suit its
tracks. ``rst_n`` and
``aresetn`` were left out of the model comparison, because the block bounds
them by path delays of their own and the model has no hold arc for them. The
written constraints of the tap mode are the same file as those of the func
mode.
