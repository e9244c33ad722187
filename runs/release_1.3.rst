Release 1.3
===========

Release 1.3 is a new base of the top with the function of release 1.2, on the same outline, pins and pin
order. Its RTL is release 1.2's with the fail map of ECO 1 folded in and with clock gates in place of the
hold multiplexers of the engine's wide registers, which brings the starting utilization from 55.1% to
51.39%. It adds fixed spare cell groups to the top's layout. The bank is unchanged, and its DEF equals
that of release 1.0.

Area before the change
----------------------

``make area-breakdown`` synthesizes the top with its units kept apart and splits each unit's area by the
kind of cell. The column "hold mux" counts the cell that drives a flop's D pin and reads the flop's own
output (directly or through one inverter), which is the multiplexer that keeps an enabled register's
value, and "held" the flops that have one. The top's own synthesis is flat, so its figures differ by a
few percent. The run below is of release 1.2's RTL (the sources of commit 2b84181):

::

   unit                 flops   hold mux  buf/inv   other    total   flops   held
   u_fill_orders        392.2    128.0     78.3    655.0   1253.5    1345   1076
   u_fill_output        516.4    217.3     74.7    273.4   1081.9    1770   1725
   u_frontend           299.5     65.2     70.5    322.6    757.8    1027    548
   u_l2_port           1167.9    456.7    142.3    263.3   2030.2    4005   3667
   u_spill_input        514.4    174.6     48.6    513.8   1251.3    1764   1236
   u_spill_orders       106.1     29.3     23.9    169.8    329.1     364    206
   u_store_control      564.5     29.7     96.9    901.7   1592.8    1935    232
   others               132.4     32.0     26.7     92.4    283.7     454    264
   top                 3693.4   1132.9    561.9   3192.2   8580.3   12664   8954

   flat synthesis of the top: 8,602.4 um2, of which 1,142.5 um2 hold multiplexers of 8,768 flops

The target asks for 14,656.8 um2 of synthesized cells and macros over the core of 28,186.2 um2 (52.0%).
The banks (8 x 90.6 um2) and macros (6,205.2 um2) are fixed, which leaves 7,726.8 um2 for the top against
8,602.4 um2, a cut of 876 um2. The flops are 43% of the top, and 1,143 um2 of its logic does nothing but hold
the value of an enabled register, because the library has no flip-flop with an enable. Four units hold
most of it: the L2 port (457 um2, its request queue, read tracking and fill buffer), the fill output
(217 um2), the spill input (175 um2) and the fill orders (128 um2). Clock gates per register group remove
those multiplexers for the area of one gate (0.26 um2) per group.

Changes and gains
-----------------

Each group below loads on a clock gate (``rse_clock_gate``, test enable ``scan_en``) whose enable is the
group's old load condition. The specification, section Clocks, lists the groups and their enables. The
gains are by unit, from ``make area-breakdown`` before and after; the other units moved by less than
1% between runs.

============================================================  ===========  ==========  =========
change (commit)                                               unit before  unit after  gain, um2
============================================================  ===========  ==========  =========
L2 port: request queue, read tracking, fill buffer (3ba8309)  2,030.2      1,550.6     479.6
fill output: queue entries (c8f4944)                          1,081.9      907.4       174.5
fill orders: order entries, group register (3938cda)          1,253.5      1,138.6     114.9
front end: checkpoint tops, stack state (3938cda)             757.8        699.1       58.7
spill input: buffer entries and tags (8572da0)                1,251.3      1,098.4     152.9
all units                                                     8,580.3      7,573.4     1,006.9
the top's own synthesis, flat                                 8,602.4      7,554.0     1,048.4
============================================================  ===========  ==========  =========

The gates hold 24.9 um2 (95 gates in the synthesized netlist), and the hold multiplexers fall from 1,142.5
to 212.6 um2. The rest of the gain is buffers of the enables, whose fan-out to every bit of a group is gone.
Left ungated: the port registers (``l2_req_*``, the fill output pair, the spill input capture), whose clock
skew the specification bounds, the spill orders (enables from the end of the lane match, too late for a
gate), the fill orders' window and the small registers.

Release 1.3 is proved equal to release 1.2 by ``make release-equivalence`` (runs/release_1.3_equivalence.rst).

Utilization
-----------

=====================================================  ===========  ===========
figure (``make targets``, floorplan check)             release 1.2  release 1.3
=====================================================  ===========  ===========
synthesized top, um2                                   8,602.4      7,554.0
starting utilization, synthesized cells and macros     55.1%        51.39%
the same with the spare cells                          none         51.73%
flat utilization at the first placement                not read     58.1%
synthesized cells of the top                           57,258       48,801
=====================================================  ===========  ===========

