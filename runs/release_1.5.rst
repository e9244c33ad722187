Release 1.5
===========

Release 1.5 is release 1.4 with the arrays behind per-entry clock gates declared as packed arrays. Outline,
pins, pin order, macros and floorplan are those of release 1.4, and so is the bank, whose DEF is unchanged.

RTL comparison
--------------

The sign-off command's RTL comparison could not read the top of releases 1.3 and 1.4. Its reader took each
unpacked array whose entries load on clock gates of their own for one memory with a write port for each
gate's clock, Yosys's memory mapping left that memory in place, and the check stopped::

   error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

It was run again on commit 4e784fe with the same result. Twenty-one arrays of the engine were affected: the
fill-order entries, the fill-output queue, the 32 checkpoint tops of the front end, the L2 request queue,
read tracker and response buffer, and the spill-input buffer. Each is now a packed array, and so are the
spill buffer's next-state arrays, which are assigned to it whole (8e1e8a1). The reader then sees plain
flip-flops, and the check passes::

   PASS  rtl          7 of 7 items passed, 350 s
           note: not a full proof: 2 of 39571 compare points rest on 20000 random cycles
           (u_checkpoint_store.u_regfile_low.u_macro/wdata_in[45], u_engine.u_frontend.ckpt_parity_event)

The hardware is the same. Synthesis keeps all 12,753 registers and clock gates, and names each register of a
packed array by its bit number (``buffer_data[768]`` for ``buffer_data[3][0]``). ``make packed-equivalence``
synthesizes the RTL of 4e784fe, gives its registers the packed names (``scripts/flatten_array_names.py``)
and proves that netlist against the current one, register by register, with clock gates taken as enables
and ``scan_en`` low::

   packed-equivalence: 27210 of 27210 points compared, 0 differences
   packed-equivalence: PASS, the top is proved equal to that of release 1.4 register by register, with scan_en low

``make test-packed-equivalence`` flattens one array with rows a bit too long, and the proof refuses it (171
points undecided, 190 clock gates without partner). The synthesized top has 47,654 cells, 546 fewer than
release 1.4, with the same registers, so the difference lies in the logic that synthesis builds around the
arrays.

Sign-off
--------

``make signoff`` ran in a clean clone of commit c8f1fa2 (build ``/var/cache/centralia-s25c``)::

   SIGNOFF PASS rse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: failed steps: none
   10 passed, 0 failed

``signoff run --release`` on the same build, each level with its own ``--out``::

   SIGNOFF PASS rse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The DEF of the top (MD5 0c05d234b98ddfb7...) equals that of the working build of the same commit, and the
bank's (582e17530a029396...) equals release 1.4's.

==================================================  ==============  ====================
figure                                              release 1.4     release 1.5
==================================================  ==============  ====================
setup at SS, ``func``                               +27.8 ps        +39.05 ps
hold, worst (FF)                                    +3.55 ps        +12.52 ps
flat timing, setup at SS                            +16.15 ps       +23.59 ps (``func``)
flat timing, hold at FF                             +3.76 ps        +12.93 ps
``br_*`` paths at SS                                +138.4 ps       +144.19 ps
port registers from the mean at SS (bound 58.8 ps)  15.5 ps         10.3 ps (sign-off), 11.0 ps (clock report)
power at TT, workload run                           99.79 mW        99.38 mW
IR drop, top VDD and VSS                            1.551%, 1.516%  1.551%, 1.516%
IR drop, top and bank together                      1.749%          1.749%
router violations                                   0               0
deck markers in rules that stock blocks break too   55,933          56,711
LVS                                                 pass            pass
synthesized cells at the top                        48,200          47,654
cells placed at the top, fill and tap aside         65,266          66,766
standard-cell area of the top                       10,017 um2      10,104 um2
starting utilization (with spare cells)             51.26% (51.60%) 51.23% (51.57%)
global-route overflow (``make congestion-map``)     2,920           1,792
scan chains                                         1,160 to 1,161  1,160 to 1,161
mutants caught, all and control                     26/30, 14/20    27/30, 16/20
lines and branches covered                          99.2%, 98.4%    99.2%, 98.4%
==================================================  ==============  ====================

The worst hold path at FF is now the scan input of ``fill_word_response[37]`` from ``fill_word_stored[37]``.
The input path from ``l2_rsp_data[128]`` that bound release 1.4 is no longer the worst. The layout differs
from release 1.4's in every stage, since the netlist differs, so the timing and overflow figures move by
placement alone. The overflow is still above its target of 959, with 1,495 tracks at the column's west
mouth (x from 125 to 150 um).

The deck ran on 61 of the die's 304 windows. By rule: V7.M8.AUX.2 18,676, V5.M6.AUX.2 11,843, V6.M7.AUX.2
5,980, V4.M5.AUX.2 4,774, M1.S.2 4,748, LIG.S.4-5 4,735, M4.S.5 2,503, V2.M3.AUX.2 2,227, M5.S.5 730,
LIG.LISD.S.7 316, V0.S.1 154, GATE.S.1 11, M4.S.3 8, M4.S.4 4 and GATE.ACTIVE.S.4 2. The command does not
judge these rules, and which cells the LIG.LISD.S.7 and V0.S.1 markers lie in was not checked.

The mutant draw of the top changed with the RTL. It catches 27 of 30 and 16 of 20, and sign-off proves the
two reset mutants of ``group_tag`` equivalent, which release 1.4 had judged by reading. tb/README.rst,
section Mutants that survive, lists the seven survivors.

The project's own steps of the same run passed: scan shift, flat timing, ``make reset-four-state``,
``make clock-report``, ``make targets`` (9 of 9 met) and its fault test, and the acceptance runs.
A clean run of ``make test`` (the continuous-integration steps) at commit 08115c2 passed 8 of 8 steps in 26
minutes, beside the release runs, with the random sweep at 500 of 500, the four-state bench at 12 of 12 and
the checkpoint upsets at 22 of 22.

Not run or open
---------------

The README, section Open items, lists what is open at this release. ``make packed-equivalence`` is not part
of ``make signoff`` or continuous integration. It ran once in the working build of c8f1fa2, as did its
fault test.
