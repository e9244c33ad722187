Release 1.2
===========

Release 1.2 is commit fea8fad: the routed top of release 1.1 with ECO 1, which adds the read-only
register ``BIST_FAIL_MAP`` (offset 0x03C). The RTL, constraints and flow of release 1.1 are unchanged.
Its design (RTL patch, ECO script, sign-off configurations) is that of commit 7eb1957; the commits after
7eb1957 change the rule-spacing check so that it makes nothing, and documents and records. The run record
of ECO 1 gives the ECO, its targets and its figures against release 1.1.

Release sign-off of commit fea8fad
----------------------------------

A clean clone of commit fea8fad, beside the folder of the locked limits and with an empty build folder,
ran ``make signoff`` on 15 cores: both levels of release 1.1 from RTL to GDS, ECO 1 on the routed top, the
hand-off views, the sign-off command on the bank, then on the top of release 1.1 and on the ECO side by
side, and the project's own checks on the ECO database.

::

   signoff: step layout passed in 817 s
   signoff: step signoff-bank passed in 514 s
   SIGNOFF PASS rse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff: step signoff-top passed in 3657 s
   SIGNOFF PASS rse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: step signoff-eco passed in 3562 s
   SIGNOFF PASS rse_eco_1: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: step scan-shift passed in 6 s
   signoff: step flat-timing passed in 40 s
   signoff: step reset-four-state passed in 0 s
   signoff: step clock-report passed in 27 s
   signoff: step targets passed in 7 s
   signoff: step eco-acceptance passed in 137 s
   signoff: step eco-rule-spacing passed in 37 s
   signoff: step test-eco-rule-spacing passed in 0 s
   signoff: failed steps: none
   12 passed, 0 failed

Each sign-off run wrote its figures to runs/signoff.csv, and the rows equal the committed ones, so the
file is unchanged. The routed top of release 1.1 has the DEF of release 1.1's own release record (sha256
``afca60a1a4a2323d...``) and the ECO database that of the earlier run of 7eb1957 (``9ee228b514e2885a...``).

The sign-off command was then run with ``--release`` on the same build, each configuration in its default
output folder: the bank first (8 cores), then the two tops side by side (7 cores each).

::

   signoff run signoff/rse_bank.toml --release -j 8
   SIGNOFF PASS rse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run signoff/rse.toml --release -j 7
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/rse_eco_1.toml --release -j 7
   PASS  frozen       5 of 5 items passed, 512 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rse_eco_1: 31 passed; not applicable: antenna, rebuilt, faults

The three GDS files had the same sha256 after the release runs as after ``make signoff`` (bank
``8378646d...``, top of release 1.1 ``2629f23f...``, ECO ``5b12198d...``). The release runs read 107.24 mW
for the top of release 1.1 and 107.27 mW for the ECO, setup slack +30.8 ps and hold slack +14.75 ps for
both, and the bank 9.065 mW, +151.6 ps and +12.2 ps.

The DRC deck ran on the same 61 of the die's 304 windows at both tops. It left markers in 13 rules that
stock blocks break too, which the command does not judge: 53,310 on the top of release 1.1, as in release
1.1's own record, and 53,384 on the ECO. Counted by rule from the command's list of markers, the 74 more
are 17 of LIG.S.4-5, 17 of M1.S.2, 16 of M4.S.5, 4 of M5.S.5 and 20 of V5.M6.AUX.2; the other eight rules
have the same counts. Compared marker by marker, 87 are new and 13 are gone. All 87 new ones lie inside
the ECO's region (x 98.8 to 189.0 um, y up to 51.6 um); 9 of the gone ones lie inside it and 4 (V5.M6.AUX.2)
outside, on rerouted nets that reach beyond it. They were located by region, not traced to single cells or
wires.

Earlier run of commit 7eb1957
-----------------------------

