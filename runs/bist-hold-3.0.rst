Release 3.0: the BIST hold and reference restarts
=================================================

After the repairs of release 3.0 (*Release 3.0: repairs of the BIST hold and
the AXI reset*), a case worked through the RTL at the ports showed that the
hold of egress traffic after a BIST run still ended early where a reference
restarted the frame counter. The RTL was mended (commit ``2273b01``) and the
block laid out and signed off again.

The fault
---------

The engine ended ``traffic_hold`` at the second frame boundary after the
run's end. A frame boundary is every return of the counter to slot 0,
restarts included, but a frame that a restart cuts short writes its page only
up to the restart.

* After an early restart in the frame after the first boundary, the page is
  kept, so the egress frame after the hold read the page of the frame in
  which the run ended. Its words before the run's end held the run's
  complement pattern.
* After a late restart in that frame, the egress frame after the hold read a
  page whose words after the restart were last written by the run.

Ending the hold after one whole frame, the mend that the case first suggests,
is not enough: the traffic frame after it can itself be cut by a late
restart, which turns the read side to the page in which the run ended. With
the run ending near slot 36 of its frame and a restart 33 cycles into the
first traffic frame, that frame's successor read words 33 to about 35 of the
run's page.

The mend
--------

The frame timer marks a boundary that a wrap reaches (``frame_wrap``, a
register beside ``frame_boundary``). At each boundary after the run, the
engine notes whether the frame that the boundary closes began after the
run's end (``frame_clean``) and ran whole; such a frame has written its page,
``write_page`` at that boundary, in every word, and sets that page's bit of
``page_whole``. The hold ends at the boundary that sets the second bit, so
every word that a frame reads after the hold, whatever references follow,
was written by traffic after the run. With a reference every ``SLOTS`` cycles
this is the third boundary after the end, one frame later than before. The
lookup copy of the hold beside each map (repair A1) is unchanged, so the
hold still ends with a whole egress frame. The change adds four flip-flops
and removes one. *Memory BIST* in the design plan and in *Interface of
tsf_slice* give the rule.

Tests before and after
----------------------

The model holds each egress frame by the same rule, computed for the earliest
and the latest end of the window that the status reads give, and now fails
where traffic after a run reads a word that the run left and that no write
since the earliest end can have replaced. The new test ``bist_restart`` (in
the ``bist_reset`` run, since the sign-off allows twelve runs) makes eight
runs with every map entry naming its own slot, so that every word of the read
page goes out: one without a restart, then with the reference that ends the
first frame after the end moved to 17, 3, 32 (early, the page is kept), 33
and 63 cycles (late, the page changes) after its own, and the reference that
ends the second frame after the end moved to 33 and 9 cycles. Each run must
hold at least two whole egress frames and then carry 256 checked data bytes
in its first traffic frame. The runs start where the first run's length puts
the end window near slot 30 or slot 53 of its frame, and the test fails if a
case is not met.

