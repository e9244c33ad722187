Release 1.1
===========

Release 1.1 is the design of commit 5b34acb. It changes the RTL after the freeze for review finding N2: a
return whose ``top_fe`` lay inside an aligned group delivered its first four registers at cycle 9, because
a fill beat held one group. A fill beat now holds the four positions below the point that the fill stream
has reached, each in the lane of its low two bits, and the fast return read takes the four positions below
``top_fe``. The return latency is measured to the crossing of the return's four highest registers (or of
its whole frame when it holds fewer), and it is 6 cycles in every case that the testbench measures.

What changed
------------

* RTL: the fill beat shape, the fast read of four positions (banks and rows from ``top_fe - 1`` alone), the
  lane search of the fill orders by offsets below the highest position still to read, the read crossbar by
  lane position, the spill buffer's count of work without emptied entries (N1), the fast read's bottom test
  by the return's own size (B1), no beat shared across any mispredict (B2 and the reference model's new
  check), and an open fast beat that a return in the next cycle extends (B3). The design review records
  each finding and its case.
* Floorplan: the central column is one 0.432 um step narrower, so that bank 7 keeps its 0.54 um halo from
  the east edge (runs/halo.rst). The floorplan check holds every macro at least its halo inside the die.
* Flow: the port buffer script takes a port's own net (a placement of the new RTL ended a scan chain
  through an inverter and exposed the fault).
* Testbench: the return latency cases over every bank and place in a group, frame sizes 1 to 5, the end
  of the circular store, the cycle after a fill stream and review N2, run by the latency and workload runs;
  the fill beat review's cases, the cases of N1 and N6, a return right after a one-beat spill, and a
  bounded check of survivor 100 in ``make mutant-proofs``.

Cost and gain against release 1.0
---------------------------------

Both columns come from whole sign-off runs: release 1.0 from the clean-checkout build of 7fec6b8, release
1.1 from the working build of commit de9ada6, whose RTL, constraints and flow settings equal those of
5b34acb. Setup and hold are the sign-off command's, in ``func`` (``bist`` gives the same); flat figures
are ``make flat-timing``; congestion is the router's global route of the top.

==========================================  ================  ================
figure                                      release 1.0       release 1.1
==========================================  ================  ================
return latency, first four registers        9 inside a group  6 everywhere
synthesized cells, top (sign-off count)     57,245            57,248
registers, top                              12,550            12,615
synthesized area, top (synthesis estimate)  15,491 um2        15,603 um2
starting utilization                        54.4%             54.8%
cells after layout, top                     69,372            69,735
setup slack at SS                           +20.95 ps         +30.79 ps
hold slack at SS                            +30.51 ps         +41.44 ps
hold slack at FF                            +5.96 ps          +14.75 ps
flat setup, worst                           +5.43 ps          +21.56 ps
flat hold at FF, worst                      +10.87 ps         +13.35 ps
``br_*`` paths, worst setup at SS           +150.4 ps         +125.1 ps
global route, overflow total                959               3,411
global route, usage                         41.5%             44.6%
edges short of tracks, router violations    0, 0              0, 0
routed wire length                          667,545 um        727,400 um
port register skew, top (bound 58.8 ps)     20.7 ps           25.2 ps
power at TT (workload)                      108.44 mW         107.24 mW
IR drop, top (VDD)                          1.56%             1.56%
==========================================  ================  ================

The change cost 3 cells, 65 registers and 112 um2 of synthesized area. The first version of the change
with its review fixes had cost 281 um2, which took the starting utilization to 55.4%, beyond the
floorplan check's 3 points. The fast read then dropped its checkpoint field and took the lower row by an
8-bit decrement, and the iterator shares one group decrement, which brought it back to 54.8%. Timing
gained in every corner. The global route is more crowded: its overflow total tripled and its usage rose
by three points, mostly at the column's west mouth beside bank 3 as before, and detailed routing still
ends with no violation. The wire length grew by 9%.

Clean-checkout sign-off
-----------------------

A clean checkout of commit 5b34acb, with an empty build folder, ran ``make signoff`` in 45 minutes: both
levels from RTL to GDS and the hand-off views, the sign-off command on the bank and then on the top, and
the project's own checks. Its top DEF equals that of the working build byte for byte (sha256
``afca60a1a4a2323d...``), and its bank DEF equals release 1.0's (``1e7bce6695d51f41...``), because the
bank's RTL and settings did not change. The rows of runs/signoff.csv come from this run.

::

   signoff: step layout passed in 390 s
   signoff: step signoff-bank passed in 252 s
   SIGNOFF PASS rse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff: step signoff-top passed in 1964 s
   SIGNOFF PASS rse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: step scan-shift passed in 2 s
   signoff: step flat-timing passed in 19 s
   signoff: step reset-four-state passed in 0 s
   signoff: step clock-report passed in 13 s
   signoff: step targets passed in 4 s
   signoff: step acceptance passed in 76 s
   signoff: failed steps: none
   9 passed, 0 failed

   figures: bench_wf_spill_regs_per_cycle=4 bench_wf_fill_regs_per_cycle=4 bench_l2_write_beats_per_cycle=1
   bench_l2_read_beats_per_cycle=1 bench_return_latency_cycles=6 bench_mispredict_latency_cycles=4
   bench_bist_cycles=5445 synth_cells=57248 die_area_um2=28186 cell_area_um2=10546 power_mw=107.24
   period_ns=1.176 setup_slack_ns=0.030785 hold_slack_ns=0.01475

   targets: starting utilization, synthesized cells and macros 52% within 3 points   54.8%   ok
   flat-timing: setup/func/SS worst 21.56, TNS 0.00, 0 violating endpoints
   flat-timing: branch port in func worst 125.09 from br_valid to u_engine.u_frontend.branch_valid
   latency_banks: bank 7: return latency 6 cycles, mispredict latency 4 cycles

Notes of the run that bear on the release: paths that touch ``fakeregfile_32x46`` are estimates, because
its timing views are typical only, and so are power and IR drop through it; the top's DRC deck ran on 61
of the die's 304 windows; 53,310 markers lie in 13 rules that stock blocks break too, and the command does
not judge them. The top's mutant draw leaves 27 of 30 and 16 of 20 caught; tb/README.rst lists each
survivor. ``make sweep`` (random seeds 1 to 400, backpressure seeds 1 to 100) passed on the release's RTL
and testbench in the continuous-integration run of a clean clone.

Release runs
------------

The sign-off command was then run with ``--release`` on both levels from the same build:

::

   signoff run signoff/rse_bank.toml --release
   SIGNOFF PASS rse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run signoff/rse.toml --release
   SIGNOFF PASS rse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What was not run or is open
---------------------------

The README, section Open items, lists what is open at this release.
