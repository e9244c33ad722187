ECO 1, the BIST fail map
========================

ECO 1 adds the read-only register ``BIST_FAIL_MAP`` (offset 0x03C) to the routed top of release 1.1. The
RTL and testbench changes are patches (``eco/eco_1_rtl.patch``, ``eco/eco_1_tb.patch``) that make applies
to a copy of the sources, and ``eco/eco_1.tcl`` makes the same change on a copy of the routed database.
The figures below come from the clean-checkout ``make signoff`` of commit 7eb1957, which rebuilt release
1.1 and applied the ECO, and whose sign-off of the top of release 1.1 and of the ECO gives the before and
after columns, unless a table says otherwise. The ECO database of that run equals, byte for byte, the one
of the working build in which the held route was developed (DEF sha256 ``9ee228b514e2885a...``).

Targets from the patch's synthesis
----------------------------------

``make eco-module-cells`` synthesizes the two changed modules alone, each as the top of its own run with
the top's libraries and settings, from the release's sources and from the patched copy:

===========  =================  =================  =========
module       release 1.1        patched            added
===========  =================  =================  =========
rse_bist     421 cells, 117 FF  487 cells, 135 FF  66
rse_regs     600 cells, 140 FF  609 cells, 140 FF  9
===========  =================  =================  =========

The 66 cells of ``rse_bist`` are the 18 map flops and their set and clear logic, and the ECO builds that
part as synthesized. In ``rse_regs`` synthesis folds the new read term into the existing read multiplexer,
which the ECO can't change. The ECO therefore decodes the address in 7 gates and ORs each map bit into the
D input of its ``reg_rdata`` flop through 2 gates, with one gate more into ``reg_error``, 44 cells in place
of 9. The target for cells added is 66 + 44 = 110, which also has to hold the new leaf clock buffer and
any repeater for a far result bit. No cell may be removed, resized or moved.

Each added cell drives one new net (at most 110). The existing nets that the patch connects to are the 18
result bits, ``busy``, the start and ``mbist_en``, the core reset, the leaf clock net, 10 address bits, the
request and acknowledge, the 18 old D nets of ``reg_rdata`` and the one of ``reg_error``, and the scan
input and enable of the chain, 56 in all and 60 with a margin. The target for nets rerouted is 170.

What the ECO does
-----------------

::

   eco: 12615 registers in the routed top
   eco: nearest copy net15095 (complement), loads 2.3 um away
   eco: nearest copy net15461 (true), loads 37.6 um away
   eco: 12607 buckets of M1 and M2 wires indexed
   eco: chain 10 takes the map ahead of u_bist.result\[17\]$_DFF_P_ and holds 1175 flops
   eco: 105 nets added, 58 existing nets rerouted
   eco: 71183 nets held with 1768892 shapes
   eco: 71183 held nets have their own wires again, and 1476412 guides
   eco: no router violation on the restored wiring

It takes 138 filler and decap cells out to make room, each listed in ``eco_1_changes.txt`` with its
reason, and places 133 fillers in what is left of the freed runs. The new cells sit between x 108.8 and
179.0 um and y 1.4 and 41.6 um. A map flop lies at most 7.8 um from its result bit (``fail_map[6]``), 1.6
um on average.

The 163 nets that the ECO adds or rewires are routed with every other net held. For the route each other
net becomes special, its wire is set aside, and its shapes are copied as special wiring, which the router
does not move. Each ruled segment of a held clock net is copied widened by its rule's extra spacing, so
that new wires keep the rule's spacing to it. After the route every held net takes back its own wire and
its global-route guides. The global route of the 163 nets ended with 4 gcell edges over their adjusted
capacity by one track each, with free tracks on each. Detailed routing went from 29 violations in its
first round to none in its sixth. Its end count of 4,315 lies wholly between held nets (the widened boxes
against their neighbours, which are no metal), and the router's check of the restored wiring counts none.

================  ======  ======
frozen figure     target  ECO 1
================  ======  ======
cells added       110     105
cells removed     0       0
cells resized     0       0
cells moved       0       0
nets rerouted     170     163
================  ======  ======

The ``frozen`` check, which keeps ports, pins, pin order, outline and placement of the routed top of
release 1.1, passes, and so does ``goals`` on every figure above. A comparison of the two DEFs finds the 58
rewired nets and the 105 new ones changed, and no other net.

How the other wires came to be held
-----------------------------------

The first version of the ECO (commit e7e4da1) took the wires off its 163 nets and let the router route
them. The router moved 46 neighbouring nets as well, two clock nets among them, to clear 81 spacing
faults and shorts around the new cells, and the ECO rerouted 209 nets against its target of 170. The
tries that followed are these, each on the working build:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - try
     - result
   * - dont_touch on the 71,183 other nets
     - a DEF equal byte for byte to the first version's, 209 nets rerouted
   * - other nets held, slots as before
     - the route stopped at once, since a repeater's input pin (``eco_1_result_buffer_1/A``) lay under
       four held M2 wires
   * - slots with a free M2 track over each M1 pin
     - 26 violations left after 21 rounds, shorts between held M2 wires and the M2 pins and obstructions
       of the new scan flops
   * - slots that also keep each cell's M2 shapes clear of held wires
     - no violation from the sixth round, 163 nets rerouted (commit 9de7123)
   * - held clock nets widened by their rule's extra spacing, held guides put back
     - seven pairs of a clock net and an ECO net closer than the rule's spacing before, none after, and
       1,476,412 guides kept (commit bd7a9e9)