On the working RTL the bench passes all twelve runs, on RTL and on the
routed netlist. The failing copies, each with the working bench::

   RTL before the mend (2.1's rule), working model:
   ERROR ... cycle 7259: egress 0 at 7271 (slot 0) is 0xae, expected the idle byte 0x3c: the frame is held after a BIST run
   RTL before the mend, model with the rule of the second boundary (the fault itself, run 1, early restart):
   ERROR ... cycle 11180: egress 0 at 11192 (slot 0) is 0xbf from port 0 slot 0 of page 0, a word that the BIST run left and no traffic has written since
   hold ended after one whole page, model with that rule (run 6, late restart in the first traffic frame):
   ERROR ... cycle 30961: egress 0 at 30973 (slot 33) is 0xde from port 9 slot 33 of page 0, a word that the BIST run left and no traffic has written since

0xbf and 0xbe are the complements of D(0x40) and D(0x41), and 0xde and 0xdd
those of D(0x21) and D(0x22), words of the run's second functional pass.
These copies and models were made outside the tree for this record.

The function checks of the sign-off (``make function``) pass: bench, coverage,
and mutants with the same two survivors as before. The comparison with
release 2.1 allows the new difference by name, *frame after the second
boundary held*, which took one frame of 64 slots in each of ``reset_tap``,
``bist`` and ``bist_reset`` (``make port-compare``); the bad model now ends
the hold once one page is whole and fails (``make release-compare-cases``).

The test runs at ``SLOTS`` = 64, the block's size. At 32 slots the end
window of the status reads, 40 cycles, is longer than a frame, so the cases
could not be placed; it was not run there.

First layout
------------

The flow of the repaired layout (commit ``05e8ec8``) ran unchanged on the
mended RTL, from synthesis to the final database, in 146 s
(``make final``). The whole sign-off run with ``--record`` on that layout
passed (30 checks, goals 19 of 19, setup +0.985 ns, hold +0.098 ns,
105.39 mW), and ``make checks`` passed once the shift judge below was
mended. ``make release-bounds`` then failed on two bounds::

   bounds: FAIL scan shift power by own run 25.400 mW, at most 23.05 mW
   bounds: FAIL clk spread at slow 0.282 ns, at most 0.252 ns

The first is open from before. The second was new: one gated branch, the
comparator of macro 8 (17 registers), reached its registers at 1.509 ns,
0.106 ns after any other. Its compare registers sat beside the macro and
its diagnosis registers by the engine, 977 um apart in one channel, and
the gate's branch ran four buffers deep between them. The clock plan copies
a gate only for each further channel or band with four or more of its
registers, so this gate kept all 17. The ``tck`` tree of that layout was
also built eight levels deep (1.32 ns at the slow corner, 0.78 ns before);
``tck`` runs at 20 MHz and its registers lay within 0.096 ns of each other.

With ``aclk`` and ``tck`` 2 ns ahead of ``clk``, the timed scan shift at the
slow corner met 19 setup rows on three register file flops whose D pins
take data from ``aclk`` flops (``held_address[4]``, ``held_address[9]``,
``map_rd_active``). The shift runs hold ``scan_en`` high, so those flops
take their scan input, and the kit's models check D whatever the enable
holds. The judge now tells the D pin's rows by their limits in the SDF
(``f522f8a``), and a copy with one row at the scan input's limit must fail.

The clock plan
--------------

Registers of one gate that lie more than 200 um apart along a channel now
form groups, and each further group gets a gate copy (``bf78a57``). A
first try copied only groups of four or more. It left macro 2's comparator
gate with three groups of three, which became the latest branch by the
balancing stage's estimate (1.650 ns); that stage delays every earlier
branch to within 0.12 ns of the latest, and the mean ``clk`` arrival rose
to 1.428 ns by the flow's report, over the goal of 1.4 ns. Copying every
far group, however small, gave 32 gate copies in all, a mean arrival of
1.317 ns and a spread of 0.220 ns by the flow's report (latest 1.407 ns,
earliest 1.187 ns on the east copy of egress 3's last map group).

Layout and sign-off
-------------------

The layout of ``bf78a57`` passed the whole sign-off run with ``--record``
(runs/signoff.csv re-recorded)::

   PASS  slack        105 of 105 items passed
   PASS  lvs          10 of 10 items passed, 643 s
   PASS  goals        19 of 19 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsf_slice: 30 passed; not applicable: rebuilt, levels, faults, record

================================== ================== ============== ==========
Figure                             Repaired, 05e8ec8  Now, bf78a57   Bound
================================== ================== ============== ==========
``power_mw``, traffic              106.08             106.27         108
Setup, func, capture, bist, tap    +0.772 ns          +0.964 ns      +0.60 ns
Hold, all modes (fast)             +0.091 ns          +0.094 ns      0
``clk`` arrival, slow              1.314 ns           1.308 ns       1.4 ns
IR drop, traffic (sign-off)        0.37%              0.34%          1.6%
BIST power (sign-off's run)        73.64 mW           73.73 mW       75.94 mW
Traffic, own run                   100.38 mW          100.54 mW
BIST, own run                      66.19 mW           66.27 mW
Scan shift, own run                25.45 mW           25.53 mW       23.05 mW
Own IR, worst rail at 1.25 x       0.685%             0.688%         2%
Hold cells                         1.86%              2.04%          8%
Cell area                          959,411 um2        962,790 um2
Synthesized instances              31,459             31,278
Utilization, scan netlist/placed   53.81/55.72%       53.81/55.80%
``clk`` spread (own report)        0.191 ns           0.220 ns       0.252 ns
``tck`` insertion delay, slow      0.781 ns           1.338 ns
================================== ================== ============== ==========

The bound of the spread row is 2.1's spread by the same report, a release
bound of the project. ``make checks`` passes on this layout: the scan shift,
reset, netlist bench (the twelve runs, ``bist_restart`` included), IR of the
three workloads, the timed runs and scan capture at both corners, the
hand-off, pins and the reset phase sweeps, each bad input failing. The
skewed shift at the slow corner met 10 rows on D pins, all explained, and
the copy with one row at the scan input's limit failed::

   scan_shift_skewed slow: PASS, 10 timing-check violations (10 explained), 38 s
   scan_shift_skewed slow, a row at the scan input's limit: FAIL, 10 timing-check violations (9 explained)

``make release-bounds`` fails on scan shift power alone::

   bounds: FAIL scan shift power by own run 25.530 mW, at most 23.05 mW
   bounds: PASS clk spread at slow 0.220 ns, at most 0.252 ns

Under ``make -j``, the reset phase sweeps could start before the SDF of a
new layout was written, and once read the SDF of the layout before (their
annotation check failed on 4,188 cells not found). The sweeps now make the
SDF first.

The trial metal change to revision 6 on a copy of this layout (``make
restrap`` and ``make signoff-restrap``) passed the seven checks of its
configuration, and the copy with one added buffer failed the frozen check::

   PASS  frozen       4 of 4 items passed, 190 s
   PASS  drc          3 of 3 items passed, 2440 s
   SIGNOFF PARTIAL tsf_slice_restrap (not signed off): 7 passed; ...
   FAIL  frozen       3 of 4 items passed, 68 s
   the copy with an added buffer failed the frozen check

A fresh clone of ``32121ff`` with an empty build rebuilt the synthesized
netlist, the routed netlist and the final DEF byte for byte (the GDS differs
in its time stamps), and its whole sign-off run (``make signoff-main``)
compared every recorded figure::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tsf_slice: 31 passed; not applicable: rebuilt, levels, faults

``.ci/run`` passed its eight steps in a clone with an empty ``HOME``, in
280 s.

What was not done
-----------------

* The scan shift bound stays open in ``signoff/pending``, so ``make signoff``
  stops at the release bounds and 3.0 has no release commit; the release
  bars were not run.
* The ``tck`` tree of the new layout is eight levels deep, where the layout
  before had a shallow one; the cause was not traced.
* A core reset clears the hold but not the slot memory, so after an
  ``rst_n`` that stops a run, a map switched in before both pages have been
  written again can send words of the run. No test switches a map in right
  after such a reset, and the interface does not say what such a frame
  carries.
* ``bist_restart`` runs at 64 slots only, and the model judges the end of a
  run from a window of about 40 cycles, so a hold that ended a frame early or
  late where a boundary falls inside that window would pass as an open frame.