A clean clone of commit 7eb1957, beside the folder of the locked limits and with an empty build folder,
ran ``make signoff``: both levels of release 1.1 from RTL to GDS, ECO 1 on the routed top, the hand-off
views, the sign-off command on the bank, then on the top of release 1.1 and on the ECO side by side, and
the project's own checks on the ECO database.

::

   signoff: step layout passed in 1005 s
   signoff: step signoff-bank passed in 497 s
   SIGNOFF PASS rse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff: step signoff-top passed in 4338 s
   SIGNOFF PASS rse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: step signoff-eco passed in 4073 s
   SIGNOFF PASS rse_eco_1: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: step scan-shift passed in 5 s
   signoff: step flat-timing passed in 40 s
   signoff: step reset-four-state passed in 0 s
   signoff: step clock-report passed in 36 s
   signoff: step targets passed in 10 s
   signoff: step eco-acceptance passed in 191 s
   signoff: step eco-rule-spacing passed in 106 s
   signoff: step test-eco-rule-spacing passed in 1 s
   signoff: failed steps: none
   12 passed, 0 failed

``record`` is not applicable in these runs because each one wrote its figures to runs/signoff.csv, which
is committed with this record. The routed top of release 1.1 equals that of release 1.1's own release
record byte for byte (DEF sha256 ``afca60a1a4a2323d...``), and the ECO database equals the working build's
(``9ee228b514e2885a...``). The ECO's frozen figures are 105 cells added, none removed, resized or moved,
and 163 nets rerouted, against targets of 110, 0, 0, 0 and 170.

Three earlier clean-checkout runs of this session gave no verdict on the tops. The first (commit 425864e)
was stopped to take in the fixes that the review of the held route asked for (commit bd7a9e9). In the
second (commit 0fb72ab) the layout step failed, because the file list of the patch's synthesis came from a
wildcard over a copy that a clean build makes only later, and synthesis read ``rse_pkg.sv`` alone (mended
in commit 7eb1957). In the third (commit 7eb1957), sign-off processes of the stopped second run were still
writing into the new build folder, and both tops' sign-off refused it.

Its release runs
~~~~~~~~~~~~~~~~

The sign-off command was then run with ``--release`` on the same build, each run with an output folder of
its own, the bank's while the tops' sign-off of ``make signoff`` ran and the tops' after it:

::

   signoff run signoff/rse_bank.toml --release
   SIGNOFF PASS rse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run signoff/rse.toml --release
   FAIL  levels       0 of 1 items passed
           fail rse_bank: no run of its own has judged this GDS
   FAIL  record       22 of 23 items passed
           fail power_mw: 34.72, recorded as 107.24 (within 2.14)
   SIGNOFF FAIL rse (not signed off): 28 passed; failed: levels, record

::

   signoff run signoff/rse_eco_1.toml --release
   FAIL  levels       0 of 1 items passed
           fail rse_bank: no run of its own has judged this GDS
   FAIL  record       22 of 23 items passed
           fail power_mw: 34.753, recorded as 107.27 (within 2.15)
   SIGNOFF FAIL rse_eco_1 (not signed off): 29 passed; failed: levels, record

Both tops' release runs failed because of the build, not the design. The last step of ``make signoff``,
the rule-spacing check, depended on ``make eco``, which called the flow's finishing steps of both levels
again. These wrote the bank's and the top's GDS anew from the same DEFs, after their sign-off and four
minutes into the release runs. The bank's GDS then no longer had the hash that the bank's run of ``make
signoff`` had judged (``40bdfee2...`` then, ``661ca5f5...`` after). ``levels``
then found no run of the bank for its GDS, and without that run the power counts the banks at what
Liberty states (34.72 mW), which ``record`` holds against the 107.24 mW of the recorded run. The bank's
own release run had ended before the rewrite. Commit e286a76 makes the check read the built DEFs and
nothing else.

What is open
------------

Release 1.2 is signed off at every level and for the ECO: ``make signoff`` and the release runs of
commit fea8fad all give SIGNOFF PASS. The README, section Open items, lists what stays open.
