Top level, placement of the closed RTL
======================================

This run placed the top from commit 4fd6790, which takes the fill slot over two cycles and loads the fill's
copy of the collection word a cycle after its late decision. It is the first top placement tied to a
commit and the one that the README's figures come from.

An earlier placement on the same outline read -144.4 ps (TNS -39.6 ns). It is not listed in the table of
runs, because it read a working tree that held uncommitted changes to the order queues (wider sequence
numbers for a deeper queue, later withdrawn), so it belongs to no commit. It did show the two paths that
this commit shortens:

::

   u_engine.u_fill_orders.issue_select[5] -> u_engine.u_store_control.fill_word[6]       -144.4 ps
   u_engine.u_store_control.fill_pointer[6] -> u_engine.u_store_control.fill_slot[15]     -143.2 ps

The first came from the late load decision of the collection word fanning out to 63 enables (about 180 ps of
buffers). The second came from the slot function, p + floor(p/63), built as three or four adders in a row.
Both now meet, and the worst paths left are short of the period by 41 ps at most:

::

   report_timing: slow setup WNS -40.9 ps TNS -764.3 ps, hold WNS 19.1 ps
   report_timing: fast setup WNS 216.1 ps TNS 0.0 ps, hold WNS 4.8 ps

   u_engine.u_store_control.fill_slot_part[9] -> fill_slot[16]         -40.9 ps
   u_engine.u_spill_input.head_seq[0] -> head_high[0]                  -33.1 ps

The floorplan check holds every target:

::

   check_floorplan: 72765 cells (10269.3 um2), 10 macros
   check_floorplan: ok   outline 410.40 x 82.08 um, 5.00:1
   check_floorplan: ok   12 chains of 1083 to 1084 flops (0.1%), 11735 scan flops here
   check_floorplan: ok   flat utilization 52.0%

==============================  ==============  ==============
Figure                          top_place_4     top_place_5
==============================  ==============  ==============
Cells from synthesis            51,958          51,672
Registers                       11,578          11,735
Top cells after placement       72,649          72,765
Flat utilization                51.9%           52.0%
Setup WNS at SS                 -53.7 ps        -40.9 ps
Setup TNS at SS                 -6.3 ns         -0.76 ns
Hold WNS at FF (ideal clocks)   +4.5 ps         +4.8 ps
==============================  ==============  ==============

The timing is with ideal clocks, wire estimates from placement, scan flops, clock gates, 5% derates and 35
ps of uncertainty. Clock tree, routing and hold repair were not run. Placements of this netlist have moved by
about 100 ps for small RTL changes, so the margin is thin. The picture ``top_place.png`` is drawn from this
run's DEF by ``make picture-top``.
