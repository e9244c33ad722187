Top level, first placements
===========================

The first placement of the top used the plan's outline of 332.64 x 66.42 um. It reached detailed
placement with every floorplan target met but one: the flat utilization read 71.2% against 52%. The
synthesized top holds 6,629 um2 of cells, of which 2,736 um2 are its 9,381 flops, where the plan assumed
0.11 um2 a cell. The outline was therefore derived again from the netlist (see the floorplan settings)
in two steps: 367.2 x 73.44 um from a first estimate that left out part of the scan flops' area, then
379.296 x 75.87 um, with the central column widened to 128.736 um. The third run also took a newer RTL
(46,484 cells, 9,380 flops).

Setup misses by about 0.47 ns at SS after placement, in every outline tried. The misses are logic depth,
not wire. Three groups of paths carry most of the TNS:

::

   u_engine.u_frontend.oldest[0] -> u_bank_0/req_data[40]        -509.4 ps  (about 45 stages)
   u_engine.u_frontend.top_fe[7] -> u_engine.u_l2_port.queue_data -442.7 ps
   u_engine.u_fill_orders.issue_pointer[0] -> issue_pointer[2]    -424.6 ps

Synthesis already reported the same paths as out of reach (FLOW-042) before layout, so these go back to
the RTL. No constraint was relaxed.

=========================  ==============  ==============  ================
Figure                     332.64 x 66.42  367.2 x 73.44   379.296 x 75.87
=========================  ==============  ==============  ================
Top cells after placement  61,266          62,515          62,729
Top std-cell area          8,494 um2       8,600 um2       8,620 um2
Flat utilization           71.2%           58.7%           55.1%
Setup WNS at SS            -509.4 ps       -467.6 ps       -487.5 ps
Setup TNS at SS            -1,088.8 ns     -972.3 ns       -992.2 ns
Hold WNS at FF (ideal)     +2.1 ps         +15.1 ps        +14.8 ps
Scan chains                12 x 887-888    12 x 887-888    12 x 887-888
=========================  ==============  ==============  ================

Timing repair during placement grows the cells by about 1,300 um2 while the clock is missed by this much,
so the measured flat utilization (55.1%) stays above the 52% target, and outside the check's 3 points,
until the RTL paths are fixed. Clock tree, routing and
hold repair were not run.