Release 1.2's starting figure is that of its own RTL synthesized; the 54.8% of its records is release
1.1's netlist. The bound of the floorplan check is now at most 52.0%, and ``make
test-starting-utilization`` shows that a netlist at 52.50% fails.

Spare cells
-----------

80 groups of 12 cells, 960 cells and 96.8 um2, stand ``FIXED`` over the top's standard-cell area, 1.14% of
the floorplanned cells. The integration notes, section Spare cells, give the mix and the hand-off file
(``build/handoff/rse/rse_spare_cells.txt``).

Clock tree with the gates
-------------------------

The first layout with gates (``final_2``, at eacb1b0) clocked the registers behind a gate up to 350 ps
after the free registers, and hold repair took 22,628 buffers. Gate taps of their own, a copy of a gate in
each region that its registers reach (37 copies), and a tap balance that measures through the gates
(0f699f3) brought every tap to within 83 ps before padding and 17 ps after it:

::

   clock trunk: 37 copies of clock gates, one for each further region that a gate's registers reach
   clock trunk: tap means at slow: west_end_registers 345.0, west_end_gates 375.7, ... column_registers
   313.4, column_gates 384.9, ... banks_4_7_banks 377.7, banks_4_7_north_gates 386.2, ... target 386.2 ps

Hold repair then inserted 4,403 buffers after the tree and 2,199 after global routing.

Congestion
----------

The global route of the top ends with an overflow of 3,435 tracks, against 3,411 for release 1.2 (its
clean-checkout build) and the specification's 959 of release 1.0. The target is missed. The maps below are
``make congestion-map`` of each build's first global route:

Release 1.2::

    75.0 |                                                                            |
    72.0 |                         .#=@%.   :.   . : . .      . .                     |
    69.0 |                         .#:@%.   .      . .                                |
    66.0 |                        :.@=@%    .      . .          .                     |
    63.0 |                        ::@-@@.   .                   :                     |
    60.0 |                        ..@:@%           .            .                     |
    57.0 |                          .:-=                                              |
    54.0 |                           ..:                                              |
    51.0 |                            :-                                              |
    48.0 |                        . ..::                                              |
    45.0 |                           .:-                                              |
    42.0 |                           .:-                                              |
    39.0 |                          ..-:                                              |
    36.0 |                          ..-:                                              |
    33.0 |                           .:-                                              |
    30.0 |                           :--                                              |
    27.0 |                        . . .:                                              |
    24.0 |                           ::-                                              |
    21.0 |                           +:-                                              |
    18.0 |                           :+=                                              |
    15.0 |                          .:-:                                              |
    12.0 |         - :..   ..   . . +@@*                        .                     |
     9.0 |         % #.+ . =    = - #@@#                    .   :                     |
     6.0 |         + +.-   :.   - . *@@+                        :                     |
     3.0 |         # *.= . -    : : %@@*           .            :                     |
     0.0 |         + =-=   =.   : - %@@*           .       ..   :                     |
         0                   1                   2                   3               
   overflow by 25 um of x: 125-150: 2801, 100-125: 113, others 497

Release 1.3::

    75.0 |                                                                            |
    72.0 |               . . : :#-@+@+@@  . .  : :   .   .  .                         |
    69.0 |             .   . : :*-@-@-@@    .  . :   .                                |
    66.0 |             .   . : :#=@=@=@@    .    .                                    |
    63.0 |                 . : :*-@:@-@@    .  .                                      |
    60.0 |               .   . .*-#:@:@@         .              .                     |
    57.0 |                        . . -+         .                                    |
    54.0 |                     .. .   .-                                              |
    51.0 |                           .--                                              |
    48.0 |                      . . . -:       .                                      |
    45.0 |                        .  .:=                                              |
    42.0 |                        .   ::                                              |
    39.0 |                        . . ::                                              |
    36.0 |                        . ..:-                                              |
    33.0 |                        .  ..:       .                                      |
    30.0 |                            ::       .                                      |
    27.0 |                        . . ..       .                                      |
    24.0 |                             :       .                                      |
    21.0 |                        .   .:       .                                      |
    18.0 |                            .:       :                                      |
    15.0 |                        . ...:.      :     . .                              |
    12.0 |                      ..-.*.#*       : .                                    |
     9.0 |                      -:*-@:@#.      :..     .    .                         |
     6.0 |                      ..+:@:@=.      : .                                    |
     3.0 |                      . +:@.@*.      -     .                                |
     0.0 |                      ..*:@:@@: .    - . . .   .                            |
         0                   1                   2                   3               
   overflow by 25 um of x: 125-150: 2554, 100-125: 681, others 200

