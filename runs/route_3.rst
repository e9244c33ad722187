Clock trunk, scan chain ends and the final sign-off
===================================================

These passes joined the designed clock trunk (see ``clock_trunk.rst``) to the fixes of ``route_2.rst``
and took both levels through sign-off again. ``route_3_top`` is the layout of commit dfdc7c1 and
``route_4_bank`` and ``route_4_top`` that of commit e7eea52. The bank's layout is the same in both: its
DEF is byte for byte the same.

Port buffers held too widely
----------------------------

The first build with the trunk missed setup at the top by 11.2 ps, on the branch inputs into the column:

::

   br_valid (in)  rebuffer1519  rebuffer1520  input223  rebuffer24611 ...  bank_row[45]/D
   -11.21   slack (VIOLATED)

Every port net had been marked dont_touch to keep the port buffers, and repair could no longer shorten the
chain of four buffers behind the port. Only the nets of ports whose buffer the flow put back (``scan_in[0]``
and ``rst_n``) are now kept, and the next build met setup by 6.4 ps.

A synchronizer's first stage at the end of a scan segment
---------------------------------------------------------

The sign-off run on ``route_3_top`` passed every check up to the IR drop, and failed crossings:

::

   FAIL  crossings  reset/rst_n: presetn to u_apb.u_reset_sync.meta: stage 1 of 2 (u_apb.u_reset_sync.meta)
                    must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0,
                    u_apb.u_reset_sync.held

The APB reset synchronizer's first stage was the last ``pclk`` flop of chain 0, so its output also fed the
lockup latch. The run was stopped after this finding, before its DRC and mutant checks ended, because the
fix needed a new layout.

Stitching again, with the first stage kept off the end of its segment, moved every placed cell, and the
routed top then missed setup by 43.3 ps on the same branch inputs (``br_op[1]`` to
``u_store_control.bank_write[6]``). The branch port leaves about 0.5 ns for the wire from the west edge to
the column and the logic in front of the store request registers. Across the builds of these passes the
top's worst setup slack ranged from -43 to +14 ps with changes that did not touch that path, so the branch
port is where the top is least robust. That change was not taken. Instead, after detailed placement, a
first stage that ends its clock's part of a chain now trades places in the chain with the scan flop before
it (here its own second stage), which moves no cell:

::

   scan ends: u_apb.u_reset_sync.meta$_DFF_P_ takes the place of u_apb.u_reset_sync.held$_DFF_P_ in chain 0,
   ahead of scan_lockup_0

