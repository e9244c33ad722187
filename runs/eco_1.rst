ECO 1, the BIST fail map
========================

ECO 1 adds the read-only register ``BIST_FAIL_MAP`` (offset 0x03C) to the routed top of release 1.1. The
RTL and testbench changes are patches (``eco/eco_1_rtl.patch``, ``eco/eco_1_tb.patch``) that make applies
to a copy of the sources, and ``eco/eco_1.tcl`` makes the same change on a copy of the routed database. The
figures below come from the working build of this session at commit bb44b8c, whose routed top of release 1.1
was rebuilt from scratch by ``make final-top``, and from the sign-off command run on that build
(``signoff run signoff/rse_eco_1.toml``). A later commit (148fb41) mended the chain lengths that the ECO
writes into its scan chain report, which changes no cell or wire. Release 1.1's own figures in the same tables come from a run of
the sign-off command's ``parasitics``, ``slack`` and ``electrical`` checks on the same build.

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

What the ECO did
----------------

::

   eco: 12615 registers in the routed top
   eco: nearest copy net15095 (complement), loads 2.3 um away
   eco: nearest copy net15461 (true), loads 37.6 um away
   eco: chain 10 takes the map ahead of u_bist.result\[17\]$_DFF_P_ and holds 1175 flops
   eco: 105 nets added, 58 existing nets rerouted

It took 138 filler and decap cells out to make room, each listed in ``eco_1_changes.txt`` with its
reason, and placed 101 fillers in what was left of the freed runs. The incremental global route of the
163 nets ended with one gcell edge 1 track over its adjusted capacity, with free tracks on it
(``clknet_5_4__f_clk_tap_column_registers10060`` at 155, 24 um), and detailed routing went from 81
violations in its first pass to none in its fourth.

================  ======  ========================================
frozen figure     target  ECO 1
================  ======  ========================================
cells added       110     105
cells removed     0       0
cells resized     0       0
cells moved       0       0
nets rerouted     170     209, missed
================  ======  ========================================

The ``frozen`` check, which keeps ports, pins, pin order, outline and placement of the routed top of
release 1.1, passes. The target for nets rerouted is missed. The ECO takes the wires off only the 163 nets
that it adds or rewires, but the detailed router then moved 46 more nets to clear the spacing faults and
shorts that the new cells' pins and wires made on M2 to M4 (the first pass had 37 spacing faults and 18
shorts on M2 alone). The 46 nets are ``_000556_``, ``_012865_``, ``_012890_``, ``_014442_``, ``_015753_``,
``_022499_``, ``_034232_``, ``_055122_``, ``_055831_``, ``_056392_``, ``_056414_``,
``clknet_2_1__f_pclk``, ``clknet_leaf_35_clk_tap_column_registers10060`` and 33 nets named ``netN``. Most
lie within 1 um of a new cell, and the farthest 25 um away. Two are clock nets, one of each clock. Holding
their wires, for example by routing the ECO in a session in which every other net is special, was not
tried. The miss stands in signoff/pending.

A first run named new cells and nets with brackets (``eco_1_map_set[0]``). The DEF then held them
unescaped, the sign-off extraction read them as bus bits and lost 131 nets (``parasitics`` failed, and
``power`` and ``ir`` stopped). The ECO now indexes new names with ``_N``. A netlist written from the DEF
also can't hold a net and a cell of one name, which an earlier run had (``eco_1_address_high_a``), so new
nets carry ``eco_1_net_``.

Timing
------

Worst slack of the sign-off command, in ps, before (release 1.1) and after (ECO 1):

======================  ==============  ==============  ==============
check                   func            bist            shift
======================  ==============  ==============  ==============
setup at SS             30.79 / 30.78   30.79 / 30.78   4,254.8 / 4,254.6
hold at SS              41.44 / 41.44   41.44 / 41.44   41.44 / 41.44
setup at FF             326.1 / 326.0   326.1 / 326.0   4,807.6 / 4,807.6
hold at FF              14.75 / 14.75   14.75 / 14.75   14.75 / 14.75
output hold at FF       58.02 / 58.09   58.02 / 58.09   58.02 / 58.09
======================  ==============  ==============  ==============