In both, 80% of the overflow lies at the column's west mouth, x 125 to 150 um, over the whole height:
above and below bank 3 and over its east end. Every wire between the west end or the bands of banks 0 to
3 and the column crosses the line x = 146.88 um there. In the placed top of release 1.3, 1,637 nets
cross it, against 917 across the column's east mouth (release 1.2: 1,616 and 1,201). Across that line the
horizontal layers offer about 2,430 tracks: M2, M4 and M6 in the two bands of 13.5 um, and M6 alone over
the 48 um of the banks, which block M1 to M5. The platform's adjustment of 25% on every layer and the
cell rails and M6 straps leave about 1,600, fewer than the crossing nets, so the mouth stays full whatever
the cell area. The pins of the working-file port and of the L2 channel also begin at x = 125.3 um, over
bank 3 (see the floorplan picture), so about a fifth of them lead into the bands just west of the mouth
and turn east through it. The pins are frozen with the outline. The clock gates cut the top's area and its enable fan-out, but not the nets that cross.

=====================================================================  ========  =============
run (its change)                                                       overflow  tightest gcell
=====================================================================  ========  =============
release 1.2, clean-checkout build of fea8fad                           3,411     124% at (141.4, 33.1)
``final_2``: gates, spare cells, no gate taps (eacb1b0)                3,931     132% at (141.4, 16.0)
``x1``: as ``final_2`` with a placement density of 0.60                4,532     117% at (141.4, 9.1)
``x2``: gate taps without copies                                       3,331     141% at (141.4, 33.1)
``x3``: gate taps and copies, M6 straps at twice the pitch             3,311     122% at (141.4, 63.8)
``final_3``: gate taps and copies (0f699f3), the release               3,435     119% at (141.4, 43.3)
=====================================================================  ========  =============

A lower density spread the column's cells and made the mouth worse. Halving the M6 straps added 1.5% of
routing resource and moved the total by 124 tracks, within the spread of these runs, at a cost in IR drop
that was not measured, so it was not taken. A designed ``scan_en`` tree was not tried: the test enable
crosses the mouth as a handful of wires. What would move the figure is a floorplan with fewer nets across
one cut, for example the column between banks 1 and 2 and banks 5 and 6, which changes the specification's
floorplan and is left for a later release. Detailed routing ends with no violation.

Sign-off
--------

