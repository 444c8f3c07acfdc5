Closure: worst paths of the final layout
========================================

The paths below come from the timing reports of the whole sign-off run at
commit ``caf102c`` (*Third whole sign-off run*), which judged the layout that
the README describes: extracted parasitics, 5% derates, the specification's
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
func      setup     +0.653  ``slot_memory.macro[8].sram``      ``slot_memory.macro[8].dout[18]``  1.760    1.613
func      hold      +0.078  ``ing_fp[1]``                      ``ingress_align.fp_in[1]``         0.732    0.803
shift     max delay +3.020  ``rst_n``                          ``egress[1].map.active[206]``      n/a      n/a
shift     setup     +17.276 ``tap.state[2]``                   ``tap.tdo``                        0.570    0.515
shift     hold      +0.078  ``ing_fp[1]``                      ``ingress_align.fp_in[1]``         0.732    0.803
capture   setup     +0.653  ``slot_memory.macro[8].sram``      ``slot_memory.macro[8].dout[18]``  1.760    1.613
capture   hold      +0.078  ``ing_fp[1]``                      ``ingress_align.fp_in[1]``         0.732    0.803
bist      setup     +0.653  ``slot_memory.macro[8].sram``      ``slot_memory.macro[8].dout[18]``  1.760    1.613
bist      hold      +0.078  ``ing_fp[1]``                      ``ingress_align.fp_in[1]``         0.732    0.803
tap       setup     +0.653  ``slot_memory.macro[8].sram``      ``slot_memory.macro[8].dout[18]``  1.760    1.613
tap       hold      +0.078  ``ing_fp[1]``                      ``ingress_align.fp_in[1]``         0.732    0.803
========= ========= ======= ================================== ================================== ======== ========

Slack and latencies in ns. In shift mode every clock runs at 40 ns, so the
binding path is the reset pin's bound of one core period (``set_max_delay``
from ``rst_n``, reaching every register through the reset bypass), and the
worst register-to-register path is the TAP's ``tdo`` flop, which stays plain.
The other four modes share their worst paths, because they run the same
clocks and their case analysis leaves the read path and the input ports alone.

Where the time goes on the worst setup path (func, slow corner)::

   1.7604 ^ slot_memory.macro[8].sram.memory/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
   5.5736    7.3340 ^ slot_memory.macro[8].sram.memory/B_DOUT[18]
   0.2702    7.6042 ^ max_cap9736/X (sg13g2_buf_2)
             7.6179 ^ slot_memory.macro[8].dout[18]$_DFF_PP0_/D     data arrival time
             8.7546 ^ slot_memory.macro[8].dout[18]$_DFF_PP0_/CLK
   -0.2100   8.5446   clock uncertainty
    0.1042   8.6489   clock reconvergence pessimism
   -0.3780   8.2708   library setup time
             0.6529   slack (MET)

The macro's clock to DOUT takes 5.574 ns of the 7.142 ns period, and the
register's clock arrives 0.147 ns before the macro's.

Where the time goes on the worst hold path (func, fast corner)::

   0.0000    0.7322 v input external delay
   0.0174    0.7496 v ing_fp[1] (in)
   0.0756    0.8252 v input9605/X (sg13g2_buf_2)
             0.8309 v ingress_align.fp_in[1]$_DFF_PP0_/D       data arrival time
             0.8035 ^ ingress_align.fp_in[1]$_DFF_PP0_/CLK
    0.0500   0.8535   clock uncertainty
   -0.1003   0.7532   library hold time
             0.0777   slack (MET)

Worst endpoints by path class
-----------------------------

The ten worst setup endpoints of func mode at the slow corner all belong to
the SRAM read into the DOUT registers:

======= =========================================== ==============================
Slack   Start                                       End
======= =========================================== ==============================
+0.653  ``slot_memory.macro[8].sram/B_DOUT[18]``    ``macro[8].dout[18]``
+0.653  ``slot_memory.macro[11].sram/B_DOUT[31]``   ``macro[11].dout[31]``
+0.663  ``slot_memory.macro[11].sram/B_DOUT[26]``   ``macro[11].dout[26]``
+0.713  ``slot_memory.macro[11].sram/B_DOUT[30]``   ``macro[11].dout[30]``
+0.724  ``slot_memory.macro[11].sram/B_DOUT[29]``   ``macro[11].dout[29]``
+0.729  ``slot_memory.macro[11].sram/B_DOUT[18]``   ``macro[11].dout[18]``
+0.730  ``slot_memory.macro[8].sram/B_DOUT[16]``    ``macro[8].dout[16]``
+0.737  ``slot_memory.macro[11].sram/B_DOUT[25]``   ``macro[11].dout[25]``
+0.743  ``slot_memory.macro[11].sram/B_DOUT[20]``   ``macro[11].dout[20]``
+0.748  ``slot_memory.macro[5].sram/B_DOUT[31]``    ``macro[5].dout[31]``
======= =========================================== ==============================

The ten worst hold endpoints at the fast corner are input ports into their
registers: ``ing_fp[1]`` and ``ing_fp[10]`` (+0.078, +0.084), and AXI inputs
into the slave (``axi_wdata[5]``, ``axi_wdata[8]``, ``axi_rready``,
``axi_araddr[11]``, ``axi_wdata[9]``, ``axi_wdata[3]``, ``axi_wvalid``,
``axi_awvalid``, +0.078 to +0.085).

The worst endpoint of each class, func mode, with the number of endpoints in
the class:

============================================ ========= ========= ========= =========
Class                                        Setup     Setup     Hold      Hold
                                             slack     endpoints slack     endpoints
============================================ ========= ========= ========= =========
SRAM read into DOUT                          +0.653    384       +1.742    384
read data into select                        +0.992    94        +0.126    124
scan shift (through the scan input)          +1.104    8,894     +0.098    8,892
map write and read-back                      +1.410    7,053     +0.099    6,861
ingress and frame timing                     +1.713    754       +0.078    960
AXI hand-off                                 +1.714    152       +0.078    129
BIST                                         +2.039    778       +0.166    813
map lookup                                   +2.560    142       +0.159    450
write bus and read address into the macros   +3.338    1,080     +0.148    1,080
TAP                                          +22.276   67        +0.111    67
other                                        +1.474    1,185     +0.132    804
============================================ ========= ========= ========= =========

The classes follow from the start and end names (the script's ``CLASSES``).
The scan input of a flop keeps its timing checks in func mode too, because the
cell's checks do not depend on its scan enable, so those paths stand in a
class of their own. ``other`` holds
the BIST engine's addresses into the read address registers (+1.474) and the
lockup latches.

What limits the design
----------------------

Setup is limited by the macros' read: 5.57 ns of clock to DOUT at the slow
corner leaves 0.65 ns on the worst bit after the wire to the DOUT register,
its setup time and the uncertainty, and all of the 40 worst endpoints are in
this class. The DOUT registers already stand at the macro pins, so more slack
would come only from clocking them later than the macro, which costs the same
time on their path into the byte select (+0.992 ns). The map lookup (+2.56 ns)
and the write bus (+3.34 ns), which limited the design at placement, are no
longer near.

Hold is limited by the input ports: with the specification's zero minimum
input delay, an input flop's hold margin is its input buffer's delay minus
the 50 ps uncertainty, about 0.08 ns. Inside the block, hold is above
+0.098 ns everywhere. Recovery and removal checks are not in these tables;
the worst recovery in func mode, from the core reset synchronizer to the map
registers, keeps +3.495 ns.
