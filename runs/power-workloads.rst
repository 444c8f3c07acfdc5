Power and IR drop of the three workloads
========================================

The specification sizes the grid for 1.25 times the heaviest of three
workloads: full traffic with random payload, BIST on all 12 macros, and scan
shift. Until this run only full traffic had been measured, by the sign-off's
power check. The bench now prints the window of its BIST run
(``bist_from_ns``, ``bist_to_ns``), the sign-off configuration takes its
workload from variables, and ``make ir-workloads`` measures all three on the
final netlist of commit ``2c2c55a`` (the layout of *First route to GDS*,
unchanged).

Figures
-------

Power at the typical corner (1.2 V, 25 C) with extracted parasitics, and the
worst static drop on each rail. The sign-off figures come from the whole run
(*Second whole sign-off run*, traffic) and from
``make signoff-bist-power`` (BIST). The project's own run solves each rail at
the workload's power and again with every instance at 1.25 times its power.

=================== ========= ============== ============== ======== =============== ===============
Workload            Sign-off  Sign-off VDD   Sign-off VSS   Own run  Own VDD, 1.25x  Own VSS, 1.25x
=================== ========= ============== ============== ======== =============== ===============
Full traffic        113.3 mW  0.33%          0.44%          106.3 mW 1.108%          1.425%
BIST, 12 macros     74.7 mW   0.28%          0.38%          67.0 mW  0.842%          1.358%
Scan shift, 25 MHz  not run   not run        not run        23.2 mW  0.271%          0.289%
=================== ========= ============== ============== ======== =============== ===============

Full traffic is the peak by both measures, so it stays the workload of the
sign-off's ``[power]`` table, and the project's own run is kept beside it for
the other two workloads and for the 1.25 times figures. Every rail is within
the specification's 2% at 1.25 times every workload in the own run, and
within 1.6% at the workload in the sign-off.

Sign-off's BIST run, from ``build/signoff_bist_power/``::

   PASS  power        5 of 5 items passed, 292 s
           note: activity is counted from 29035.8 to 50633.2 ns of the run's 59510.7
   PASS  ir           2 of 2 items passed, 514 s
   drop/VDD 0.27942 % (at most 1.6), 3.35 mV at input9592 (10.53, 551.712)
   drop/VSS 0.3755 % (at most 1.6), 4.51 mV at clkbuf_leaf_220_clk (24.844, 593.083)

Why the workloads differ
------------------------

The macros draw most of full traffic (64.3 mW of the own run's 106.3 mW),
because every macro is written and read in every cycle. The BIST engine gives
each macro one access a cycle, a read or a write, and the macros draw
24.7 mW. Scan shift runs every clock at 40 ns with the memories idle, so the
macros draw 1.1 mW and the flops, with random bits in every chain, most of
the rest.

The two methods
---------------

The sign-off and the own run agree on the macros (63.7 against 64.3 mW in
traffic, 24.7 against 24.7 mW in BIST) and on the clock trees (14.2 against
14.4 mW). The own run finds about 8 mW less in the sequential cells, which
the sign-off counts from its own simulation of the netlist. Both dumps cover
every pin.

The own run's drop is about three times the sign-off's. It reads the
resistances of the technology LEF, whose cuts are 20 ohm on Via1 to Via4 and
4 ohm on TopVia1, and feeds each rail through six squares of 24 um at the tap
pads. The sign-off reads the kit's resistances and feeds each rail at six
points. The own figures are therefore taken as the pessimistic bound, and
they still leave 0.57 points of the 2% on the worst rail. Both place the
worst VSS point of the traffic workload on the west edge beside the ingress
input buffers, about halfway between the north and south taps (10.1, 593.5 um
in the sign-off, ``input9558`` at 10.5, 555.9 um in the own run). The
sign-off's worst VDD point lies there too (``input9592`` at 10.5, 551.7 um),
while the own run's is the root of the clk tree in channel B
(``clkbuf_1_0_0_clk`` at 1501.2, 439.0 um).

On the final layout
-------------------

The layout of commit ``caf102c`` (110 um bank gaps, *Third whole sign-off
run*) gives, with the same runs (``make checks`` and ``make
signoff-bist-power`` at that commit):

=================== ========= ============== ============== ======== =============== ===============
Workload            Sign-off  Sign-off VDD   Sign-off VSS   Own run  Own VDD, 1.25x  Own VSS, 1.25x
=================== ========= ============== ============== ======== =============== ===============
Full traffic        113.6 mW  0.30%          0.43%          106.5 mW 1.192%          1.442%
BIST, 12 macros     75.2 mW   0.25%          0.38%          67.5 mW  0.833%          1.392%
Scan shift, 25 MHz  not run   not run        not run        23.6 mW  0.261%          0.263%
=================== ========= ============== ============== ======== =============== ===============

Full traffic stays the peak, and the worst rail at 1.25 times is the traffic
workload's VSS at 1.442% in the own run.

The layout of commit ``dc2d2fb`` (the written pin order, *Fourth whole
sign-off run*) gives, with the same runs in a clean checkout:

=================== ========= ============== ============== ======== =============== ===============
Workload            Sign-off  Sign-off VDD   Sign-off VSS   Own run  Own VDD, 1.25x  Own VSS, 1.25x
=================== ========= ============== ============== ======== =============== ===============
Full traffic        111.8 mW  0.31%          0.35%          104.8 mW 0.983%          1.033%
BIST, 12 macros     73.2 mW   0.22%          0.30%          65.5 mW  0.751%          0.967%
Scan shift, 25 MHz  not run   not run        not run        22.4 mW  0.254%          0.242%
=================== ========= ============== ============== ======== =============== ===============

Full traffic stays the peak. The worst rail at 1.25 times fell from 1.442% to
1.033% (VSS, traffic). In both layouts the sign-off's worst VSS drop lies by
the west edge among the ingress input cells (``input9546`` at y = 828 um, then
``ingress_align.data_in[16]`` at 812 um), and those cells now spread over
630 um of the edge instead of 156 um.

Failing inputs
--------------

The own run stops on any warning of the solver. On a copy of the final
database without the VDD straps on Metal5 over the macros, the solver gave a
drop of 1.30% with a warning that 24 macro supply pins were not reached, and
the run failed. The summary failed on a report with the traffic workload's
VSS at 2.104% at 1.25 times. Both cases run in every ``make ir-workloads``.

Not checked
-----------

Both simulations run without cell delays, so glitch power is left out. The
scan shift workload shifts random bits without capture cycles, and is not
judged by the sign-off, which has no scan netlist to run it on.