The layout of the release was built at commit 7216a62 in the working build and again from a clean clone of
the same commit with an empty build folder, and both give the same routed top (DEF sha256
``d183e3afde288649...``) and bank (``1e7bce6695d51f41...``, release 1.0's bank). The clean clone ran
``make signoff`` on 15 cores:

::

   signoff: step layout passed in 619 s
   signoff: step signoff-bank passed in 418 s
   SIGNOFF PASS rse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff: step signoff-top FAILED in 3116 s
   SIGNOFF FAIL rse (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: step scan-shift passed in 3 s
   signoff: step flat-timing passed in 30 s
   signoff: step reset-four-state passed in 1 s
   signoff: step clock-report FAILED in 20 s
   signoff: step targets passed in 6 s
   signoff: step test-targets passed in 4 s
   signoff: step acceptance passed in 145 s
   8 passed, 2 failed

The top failed the command's RTL comparison alone:

::

   ERROR rtl          0 of 1 items passed, 185 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog:
           yosys exited with 1: rtl/rse_pkg.sv:36: ERROR: syntax error, unexpected TOK_ID

Its reader makes each array whose entries load on gates of their own one memory with a write port for each
gate's clock, and Yosys's ``memory_map`` does not map such a memory (``Not mapping memory \a in module \t
(write clock 1 is incompatible with other clocks)`` on a two-entry case). The RTL is legal, and Verilator,
synthesis and the equivalence checker read it. The item is listed in ``signoff/pending`` as a tool item
(commit 5b4aea2). The project's proof of the RTL against the synthesized netlist and the command's ``equiv``
check of that netlist against the routed one (6 of 6 items) stand in.

The clock report stopped in mode ``bist``: the enables of 624 gated registers are constant there
(``mbist_en`` holds the engine), the timer gives their clock pins an infinite arrival, and the script
took their mean. It now leaves such registers out and prints their count (5b4aea2), and both modes pass
in the working build.

The same clone was then brought to commit 5b4aea2, which adds the pending row and the clock report's fix,
and ran ``make signoff`` again. Its layout stages found their inputs unchanged and kept the same DEFs:

::

   signoff: step layout passed in 94 s
   signoff: step signoff-bank passed in 457 s
   SIGNOFF PASS rse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff: step signoff-top passed in 3728 s
   SIGNOFF OPEN rse (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: step scan-shift passed in 6 s
   signoff: step flat-timing passed in 41 s
   signoff: step reset-four-state passed in 0 s
   signoff: step clock-report passed in 30 s
   signoff: step targets passed in 9 s
   signoff: step test-targets passed in 6 s
   signoff: step acceptance passed in 3 s
   signoff: failed steps: none
   10 passed, 0 failed

   clock report: clk: 624 registers behind clock gates that the constants of mode bist hold shut, left out
   clk           1539     387.1     442.5     +43.4      58.8  PASS

The acceptance step of this run found its results current from the first run of the clone, where it ran
in 145 s and passed. The runs of ``runs/signoff.csv`` are those of this run, and equal those of the
working build. ``signoff run --release`` was not run, because it fails on any open item, and the top's
``rtl`` item is open.

Figures of the release build (the sign-off command's report, ``make flat-timing``, ``make clock-report``
and ``make targets``), against release 1.2's clean-checkout run:

==================================================  ==============  ====================
figure                                              release 1.2     release 1.3
==================================================  ==============  ====================
setup at SS, ``func`` and ``bist``                  +30.8 ps        +33.9 ps
setup at SS, ``shift``                                              +4,586 ps
hold, worst (FF)                                    +14.75 ps       +12.98 ps
hold at SS and TT                                                   +38.2 and +22.8 ps
setup at FF and TT                                                  +330 and +236 ps
flat timing, setup at SS                            +21.56 ps       +24.69 ps (``bist``)
flat timing, hold at FF                             +13.35 ps       +13.12 ps
``br_*`` paths at SS                                +125.1 ps       +158.5 ps
port registers from the mean at SS (bound 58.8 ps)  25.2 ps         45.5 ps
power at TT, workload run                           107.24 mW       99.11 mW
IR drop, top VDD and VSS                            1.56%           1.557% and 1.514%
IR drop, top and bank together                                      1.74%
router violations                                   0               0
deck markers in rules that stock blocks break too   53,310          57,469
LVS                                                 pass            pass
cells placed at the top, fill and tap aside         69,735          67,479
standard-cell area of the top                       10,546 um2      10,196 um2
SLVT                                                0%              0%
scan chains                                         1,157 to 1,175  1,158 to 1,159
==================================================  ==============  ====================

Power falls by 8.1 mW: the clock of a gated group runs only in the cycles that load it, and the hold
multiplexers and their enable trees are gone. The command counts each bank at its own run's 9.065 mW.

The deck ran on 61 of the die's 304 windows in both runs. By rule (release 1.2, then 1.3): V5.M6.AUX.2
10,402 and 12,416, V7.M8.AUX.2 18,855 and 19,034, V6.M7.AUX.2 5,892 and 5,980, V4.M5.AUX.2 5,042 and 4,518,
LIG.S.4-5 3,999 and 4,539, M1.S.2 3,972 and 4,518, M4.S.5 2,226 and 2,835, V2.M3.AUX.2 2,208 and 2,129,
M5.S.5 679 and 946, V0.S.1 2 and 145, M4.S.3 17 and 27, M4.S.4 9 and 17, GATE.ACTIVE.S.4 7 and 5, and
LIG.LISD.S.7, a rule that release 1.2's windows did not show, 0 and 360. That the draw took the same
windows in both runs, and which cells the new LIG.LISD.S.7 and V0.S.1 markers lie in, were not checked.
The command does not judge these rules.

The acceptance runs pass: BIST over every macro, a failing cell planted in each of the 18 macros and the
fail map of one and of three macros, and both latencies with the return's highest register in each bank.
``make sweep`` (random seeds 1 to 400, backpressure seeds 1 to 100) passed, 500 of 500, in the working
build, and ``make release-equivalence`` proved the top equal to release 1.2's.

The layout picture at the top of the README is of this build. The hand-off abstract and pin files equal
release 1.2's: ``check_abstract.py`` passed the release's DEF against release 1.2's LEF (outline and 1,296
pins, 1,294 signal pins shape for shape), and the three pin files of the hand-off equal release 1.2's below
their header lines.


Not run or open
---------------

The README, section Open items, lists what is open at this release.
