Closure: worst paths of the final layout
========================================

The paths below come from the timing reports of the whole sign-off run at
commit ``dc2d2fb`` (*Fourth whole sign-off run*), made by ``make signoff`` in a
clean checkout, which judged the layout that the README describes: extracted parasitics, 5% derates, the specification's
uncertainty, slow corner for setup and fast corner for hold. The tables were
made from that run's reports and endpoint lists by ``runs/closure_paths.py``::

   python3 runs/closure_paths.py build/signoff/tsf_slice

Clock latencies are the arrival times at the launching and capturing clock
pins. For a path from a port the launch side is the register that the
sign-off aligns the port's clock to.

Worst path of each mode
-----------------------

========= ========= ======= ================================== ================================== ======== ========
Mode      Check     Slack   Start                              End                                Launch   Capture
========= ========= ======= ================================== ================================== ======== ========
func      setup     +0.596  ``slot_memory.macro[11].sram``     ``slot_memory.macro[11].dout[26]`` 2.169    2.010
func      hold      +0.072  ``axi_wdata[8]``                   ``axi_slave.request_data[8]``      0.929    1.027
shift     max delay +3.551  ``rst_n``                          ``slot_memory.macro[3].dout[24]``  n/a      n/a
shift     setup     +16.978 ``scan_lockup_6_500``              ``tap.data_shift[30]``             2.134    0.478
shift     hold      +0.072  ``axi_wdata[8]``                   ``axi_slave.request_data[8]``      0.929    1.027
capture   setup     +0.596  ``slot_memory.macro[11].sram``     ``slot_memory.macro[11].dout[26]`` 2.169    2.010
capture   hold      +0.072  ``axi_wdata[8]``                   ``axi_slave.request_data[8]``      0.929    1.027
bist      setup     +0.596  ``slot_memory.macro[11].sram``     ``slot_memory.macro[11].dout[26]`` 2.169    2.010
bist      hold      +0.072  ``axi_wdata[8]``                   ``axi_slave.request_data[8]``      0.929    1.027
tap       setup     +0.596  ``slot_memory.macro[11].sram``     ``slot_memory.macro[11].dout[26]`` 2.169    2.010
tap       hold      +0.072  ``axi_wdata[8]``                   ``axi_slave.request_data[8]``      0.929    1.027
========= ========= ======= ================================== ================================== ======== ========

Slack and latencies in ns. In shift mode every clock runs at 40 ns, so the
binding path is the reset pin's bound of one core period (``set_max_delay``
from ``rst_n``, reaching every register through the reset bypass), and the
worst register-to-register path is the lockup latch that hands chain 6 from
``clk`` to ``tck``.
The other four modes share their worst paths, because they run the same
clocks and their case analysis leaves the read path and the input ports alone.

Where the time goes on the worst setup path (func, slow corner)::

   2.1688 ^ slot_memory.macro[11].sram.memory/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
   5.5754    7.7442 ^ slot_memory.macro[11].sram.memory/B_DOUT[26]
   0.3024    8.0466 ^ rebuffer2648/X (sg13g2_buf_2)
             8.0617 ^ slot_memory.macro[11].dout[26]$_DFF_PP0_/D     data arrival time
             9.1515 ^ slot_memory.macro[11].dout[26]$_DFF_PP0_/CLK
   -0.2100   8.9415   clock uncertainty
    0.1114   9.0528   clock reconvergence pessimism
   -0.3949   8.6580   library setup time
             0.5963   slack (MET)

The macro's clock to DOUT takes 5.575 ns of the 7.142 ns period, and the
register's clock arrives 0.159 ns before the macro's.

Where the time goes on the worst hold path (func, fast corner)::

   0.0000    0.9287 ^ input external delay
   0.0037    0.9323 ^ axi_wdata[8] (in)
   0.0426    0.9749 ^ input12919/X (sg13g2_buf_1)
   0.0478    1.0227 v _17242_/Y (sg13g2_a22oi_1)
   0.0254    1.0481 ^ _17243_/Y (sg13g2_inv_1)
             1.0483 ^ axi_slave.request_data[8]$_SDFFE_PP0P_/D    data arrival time
             1.0271 ^ axi_slave.request_data[8]$_SDFFE_PP0P_/CLK
    0.0500   1.0771   clock uncertainty
   -0.1011   0.9760   library hold time
             0.0723   slack (MET)

