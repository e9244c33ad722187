Top level on the outline at RTL freeze
======================================

The top was laid out again on the outline that the specification derives at RTL freeze, 375.516 x 75.06 um
(28,186 um2), in place of 410.4 x 82.08 um (33,686 um2). The bank row keeps its 207.36 um on the centre line,
the west end keeps the planned 43.2 um and the central column takes 124.848 um, which leaves bands of 13.5 um
above and below the banks (17 um before). The bank itself is unchanged. The runs below were made in that
order, each from the database of the stage that its change touched. Figures are the flow's own final report
at SS unless a row names flat timing or the sign-off command.

First placement on the smaller outline
--------------------------------------

``outline_1`` took the earlier settings onto the new outline with a placement density of 0.70. Placement
and the clock tree met setup (+24.8 ps after the tree). Global routing failed:

::

   Total congestion 1425 before repair, 7323 after it
   repair_design: Inserted 9512 buffers in 8813 nets (+3.2% area)
   [ERROR GRT-0232] Routing congestion too high.

The congestion sat at the column's west mouth, above and below the east end of bank 3, where every bus
to banks 0 to 3 and every wire between the west end and the column leaves the column. It was the repair
after global routing that tipped it over: 9,512 buffers on nets into and over the banks. The run record
runs/cells_by_stage.rst traces these buffers to the router's own crosstalk cures, which no sign-off limit
asks for, and to a wire estimate that priced the long buses at twice their routed resistance.

``outline_2`` left out the repair after global routing to see whether those buffers were needed. It
routed with no violation, and the sign-off command's ``slack`` and ``electrical`` checks passed on it
(setup +20.6 ps, hold +14.4 ps, no slew, capacitance or fanout violation), so they were not.

``outline_3`` kept that repair and removed its causes instead: the crosstalk cures are turned off by a hook
of the router (tools/README.rst), and placement prices signal wire at 18.9 ohm/um and 0.175 fF/um, which the
routed nets of 60 to 100 um had measured, in place of the platform's 32.3 ohm/um. The repair after global
routing then inserted 214 buffers, and the top routed with 63,260 cells. Sign-off's ``slack`` and
``electrical`` passed on it as well.

Branch port and sixteen fill orders
-----------------------------------

``outline_4`` added the register stage at the branch/frame pins. Every path from a ``br_*`` input now ends
at its register, and flat timing gave the worst of them +117.4 ps at SS in ``func`` and ``bist``
(``br_mispredict_tag[3]`` to its register), against the 60 ps that the branch port must keep. Before the
change the same paths had ranged from -176 to +6.4 ps between builds (runs/route_5.rst).

``outline_5`` added sixteen fill orders. Synthesis grew from 51,931 to 57,255 cells at the top, so the
starting utilization rose from 52.0% to 54.4% on the fixed outline. The top routed with no violation and
69,382 cells. The same layout, built again at eight threads, is ``route_6``, and its sign-off is recorded in
runs/signoff.csv.

=============  ============================  ========  ========  =======  ==========  ========  =========
run            change                        setup ps  hold ps   cells    congestion  router    cell area
                                                                                      DRC       um2
=============  ============================  ========  ========  =======  ==========  ========  =========
route_5_top    410.4 x 82.08 um outline      +6.7 [1]  +13.5     79,984   226         0         11,181
outline_1      375.516 x 75.06 um, no route  -         -         -        7,323       -         -
outline_2      no repair after global route  +11.7     +14.8     70,396   1,425       0         10,540
outline_3      crosstalk cures off, wire RC  +25.2     +13.6     63,260   1,437       0         9,573
outline_4      registered branch port        +49.1     +13.7     62,439   620         0         9,504
outline_5      sixteen fill orders           +10.3     +13.5     69,382   959         0         10,355
=============  ============================  ========  ========  =======  ==========  ========  =========

.. [1] Sign-off's figure. The other rows are the flow's final report.

``congestion`` is the global router's total of congested gcell edges before detailed routing, and the
cell area counts the top's standard cells without the banks, macros, taps and fill.

Sign-off's own reading of ``outline_5`` (``slack`` and ``electrical`` only) gave +20.95 ps of setup and
+5.96 ps of hold, and flat timing across both levels gave +5.43 ps of setup in ``func`` and ``bist``
(``u_engine.u_fill_output.pair_tag[0][4]`` to ``wf_fill_valid``) and +10.87 ps of hold at FF. The branch port
kept +150.4 ps.

What was not checked on these runs: DRC, LVS, IR drop and the clock report, which the whole sign-off of
``route_6`` covers.
