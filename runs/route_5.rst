Random sweep, three faults of the engine, and sixteen fill orders
=================================================================

The twelve listed runs had passed on the frozen RTL since the trial netlist. A sweep of ``+test=random``
over seeds 1 to 400 on the layout commit of ``route_3.rst`` (e7eea52) failed seven of them, and a run of
more fill orders outstanding found one more fault, in the testbench. ``make sweep`` now runs
the 400 seeds in continuous integration, and fails on any seed that ``signoff/pending`` does not list.
Before its rows existed it was seen to fail on the frozen RTL:

::

   sweep: seed 48 FAIL: ERROR cycle 11355: L2 write of position 5765 at 0000dfe3e157e300 carries
          9bc82b8f4d5772a3, which was never spilled there
   sweep: seed 201 FAIL: ERROR cycle 14907: fill of position 3852 delivered 01ea5034493102a79, expected
          133994a6a8de7c54d
   208 passed, 2 failed

Faults and fixes
----------------

==============  ===========================================================  =========================
seeds           cause                                                        fixed by
==============  ===========================================================  =========================
39, 119, 227    the reference model restored the value of a cancelled        model, commit 0109f51
                spill only below the restored top, but a later mispredict
                of an older checkpoint exposes such a position again
48, 201, 315    a stale top repair was applied in the cycle between a later  RTL, commit b4d2df8
                mispredict's cancel, which removed the orders that held it,
                and that mispredict's restore; its clamp lowered ``bottom``
                under slots that hold other positions
375             a spill beat that crosses a pending top repair was written   RTL, commit 3c77cdc
                as one store access, and the repair then lowered ``top``
                below its younger lanes
59              a fill entering the group that background spill was          RTL, commit 59c16fd
                writing read that group's collection word from L2, where it
                was not yet written, while a background beat was in flight
backpressure    the model kept only the last eight values spilled to a       model, commit 5017ce6
seeds 7 to 39   position, and a background-spill write can wait for credits
(16 fill        while its position is spilled again more often
orders)
==============  ===========================================================  =========================

Seed 59 failed only once the fold of commit 3c77cdc had changed the traffic. The same fault was present
in the frozen RTL: a probe on seeds 1 to 400 of e7eea52 saw a fill take an unwritten collection word in
seed 181, which still passed because the wrong NaT bits were never delivered. Each RTL fix keeps the
twelve listed runs and their figures as they were, and adds no logic level to the paths from the
branch-port pins.

Layout of the fixed RTL
-----------------------

``route_5_top`` is the layout of commit 5017ce6, built like ``route_4_top``. The bank's RTL did not change
and its DEF is the same. The flow's final report read a worst setup slack of +5.9 ps, hold +13.5 ps, no
router violation, and 11,180.9 um2 of standard cells.

Both levels then went through ``make signoff`` from that build, the bank first, each by a whole
``signoff run --record``:

::

   SIGNOFF PASS rse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL rse (not signed off): 27 passed; failed: mutants; open: goals; not applicable: frozen,
   antenna, rebuilt, faults, record
   FAIL  mutants  all: 83.333 % (at least 85), 25 of 30 caught
                  survivor 29 (all): bit 2 of 'window_seq[lane_owner[highest_lane]]' stuck at 1 in
                  'memwr_v2', in the logic of u_engine.u_spill_input.fifo_last
   PASS  slack    setup +6.66 ps, hold +13.49 ps
   PASS  ir       drop/VSS: 1.582 % (at most 2), 11.1 mV at u_bank_7

The draw had moved one mutant onto the fold of commit 3c77cdc, which keeps the sequence number of each
beat's youngest lane. With that bit stuck at 1, a beat of older lanes alone can also drop a pending top
repair. While a spill older than the repair is pending, no cancelled work can have moved ``top``, and the
older work ends where the restored ``top_fe`` is, so that repair changes nothing. Random seeds 1 to 400,
and seeds 1 to 40 of ``+test=backpressure`` and ``+test=review2``, all pass with the mutant in place, so no
better test was found. It was argued and simulated, not proved, and it stands in ``signoff/pending``
together with the fill goal.

The project's own checks of ``make signoff`` passed on the same layout:

==================================  =======================================================
check                               result
==================================  =======================================================
``make scan-shift``                 12 chains of 1,086 to 1,087 flops, each flushed
``make flat-timing``                setup +2.72 ps (``bist``), +5.94 ps (``func``), hold +13.35 ps (FF)
``make clock-report``               port registers within 10.6 ps of their mean at the top, 7.5 ps in the bank
``make reset-four-state``           every control output 0 or 1 after both resets
``make targets``                    9 of 9 met
==================================  =======================================================

How the top's timing varies
---------------------------

Every top build of this record used the same floorplan, constraints and flow. The worst setup slack of
the flow's final report moved by up to 180 ps with RTL changes that did not touch the paths that failed:

====================  ===========================================================  ==========  =========
build                 RTL                                                          setup WNS   setup TNS
====================  ===========================================================  ==========  =========
``orders_1``          e7eea52 with sixteen orders in both queues                   -67.7 ps    -6.44 ns
``orders_2``          e7eea52 with sixteen fill orders kept in window registers    +6.4 ps     0
``fix_1``             e7eea52 with the repair hold of b4d2df8 alone                -176.1 ps   -15.09 ns
``route_5_top``       5017ce6 (all three RTL fixes)                                +5.9 ps     0
``fill_1``            5017ce6 with sixteen fill orders                             -79.0 ps    -10.24 ns
``fill_3``            as ``fill_1``, the queue's cancel count read unmasked tags   -8.1 ps     -0.03 ns
``fill_5``            as ``fill_3``, decision registers fixed at the west edge     -174.0 ps   -27.07 ns
``fill_7``            as ``fill_3``, a retire at the pins selects between two      -12.0 ps    -0.07 ns
                      live vectors decoded from the registers
====================  ===========================================================  ==========  =========

In the failing builds the checkpoint tops, 512 registers that the hold rules read in the central column,
were placed in the column, and the front end's decision registers followed them east, up to 130 um from
the branch-port pins. The pin paths then lost 100 to 250 ps to wire, as in ``fix_1``:

::

   br_mispredict_tag[0] (in)  input179  max_length32875 ... (ten buffers) ... OA331x2 ...
                              u_engine.u_frontend.cancel_candidates[17]/D          -175.0 ps

Three ways of holding the front end at the west edge were tried on ``fill_3`` and not taken:

- A region for the front end's registers at the west end and over banks 0 and 1 (``fill_2``) acts as a
  fence in global placement: the other cells were kept out of it, the west end stayed nearly empty, and
  global routing failed with 133,104 tracks of overflow.
- A small fence for the 512 checkpoint tops alone, 26 by 19 um beside the checkpoint macros (``fill_6``),
  crowded their wires: global routing stopped with 2,369 tracks of overflow.
- Fixing the 46 retire and mispredict decision registers beside the pins (``fill_5``) made those paths worse,
  because their logic also reads state registers that the placer kept further east.

The branch port remains the top's least robust part. Closing it for any RTL change needs the front end's
state registers and its pin logic placed together by design, or the decision moved a stage later.

Sixteen fill orders
-------------------

The open fill figure comes from the limit of eight orders outstanding: a return that the limit holds back
arrives after the group that it shares with the order before has been read, so that group goes out in two
beats. The candidate keeps eight spill orders and sixteen fill orders, each limit of its own, with 7-bit
sequence numbers. The fill queue keeps the four orders at its iterator in registers of their own and
counts the orders that a cancel keeps in place, so that the wider queue adds no read in front of the lane
search. In simulation it reaches 4.000 registers a cycle, and it passes the twelve runs, seeds 1 to 400 of
the sweep and seeds 1 to 60 of ``+test=backpressure``. Its best layout (``fill_3``) missed setup by 8.1 ps
in the flow's final report and by 0.6 ps in a one-corner timing of the same parasitics, on the branch-port
paths above, so it was not taken, and the fill figure stays open at 3.978. Taking the retire out of the
decision logic's pin side (``fill_7``) did not help: the next build missed by 12.0 ps on the same paths.

Reproduced from a clean checkout
--------------------------------

A fresh clone of commit 1ca1a71, with an empty build folder, ran ``make signoff`` in 35 minutes (layout
357 s on eight threads, bank sign-off 188 s, top sign-off 1,511 s with eight jobs). Both levels' final DEF
files are byte for byte those of the build above (SHA-256 ``0991f115...`` for the top, ``1e7bce66...`` for
the bank, as in ``route_3.rst``), its figures equal the rows of ``runs/signoff.csv``, and with the two
pending rows the verdicts were:

::

   SIGNOFF PASS rse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN rse (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna,
   rebuilt, faults, record
   signoff: failed steps: none
   8 passed, 0 failed

The top's DRC deck ran on 76 of the die's 378 windows in each run. Three runs of ``signoff run --only drc``
on the same layout with ``--seed`` 1, 2 and 5 drew 76 windows each and passed. How many distinct windows
the draws covered was not counted.

What was not checked
--------------------

- The sweep runs ``+test=random`` with 400 seeds and, since the end of this pass, ``+test=backpressure``
  with 100. On the fixed RTL, random seeds 400 to 1899 and seeds 1 to 100 of ``+test=review2``,
  ``+test=core_reset`` and ``+test=apb_reset`` also passed, once each and outside continuous integration.
- No directed case was added for the three faults; the seeds that found them stand as the regression.
- The timing figures of the experiments come from the flow's own extraction, not from sign-off.
