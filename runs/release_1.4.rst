Release 1.4
===========

Release 1.4 is release 1.3 with four faults repaired that were seen at its ports, and with the repairs of
the faults that a review of those repairs found. Outline, pins, pin order, macros and floorplan are those of
release 1.3. Both levels were laid out again from the new RTL.

Faults and repairs
------------------

Each fault has a case in ``+test=port_faults``, which runs at the end of ``+test=registers``, and each case
failed on the RTL of release 1.3 (commit 2de2642) before its repair. The messages are the first ones that
the cases printed there.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - fault
     - cause and repair
     - case, and its failure on release 1.3
   * - Program order lost once 64 or more orders were placed during one order's life
     - The 7-bit sequence numbers are compared by difference, and the counter ran on through cancelled
       orders. Each checkpoint now saves the counter and a mispredict restores it, so cancelled orders give
       their numbers back and every number that meets another in a compare lies at most 41 below the
       counter (specification, Orders). An emptied spill buffer head and a trimmed beat no longer stand for
       a cancelled order's number (eab4e31).
     - ``program_order_past_64_orders``: ``fill of position 1019 delivered before an older spill of it was
       written``. ``spill_for_room_past_64_orders``: ``fill of position 2147 delivered 016956686ae93bba6,
       expected 0303a2f162119f757``. ``spill_for_room_behind_later_repair``: ``block hangs with no transfer
       at any port for 3069 cycles: TOP 2144 DIRTY 2144 BOTTOM 96 TOP_FE 2028``.
   * - A fast return read delivered the old content of a slot whose fill-buffer write waited in the
       deferred request register
     - ``bottom`` moves when the write is chosen. The deferred request now keeps the ``bottom`` from before
       its write, and a fast read's positions must lie at or above it too (2d6fa58).
     - ``fast_return_behind_fill_write``: ``fill of position 220 delivered 0cfabfd836fbe3a02, expected
       161eace7de0b1845f``.
   * - After L2 responses with no read outstanding, no fill read was issued again
     - Such a response entered the fill buffer with the read-tracking head's information and was counted as
       a returned fill read. It now enters with empty information (13465bf).
     - ``unexpected_responses_leave_no_trace``: ``return to 736 after response 3 with no read: work still
       outstanding after 4000 cycles``.
   * - The APB handshake across a short core reset
     - The APB slave sampled ``core_ready`` as a level, which a 4-cycle reset can slip between ``pclk``
       edges, and the core answered again a request that was high when its reset ended. A core reset flag
       is now held until the APB slave has taken it, the core answers nothing until then, and read data and
       error load only when the core answers (specification, Resets; 8de9c70, 90d583b, 3bf51cf).
     - ``write_across_short_core_reset``: ``HIGH_WATER reads 256 after a write of 256 that ended with
       pslverr, expected 512``, in 5 of 54 placements. ``apb_read_across_short_core_reset`` and the
       APB handshake checks: the held answer changed under the acknowledge in placements 0 to 17.

Review of the repairs
---------------------

A review of the repairs up to 90d583b, recorded in doc/design_review.rst, found three more faults, and 3bf51cf
repairs them. A flipped bit of the saved sequence counter in a checkpoint read hung the block or let a fill
pass an older spill: the counter now has three copies and the restore takes their majority
(``make bench-checkpoint-upset`` fails 4 of 22 runs with one copy and passes all 22). The core reset flag
stayed unknown at power-up in the four-state simulator (``make bench-four-state`` failed all twelve runs at
90d583b and passes now, and continuous integration runs it). ``CORE_STATUS[0]`` read 1 for about two
``pclk`` cycles while a second core reset during the first one's handshake was unseen
(``apb_status_across_second_core_reset`` fails 5 of 48 placements without the wait).

Layout
------

The first layout of the repaired RTL (987316b, RTL of 90d583b) met timing but failed the sign-off command's
``clocks`` check and ``make clock-report``::

   fail port_skew/func/SS/clk: 0.070959 ns (at most 0.0588), u_engine.u_frontend.tops[12][14]$_DFF_P_/CLK
   at 0.3358, mean 0.4067; 1 of 1540 port registers over

