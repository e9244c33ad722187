Clock trunk and memory clocks, routed
=====================================

These runs took both levels from the placement of commit ba456e2 through the clock tree, routing and the
routed repair, first with the tree builder's own settings and then with the project's trunk and memory
clocks. Figures come from the final database with its extracted parasitics, read one corner at a time.
Clock arrivals are the midpoint of early and late at the registers' clock pins.

With the stock settings the tree builder put the memories on a tree of their own. The bank's SRAMs were
clocked 142 ps before the bank's registers and the checkpoint macros 150 ps before the top's, and
``pclk`` reached its registers 258 ps before ``clk``. The hold repair needed 2,799 buffers at the top.

The first routed trunk missed setup badly:

::

   report_wns: wns max -171.21
   report_tns: tns max -67776.02
   clk_trunk_hub_0 -> load_slew37229 -> load_slew37334 -> load_slew37335 -> load_slew37230 -> clk_trunk_west_0

Repair after global routing had taken the trunk's nets, which the tree builder had not made, for long
signal wires over the banks and put small buffers into them. The west branch then reached its registers
180 ps late. The nets of both clock networks are now typed as clock before the taps are balanced and are
kept from repair after it. Typed as signal nets, the trunk had also made the far taps look about 40 ps
later than they routed.

Two more faults came from the routed figures. The tap for a whole bank row was the latest tap by 25 ps,
because its wire spans the row and the banks add their own latency, so it is now fed one trunk node nearer
the hub. One register tap for both bands of a bank row routed 20 ps later than estimated, because its tree
crossed the banks, so each band now has its own tap. A bank is counted by the longest clock tree path of
its view, because the shortest is now that of its SRAMs.

Top level
---------

==========================================  ================  ================
Figure                                      stock settings    trunk, 612edaa
==========================================  ================  ================
clk at the registers, SS (ps)               339 to 355        371 to 389
clk mean, SS and FF (ps)                    346, 213          377, 236
port registers from the mean, SS and FF     8.6, 13.5 ps      12.4, 14.0 ps
checkpoint macros, SS (ps)                  196               371
bank clock pins, SS (ps)                    186 to 233        247 to 263
pclk at the registers, SS (ps)              88                392
setup WNS, TNS (SS)                         +15.4 ps, 0       +11.1 ps, 0
hold WNS (FF)                               +13.3 ps          +13.1 ps
hold buffers                                2,799             1,678
cells, without fill and taps                80,634            80,302
router DRC                                  0                 0
==========================================  ================  ================

Bank
----

==========================================  ================  ================
Figure                                      stock settings    trunk, 612edaa
==========================================  ================  ================
clk at the registers, SS (ps)               200 to 218        120 to 129
clk at the registers, FF (ps)               101 to 110        64 to 73
SRAM clock pins, SS and FF (ps)             68, 34            102, 57
port registers from the mean, SS and FF     9.7, 4.7 ps       6.9, 7.5 ps
setup WNS (SS)                              +117.6 ps         +151.6 ps
hold WNS (FF)                               +10.7 ps          +11.4 ps
hold buffers                                292               199
cells, without fill and taps                1,111             1,020
router DRC                                  0                 0
==========================================  ================  ================

What is left
------------

The trunk adds about 30 ps of latency against the stock tree at the top. The taps are balanced on
placement estimates, and routing moves them by up to 15 ps, so the west end routed 11 ps after the column
at SS. The pads come in steps of about 18 ps.

Flat timing across both levels (``make flat-timing``) passes in ``func`` and ``bist`` and fails hold in
``shift`` on the reset synchronizers' first stages, from ``rst_n`` (-19.3 ps at SS, -24.7 ps at FF) and
``presetn`` (-11.2 ps at FF). The stock tree fails the first as well (-28.3 ps at SS). The flow's constraints
take hold off the resets outside ``shift``, so its hold repair never sees these paths. The setup slack in ``bist`` at SS is
+1.1 ps, on a path from the west end to the column.

No sign-off run was made on these databases.
