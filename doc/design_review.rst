Centralia-RSE design review
===========================

The plan of Centralia-RSE was reviewed against the requirements before design work began, by working
concrete cases through it and recomputing its budgets. Each finding below has a failing case that was shown
step by step, and the plan was changed to fix it. The Centralia-RSE specification and the Centralia-RSE
interface describe the design as fixed. No requirement was eased.

A second review found six further cases in the fixed plan (S1 to S6), which are fixed in the same way.
The protocol models then found six more (M1 to M5 and P1), listed in the last table.

The column "covered by" names the testbench run that covers each case, by its plusargs as listed in the
testbench's runs, and the case within the run, or the check that covers it. Where no test of its own exists
yet, the row says so. The result is that of the committed testbench on the committed RTL. All twelve runs
pass.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - A branch taken while an alloc's spill is still moving ``top`` saves the old ``top``. After its
       mispredict every later fill is off by the spill's size.
     - high
     - Checkpoints save the front-end state, which every event updates at E1. The store pointers trail it.
     - ``+test=review``, case ``R1_mid_spill_checkpoint``
     - passes
   * - R2
     - A younger branch mispredicts while an older return's fill beats are queued behind a low
       ``wf_fill_ready``. An epoch compare kills them, and the working file waits forever.
     - high
     - Every order, lane and L2 read carries its event's tag. A mispredict cancels only work at or after
       the mispredicted tag, by age from the oldest live tag.
     - ``+test=review``, case ``R2_older_fill_survives``
     - passes
   * - R3
     - A call's spill is held by the checkpoint of the callee's first branch, which can't retire before
       the call completes. Deadlock.
     - high
     - A spill is held only by checkpoints older than the spilling event.
     - ``+test=review``, case ``R3_spill_not_held_by_successors``
     - passes
   * - R4
     - A spill beat held at the port by ``wf_spill_ready`` low can't be cancelled and is written later
       over protected registers. A fill beat held by ``wf_fill_ready`` low escapes the cancel.
     - high
     - Both working-file channels carry a lane mask and a tag for each lane. Both sides discard lanes at
       the mispredict edge, and valid may fall on an emptied beat.
     - ``+test=review``, case ``R4_held_beats_cancelled``
     - passes
   * - R5
     - A fill-buffer entry reserved from read issue to store write gives 0.8 beats a cycle at best and 0.29
       with a 10-cycle L2.
     - high
     - The response direction uses credits too, one for each fill-buffer entry, and a credit returns when
       its entry goes into the store. The loop is four cycles, and up to 16 reads may be outstanding.
     - ``+test=workload`` (figure ``l2_read_beats_per_cycle``) and ``+test=backpressure``. No review case
       of its own.
     - both runs pass, figure in the README
   * - R6
     - A background fill enters the group that background spill stopped in and reads its collection slot
       from L2 before it is written. NaT bits set at spill come back clear.
     - high
     - A fill entering the group being spilled takes the spill's copy of the collection word.
     - ``+test=review``, case ``R6_collection_word_of_spilled_group``
     - passes
   * - R7
     - Two different ``bof`` values fit one saved ``top``, ``sof`` and ``sol``. After a mispredict the
       next return fills too many or too few registers.
     - high
     - The checkpoint entry holds ``bof`` (as an offset above ``top_fe``) as well as ``top_fe`` and the
       frame marker. The address of ``top_fe`` is derived from the position.
     - No case of its own yet. ``R1_mid_spill_checkpoint`` in ``+test=review`` checks a return after a
       mispredict.
     - passes (indirectly)
   * - R8
     - Returns of six locals each fill in beats of four and two, three registers a cycle.
     - medium
     - Fill beats pack the registers of consecutive returns, with a tag for each lane.
     - ``+test=workload`` (figure ``wf_fill_regs_per_cycle``, returns of 2 to 12 registers). No review
       case of its own.
     - passes, 4.000 registers a cycle with sixteen fill orders (3.978 with eight orders of both kinds)
   * - R9
     - Registers filled back to the working file, changed and spilled again lie below a stale ``dirty``.
       They count as clean, are dropped when the store is full, and the changes are lost.
     - high
     - ``dirty`` and ``bottom`` are clamped to at most ``top`` whenever ``top`` moves down.
     - ``+test=review``, case ``R9_dirty_clamp_with_store_full``
     - passes
   * - R10
     - The L2 sends its initial credits as pulses while the block's reset synchronizer still holds it in
       reset. Credits are lost, and background spill never starts. A branch event in the same window is
       lost too.
     - high
     - Credit counters start from parameters with no pulses. ``rse_ready`` tells the partners when the
       block accepts transfers.
     - ``+test=review``, case ``R10_ready_and_credits``, and ``+test=core_reset``
     - both pass
   * - R11
     - ``WF_SIZE`` changing from 192 to 191 crosses bit by bit and can read anything from 128 to 255 for a
       cycle. An APB reset alone returns setup values to defaults under a running engine. A write during a
       core reset is lost silently.
     - medium
     - Setup registers live in the core domain, reset by ``rst_n`` only, written through a handshake with
       held data. Accesses during a core reset end with ``apb_pslverr``. An APB reset aborts only the
       access in progress.
     - ``+test=review``, case ``R11_setup_values_cross_whole``, and ``+test=apb_reset``
     - both pass
   * - R12
     - With the store full at a branch, wrong-path returns let background fill overwrite slots of the
       highest positions. After the mispredict the store claims more than 2,048 registers. Returns that
       span 4,064 positions also overflow a 12-bit compare.
     - medium
     - A background fill to ``q`` is held while a live checkpoint's ``top_fe`` is above ``q + 2048``.
       Positions are 16-bit counters, and live checkpoint tops are kept in flops.
     - ``+test=review``, case ``R12_background_fill_held_by_checkpoint``
     - passes, checked through the data only
   * - R13
     - The planned 345 x 69 um outline gives 48.3% utilization, not 52%. The sign-off figure counts each
       bank as a whole block, so a check against 52% at either level fails or proves nothing.
     - medium
     - The 52% is computed over all levels by a script of the project, from the synthesized cells of both
       levels and the 18 macros, and the per-level figures are expected values. The outline derived by
       that rule at RTL freeze is 375.516 x 75.06 um. An earlier outline applied the rule to the area
       after placement repair (410.4 x 82.08 um), which was 43.5% of the synthesized design.
     - ``check_floorplan`` on the placed top (starting utilization within 3 points of 52%, the placed flat
       figure reported), and the sign-off goal ``die_area_um2`` of at most 28,187 um2
     - passes: 52.0% (see the run record runs/cells_by_stage.rst)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - S1
     - A spill lane of a tag that has retired still waits at the port. Once the tag numbers wrap it looks
       like the youngest work, and a mispredict cancels it although it is committed.
     - high
     - Committed work is older than every live tag. Each lane of both working-file channels carries a
       commit bit.
     - ``+test=review2 +seed=4``, case ``retired_work_older_than_live_tags``
     - passes
   * - S2
     - ``dirty`` moves back into a group whose collection word is already in memory. The re-spilled beat
       writes the collection slot with only the NaT bits the engine still holds, and those of the registers
       below ``dirty`` are lost.
     - high
     - The spill copy of the collection word is reloaded from the fill copy or from memory before any more
       of the group is written.
     - ``+test=review2 +seed=4``, case ``nat_kept_when_dirty_moves_back``
     - passes
   * - S3
     - A background fill read is outstanding when a spill fills the store and writes a newer register into
       the same slot. The late response overwrites it.
     - high
     - A spill that needs a slot of an outstanding background fill cancels all outstanding background-fill
       reads and keeps ``bottom`` above them.
     - ``+test=review2 +seed=4``, case ``background_fill_in_flight_overtaken``
     - passes
   * - S4
     - A mispredicted call cancels only younger work, and its spill still reaches the store, or a
       mispredicted return still delivers its fill.
     - high
     - A mispredict of ``T`` cancels work stamped ``T`` as well as younger work, on both sides of the
       working-file port.
     - ``+test=review2 +seed=4``, case ``mispredict_cancels_own_transfer``
     - passes
   * - S5
     - A wrong-path spill has already been written when its branch mispredicts. The front-end state is
       restored, but ``top`` keeps the wrong-path value.
     - high
     - Once older work is done, ``top`` is set to the restored ``top_fe``. The working file keeps spilled
       registers recoverable until the spilling tag retires.
     - ``+test=review2 +seed=4``, case ``mispredict_after_wrong_path_transfers``
     - passes
   * - S6
     - A frame marker after a branch writes the branch's checkpoint entry with the state after the branch.
       A mispredict of that branch then restores the wrong frame.
     - high
     - A frame marker carries the newest branch's tag for cancellation only and writes no checkpoint.
     - ``+test=review2 +seed=4``, case ``frame_marker_tag_and_no_checkpoint``
     - passes

