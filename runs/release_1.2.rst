Release 1.2
===========

Release 1.2 is the design of commit e7e4da1: the routed top of release 1.1 with ECO 1, which adds the
read-only register ``BIST_FAIL_MAP`` (offset 0x03C). The RTL, constraints and flow of release 1.1 are
unchanged, and runs/eco_1.rst records the ECO, its targets and its figures against release 1.1.

Clean-checkout sign-off
-----------------------

A clean clone of commit e7e4da1, with an empty build folder, ran ``make signoff``: both levels of release
1.1 from RTL to GDS, ECO 1 on the routed top, the hand-off views, the sign-off command on the bank, the top
of release 1.1 and the ECO, and the project's own checks on the ECO database.

::

   signoff: step layout passed in 596 s
   signoff: step signoff-bank passed in 423 s
   SIGNOFF PASS rse_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   signoff: step signoff-top passed in 3824 s
   SIGNOFF PASS rse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: step signoff-eco FAILED in 3220 s
   SIGNOFF FAIL rse_eco_1 (not signed off): 16 passed; failed: design, bench, coverage, mutants, gatesim,
   size, equiv, rtl, macros, power, ir, levels, goals; not applicable: lock, antenna, rebuilt, faults, record
   signoff: step scan-shift passed in 5 s
   signoff: step flat-timing passed in 36 s
   signoff: step reset-four-state passed in 1 s
   signoff: step clock-report passed in 26 s
   signoff: step targets FAILED in 7 s
   signoff: step eco-acceptance passed in 133 s
   signoff: failed steps: signoff-eco targets
   8 passed, 2 failed

Both tops' DEFs equal those of this session's working build byte for byte (release 1.1 sha256
``afca60a1a4a2323d...``, as in the release record of release 1.1, and the ECO ``27ad2d91faf4600e...``).

The ECO's sign-off failed because ``make signoff`` did not make the patched copy of the sources and their
synthesis, which the ECO's configuration names as its design files and its ``files.synth``. The layout
step built the ECO database through ``make handoff``, which does not need them. Every check that reads the
sources or the synthesized netlist then stopped on the missing file (``there is no file
build/flow/rse_eco_1/src/rtl/rse_pkg.sv``), and ``targets`` failed on the top's IR drop, which the same
run did not reach. The checks that read only the layout passed: ``frozen``, ``slack``, ``electrical``,
``parasitics``, ``routing``, ``drc``, ``lvs``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions``.
``goals`` also failed on the listed miss of nets rerouted (209 against 170). Commit 15687c4 adds
``eco-synth`` to the layout step, which makes both. The whole sign-off of the ECO in the working build, on
a database made by the same script apart from its scan chain report, passed every check of the command but
``levels``, ``goals`` (the listed miss) and ``record`` (runs/eco_1.rst). A clean-checkout run with the
mended step has not been made.

The clone stood outside the folder that holds the locked limits, so the ``lock`` check had nothing to
compare there and printed N/A. The release runs below ran from a clone of the same commit beside that
folder, on the same build, and their ``lock`` checks passed.

Release runs
------------

::

   signoff run signoff/rse_bank.toml --release
   SIGNOFF PASS rse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run signoff/rse.toml --release
   SIGNOFF PASS rse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What is open
------------

Release 1.2 is not signed off. The ECO misses its target for nets rerouted (209 against 170, listed in
signoff/pending), so its sign-off can be OPEN at best and its release run fails, and the clean-checkout
run of the ECO has to be made again with the mended layout step. No release run of the ECO was made. The
README, section Open items, lists the rest.
