Top level, where the layout adds cells
======================================

The routed top of commit 5017ce6 (``route_5_top``) held 79,984 cells against 51,931 synthesized, fill and
tap cells aside. Layout had added 28,053 cells, a third more than synthesis, and the earlier outline of
410.4 x 82.08 um had been sized from that placed area. This record counts the added cells by stage, reason
and net class, names the causes, and gives the counts after the fixes.

Each stage's database was read in the router and its instances and nets written out. A cell that a stage
adds is a name that the stage before did not hold, and the name prefix tells the inserting step
(``rebuffer``, ``remap``, ``hold``, ``load_slew``, ``input``, ``output``, ``clkbuf``). Each added repeater was
traced through the other added repeaters to the synthesized net whose driver it serves.

Before the fixes
----------------

======================================  ========  ========  ============
Stage (step)                            Added     Removed   Kept at end
======================================  ========  ========  ============
Floorplan: ties and repair              135       46        95
Placement: port buffers                 1,292     261       954
Placement: timing-driven repair         17,244    294       14,536
Placement: test-control trees           66        0         51
Clock tree                              473       0         473
After the tree: setup repair            3,518     ~2,400    2,684
After the tree: hold repair             726       0         724
After global routing: repair_design     8,817     ~1,440    7,379
After global routing: setup             1,899     ~3,640    1,824
After global routing: hold              610       0         610
Routed repair                           289       0         289
======================================  ========  ========  ============

By reason, about 18,600 of the inserted repeaters came from the router's own crosstalk cures: 9,774 during
timing-driven placement (found by placing again without them) and the 8,817 of the repair after global
routing, which flagged 8,322 nets into or over the banks. The rest of the placement repair, 7,470 cells,
buffered long nets for slew and wire length on estimated wires. Setup added about 3,000 buffers and
rebuilt 2,460 gates, hold 1,611 buffers, the clock tree 473 cells, port buffering 1,292 and ties 95. No
fanout or capacitance repair was reported, and no fanout limit is set.

By net class, the kept repeaters served: other data nets 8,322, enables and selects of the wide registers
7,644, bank buses 6,281 (and about 970 more behind the column's ``bank_data`` registers), cancel and hold
fan-out 2,690, ``scan_en`` and the test controls 1,495 (1,433 on ``scan_en`` alone, 8.2 pins a repeater),
crossbars 1,099, port buffers 954, clock 473, checkpoint-top compares 334, resets 244 and the BIST
broadcast 84.

Causes and fixes
----------------

The crosstalk cures. The router gives every net into or over a hardened block an edge much sharper than any
library limit, as a cure for coupling. No sign-off limit asks for this: the sign-off command's slack and
electrical checks passed on a layout built without the repair after global routing (``outline_2`` in
runs/outline.rst). The cures are turned off for the top by a hook of the router, described in
tools/README.rst.

The wire estimate. Placement priced signal wire at the platform's 32.3 ohm/um and 0.173 fF/um. The routed
parasitics of ``route_5_top`` gave by length:

::

   length (um)  nets   on M6+M7  ohm/um  fF/um
     10-30     17716    20%      36.5    0.205
     30-60      5163    42%      28.9    0.194
     60-100      292    82%      18.9    0.175
    100-1000      45    96%      14.7    0.148

The nets that repair buffers for length and slew are the long ones, and they route on M6 and M7 over the
banks. The top's own wire figure, flow/rse/set_rc.tcl, now prices signal wire at 18.9 ohm/um and
0.175 fF/um. Once global routes exist the estimates follow their layers, so later stages are unaffected.

Not done: a designed ``scan_en`` tree along the strip, which should save about 1,000 repeaters, and register
copies near their loads for ``cancel_candidates``, ``mispredict_ok``, ``top_fe`` and ``bank_data`` (several
hundred, not measured). A smaller hold margin was not tried either.

After the fixes
---------------

``outline_3`` has the same RTL as ``route_5_top`` on the new outline with both fixes, and held 63,260 cells.
``route_6`` adds the branch-port register and sixteen fill orders, which grew synthesis to 57,255 cells:

=====================================  ================  ===============
Stage                                  route_5_top       route_6
=====================================  ================  ===============
synthesized                            51,931            57,255
after the floorplan                    52,020 (+89)      57,335 (+80)
after placement                        70,064 (+18,044)  64,833 (+7,498)
after the clock tree and its repair    72,169 (+2,105)   66,399 (+1,566)
after global routing and its repair    79,695 (+7,526)   68,939 (+2,540)
after the routed repair                79,984 (+289)     69,382 (+443)
added by layout                        28,053 (+54%)     12,127 (+21%)
=====================================  ================  ===============

In ``route_6`` the repair after global routing inserted 258 repeaters for slew, against 8,817. The repeaters
kept by class were: bank buses 717 (was 6,281), ``scan_en`` and the test controls 700 (1,495), enables and
selects 3,925 (7,644), other data nets 3,978 (8,322), cancel and hold fan-out 1,677 (2,690), port buffers
1,171, clock 594 and crossbars 490. Hold repair grew to 2,445 buffers (1,611), and the clock tree to 594
cells, because the smaller outline packs the registers closer.

The class split rests on name rules over the synthesized netlist, so a net that mixes reset, test and
functional terms counts in the first class that matches. The removed counts marked ``~`` are the
synthesized                            gates             that rebuilt cones replaced, taken from the stage difference.