=============================================  ==============  ==============  ==============
Figure (flow's final report, top)              route_3_top     stitched again  route_4_top
=============================================  ==============  ==============  ==============
setup WNS at SS                                +6.4 ps         -43.3 ps        +7.2 ps
setup TNS                                      0               -1,358.5 ps     0
router violations                              0               0               0
=============================================  ==============  ==============  ==============

Sign-off of route_4
-------------------

The bank was judged first, then the top, each by a whole ``signoff run --record`` on the layout of commit
e7eea52:

::

   SIGNOFF PASS rse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN rse (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt,
   faults, record
   OPEN  goals   fail bench_wf_fill_regs_per_cycle: 3.978 (at least 4) [open: ... listed in signoff/pending]
   PASS  drc     note: the deck ran on 76 of the die's 378 windows; --seed draws others
   PASS  ir      note: static, with ideal supplies: VDD over its 38 pin shapes on M9; VSS over its 38 ...
   PASS  slack   note: paths that touch fakeregfile_32x46 are estimates: the timing views are typical only

The top's only open item is the fill figure, which is on the pending list. Both runs wrote their figures to
``runs/signoff.csv``.

==============================  ===================  ===================
Figure (sign-off, route_4)      rse_bank             rse
==============================  ===================  ===================
setup slack, SS                 +151.6 ps            +11.2 ps
hold slack                      +12.2 ps (FF)        +12.9 ps (FF)
clock latency, SS               120.9 ps             378.5 ps
clock skew                      9.4 ps               30.5 ps
port skew                       7.4 ps               22.3 ps
IR drop (of 1% and 2%)          0.18%                1.58%
power (TT)                      9.10 mW              109.0 mW
cells after layout              1,018                80,810
mutants caught (all, control)   26 of 30, 19 of 20   26 of 30, 16 of 20
lines and branches covered      100%, 100%           98.6%, 97.7%
router violations               0                    0
==============================  ===================  ===================

The top's worst setup path in sign-off is ``br_op[1]`` to ``u_engine.u_store_control.bank_row[36]``, the
same path as the flow's worst (+7.2 ps) and flat timing's worst in ``func`` (+3.5 ps).

The project's own checks
------------------------

Each ran on the same layout, in the order that ``make signoff`` runs them:

==================  ========  ==========================================================================
check               verdict   figures
==================  ========  ==========================================================================
scan shift          PASS      12 chains of 1,083 and 1,084 flops, each flushed and of its listed length
flat timing         PASS      setup +3.5 ps (func), +2.2 ps (bist); hold +38.2 ps (SS), +13.1 ps (FF)
four-state reset    PASS      every control output is 0 or 1 after both resets
clock report        PASS      port registers within +24.2 ps (top) and +7.5 ps (bank) of their mean
targets             PASS      9 of 9, flat utilization 52.0%, IR 1.43% and 1.59% at the top at TT
==================  ========  ==========================================================================

Flat timing's worst setup is 2.2 ps in ``bist``, from ``br_mispredict_tag[1]`` to
``u_engine.u_frontend.port_mispredict``. It reads the branch-port paths lower than sign-off does:
``br_op[1]`` to ``bank_row[36]`` has +3.5 ps flat and +11.2 ps in sign-off. The flat run counts the port
budget from the register nearest the mean arrival of all registers, the banks' among them, and takes its
parasitics from the flow's extraction, so the two differ on port paths by several picoseconds.

The clock report at SS, in ``func``:

::

   clk          11651     367.6     374.2     398.4      30.8      58.8
   clk           1758     368.1     398.4     +24.2      58.8  PASS
   u_bank_6/clk                          rse_bank          clk  244.5  114.4  358.8  -15.4  58.8  PASS
   u_checkpoint_store.u_regfile_low.u_macro/rclk  fakeregfile_32x46  clk  375.0  -  375.0  +0.8  58.8  PASS
   clock report: rse slow func PASS

Reproduced from a clean checkout
--------------------------------

A fresh clone of commit e7eea52, with an empty build folder, ran ``make signoff``. Its layout step took
411 s on eight threads, and both levels' final DEF files are byte for byte those of the build above
(SHA-256 ``5753bfe0...`` for the top, ``1e7bce66...`` for the bank). Its sign-off runs gave the same verdicts
(``SIGNOFF PASS rse_bank``, and ``SIGNOFF OPEN rse`` with only the goals open), and every one of the eight
steps of ``make signoff`` passed, in 77 minutes in all with six sign-off jobs. The top's step counts as
passed because an OPEN verdict exits 0; the verdict line itself is what signs off, and it is OPEN.

What was not checked
--------------------

- The top's DRC deck ran on a sample of windows in each run (76 of 378 in the run above). Four more runs
  of ``signoff run --only drc`` on the same layout, with ``--seed`` 1, 2, 5 and 6, drew 76 windows each
  and passed. How many distinct windows the five draws covered was not counted, so windows that no draw
  reached may be unchecked by the deck.
- LVS traced the metal to the cells' pins: the kit has no LVS deck, the banks were traced to their pins,
  and the register files are black boxes with their LEF pins.
- Paths through the register files rest on their typical view at every corner, so they are estimates.
- The flat-timing and clock-report figures come from the flow's own extraction, not sign-off's.
