Floorplan: where the spare width goes
=====================================

At 52% and two to one, the core is 2,699 um wide, and the three banks of a
macro row with their two 48 um gaps take 2,205 um of it. The west column holds
the ingress aligners and the fenced write registers in 170 um, so the east
column is left with 325 um, more than the egress registers beside the east
pins need. Before the outline was frozen, two floorplans that spend that width
elsewhere were placed beside the one in use, each from the synthesized
netlist of commit ``854e6b0`` and the same settings but the two named here::

   make place BUILD=build/trial-gaps WEST_COLUMN=230 BANK_GAP=110
   make place BUILD=build/trial-west WEST_COLUMN=300

Slack is the placed func mode at the slow corner with ideal clocks, and
overflow is the placement stage's global route against the routing stage's
capacities.

======================= ======== ======= ======= ========= ======================
Floorplan               West     Bank    East    Func WNS  Edges over (tracks)
                        column   gap     column
======================= ======== ======= ======= ========= ======================
In use                  170 um   48 um   325 um  +0.415    0
Wider bank gaps         230 um   110 um  141 um  +0.554    27 (28)
Wider west column       300 um   48 um   195 um  -0.085    97 (159)
======================= ======== ======= ======= ========= ======================

The wider gaps gain 0.14 ns at placement, which the routed layout does not
need (+0.559 ns at sign-off), and put 27 gcell edges over capacity in the
south band at the western mouth of the eastern gap, where the map of egress 3
sits. Moving the whole array 130 um east fails timing on the same map's
read-back (``egress[3].map.shadow_read_select[3]`` to
``group_read[35]``, -0.085 ns) and puts 97 edges over in the same place. The
floorplan in use is the only one of the three with no edge over capacity at
placement, so the east column keeps the spare width, and the outline was
frozen with it (*Releases of tsf_slice*, section *RTL freeze*).

The routed layouts of the two trials were not built.
