Top level, placement of the pipelined engine
============================================

This run took the RTL with the pipelined engine and the registered store request through synthesis and
detailed placement of the top. It is the first top placement with the pin order of the integration notes
and the first in which the netlist reached the layout database after a change of the RTL. Before it, the
flow handed a new netlist to the flow's make with ``1_2_yosys.v`` marked old, so every placement after the
first kept the first netlist. ``take_netlist`` now removes ``1_synth.odb`` when the netlist changes.

The floorplan check of the continuous-integration flow failed first on the old outline of 379.296 x 75.87 um:

::

   check_floorplan: 72161 cells (10230.3 um2), 10 macros
   check_floorplan: FAIL flat utilization 60.7%, expected 52% within 3 points

The new RTL has 51,752 cells and 11,582 scan flops against 46,484 and 9,380, so the outline was derived
again from that placement (see the floorplan settings of the top): 410.4 x 82.08 um, with a west end of
51.84 um and a central column of 151.2 um. This run then read the RTL again (51,958 cells, 11,578 flops) and
placed it on the new outline. Every floorplan and scan target holds:

::

   check_floorplan: ok   outline 410.40 x 82.08 um, 5.00:1
   check_floorplan: ok   clk on the centre line at y 41.04
   check_floorplan: ok   12 chains of 1070 to 1071 flops (0.1%), 11578 scan flops here
   check_floorplan: ok   flat utilization 51.9%
   report_timing: slow setup WNS -53.7 ps TNS -6325.3 ps, hold WNS 18.8 ps
   report_timing: fast setup WNS 189.2 ps TNS 0.0 ps, hold WNS 4.5 ps

The 40 worst endpoints at SS are all bits of the spill word in the store control. The worst path has 33
stages of logic, from the front end's frame base through the spill selection to the
word register, so it goes back to the RTL:

::

   u_engine.u_frontend.bof[0] -> u_engine.u_store_control.spill_word[49]    -53.3 ps

====================================  ==================  ==================  ==================
Figure                                top_place_3         Old outline (CI)    top_place_4
====================================  ==================  ==================  ==================
Outline                               379.296 x 75.87 um  379.296 x 75.87 um  410.4 x 82.08 um
Cells from synthesis                  46,484              51,752              51,958
Top cells after placement             62,729              72,161              72,649
Top std-cell area                     8,620 um2           10,230 um2          10,236 um2
Flat utilization                      55.1%               60.7%               51.9%
Setup WNS at SS                       -487.5 ps           not timed           -53.7 ps
Setup TNS at SS                       -992.2 ns           not timed           -6.3 ns
Hold WNS at FF (ideal clocks)         +14.8 ps            not timed           +4.5 ps
Scan chains                           12 x 887-888        12 x 1071-1072      12 x 1070-1071
====================================  ==================  ==================  ==================

The RTL was taken from the working tree while it was still being changed, so this run is not tied to a
commit. Clock tree, routing and hold repair were not run, and the hold figures rest on ideal clocks.