The worst paths are the same paths before and after. The ECO's own report of the new paths on its
extracted wires gives their setup slack at 207 ps or more (``top_fe[15]`` through the read decode into
``reg_rdata[15]`` in the core clock) and their hold slack at 76.8 ps or more at SS (the scan path from
``fail_map[14]`` into ``result[17]``). Slew, capacitance and fanout pass in every mode (``electrical``),
and the port registers' skew is 26.4 ps at SS against the bound of 58.8 ps.

Flat timing across both levels (``make flat-timing``), before and after:

=================================  ================  ================  ================
flat figure, ps                    func              bist              shift
=================================  ================  ================  ================
setup at SS                        21.56 / 21.62     21.56 / 21.62     4,211.5 / 4,211.0
hold at SS                         41.87 / 41.87     41.87 / 41.87     41.87 / 41.87
hold at FF                         13.89 / 13.89     13.35 / 13.35     13.35 / 13.35
``br_*`` paths, setup at SS        125.09 / 124.93   125.09 / 124.93   8,949.1 / 8,948.9
=================================  ================  ================  ================

Both columns were run in this session on the same build, release 1.1 with ``TOP_CONFIG=rse``. Flat setup
moves by 0.06 ps and the branch port by 0.16 ps. The cause of these small moves was not traced.

Congestion
----------

Release 1.1 ends its flow's global route with an overflow of 3,411. On the routed database the router's
global route keeps the markers of that route and adds none, so ``make eco-overflow`` takes the wires off
both databases and routes every net again with the flow's layer adjustments. The region is the box of the
ECO's placed cells with 10 um around it (x 98.8 to 189.4 um, y 0 to 51.6 um):

=============================  ===========  ======
overflow, tracks               release 1.1  ECO 1
=============================  ===========  ======
region around the ECO's cells  1,933        1,912
whole die                      3,692        3,745
=============================  ===========  ======

The region loses 21 tracks of overflow. The whole die gains 53 (1.4%), spread over the strip with both
signs (+27 at x 125 to 150 um, above the region, +28 at x 50 to 100 um, -13 at x 250 to 275 um). The nets
that the ECO taps run beyond the region (the address bits come from the APB slave 37 um away, and the reset
and clock nets span the strip), and a global route from scratch also reorders its rip-up and reroute over
the whole die, so the two effects are not separated here. By this measure the ECO does not add overflow
in its own region, and adds 1.4% over the die. ``make test-eco-overflow`` gives the comparison the two
reports the wrong way round and sees it fail.

Power, IR drop, DRC and LVS
---------------------------

=====================  ==================================================================
check                  ECO 1
=====================  ==================================================================
IR drop                1.06% on VDD, 0.93% on VSS (at most 2%); release 1.1 the same
power at TT            34.75 mW on the workload run; release 1.1 34.72 mW
DRC                    0 router violations; the deck passes on 61 of the die's 304 windows
LVS                    0 opens and 0 shorts of 71,348 nets, every port labelled
equivalence            ``equiv`` against the synthesized patched RTL and ``rtl`` against the
                       patched RTL pass
=====================  ==================================================================

The power and IR figures of release 1.1 in this table come from the sign-off command's ``power`` and
``ir`` checks alone, run on this session's working build of release 1.1. The clean-checkout sign-off of
release 1.1 in the same session (runs/release_1.2.rst) gave 107.2 mW and 1.55% on VDD for a byte-identical
layout, as its release record does. The cause of that difference was not traced, so the ECO's figures are
compared here only with the figures of the working build, and they are not confirmed.

Not checked
-----------

The DRC deck ran on a sample of windows, as at every run of the top. The ECO's placement sits under
existing M2 to M4 wires, and the 46 moved nets above show that the router had to make room.