The flop ended a scan chain, so it counted as a port register of ``scan_out``, and it sits behind the clock
gate of its checkpoint top. The chains are stitched by location, so which flop ends a chain changes with
every netlist. The stitch now trades a gated chain end for the nearest flop of the same clock that no gate
drives (1ad080a). It moved 11 chain ends at the top and 1 in the bank, and the port registers of the top lie
within 13.9 ps of their mean at SS (``make clock-report``), against 45.5 ps in release 1.3. The bank's DEF
therefore differs from release 1.3's.

Sign-off
--------

``make signoff`` ran in a clean clone of commit 94cda4a (build ``/var/cache/centralia-s24c``)::

   SIGNOFF PASS rse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN rse (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: failed steps: none
   10 passed, 0 failed

The top's only open check is the command's RTL comparison, which still stops in its reader
(``read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2``), as in release 1.3. It stands
in ``signoff/pending`` as a tool item. Its DEF (MD5 c89c2b7ff275f476...) equals that of the working build of
the same commit.

==================================================  ==============  ====================
figure                                              release 1.3     release 1.4
==================================================  ==============  ====================
setup at SS, ``func``                               +33.9 ps        +27.8 ps
hold, worst (FF)                                    +12.98 ps       +3.55 ps
flat timing, setup at SS                            +24.69 ps       +16.15 ps (``func``)
flat timing, hold at FF                             +13.12 ps       +3.76 ps
``br_*`` paths at SS                                +158.5 ps       +138.4 ps
port registers from the mean at SS (bound 58.8 ps)  45.5 ps         15.5 ps (sign-off), 13.9 ps (clock report)
power at TT, workload run                           99.11 mW        99.79 mW
IR drop, top VDD and VSS                            1.557%, 1.514%  1.551%, 1.516%
IR drop, top and bank together                      1.74%           1.749%
router violations                                   0               0
deck markers in rules that stock blocks break too   57,469          55,933
LVS                                                 pass            pass
synthesized cells at the top                        48,791          48,200
cells placed at the top, fill and tap aside         67,479          65,266
standard-cell area of the top                       10,196 um2      10,017 um2
starting utilization (with spare cells)             51.39% (51.73%) 51.26% (51.60%)
global-route overflow (``make congestion-map``)     3,435           2,920
scan chains                                         1,158 to 1,159  1,160 to 1,161
mutants caught, all and control                     26/30, 14/20    26/30, 14/20
lines and branches covered                          98.8%, 97.9%    99.2%, 98.4%
==================================================  ==============  ====================

The worst hold path at FF is ``l2_rsp_data[128]`` to ``u_engine.u_l2_port.response_data[128]``, an input
port path, at +3.55 ps. It is met, with less margin than release 1.3's.

The deck ran on 61 of the die's 304 windows. By rule: V7.M8.AUX.2 18,306, V5.M6.AUX.2 12,091, V6.M7.AUX.2
5,792, V4.M5.AUX.2 5,088, LIG.S.4-5 4,200, M1.S.2 4,194, M4.S.5 2,679, V2.M3.AUX.2 2,227, M5.S.5 853,
LIG.LISD.S.7 328, V0.S.1 129, M4.S.3 15, M4.S.4 13, GATE.S.1 11 and GATE.ACTIVE.S.4 7. The command does not
judge these rules, and which cells the LIG.LISD.S.7 and V0.S.1 markers lie in was not checked.

The project's own steps of the same run passed: scan shift, flat timing, ``make reset-four-state``,
``make clock-report``, ``make targets`` (9 of 9 met) and its fault test, and the acceptance runs. A clean
run of ``make test`` (the continuous-integration steps) passed 8 of 8 steps in 16 minutes, with the random
sweep at 500 of 500, the four-state bench at 12 of 12 and the checkpoint upsets at 22 of 22.

Not run or open
---------------

``make release-equivalence`` is no longer part of the build, because the repairs change the top's function
on purpose. The proof of release 1.3 against release 1.2 runs at commit 2de2642. ``make handoff`` ran as
the first step of ``make signoff``, and the pin files and LEF were not compared with release 1.3's. The
README, section Open items, lists what is open at this release.
