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
yet, the row says so. The result is that of the committed testbench on the committed RTL. At the time of
writing eleven of the twelve runs pass, and ``+test=review2 +seed=4`` fails on its case of N1.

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
     - Open in the RTL. The cancelled beat leaves the return no other work to meet, so the testbench holds
       it to the requirement's 6 cycles, counted until its four highest registers have crossed the port.
       The specification's Known limits list the case.
     - ``+test=review2 +seed=4``, case ``return_after_cancelled_spill_beat``
     - fails, 10 cycles (listed in ``signoff/pending``)
   * - N2
     - ``top_fe`` is 245 (``4k+1``) and a return fills 239 to 244. Its first beat at ``c+6`` holds one
       register, and the first four are complete at ``c+9``.
     - medium, high if the requirement's "first four registers" is read literally
     - None. The plan and the interface read the requirement as the first beat, and a beat holds one group
       of four, so no design with the first beat at ``c+6`` meets the literal reading for a top inside a
       group. Listed in Known limits and in the README's open items.
     - ``+test=latency`` (first beat); a directed run of the review for ``c+9``, not committed
     - first beat 6
   * - N3
     - The outline and its 52% were not derived again after the sixteen-order fill queue grew synthesis by
       about 9%.
     - medium
     - The outline stays at the figure of RTL freeze, and the floorplan check measures the starting
       utilization of the current RTL, 54.4%, within 3 points of 52%. The run records runs/outline.rst and
       runs/cells_by_stage.rst give the figures.
     - ``check_floorplan`` in ``make targets``
     - passes, 54.4%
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
