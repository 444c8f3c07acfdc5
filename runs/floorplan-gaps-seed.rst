Floorplan: the bank gaps and the egress 3 map
=============================================

With the frozen outline the east column was 325 um wide and held only the
egress output registers. An earlier trial (*Floorplan: where the spare width
goes*) spent that width on wider bank gaps and found 27 gcell edges over
capacity at the western mouth of the eastern gap of row 3, where the egress 3
map sat. These trials look for the cause on the netlist of commit ``7bc412c``
and judge each floorplan at global route, before the routing stage's repair,
on setup slack at the slow corner, hold slack at the fast corner and the gcell
edges over capacity.

Cause
-----

The seeds put every map register anywhere in its channel. In the floorplan in
use, placement then split the egress 3 map into three clusters along channel
B and pushed 129 of its flops (64 active entry bits and 64 source port bits)
through the bank gaps of row 3 into the south band, under bank 10. Their wires
run back through the eastern gap, and global routing put 4 edges over capacity
at its western mouth in the south band (x = 1,627 um, y = 36 to 65 um), each
carrying ``egress[3].map`` nets. In the pictures below the egress 3 map is
green and the egress 2 map yellow; the green block under the middle bank of
the bottom row is the spill.

.. image:: floorplan-maps-in-use.png
   :width: 600

Fixes tried
-----------

Each trial is the floorplan in use with the settings named, from
``make final BUILD=build/trial-NAME`` at commit ``a19b05a``, for example::

   make final BUILD=build/trial-gaps-seed WEST_COLUMN=230 BANK_GAP=110 'SEED_CHANNEL_B_EAST=egress?3?.map.*'

A fence of the two maps in channel B put 16,604 edges over capacity at
placement, because the placer keeps every other cell out of a fence, and the
DOUT, read address and select logic of copies 2 and 3 left the channel. A fence
of the TAP and the BIST engine in the south band kept the map out of it, but
left the test pins' logic without room: 134 edges over at placement in the
floorplan in use and 22 with wider gaps, and both stopped at routing. Seeding
the egress 3 map over the east third of channel B, beside bank 11, keeps it in
one cluster in its channel, with no cell in the south band, where wider gaps
alone still left 129.

Global route is the routing stage's first global route after the clock trees,
and final is the flow's timing of the extracted layout.

================================ ====== ===== ====== ======= ======= ====== ======= =======
Floorplan                        West   Gap   East   Edges   Setup   Hold   Final   Final
                                                     over    GR      GR     setup   hold
================================ ====== ===== ====== ======= ======= ====== ======= =======
In use                           170    48    325    4       +0.504  +0.013 +0.498  +0.053
Wider gaps                       230    110   141    0       +0.307  -0.093 +0.534  +0.020
In use, egress 3 map seeded east 170    48    325    0       +0.488  -0.029 +0.607  +0.033
Wider gaps, map seeded east      230    110   141    0       +0.587  -0.020 +0.596  +0.032
================================ ====== ===== ====== ======= ======= ====== ======= =======

Widths in um, slack in ns. The routing stage's repair brings hold at the fast
corner above its 0.05 ns margin in every trial. Wider gaps alone remove the
overflow but lose 0.2 ns of setup at global route. The seed alone removes the
overflow and gains most after routing, but reads 0.016 ns worse at global
route. Wider gaps with the map seeded east is the only floorplan that is better
than the one in use on both overflow and setup at global route, so it was
carried to routing and sign-off, and the flow settings now hold it
(``WEST_COLUMN``, ``BANK_GAP``, ``SEED_CHANNEL_B_EAST``).

.. image:: floorplan-maps-gaps-seed.png
   :width: 600

The fences were removed from the placement script after these trials; commit
``a19b05a`` holds them.