Protocol models
---------------

The Murphi models of the ordering and replay rules found these cases in the fixed rules. Each fix below
now stands in the Centralia-RSE interface, and the Centralia-RSE specification, section Protocol models,
says how the engine meets it. Each case is also a directed case of ``+test=review2 +seed=4``.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - M1
     - A return orders a position filled, and the next call spills it again. The working file presents
       the spill lane before the fill of that position has reached it, so it sends a register that it does
       not hold.
     - high
     - The working file presents a spill register only after every earlier fill of its position has
       delivered it.
     - ``+test=review2 +seed=4``, case ``spill_waits_for_earlier_fill``, and the message model in
       ``make model``
     - passes
   * - M2
     - A call with a reused tag completes its spill, and a mispredict of an older tag cancels it. No order
       is left that shows ``top`` moved, so ``top`` stays above the restored ``top_fe``.
     - high
     - Once no older order is left, ``top`` is set to the restored ``top_fe``.
     - ``+test=review2 +seed=4``, case ``top_repaired_after_cancelled_spill``, and the message model in
       ``make model``
     - passes
   * - M3
     - A fill read is outstanding when a top repair lowers ``top`` below ``bottom``. The late response
       lands below a gap, on a register that the working file holds again.
     - high
     - When ``top`` moves below ``bottom``, every outstanding fill read is cancelled.
     - ``+test=review2 +seed=4``, case ``late_fill_responses_dropped``, and the message model in
       ``make model``
     - passes
   * - M4
     - The fill keeps its copy of a collection word while a register of the group returns, changes its NaT
       bit, is spilled, dropped from the full store and filled again with the old NaT bit.
     - high
     - A fill takes the collection word again after ``dirty`` moves down.
     - ``+test=review2 +seed=4``, case ``nat_follows_refilled_group``, and the message model in ``make model``
     - passes
   * - M5
     - Returns take a position from L2 into the slot of a position that an older return's checkpoint still
       exposes. Its mispredict leaves more positions than slots. At full size this needs a return with the
       store full and 17 or more returns of 127 registers before it retires.
     - high
     - A demand read of ``q`` waits while a live checkpoint older than the return holds a ``top_fe`` above
       ``q + 2048``.
     - ``+test=review2 +seed=4``, case ``demand_fill_held_by_older_checkpoint``, and a larger run of the
       message model outside ``make model``
     - passes
   * - P1
     - A wrong-path fill beat enters the output register at the edge of a mispredict and transfers one edge
       later, after the working file has discarded its lanes.
     - high
     - The fill port's mask, valid and commit bits pass one gate after their register, which applies the
       registered mispredict and retire. The working file does the same on its spill beat.
     - ``+test=review2 +seed=4``, case ``fill_lane_gated_at_port``, and the pipeline model in ``make model``
     - passes

