Release 1.0
===========

Release 1.0 is the design of commit 7fec6b8. A clean checkout of that commit, with an empty build folder,
ran ``make signoff``: both levels from RTL to GDS and the hand-off views, the sign-off command on the bank
and then on the top, and the project's own checks. The layout it built is ``route_6`` of runs/outline.rst,
byte for byte (top DEF sha256 ``b7b324b53bd2901a...``, bank DEF ``1e7bce6695d51f41...``). The sign-off command
was then run with ``--release`` on both levels from the same build.

Clean-checkout sign-off
-----------------------

::

   signoff: step layout passed in 311 s
   SIGNOFF PASS rse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: step scan-shift passed
   signoff: step flat-timing passed
   signoff: step reset-four-state passed
   signoff: step clock-report passed
   signoff: step targets passed in 5 s
   signoff: step acceptance passed in 57 s
   signoff: failed steps: none
   9 passed, 0 failed

The top's checks, as the run printed them (item counts and the seconds at which each ended):

::

   PASS  lock         2 of 2       PASS  bench        16 of 16     PASS  routing      6 of 6
   PASS  placement    4 of 4       PASS  parasitics   3 of 3       PASS  ir           2 of 2
   PASS  size         2 of 2       PASS  electrical  19 of 19      PASS  drc          3 of 3
   PASS  structure    7 of 7       PASS  slack       54 of 54      PASS  gatesim     24 of 24
   PASS  grid         7 of 7       PASS  corners     14 of 14      PASS  mutants      2 of 2
   PASS  design      14 of 14      PASS  macros      11 of 11      PASS  exceptions   3 of 3
   PASS  crossings    8 of 8       PASS  power        4 of 4       PASS  constrained 26 of 26
   PASS  equiv        6 of 6       PASS  coverage     3 of 3       PASS  clocks      24 of 24
   PASS  lvs          7 of 7       PASS  rtl          6 of 6       PASS  sdc         30 of 30
   PASS  levels       1 of 1       PASS  goals        8 of 8

   figures: bench_wf_spill_regs_per_cycle=4 bench_wf_fill_regs_per_cycle=4 bench_l2_write_beats_per_cycle=1
   bench_l2_read_beats_per_cycle=1 bench_return_latency_cycles=6 bench_mispredict_latency_cycles=4
   bench_bist_cycles=5445 synth_cells=57245 die_area_um2=28186 cell_area_um2=10360 power_mw=108.44
   period_ns=1.176 setup_slack_ns=0.020951 hold_slack_ns=0.005964

Notes that the run gave and that bear on the release: paths that touch ``fakeregfile_32x46`` are estimates,
because its timing views are typical only, and so are power and IR drop through it; the top's DRC deck ran
on 61 of the die's 304 windows, and two further draws of windows (``--seed 1`` and ``--seed 2``, run on the
same layout in the working build) passed as well; 52,123 markers lie in 14 rules that stock blocks break too,
and the command does not judge them.

Release runs
------------

::

   signoff run signoff/rse_bank.toml --release
   SIGNOFF PASS rse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run signoff/rse.toml --release
   SIGNOFF PASS rse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What is open at the release is listed in the README, section Open items.