Worst endpoints by path class
-----------------------------

The ten worst setup endpoints of func mode at the slow corner all belong to
the SRAM read into the DOUT registers:

======= =========================================== ==============================
Slack   Start                                       End
======= =========================================== ==============================
+0.596  ``slot_memory.macro[11].sram/B_DOUT[26]``   ``macro[11].dout[26]``
+0.636  ``slot_memory.macro[11].sram/B_DOUT[29]``   ``macro[11].dout[29]``
+0.654  ``slot_memory.macro[8].sram/B_DOUT[18]``    ``macro[8].dout[18]``
+0.661  ``slot_memory.macro[11].sram/B_DOUT[25]``   ``macro[11].dout[25]``
+0.664  ``slot_memory.macro[11].sram/B_DOUT[30]``   ``macro[11].dout[30]``
+0.680  ``slot_memory.macro[11].sram/B_DOUT[31]``   ``macro[11].dout[31]``
+0.683  ``slot_memory.macro[11].sram/B_DOUT[24]``   ``macro[11].dout[24]``
+0.688  ``slot_memory.macro[8].sram/B_DOUT[16]``    ``macro[8].dout[16]``
+0.707  ``slot_memory.macro[11].sram/B_DOUT[28]``   ``macro[11].dout[28]``
+0.711  ``slot_memory.macro[11].sram/B_DOUT[27]``   ``macro[11].dout[27]``
======= =========================================== ==============================

The ten worst hold endpoints at the fast corner are input ports into their
registers: AXI inputs into the slave (``axi_wdata[8]``, ``axi_wdata[12]``,
``axi_awaddr[5]``, ``axi_awaddr[9]``, ``axi_wstrb[0]``, ``axi_wstrb[2]``,
``axi_awaddr[2]``, ``axi_wdata[4]``, +0.072 to +0.082), ``ing_data[1]`` and
``tdi`` (+0.079).

The worst endpoint of each class, func mode, with the number of endpoints in
the class:

============================================ ========= ========= ========= =========
Class                                        Setup     Setup     Hold      Hold
                                             slack     endpoints slack     endpoints
============================================ ========= ========= ========= =========
SRAM read into DOUT                          +0.596    384       +1.741    384
read data into select                        +1.109    94        +0.130    124
scan shift (through the scan input)          +2.127    8,894     +0.089    8,892
map write and read-back                      +1.853    7,042     +0.084    6,900
ingress and frame timing                     +2.274    754       +0.079    960
AXI hand-off                                 +2.152    184       +0.072    128
BIST                                         +1.077    797       +0.161    813
map lookup                                   +2.245    121       +0.150    415
write bus and read address into the macros   +3.212    1,080     +0.168    1,080
TAP                                          +22.330   67        +0.079    67
other                                        +0.756    1,166     +0.143    801
============================================ ========= ========= ========= =========

The classes follow from the start and end names (the script's ``CLASSES``).
The scan input of a flop keeps its timing checks in func mode too, because the
cell's checks do not depend on its scan enable, so those paths stand in a
class of their own. ``other`` holds
the BIST engine's pattern into the write registers W1 (+0.756) and the lockup
latches.

What limits the design
----------------------

Setup is limited by the macros' read: 5.58 ns of clock to DOUT at the slow
corner leaves 0.60 ns on the worst bit after the wire to the DOUT register,
its setup time and the uncertainty. The ten worst endpoints are in this class,
and the next class starts at +0.756 ns. The DOUT registers already stand at
the macro pins, so more slack would come only from clocking them later than
the macro, which costs the same time on their path into the byte select
(+1.109 ns). The map lookup (+2.25 ns) and the write bus (+3.21 ns), which
limited the design at placement, are not near.

Hold is limited by the input ports: with the specification's zero minimum
input delay, an input flop's hold margin is its input buffer's delay minus
the 50 ps uncertainty, about 0.07 to 0.08 ns. Inside the block, hold is above
+0.084 ns everywhere. Recovery and removal checks are not in these tables;
the worst recovery in func mode, from the core reset synchronizer to the map
registers, keeps +3.643 ns.
