Building and checking tsf_slice
===============================

The layout of ``tsf_slice`` is built in stages, one make target each. Each
stage saves its database under ``build/flow/`` and runs again only when the
content of its inputs changes. The tools that each stage needs, and the versions in
use, are listed in *Tools* (``tools/README.rst``).

Flow
----

=================== ================================================================
Target              Result
=================== ================================================================
``make synth``      ``build/synth/tsf_slice.v`` and the instance count
``make floorplan``  floorplan, scan flop swap and power grid
``make place``      global placement, scan stitching, repair, detailed placement
``make cts``        clock trees for ``clk``, ``aclk`` and ``tck``, timing repair
``make route``      global and detailed routing with antenna repair
``make final``      final DEF, netlist, SPEF, one SDC per mode, timing, picture
``make gds``        ``build/flow/6_final.gds``
``make views``      abstract LEF and Liberty for the slow, fast and typical corners
``make restrap``    the trial metal change to revision 4 on a copy of the final
                    database (``build/restrap/``) and its GDS; ``make
                    restrap-synth`` synthesizes the sources at revision 4
``make eco2-final`` release 2.1: ``eco/force_idle.patch`` on a copy of the sources
                    (``build/eco2/src``), its synthesis, the metal stage on a copy
                    of the final database, and the final DEF, netlist, SPEF, SDC,
                    GDS and views in ``build/eco2/flow``
``make eco2-paths`` slack of the paths through the new nets in four modes at both
                    corners
``make signoff``    all of the above; the whole sign-off runs of 2.0 and 2.1 side
                    by side; the BIST power of each, every check of the project on
                    both layouts, the layout comparison of 2.1 with 2.0 and the
                    ECO's bad inputs; the release bars of both
=================== ================================================================

Project checks
--------------

The project's own checks run on the final layout, each once on the real
design and once on a bad input that it must fail on:

============================ ==============================================================
Target                       Check
============================ ==============================================================
``make scan-shift``          every chain shifts on the routed netlist (``tests/scan``)
``make reset-x``             no control output unknown after reset, RTL and netlist
                             (``tests/reset_x``)
``make netlist-bench``       all twelve bench runs on the routed netlist, the BIST and
                             TAP runs among them
``make ir-workloads``        power of full traffic, BIST and scan shift, and the IR drop
                             of each rail at 1 and 1.25 times each (``tests/power``)
``make check-cases``         utilization, pin order, hold cell area and chain balance on
                             bad copies of the layout (``tests/cases``)
``make timed-checks``        BIST, TAP, scan capture and scan shift on the routed netlist
                             with its delays at the slow and fast corners (``tests/timed``)
``make handoff-checks``      the hand-off views, their read-back in a small top, the
                             timing model against the routed netlist (``handoff/``)
``make pins-check``          pins and outline against those of release 1.1; a copy with
                             one pin moved fails (``tests/pins``)
``make checks``              all of the above, and the spare cell map with its bad copy
``make signoff-bist-power``  the sign-off's power and IR checks over the BIST window
``make restrap-cases``       the trial metal change with one added buffer, which the
                             frozen check must fail
``make eco2-checks``         the checks above but the floorplan cases, on the 2.1 layout
                             with the patched bench, and the FORCE_IDLE run with the
                             layout's delays
``make eco2-compare``        every DEF component and GDS layer of 2.1 against 2.0
``make eco2-cases``          the comparisons on a DEF without one cell and a GDS with one
                             cell shifted, and the ECO synthesis of a copy without
                             FORCE_IDLE, all of which must fail
``make eco2-logic``          structure, equivalence and RTL match of the metal stage's
                             netlist, before the routing is relied on
============================ ==============================================================

The results of these checks on release 2.0, and the bad inputs that failed,
are in *Release 2.0: the next base layers*, section *Project checks*, and on
release 2.1 in *ECO 2: forced idle in metal*.

Hand-off
--------

``make handoff`` collects the views of the release 2.0 layout into
``build/handoff/`` with a manifest of checksums and the commit. *Integration
of tsf_slice*, section *Hand-off views*, says which view serves which step.

============================ ====================== ==========================================
View                         Made by                File in ``build/handoff/``
============================ ====================== ==========================================
GDS                          ``make gds``           ``tsf_slice.gds``
Scan-inserted netlist        ``make final``         ``tsf_slice.v``
Abstract                     ``make views``         ``tsf_slice.lef``
Liberty, slow, typ and fast  ``make views``         ``tsf_slice_<corner>.lib``
SPEF, slow, typ and fast     ``make final``         ``tsf_slice.<corner>.spef``
SDC of the five modes        ``make final``         ``tsf_slice.<mode>.sdc``
SDF, slow and fast           ``make timed-checks``  ``tsf_slice_<corner>.sdf``
Chain description            ``make handoff``       ``tsf_slice.scan``, with the cells to mask
                                                    after a capture
Spare cell map               ``make spare-map``     ``tsf_slice.spares``
Pin order                    ``make handoff``       ``tsf_slice_pin_order.txt``
Manifest                     ``make handoff``       ``tsf_slice.manifest``
============================ ====================== ==========================================

``make handoff-checks`` also reads the views back, and ``make timed-checks``
runs BIST, the TAP and scan on the routed netlist with its delays.

Repository
----------

=============== ===============================================================
Folder          Contents
=============== ===============================================================
``rtl/``        SystemVerilog, one module per file (``files.f``)
``eco/``        the make includes of the trial metal change and of ECO 2, and
                the ECO 2 patch
``model/``      reference model that the testbench checks against
``tb/``         self-checking testbench with twelve runs, and an SRAM model
``tests/``      the project's own checks and their bad inputs (``tests/cases``)
``handoff/``    hand-off collection, chain description and read-back of the views
``constraints`` SDC by clock and interface, one file per mode, one for the flow
``flow/``       layout stages as OpenROAD Tcl, and the flow's settings
``tools/``      everything that names the four tools: make include, synthesis
                script, equivalence job, log excerpts
``signoff/``    sign-off configurations of 2.0, of 2.1 and of the trial metal change,
                their shared part, locked limits and open items
``doc/``        plan, interface, integration notes, design review, and this
                page
``runs/``       run table, run records, release records and sign-off report
                excerpts
=============== ===============================================================
