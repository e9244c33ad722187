Store bank, first placement
===========================

The bank was synthesized and placed on its designed floorplan: two SRAMs upright at the die edges with
their pins facing an 8.06 um channel, write-side pins on the north edge and read-side pins on the south
edge on M5, and a grid of M1/M2 rails and M5 straps that are also the supply pins.

Two settings had to change before the run finished. The flow's default macro halo of 10 um made the
placer keep cells out of most of the channel (MPL-0106 reported 84.6% fill of the free rows), so the halo
is 0.54 um, the same as the row keep-out. A single ordered group of 94 pins could not be placed on M5,
because the supply straps break the edge into stretches of 2.16 um (PPL-0093), so the pin script places
each pin itself on the free M5 tracks in the order west to east.

::

   detailed place report_worst_slack
   worst slack max 219.59
   clk period_min = 956.41 fmax = 1045.58

=====================  =========
Figure                 Value
=====================  =========
Cells (synthesis)      680
Flops on the chain     159
Std-cell area placed   129.6 um2
Setup WNS at SS        0 (worst slack +219.6 ps)
Setup TNS at SS        0
Hold at FF (ideal)     +0.3 ps
=====================  =========

The worst setup path runs from ``rst_n`` to ``bist_check_q``. Clock tree, routing, DRC and hold repair
were not run at this stage.
