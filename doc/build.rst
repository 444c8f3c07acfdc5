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
``make cts``        the planned ``clk`` trunk, the clock trees of ``clk``, ``aclk``
                    and ``tck``, timing repair
``make route``      global and detailed routing with antenna repair
``make sizing``     smaller cells where the slow corner's setup slack allows, hold
                    repair, and the changed nets routed again
``make final``      final DEF, netlist, SPEF, one SDC per mode, timing, picture
``make gds``        ``build/flow/6_final.gds``
``make views``      abstract LEF and Liberty for the slow, fast and typical corners
``make restrap``    the trial metal change to revision 6 on a copy of the final
                    database (``build/restrap/``) and its GDS; ``make
                    restrap-synth`` synthesizes the sources at revision 6
``make signoff``    all of the above; the whole sign-off run, the BIST power,
                    every check of the project, the release bounds, the trial
                    metal change and its frozen check, then the release bars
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
``make reset-phase``         ``rst_n`` and ``aresetn`` edges swept across the clock edges on
                             the routed netlist with its delays at both corners, judged at
                             the ports (``tests/reset_phase``)
``make handoff-checks``      the hand-off views, their read-back in a small top, the
                             timing model against the routed netlist (``handoff/``)
``make pins-check``          pins and outline against those of release 1.1; a copy with
                             one pin moved fails (``tests/pins``)
``make checks``              all of the above, and the spare cell map with its bad copy
``make signoff-bist-power``  the sign-off's power and IR checks over the BIST window
``make restrap-cases``       the trial metal change with one added buffer, which the
                             frozen check must fail
``make release-bounds``      BIST and shift power, hold cells and ``clk`` spread against
                             release 2.1's, utilization and counts; ``make
                             release-bounds-cases`` runs its bad inputs (``tests/bounds``)
``make model-compare``       the model and bench runs against release 2.1's, DESIGN_ID
                             aside (``tests/release``)
``make port-compare``        every output port of the RTL against the RTL of 2.1, cycle by
                             cycle, over the twelve bench runs; ``make
                             release-compare-cases`` runs the bad copies of both
============================ ==============================================================

The results of these checks on release 2.0, and the bad inputs that failed,
are in *Release 2.0: the next base layers*, section *Project checks*, and on
release 2.1 in *ECO 2: forced idle in metal*. Those releases are rebuilt at
their own commits, where the ECO's targets still stand.

Hand-off
--------

``make handoff`` collects the views of the final layout into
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
``signoff/``    sign-off configurations of the design and of the trial metal change,
                their shared part, locked limits, open items and the pin and
                outline view of release 2.0
``doc/``        plan, interface, integration notes, design review, and this
                page
``runs/``       run table, run records, release records and sign-off report
                excerpts
=============== ===============================================================