The review of the held route found the lost rule spacing and guides. The design review, section Review
of the held route of ECO 1, gives its cases. ``make eco-rule-spacing`` checks the rule spacing on the DEF and ``make test-eco-rule-spacing``
sees it fail on a wire beside a clock net.

A first run named new cells and nets with brackets (``eco_1_map_set[0]``). The DEF then held them
unescaped, the sign-off extraction read them as bus bits and lost 131 nets (``parasitics`` failed, and
``power`` and ``ir`` stopped). The ECO now indexes new names with ``_N``. A netlist written from the DEF
also can't hold a net and a cell of one name, which an earlier run had (``eco_1_address_high_a``), so new
nets carry ``eco_1_net_``.

Timing
------

Worst slack of the sign-off command, in ps, before (the top of release 1.1) and after (ECO 1), both from
the clean-checkout run:

======================  ==============  ==============  =================
check                   func            bist            shift
======================  ==============  ==============  =================
setup at SS             30.79 / 30.80   30.79 / 30.80   4,254.8 / 4,254.2
hold at SS              41.44 / 41.44   41.44 / 41.44   41.44 / 41.44
output hold at SS       135.7 / 136.0   135.7 / 136.0   135.7 / 136.0
setup at FF             326.1 / 326.0   326.1 / 326.0   4,807.6 / 4,807.6
hold at FF              14.75 / 14.75   14.75 / 14.75   14.75 / 14.75
output hold at FF       58.02 / 58.09   58.02 / 58.09   58.02 / 58.09
======================  ==============  ==============  =================

The worst setup path at SS is the same before and after (``event_sol[0]`` into ``fill_pointer[1]`` of
the store control), and so is the worst hold path. The ECO's own report of the new paths on its extracted
wires gives their setup slack at 206 ps or more at SS (``top_fe[15]`` through the read decode into
``reg_rdata[15]``) and their hold slack at 71.4 ps or more at SS and 25.2 ps at FF (the scan path from
``fail_map[10]`` into ``result[17]``). Slew, capacitance and fanout pass in every mode (``electrical``,
worst slew 0.277 ns against 0.32), and the port registers' skew is 26.4 ps at SS against the bound of
58.8 ps.

Flat timing across both levels (``make flat-timing``), before and after. The before column ran with
``TOP_CONFIG=rse`` on the working build, whose routed top of release 1.1 equals the clean run's byte for
byte, and the after column in the clean run:

=================================  ================  ================  ==================
flat figure, ps                    func              bist              shift
=================================  ================  ================  ==================
setup at SS                        21.56 / 21.61     21.56 / 21.61     4,211.5 / 4,211.0
hold at SS                         41.87 / 41.87     41.87 / 41.87     41.87 / 41.87
hold at FF                         13.89 / 13.89     13.35 / 13.35     13.35 / 13.35
``br_*`` paths, setup at SS        125.09 / 124.90   125.09 / 124.90   8,949.1 / 8,948.9
=================================  ================  ================  ==================

Flat setup moves by 0.05 ps and the branch port by 0.19 ps. The cause of these small moves was not
traced.

Congestion
----------

Release 1.1 ends its flow's global route with an overflow of 3,411. On the routed database the router's
global route keeps the markers of that route and adds none, so ``make eco-overflow`` takes the wires off
both databases and routes every net again with the flow's layer adjustments. The region is the box of the
ECO's placed cells with 10 um around it (x 98.8 to 189.0 um, y up to 51.6 um). Both routes ran in the
working build, on databases equal to those of the clean-checkout run:

=============================  ===========  ======
overflow, tracks               release 1.1  ECO 1
=============================  ===========  ======
region around the ECO's cells  1,933        1,905
whole die                      3,692        3,711
=============================  ===========  ======

The region loses 28 tracks of overflow. The whole die gains 19 (0.5%), spread over the strip with both
signs (+14 at x 50 to 75 um, +8 at x 125 to 150 um, most of it above the region, -10 at x 250 to 275 um).
The nets that the ECO taps run beyond the region (the address bits come from the APB slave 37 um away, and
the reset and clock nets span the strip), and a global route from scratch also reorders its rip-up and
reroute over the whole die, so the two effects are not separated here. By this measure the ECO does not
add overflow in its own region, and adds 0.5% over the die. The ECO's own global route, in which every
other net is held, ends with 4 gcell edges one track over their adjusted capacity. ``make
test-eco-overflow`` gives the comparison the two reports the wrong way round and sees it fail.

Power, IR drop, DRC and LVS
---------------------------

Both columns come from the clean-checkout run:

=====================  ====================================  ====================================
check                  release 1.1                           ECO 1
=====================  ====================================  ====================================
IR drop                1.55% on VDD, 1.52% on VSS            1.55% on VDD, 1.52% on VSS
power at TT            107.2 mW on the workload run          107.3 mW on the workload run
DRC                    0 router violations, the deck passes  0 router violations, the deck passes
                       on 61 of the die's 304 windows        on 61 of the die's 304 windows
LVS                    0 opens and 0 shorts of 71,243 nets   0 opens and 0 shorts of 71,348 nets
equivalence            proved against its RTL                ``equiv`` against the synthesized
                                                             patched RTL and ``rtl`` against the
                                                             patched RTL pass
=====================  ====================================  ====================================

The power figures count each bank at the 9.065 mW of the bank's own run in the same build. A run without
the bank's run in its build counts the banks at what Liberty states, and then reads 34.7 mW and 1.06% on
VDD for the same layouts, which is what the working build gave earlier.

Not checked
-----------

The DRC deck ran on a sample of windows, as at every run of the top. The rule-spacing check measures
wires and patches, not the pads of vias. The branch of the held route that copies a block's own via is
never taken on this design.