Review of the branch port register, sixteen fill orders and the outline
------------------------------------------------------------------------

Three later changes went through the same kind of review: the register stage at the branch/frame pins,
sixteen fill orders kept apart from eight spill orders, and the floorplan on the outline at RTL freeze. The
review was given the requirements and the changed specification and interface. It ran the twelve listed
runs, random seeds 401 to 900, random seeds 1 to 250 and backpressure seeds 1 to 100 with mispredicts in
back-to-back cycles (which the random front end never presents), and directed runs of its own in a copy of
the testbench. It found these cases:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - result
   * - N1
     - A call with tag 12 spills, and branch 11 mispredicts two cycles later while the working file's beat
       of that call crosses the port. The beat enters the spill buffer before the cancel is decoded, the
       emptied entry counts as spill work for a cycle, and a return presented two cycles after the
       mispredict takes the slow path: first beat after 10 cycles. Before the branch port register it
       took 9.
     - medium
     - Fixed after release 1.0. The spill buffer counts only entries that still hold lanes as spill work,
       so the emptied entry no longer sends the return down the slow path.
     - ``+test=review2 +seed=4``, cases ``return_two_cycles_after_cancelled_spill`` (the review's own run)
       and ``return_after_cancelled_spill_beat``; ``return_after_spill`` of ``+test=latency`` for an entry
       that must still count
     - 6 cycles
   * - N2
     - ``top_fe`` is 245 (``4k+1``) and a return fills 239 to 244. Its first beat at ``c+6`` holds one
       register, and the first four are complete at ``c+9``.
     - medium, high if the requirement's "first four registers" is read literally
     - Fixed after release 1.0. A fill beat holds four consecutive positions from where the fill stream
       stands, and the fast read takes the four positions below ``top_fe``, so the first four registers
       cross at ``c+6`` at every alignment. The return latency is measured to the first four registers.
     - ``+test=latency`` and ``+test=workload``, case ``return_inside_group`` and the sweep over banks and
       places in a group
     - first four registers at 6
   * - N3
     - The outline and its 52% were not derived again after the sixteen-order fill queue grew synthesis by
       about 9%.
     - medium
     - The outline stays at the figure of RTL freeze, and the floorplan check measures the starting
       utilization of the current RTL, 54.4% at release 1.0 and 54.8% at release 1.1, within 3 points of 52%. The run records runs/outline.rst and
       runs/cells_by_stage.rst give the figures.
     - ``check_floorplan`` in ``make targets``
     - passes, 54.8%
   * - N4
     - The specification derived again only the E4 to E5 wire. The E1 to E2 broadcast to bank 7 grows from
       about 300 to 340 um, which by the estimate takes about 95 ps against its 85 ps margin.
     - medium
     - Timing margins gives the new wires and points to the routed top, which meets setup in every mode.
     - sign-off ``slack`` and ``make flat-timing`` on ``route_6``
     - passes
   * - N5
     - The centre third of a long edge runs from 125.2 to 250.3 um, and the column from 146.88 to 271.728 um,
       so about a sixth of the port pins sit above and below bank 3.
     - low
     - The specification and the integration notes say so. The pins keep to the centre third that the plan
       fixes.
     - ``check_floorplan`` (pin sides), ``make check-pin-order``
     - passes
   * - N6
     - After a written wrong-path spill is cancelled, ``TOP`` (the store's ``top``) returns at edge ``c+6``,
       a cycle later than before.
     - low
     - None. The requirement's stack top is ``top_fe``, restored at ``c+4``. The store's ``top`` follows
       once older work is done, as Known limits states.
     - ``+test=latency`` (restored state in use), and ``+test=review2 +seed=4``, case
       ``top_follows_restore_after_cancelled_spill`` (``TOP`` at ``c+5`` and ``c+6``)
     - passes, restored state in use after 4, ``TOP`` at ``c+6``
   * - N7
     - The integration notes told the working file to gate its spill beat as the block gates its fill
       beat, which is cycle ``c+2``. The interface requires cycle ``c+1``.
     - low
     - The notes name cycle ``c+1``.
     - none, documentation
     - fixed
   * - N8
     - The integration notes, review row R8, the specification and the README held figures from before the
       changes (38 M9 strap pairs, 3.978 registers a cycle, the old outline).
     - low
     - Updated from the sign-off of ``route_6``.
     - none, documentation
     - fixed
   * - N9
     - The specification said that the branch port register delays every input alike, which is not true
       of the spill channel.
     - low
     - The protocol models' limits say which inputs it delays and that the pipeline model was not run
       again with it.
     - none, documentation
     - fixed

The review found sound: the discard gate of the fill port on every path (shown beat, output pair, output
queue, arrivals, read stages, group register and window) for a mispredict in cycle ``c``; retire and commit
bits at ``c+2`` there and in the spill buffer; events at ``c`` and ``c+1`` dropped and an event at ``c+2``
seeing the state restored at ``c+4``; two mispredicts in back-to-back cycles; the sixteen-order queue's
cancel count, tail pull-back, iterator restart, window refill and 7-bit sequence numbers (at most 28 orders
and beats in flight, under 64); protocol error 2 at exactly 8 spill or 16 fill orders; the demand-read bound
of 1,016; the outline arithmetic (375.516 = 6,954 x 0.054 um, 75.06 = 278 x 0.27 um, bands of 13.5 um,
column of 289 x 0.432 um); pin pitches (0.216 um on the north edge, every ninth M5 track); about 1,560
east-west tracks past bank 3; the IR split (14 mV and 7 mV at 0.70 V); the clock trunk's hub at 172.6 um
with branches of 151 um; and the BIST schedule (5,445 cycles against 6,500). It did not decide the IR drop
on the new outline or its routed timing, which the sign-off of ``route_6`` measures.

Review of the fill beats of four consecutive positions
------------------------------------------------------

The next change made a fill beat carry the four positions below the point that the fill stream has
reached, each in the lane of its low two bits, so that a return's first four registers cross the fill port
at ``c+6`` whatever the alignment of ``top_fe``. It also changed the fast return read, the lane search of
the fill orders, the read crossbar and the spill buffer's count of spill work. The review was given the
requirements, the changed interface and specification, and the RTL. It ran the twelve listed runs,
``make sweep`` (random seeds 1 to 400 and backpressure seeds 1 to 100, all passing) and the sign-off
command's bench, coverage and mutants checks at both levels, and it added directed cases to the second
review run. With the failing cases in place, only the bench check judged anything. ``+test=review3`` runs
the cases alone, in about 0.6 s, and the cycles in the table are those of that run. The failing cases B1
and B2 were also run on the RTL and testbench from before the change. The change resolves N1 and N2 above,
which ``return_after_cancelled_spill_beat`` and the latency run's ``return_inside_group`` now cover, at 6
cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - result
   * - B1
     - Background fill is off, and the full store leaves ``bottom`` at 104. A return of 2 registers from
       ``top_fe`` 107 (presented in cycle 2233, first beat in 2242 on lanes 1 and 2) and a return of 1
       register from ``top_fe`` 105 (cycle 2256, beat in 2265 on lane 0) take 9 cycles, although each frame is
       in the store and nothing else is in flight. The fast read is kept only when ``top_fe - 4`` lies at or
       above ``bottom``, whatever the return's size (``fast_ok`` in ``rse_store_control``), so these returns
       take the order queue. The RTL before the change took 6 cycles for both, because it compared ``bottom``
       with the group base 104.
     - medium
     - Fixed. The fast read judges each of the four positions below ``top_fe`` against ``bottom`` at E0, and
       the return's size picks the judgement in E1, so only the positions that the return fills count.
       The specification's Store access gives the rule.
     - ``+test=review2 +seed=4``, case ``return_near_bottom``
     - passes, 6 cycles
   * - B2
     - A return of 13 registers (375 to 387, tag 4) in cycle 4512, a branch (tag 5) in 4513, its mispredict in
       4514 (``c``), and a return of 3 registers (372 to 374, tag 5 again) in ``c+2``. That return is in E1 at
       ``c+4``, the cycle of the restore, while the older return's last beat (375 alone) is formed. The
       open-beat test of ``rse_fill_orders`` (``open_group``) sees no pending repair, because
       ``rse_store_control`` sets ``repair_pending`` only at edge ``c+5``, so the return extends the beat. The
       beat shown in cycle 4524 carries 375 on lane 3 with tag 4 and 374, 373 and 372 on lanes 2, 1 and 0 with
       tag 5, against the rule that fills on both sides of a mispredict never share a beat. The repair then
       applies once that beat is read and lifts ``TOP`` to 375 against ``TOP_FE`` 372, until the next spill.
       Over 8 frame sizes and 2 branch distances, 4 of 16 passes share a beat and 2 of them leave ``TOP``
       wrong. The RTL before the change shows the same at other sizes. The reference model does not check the
       rule, so random runs see the fault only through ``TOP`` when they stop.
     - medium
     - Fixed. A return in E1 in the cycle that records a restore never extends an open beat. The reference
       model now also fails any fill beat that carries positions from both sides of a mispredict, so that
       random runs judge the rule.
     - ``+test=review2 +seed=4``, case ``return_joins_beat_at_restore``; the reference model's beat check in
       every run
     - passes
   * - B3
     - From a quiet block, a return of 1, 2 or 3 registers and, in the next cycle, a return of 3, 2 or 1
       registers that continues it. The first return takes the fast read, whose lanes are fixed in E1 from its
       own size (``fast_lanes``) while the second return is still in E0. The two go out in two beats (cycles
       6177 and 6181 for 151 and for 150 to 148), where the interface says that orders whose positions
       continue share a beat and gives no reason for the short one. A stream of returns still moves 4
       registers a cycle, because only its first return can take the fast read.
     - low
     - Fixed in the block. A fast beat of three registers or fewer stays open for one cycle, and a return
       in the next cycle whose positions continue it adds its lanes to that beat, from banks that the fast
       read has already read. The specification's Store access describes it.
     - ``+test=review2 +seed=4``, case ``fast_beat_before_continuing_return``
     - passes, one beat
   * - B4
     - The README's table of targets and its open items still give the return latency to the first fill beat,
       N1 at 10 cycles and N2 at ``c+9``. The testbench notes still define ``return_latency_cycles`` by the
       first fill beat and ``+test=latency_banks`` by the first fill group. The rows N1 and N2 above still
       point to Known limits, which no longer lists them.
     - low
     - Fixed. These documents follow the change.
     - none, documentation
     - fixed

With B1 to B3 fixed, every case of the section passes, and the second review run passes again, so nothing
of this review stands in the pending list. To bring the starting utilization back within 3 points of 52%,
the fixed RTL then dropped the checkpoint field ``top_fe - 4``: the fast read takes the row below that of
``top_fe - 1`` by an 8-bit decrement, and ``top_fe - 4`` for its later stages by a subtraction into a
register. ``return_after_restore_every_lane`` covers the restore path on that RTL as well, and passes. The review's sweep was not repeated by the review on the
fixed RTL. ``make sweep`` on it is part of the record of release 1.1.

The review found sound: the position of each lane, ``s-1 - ((s-1-i) mod 4)``, in the lane search, the fast
read and the read crossbar, and the rows of both crossbars across the end of the circular store; the two
checkpoint fields of the reviewed RTL (72 of the 90 bits), with a return two cycles after a mispredict taking 6 cycles with its
top register in each of the eight banks and 1 to 5 registers, after a wrong-path return or call
(``return_after_restore_every_lane``); the size from ``sol - offset``; fast reads that reach below position
0 with ``bottom`` at 0 (``returns_near_position_zero``); the count of spill work, with a return two cycles
after a mispredict whose spill beat crossed 0 to 3 cycles before it taking 6 cycles
(``return_after_cancelled_spill_beat``), and a beat that keeps an older call's lanes beside cancelled ones
still holding back the return that fills them (``older_lanes_beside_cancelled_lanes``); the slot in
``PARITY_INFO`` and the NaT bit of a poisoned register at each of the four low-bit values and at 0, 1, 2, 3
and 5 positions below the top register (``parity_slot_of_fill_lane``); streams of returns of 1 to 7
registers, which move 1, 2, 3 and then 4 registers a cycle across the end of the store
(``return_streams_of_one_size``); commit bits when the return's own tag retires 0 to 6 cycles after it
(``retire_during_fast_read``); and a beat shared by two returns whose younger lanes a mispredict cancels
while the beat waits at each stage (``shared_beat_cancelled``). These cases pass in ``+test=review2
+seed=4``. By reading, the review found an entry of the spill buffer counted as spill work from the cycle
after its beat enters the input register until the cycle after its write, which covers every beat with
lanes, and an emptied entry moves neither ``top`` nor any order. The demand fill's first position, the cut
of a beat at ``bottom``, and background reads with the collection-word insert, which keep the slot order,
were also checked by reading. The review did not place the change, so the timing of the size path in E1
and of the lane search's subtractions is unchecked.

Review of ECO 1, the BIST fail map
----------------------------------

ECO 1 went through a review of its own, which had no part in the change. It read the RTL patch, the ECO
script and the testbench patch at commit 21c29a6, with the BIST registers of the Centralia-RSE interface
and the Memory BIST section of the specification, and worked the cases below through them. It ran the
twelve listed runs and the acceptance runs on the patched copy, the ``+test=bist +sram_fault`` run in the
four-state simulator, three mutants of the map (a start that clears the map during a run, a set that wins
over the reset, a map that collects only while operations issue), and the ECO's cell edits and scan
stitching on a copy of the routed top of release 1.1, which the equivalence checker proved equal to the
synthesized patched RTL. It also proved by k-induction, in its own copy, that ``BIST_STATUS[2]`` equals the
map being not 0 in every cycle; that proof is not kept in the project. It did not place, route or time the
ECO, and it did not run the scan shift or sign-off.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - case
     - severity
     - finding and fix
     - covered by
   * - Core reset of one cycle in the cycle of a fail
     - test weakness
     - The RTL and the ECO let the reset win, but ``fail_map_core_reset_at_fail`` held the reset for four
       cycles, whose second edge clears whatever a wrong priority leaves at the first. A set that wins
       over the reset passed the whole run. Two cases with a one-cycle reset were added, and the macro
       checks now hold ``BIST_STATUS[2]`` to the map in every cycle.
     - ``fail_map_short_reset_at_fail``, ``fail_map_short_reset_in_run`` and the per-cycle check, in
       ``+test=bist +sram_fault`` where the macro checks are bound (``make eco-bench``)
   * - Start written during a run
     - none
     - The start is ignored while busy, so the map, ``BIST_FAIL`` and the run are untouched.
     - ``fail_map_three_groups``; in the sign-off bench, the early read of the fourth run
   * - Fail in the last compare of a group and of the run
     - none
     - The run stays busy through the drain, so the last result is taken.
     - ``fail_map_last_compares``; in the sign-off bench, the register-file model's cell of
       ``+regfile_fault``
   * - Read of 0x03C in the cycle that the map changes
     - none
     - ``reg_rdata`` loads the map of one cycle and holds it through the crossing. Found by reading, since
       an APB read cannot be aligned to one core edge in the testbench.
     - the paired reads of every fail-map case
   * - Reads and writes of 0x03C and its neighbours
     - none
     - All ten word-address bits are decoded, a write completes without ``apb_pslverr`` and changes
       nothing, and 0x07C still errors.
     - ``+test=registers``
   * - ECO cells against the RTL
     - none
     - Proved equal to the synthesized patched RTL, the reset copy traced by hand as the complement of the
       core reset.
     - sign-off ``equiv`` and ``rtl`` of the ECO database
   * - Scan stitching
     - none
     - Chain 10 takes the 18 flops ahead of ``u_bist.result[17]`` with its inversion kept, 1,175 flops
       against 1,157 and 1,158.
     - ``make scan-shift`` on the ECO database
   * - ``BIST_FAIL[4:0]``, several failing macros
     - document fault
     - The interface said that the lowest number is kept where macros fail at the same address. The
       first failure is the first in time, so a stuck-at-1 cell in macro 3 and a stuck-at-0 cell in macro 2
       at one address give macro 3. The interface now says that the lowest number is kept among macros
       that fail in the same cycle.
     - shown in the review's own run, no case in the bench
   * - Register table, 0x03C, and ``BIST_STATUS[2]``
     - document weakness
     - The table said "failed in the last run", and the rule of ``BIST_STATUS[2]`` did not say that two
       separate reads during a run sample different cycles. Both are now stated.
     - not applicable
   * - Integration notes, Scan, and the specification's Memory BIST
     - document weakness
     - The chain lengths were those of release 1.0, and the map flop was said to be fed through one gate
       where the ECO builds two. Both are corrected.
     - not applicable

Review of the held route of ECO 1
---------------------------------

The ECO was later changed to route its nets with every other net held as special wiring, and to place its
cells where their M2 shapes and pins stay clear of the held wires. A review with no part in that change
read the script's new slot test and held route at commit 9de7123 and the result of a run of it: the DEF
against release 1.1's, the router's log and small database queries on copies. It ran no DRC or sign-off.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - case
     - severity
     - finding and fix
     - covered by
   * - A new wire beside a held clock net
     - medium
     - Special wiring carries no non-default rule, so the router kept only the default spacing to held
       clock nets. Seven ECO nets ran parallel to five clock nets closer than the rule's spacing
       (``eco_1_net_load_map_n`` 32 nm from a column clock net on M7 over 8 um, where the rule asks 64).
       Release 1.1 has none. The ECO now widens each ruled segment of a held clock net by the rule's
       spacing less the layer's own.
     - ``make eco-rule-spacing`` (0 pairs), and ``make test-eco-rule-spacing``, which fails on a near wire
   * - Global-route guides after the held route
     - medium
     - The route replaced every net's guides and left only the ECO's 163 nets with any, so a later ECO's
       incremental route would start without them. The held nets' guides are now kept and put back.
     - a query of the ECO database: each of the 71,284 wired nets has guides
   * - Free M2 track over the flop's clock pin
     - low
     - The track test of an M1 pin did not look at the cell's own M2 shapes. ``SDFHx1`` has an
       obstruction on the track over its clock pin, so that track always passed. No placed pin depended on
       it. The test now rejects a track that the cell's own shapes take.
     - the router's check of the restored wiring, which must show no violation
   * - Distance of the map flops from their result bits
     - low
     - The slot test moves flops farther: 7.83 um at most (``fail_map[6]``) against 4.86 um under the
       nearest free slot, and 1.60 um on average against 1.28. New paths keep 206 ps of setup slack or
       more. No fix.
     - the ECO's own timing report of the new paths
   * - Run record, README and integration notes
     - document fault
     - They still gave 209 nets rerouted and 46 moved neighbours. All three now describe the held route.
     - not applicable

The review also found, by the DEF comparison, that only the 58 rewired nets and the 105 new nets differ
from release 1.1, that no cell moved, that only filler and decap cells were removed, and that no net was
left special. The copy of a block via (as against a library via) is never taken, since release 1.1's
signal nets use library vias alone, so that branch is untested.

Review of the clock gates and spare cells of release 1.3
--------------------------------------------------------

Release 1.3 clocks the wide registers and array entries of five engine units (``rse_l2_port``,
``rse_fill_output``, ``rse_fill_orders``, ``rse_frontend`` and ``rse_spill_input``) through
``rse_clock_gate``, with ``scan_en`` as the gates' test enable, and adds fixed spare cell groups to the top.
A review that had no part in the change read the commits from be31700 to eacb1b0, the last of which hands
the tree builder the output net of every gate. It compared each gated group with the enable multiplexer it
replaced, ran the sign-off bench (16 of 16 items pass), ``make reset-four-state`` (passes), the mutant
proofs with and without their planted faults, and three hand mutants of the gated RTL in a copy. It read the
tree logs and reports of two layouts of the top, one built from 8572da0 and one from eacb1b0, and on the
second it ran the scan shift simulation and the sign-off command's ``structure`` and ``electrical`` checks,
which pass. Its ``clocks`` and ``constrained`` checks had not finished when this was written. An
induction proof of the old against the new ``rse_fill_output`` did not close within 15 minutes and is not
counted. The review did not run ``make flat-timing``, equivalence, LVS or a whole sign-off, and it did not
re-derive the specification's budgets.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - case
     - severity
     - finding and fix
     - covered by
   * - Clock tree of the top built from 8572da0
     - high
     - The tree builder builds only the nets it is given, which were the trunk's register taps. Thirteen
       ``ICGx1`` gates drove their registers with no tree, 256 to 304 clock pins each (the L2 request
       queue, fill buffer and fill output queue entries). The slew at a register reached 4,288 ps, the
       column tap's registers arrived at 1,663 to 1,929 ps, the trunk padded every other tap to about
       1,960 ps with 73 to 100 buffers each, and setup missed by 468 ps after the tree. Fixed by eacb1b0,
       which adds each gate's output net to the builder's nets. The trees behind the gates then have 1 to 5
       levels, 45 to 180 ps of latency and at most 37.5 ps of slew at a register.
     - the tree step's log of the layout built from eacb1b0 (``CTS-0901`` lines)
   * - Registers behind a gate against the free registers of the same tap
     - medium
     - The trunk sorts a gate's clock pin into a register tap as if it were a register, so the registers
       behind the gate are clocked a gate and a tree later than the free registers of that tap. In the
       layout built from eacb1b0, ``u_engine.u_spill_input.fifo_data[2][60]`` is clocked at 713 ps and
       ``u_engine.u_store_control.bank_data[515]`` at 359 ps (setup skew 368 ps, hold skew 396 ps).
       After the tree 8,915 ends missed hold, the worst by 252 ps at the scan input of
       ``u_spill_input.fifo_data[0][231]``, which chain 2 reaches from the free flop
       ``u_store_control.deferred_data[101]``, because chains are ordered by location. The repair stopped
       at its limit of 12,271 buffers with 5 ends still short (worst -167 ps), and after global routing it
       added 10,357 more for 5,934 ends. The routed top holds 27,771 timing repair buffers, where the trunk's
       run record counts 1,678 hold buffers. After global routing, setup missed by 188 ps at
       ``u_spill_input.head_last_seq[6]`` before repair, and the final top meets it by 5.9 ps. The
       sign-off timing reports read (``func`` at SS and FF, ``shift`` and ``bist`` at SS) meet hold, the
       worst by 7.9 ps in ``func`` at FF, so the cost is the skew and the buffers. Fixed by 0f699f3, which
       gives the gates of each region taps of their own and has the tap balance measure the registers
       through the gates. A gate whose registers reach further regions gets a copy in each (37 copies),
       because one spill buffer gate reached 250 um and its tap came 190 ps after the others. In the
       layout of 0f699f3 the tap means at SS lie between 303 and 386 ps before padding, the taps take 0 to
       5 pad buffers, setup after the tree is +37.0 ps, and hold repair inserts 4,403 buffers after the
       tree and 2,199 after global routing (6,602 against 22,628).
     - the tap balance and repair lines of the tree and global-route logs of the layout of 0f699f3;
       ``make clock-report`` and ``make flat-timing`` in the release sign-off
   * - Specification, Clocks and Clock tree
     - document fault
     - The Clocks section still places clock gates only in the banks, and the Clock tree section says
       nothing of the gates at the top. Neither names the gated groups, their enables, or the groups whose
       enable adds ``!rst_n`` so that their synchronous reset still acts. Open. A table of the gated groups
       with their enables, and the way the trunk and the tree builder treat a gate, belong in those
       sections.
     - not applicable
   * - Integration notes, Spare cells, count of groups
     - document weakness
     - The notes give 80 groups as 1.02% of 9,449 um2. The layout built from eacb1b0 logs ``48881 cells of
       8484.6 um2, 1% is 84.8 um2, 70 groups of 1.210 um2 wanted`` and then ``960 cells in 80 groups, 96.81
       um2, 1.14% of the standard cells``. The script counts the floorplanned netlist after the scan swap,
       not the synthesized cells that its comment names, and a square grid over the 5:1 strip changes its
       count a whole row or column of points at a time. Open. The notes should give the basis and the figure
       as the script measures it.
     - the spare-cell lines of the global placement log
   * - Planted faults of the mutant proofs
     - test weakness
     - With ``MUTANT_PROOF_PLANT=1``, ``spill_pop_order`` and ``checkpoint_read_written`` end as
       ``DONE (UNKNOWN)``: the base case passes to depth 4 and only the induction step fails, which shows
       no trace of the fault. The make step counts any result other than a pass as caught. The same holds
       at be31700, so the release did not cause it. Open. The planted run should require ``DONE (FAIL)``
       from the base case, with a depth that reaches the fault.
     - ``make -f tb/bench.mk mutant-proofs MUTANT_PROOF_PLANT=1``

The review found sound: the load condition of each gated group (the request queue, read tracking, fill buffer
data and fill buffer flags of the L2 port, the fill output queue data and tags, the fill order entries and
group register, the checkpoint tops and front-end state, and the spill input entries and their tags), which
equals the old enable in every cycle, with reset winning over a load as before and the data without reset
loaded in exactly the cycles that it was; the commit bits and lane flags left on the free clock, because a
retire or a cancel changes them between loads; enables that come from registers, the synchronized reset and
the static ``mbist_en`` alone, none from a port of the working file or the L2 channel, and no gated register
on a timing exception; and the gates' test enable, with every chain shifting through the gated flops in the
scan shift simulation of the routed top. A hand mutant that drops the send term from the request queue's load
fails four of the twelve runs. Two others, which drop ``!rst_n`` from the spill input tag gates and the write
strobe from the checkpoint top gates, pass the bench (the first also passes ``make reset-four-state``),
because the tags of an empty entry and the top of a tag that is not live are never read. In the layout built
from eacb1b0, the 960 spare cells stand ``FIXED`` at the places that ``spare_cells.txt`` lists, none of them
is on a chain, the 12 chains hold 1,158 or 1,159 flops each, and the sign-off structure check passes with no
constant output, unread input or undriven pin reported. The sign-off command's equivalence check, RTL
comparison and LVS pass with the spare cells in the routed top of release 1.5.

Review of the repairs of release 1.4
------------------------------------

Release 1.4 repairs four faults that were seen at the ports of release 1.3: program order lost once 64 or
more orders were placed during one order's life, a fast return read that overtook a fill-buffer write
waiting in the deferred request register, an L2 response with no read outstanding that was counted as a
returned fill read, and the APB handshake across a short core reset. Each has a case in the testbench
(``+test=port_faults``, at the end of ``+test=registers``, described in tb/README.rst) that fails on the
RTL of release 1.3 and passes on release 1.4.

A review that had no part in the repairs read the commits from 2de2642 to 90d583b, worked cases through the
RTL cycle by cycle, ran ``make bench`` (12 of 12 pass), and ran scratch tests in Verilator and in the
four-state simulator, which are not part of the project. It did not run the layout, equivalence or a
whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - failing case
     - severity
     - fix
     - test or run
   * - A checkpoint read with one flipped bit in the saved sequence counter (bit 56 of a branch's entry,
       after a spill held by an older branch's checkpoint)
     - serious
     - The restore took the counter as read after the parity error, gave a new fill the number of the held
       spill, and the two waited on each other with no transfer for 4,000 cycles (bit 58: a fill passed the
       spill and delivered old values). Fixed by 3bf51cf, which writes the counter three times in bits
       76:56 and restores the majority, so a single-bit error, the only kind that parity detects, leaves it
       unchanged.
     - ``make bench-checkpoint-upset``
   * - Power-up in the four-state simulator with ``rst_n`` rising before the APB reset's taken flag has
       passed its synchronizer
     - test fault
     - The core reset flag was set from its own value and stayed unknown, so every core-domain access
       hung. Fixed by 3bf51cf, which sets the flag while the taken flag reads low without reading the flag
       back. ``make bench-four-state`` fails on all twelve runs at 90d583b and passes at 3bf51cf.
     - ``make bench-four-state``, now in CI
   * - A second core reset 4 to 6 ``clk`` cycles after the core clears the flag of a first one, while the
       APB slave's taken flag is still up
     - low
     - ``CORE_STATUS[0]`` read 1 for about two ``pclk`` cycles while the second reset was unseen, and a
       write launched then ended with ``apb_pslverr`` (and changed nothing). Fixed by 3bf51cf, which holds
       ``CORE_STATUS[0]`` low for three cycles after the taken flag falls.
     - ``apb_status_across_second_core_reset``
   * - The specification said that the core clears the flag on seeing the taken flag and the request low,
       and that a request launched before the APB slave saw the reset is never performed
     - document fault
     - The taken flag must be high, and a request that the core answered before the reset began was
       performed and then undone. Corrected in 3bf51cf, with the crossing reasons of the sign-off
       configuration for the request levels and the held address.
     - not applicable

The review found sound: the counter restore at E3 with no event accepted at E1 or E2, checkpoints holding
the counter from before their own order, cancelled orders always a suffix of the numbers, committed orders
and frame markers below every live checkpoint, back-to-back mispredicts and a mispredict of the tag that the
previous cycle allocated, the one-cycle copy of the oldest unread fill order, the guard of an emptied spill
buffer head and of trimmed beats, a pending repair replaced by a later mispredict, and the bound of 40
outstanding orders (41 for the copy); the fast read's extension lanes, which take the judgement of the
original read, and no other read of a slot passing a pending write to it; the response with no read
outstanding, which leaves no trace in the fill-read count, the epochs, read tracking, collection-word loads or
the L2 error bit, and the response with no credit; and merged core resets, a long ``presetn``,
``test_mode``, BIST and a core reset during an APB reset in the handshake, with no deadlock.

Memory BIST and parity
----------------------

The BIST run is ``+test=bist +sram_fault``. Besides a clean run, it gives the SRAM model of bank 5's high
macro a cell that reads bit 33 of row 77 inverted, and the same cell must be found twice.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - what must be seen
     - result
   * - BIST over the failing cell
     - ``BIST_FAIL`` names macro 11 (bank 5, high) at row 77, and ``mbist_fail`` is asserted
     - passes
   * - parity over the failing cell
     - a register stored in slot 621 returns to the working file with its NaT bit set, and
       ``PARITY_INFO`` names slot 621
     - passes
