Placement: the map paths at 140 MHz
===================================

Each run below is ``make place`` (floorplan, scan swap, grid, global placement
with scan stitching, repair and detailed placement), timed at the slow corner
with ideal clocks, 5% derates and the specification's uncertainty, using
``constraints/func.sdc``. Overflow is from a trial global route after
placement, in gcell edges over the adjusted capacity.

=========== ===== ========== ========== ============ ========== =============
Commit      SLOTS WNS (ns)   TNS (ns)   Hold (ns)    Overflow   Utilization
=========== ===== ========== ========== ============ ========== =============
``cd146f2`` 48    -0.497     -0.833     -0.672       11,491     53.18%
``b9407a4`` 64    +0.018     0.000      -0.677       5          53.07%
``4acc834`` 64    -1.290     -6.085     -0.670       3,536      54.26%
``ed2054b`` 64    +0.415     0.000      -0.678       2          53.37%
=========== ===== ========== ========== ============ ========== =============

Hold is negative only into the SRAM inputs, whose hold time the ideal clocks
do not cover; it is repaired after the clock tree.

First run, 48 slots
-------------------

Every violation was the map read-back, from ``registers.map_rd_slot`` in the
north band to ``egress[2|3].map.map_rd_entry`` through a 96:1 multiplexer
spread across the channel, with slews up to 1.2 ns::

   registers.map_rd_slot[*] -> egress[2].map.map_rd_entry[*]   -0.497 ns

Fix: each map copies the read pointer beside itself and registers its entry,
so the register file samples the read-back two cycles later.

Per-lane clock gates, 64 slots
------------------------------

After the shadow maps moved to one clock gate per byte lane, placement spread
the active map of egress 2, and the one-cycle lookup failed::

   egress[2].map.lookup_index[0] -> 64:1 active-map mux -> range check
      -> egress[2].map.lookup_equipped                      -1.290 ns
   egress[2].map.lookup_index[0] -> egress[2].map.lookup_port[2]   -0.930 ns
   egress[2].map.read_slot[4] -> egress[2].map.map_rd_entry[4]     -0.355 ns

The lookup index drove the whole multiplexer with a 0.75 ns slew. Fix: the
lookup became two register stages (group entry, then the range check) led by
one more cycle, so latency and the changeover slot are unchanged; the
read-back became three stages (pointer copy, a register per group beside its
entries, merge). A later trial then put the register file's write decode at
-1.73 ns (``axi_slave.request_address[1] -> registers.idle_byte``), a
one-cycle aclk-to-clk path through the decode. The register file now copies
the held request into clk registers beside the request toggle, and answers
four cycles after the access.

Result
------

At ``ed2054b`` the worst func setup path is positive (+0.415 ns) and global
routing leaves two gcell edges over the adjusted capacity, all with free
tracks. Capture and bist give the same setup slack at placement.
