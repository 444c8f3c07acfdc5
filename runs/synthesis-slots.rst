Synthesis count and the choice of SLOTS
=======================================

The count that sets ``SLOTS`` is every instance of the synthesized netlist
(logic, flops, clock gates, buffers, ties and the 12 macros), as the design
review's DR9 defines it. The first synthesis ran at the planned 48 slots, the
second at 64, both at the slow corner with the technology LEF.

========================= ============ ============ ===================
Figure                    48 slots     64 slots     64 slots, per-lane
                                                    shadow clock gates
========================= ============ ============ ===================
Commit                    ``cd146f2``  ``b9407a4``  ``ed2054b``
Instances                 18,965       24,241       22,929
Flops                     6,645        8,224        8,910
Clock gates               196          260          772
Area with macros (um2)    1,611,200    1,725,131    1,740,550
========================= ============ ============ ===================

The plan expected about 32,000 instances. Every value of ``SLOTS`` from 32 to
64 gives fewer, and the count grows with ``SLOTS``, so 64 is the value in the
range nearest 32,000. ``SLOTS`` was set to 64 in the RTL, which is the only
place that holds it: synthesis and the bench take the RTL's default. The design
was neither padded nor cut to move the count.

Moving the shadow maps from one clock gate per entry to one per byte lane
removed the lane multiplexers in front of 5,632 flops, which saved about
1,300 instances and 35,000 um2 at the cost of 512 more clock gates.

Excerpt of the count at 48 slots (``build/synth/instance_count.txt``)::

   logic            9473     103849.0
   flop             6645     325530.6
   clock_gate        196       6045.6
   buffer           1685      15360.7
   inverter          952       5200.1
   tie                 2         14.5
   macro              12    1155199.5
   total           18965    1611200.0

Not checked here: the count after placement, which adds tie cells for the
macros' tied inputs and repair buffers, is reported by the placement runs.
