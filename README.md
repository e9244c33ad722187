# Centralia-RSE

Centralia-RSE is the register stack engine of a server core and its on-die store of 2,048 stacked
registers. It spills and fills the core's working file four registers a cycle, keeps the rest of the stack
in the backing store in L2 through a 256-bit credit-based channel, checkpoints its state for 32 in-flight
branches, and carries memory BIST for its 18 SRAM macros and an APB register block. It is built in ASAP7
for 850 MHz as a 5:1 strip between the execution partition and the L2 pipeline, with the store's eight
banks hardened as the partition `rse_bank`.

![Floorplan of the top level](runs/top_floorplan.png)

The routed top of release 1.5 with its signal wires hidden, drawn by `make picture-floorplan` from the
working build of commit c8f1fa2, whose DEF equals that of the clean-checkout run: banks and checkpoint
macros, standard cells, M8 and M9 straps, and the pin spans of each edge.

## Release 1.5

**Release 1.5 is signed off at both levels.** From a clean checkout of commit c8f1fa2, `make signoff` gives
`SIGNOFF PASS rse_bank: 27 passed` and `SIGNOFF PASS rse: 29 passed`, and all ten of the project's own
steps pass. `signoff run --release` on that build gives `SIGNOFF PASS rse_bank: 28 passed` and
`SIGNOFF PASS rse: 30 passed`. The global-route overflow target is still missed (Open items).

Release 1.5 is release 1.4 with the arrays behind per-entry clock gates declared as packed arrays, on the
same outline, pins and pin order. Open readers took each such array for one memory with a write port for
each gate's clock, which Yosys could not lower, so the sign-off command's RTL comparison could not read the
top. It now reads it and passes. The hardware is the same: `make packed-equivalence` proves the
synthesized top equal to that of release 1.4 register by register. The top was laid out again, and the
bank is unchanged. The interface's rule for a return that continues a beat now gives the lead that the RTL
needs (interface, section Fill stream). The run record is [runs/release_1.5.rst](runs/release_1.5.rst).

## Earlier releases

- **Release 1.4** is commit 94cda4a ([runs/release_1.4.rst](runs/release_1.4.rst)): release 1.3 with
  four faults repaired that were seen at its ports (program order past 64 orders, a fast read behind a
  deferred fill-buffer write, L2 responses with no read outstanding, and the APB handshake across a short
  core reset), and the three faults that a review of those repairs found (doc/design_review.rst). It was not
  signed off, because the sign-off command's RTL comparison could not read its gated arrays.
- **Release 1.3** is commit 2de2642 ([runs/release_1.3.rst](runs/release_1.3.rst)): a new base of the
  top with clock gates in the engine and spare cells, proved equal to release 1.2 by the proof of
  `scripts/release_equivalence.mk`, which the current Makefile no longer includes and which runs at that
  commit. It was not signed off, for the same reason as release 1.4.
- **Release 1.2** is commit fea8fad: release 1.1 with ECO 1, the BIST fail map, made on the routed top and
  signed off at every level and for the ECO ([runs/release_1.2.rst](runs/release_1.2.rst),
  [runs/eco_1.rst](runs/eco_1.rst)). Its testbench is now the locked testbench of the project, with ECO 1's
  changes in the files themselves, so the lock check of its own commit (`signoff lock`, the `lock` check of
  its sign-off) fails on the testbench files; the rest of its build and sign-off are unchanged. The ECO's
  script, patches, make include, design file and sign-off configuration (`eco/`, `designs/rse_eco_1.json`,
  `signoff/rse_eco_1.toml`, with `scripts/rule_spacing.py` and `scripts/route_overflow.py`) stay in the
  tree for reference. They run at commit fea8fad, where the Makefile includes them; the current build and
  CI don't use them.
- **Release 1.1** is commit 5b34acb ([runs/release_1.1.rst](runs/release_1.1.rst)), which fixed the
  review finding N2: a fill beat holds the four positions below the point that the fill stream has
  reached, so a return delivers its first four registers at cycle 6 at every alignment.
- **Release 1.0** is commit 7fec6b8 ([runs/release_1.0.rst](runs/release_1.0.rst)).

## Targets and results

The figures below come from the sign-off of release 1.5 from a clean checkout of commit c8f1fa2 and the
working build of the same commit, whose DEFs are identical. Both levels are built from RTL to GDS at full
size on the outline of RTL freeze, 375.516 x 75.06 um: scan (12 chains), the designed clock trunk, detailed routing with no
router violation, the routed repair stage and the hand-off views.

| target (the specification's) | measured | where it comes from |
|---|---|---|
| spill and fill at the working-file port, at least 4 registers a cycle each | 4.000 and 4.000 | sign-off `goals`, `test=workload` |
| L2 write and read, at least 1 beat a cycle each | 1.000 and 1.000 | sign-off `goals` |
| return latency with the frame on die, at most 6 cycles, to the first four registers | 6 in every case: top register in each bank and lane, frames of 1 to 5, across the end of the store, after a fill stream, N1, N2 | sign-off `goals`, `test=latency`, `test=workload`, `make acceptance` |
| mispredict restore and cancel, at most 5 cycles | 4, from every bank | sign-off `goals`, `make acceptance` |
| full BIST run, at most 6,500 cycles, at most 8 macros active | 5,445; 8 at most | sign-off `goals`, `make acceptance` |
| BIST finds a failing cell in each of the 18 macros, fail map | 18 of 18, macro and row read over APB; the fail map of one and of three macros | `make acceptance` |
| clock 850 MHz (1.176 ns), setup at SS, every mode | bank +128.2 ps, top +39.05 ps (`func`), +4,546 ps in `shift` (flat) | sign-off `slack`, `make flat-timing` |
| hold at SS, TT and FF, every mode | bank +17.1 ps, top +12.52 ps (FF, a scan-in path from `fill_word_stored[37]`) | sign-off `slack` |
| setup and hold across both levels (flat) | +23.59 ps setup (`func`), +12.93 ps hold (FF) | `make flat-timing` |
| every path from a `br_*` pin, at least 60 ps of setup slack at SS | +144.19 ps | `make flat-timing` |
| port registers within 5% of the period of their clock's mean | top 10.3 ps at SS, bank 8.6 ps (bound 58.8 ps) | `make clock-report`, sign-off `clocks` |
| IR drop, 2% in the top and 1% in each bank | top 1.551% (`VDD`), bank 0.191%, 1.749% together | sign-off `ir`, `make targets` |
| DRC and LVS | 0 router violations; deck and LVS pass at both levels (the top's deck on a sample of windows, see open items) | sign-off `drc`, `lvs` |
| power at TT on the workload run | 99.38 mW (release 1.4: 99.79 mW) | sign-off `power` |
| mutants caught, at least 26 of 30 and 14 of 20 | top 27 and 16, with one more of each proved equivalent (release 1.4: 26 and 14), bank 26 and 19 | sign-off `mutants` |
| lines and branches covered, 90% each | top 99.2% and 98.4%, bank 100% and 100% | sign-off `coverage` |
| random test with seeds 1 to 400, backpressure test with seeds 1 to 100 | all 500 pass | `make sweep` |
| scan, 12 chains within 5%, each flushed in the routed netlist | 12 chains of 1,160 to 1,161 flops, all pass | `make scan-shift`, `make targets` |
| no control output unknown after reset | pass | `make reset-four-state` |
| outline 5:1 at 52% starting utilization, at most 28,187 um2 | 375.516 x 75.06 um, 28,186 um2; 51.23% of synthesized cells and macros (51.57% with the spare cells); every macro 0.54 um or more inside the edge | sign-off `goals`, `make targets` |
| global-route overflow at most 959 (release 1.0's) | 1,792, missed (see open items) | the router's first global route, `make congestion-map` |
| SLVT at most 25% of cells | 0% (LVT and RVT only) | `make targets` |
| cells, about 48,000 | 47,654 synthesized at the top and 623 in each bank; 66,766 placed at the top, fill and tap cells aside | sign-off `size` |
| `BUFFER_DEPTH` from 2 to 6 | 4 | [runs/buffer_depth.rst](runs/buffer_depth.rst) |
| equivalence, RTL to synthesis to placement to the routed netlist | proved at both levels for synthesis, placement and the routed netlist; the sign-off command's RTL comparison passes at both levels, 2 of the top's 39,571 compare points by random simulation only (open items) | `make ci-flow`, sign-off `equiv`, `rtl` |

The record of each run is in [runs/](runs/): [route_2.rst](runs/route_2.rst) has the first whole sign-off
of the top and the supply-grid fix, [clock_trunk.rst](runs/clock_trunk.rst) the clock trunk against the stock
tree, [route_3.rst](runs/route_3.rst) the sign-off of the frozen RTL, [route_5.rst](runs/route_5.rst) the
random sweep and its faults, [outline.rst](runs/outline.rst) the layouts on the present outline,
[cells_by_stage.rst](runs/cells_by_stage.rst) where layout adds cells, [halo.rst](runs/halo.rst) the
narrower column, [crosstalk.rst](runs/crosstalk.rst) the coupling of the routed top, and the release
records.

### Open items

- The global-route overflow of the top is 1,792 tracks against the 959 of release 1.0 that the release
  asks for. 1,495 of them lie at the column's west mouth beside bank 3 (x from 125 to 150 um), where, in
  release 1.3, 1,637 nets crossed a line over which the horizontal layers leave about 1,600 tracks after
  the platform's adjustment, the cell rails and the M6 straps. A lower placement density and M6 straps at
  twice the pitch did not move it beyond the spread of the runs (runs/release_1.3.rst). A floorplan with
  fewer nets across one cut changes the specification's floorplan and is not done. Detailed routing ends
  with no violation.
- The spill orders, the fill orders' window and the port registers keep their hold multiplexers: their
  enables come late, or their skew is bounded. 212.6 um2 of hold multiplexers remained in the top of
  release 1.3, and this was not measured again.
- The planted faults of two mutant proofs (`spill_pop_order`, `checkpoint_read_written`) fail only in the
  induction step, which shows no trace of the fault, and the make step counts that as caught
  (doc/design_review.rst). This was so before release 1.3 and was not checked again.
- Two hand mutants of the gated RTL survive the bench (the `!rst_n` term of the spill input tag gates, the
  write strobe of the checkpoint top gates), because the values that they change are never read
  (doc/design_review.rst).
- The sign-off command's RTL comparison of the top proves 39,569 of its 39,571 compare points. The other
  two, the parity input `wdata_in[45]` of the low checkpoint register file and the flop
  `ckpt_parity_event`, rest on 64 random runs of 20,000 cycles with no difference, as the command notes,
  and are not proved.
- The top's mutant draw catches 27 of 30 and 16 of 20, and sign-off proves one more of each equivalent. Its
  seven survivors are listed in tb/README.rst, section Mutants that survive. Survivor 91 (in `rse_apb`) is
  judged equivalent by reading only.
- Weaknesses of the cases of release 1.4: `write_late_across_short_core_reset` never sees a write that
  completes normally and keeps its value, so that branch of its check is not exercised.
  `apb_status_across_second_core_reset` reads `CORE_STATUS` at one `pclk` phase a placement, and caught
  the fault it was written for in 5 of 48 placements (14 with every phase, in a trial that was not
  committed). The fault of a second core reset cleared by an old taken flag shows only in the bound APB
  handshake checks, which the sign-off bench leaves out, not at the ports.
- The sign-off command's DRC of the top runs its deck on a sample of windows (61 of 304 a run). Windows
  that no draw reached were not checked by the deck, though the router reports no violation on the whole
  die.
- `make final-top` writes both levels' GDS again on every call, since the flow's own make finds its merge
  out of date, so a step that calls it after sign-off breaks the top's `levels`. No step of `make
  signoff` calls it after sign-off.
- The sign-off command counts each bank at the power of the bank's own run where that run is in the same
  build (9.069 mW a bank), and at what Liberty states where it is not. Figures here come from
  clean-checkout runs, which hold both.
- The router's crosstalk cures are off at the top, and sign-off runs no noise or crosstalk delay
  analysis, so timing counts coupling as capacitance to ground. `make crosstalk` measures the coupling,
  and the integration notes, section Crosstalk and noise, give the figures of release 1.1 for chip-level
  analysis.
- The register files and the SRAMs are timed on the kit's views, and both have a typical view only, so
  paths through them, power and IR drop are estimates. The hand-off Liberty views are written in the
  layout's own mode, not one a mode.
- The acceptance runs plant their failing cell and count active macros through a checker that reaches
  into the design, so they run on the RTL only. Functional cycles reach ten active macros (a store access
  and both checkpoint writes), which the specification gives as the functional peak; BIST keeps to eight.

## What you need

- The sign-off command `signoff` (version 1.6d was used). Only its SIGNOFF PASS signs the design off.
- OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and KLayout (pictures and the GDS merge),
  Verilator 5, Yosys, Python 3 and GNU make.
- The team's synthesis, layout, simulation and equivalence tools. Which tool runs each step, and their
  versions, are in [tools/README.rst](tools/README.rst).
- The Debian package `rumur` for the protocol models (not used by continuous integration).

## How you build and test it

| command | what it does |
|---|---|
| `make test` | the continuous-integration run (`.ci/run` calls it): sign-off of the design files, testbench, coverage and mutants at both levels, both levels through placement with the flow's checks, the equivalence proofs, early sign-off, the floorplan targets with the test of the starting utilization, the random sweep, the four-state bench and the checkpoint upsets; prints `N passed, N failed` |
| `make signoff` | both levels from RTL to GDS and the hand-off views, the sign-off command on the bank and then on the top (each run adds its figures to `runs/signoff.csv`), and the project's own checks below on the routed top |
| `make handoff` | GDS, LEF, Liberty (SS, FF, TT), routed netlist, scan description, SPEF, the SDC of each mode and the pin files of both levels and the top's spare cells in `build/handoff/`, with `check-sdc`, `check-pin-order` and `check-abstract` |
| `make scan-shift` | flushes a pattern through every chain of the routed top in the simulator, checks each length and compares the scan description |
| `make check-sdc`, `make check-pin-order` | each mode's SDC read back with the final netlist without a warning, and the pin files against the integration notes and the layout's order |
| `make flat-timing` | setup at SS and hold at SS and FF across both levels in every mode, against the top's own run |
| `make clock-report` | clock arrival at the port registers and the macros of both levels, at SS and FF |
| `make reset-four-state` | a four-state simulation in which no control output may be unknown after reset |
| `make bench-checkpoint-upset` | the checkpoint upset case once without an upset and once for each bit of the three copies of the sequence counter |
| `make targets` | the target figures that the sign-off command does not measure |
| `make area-breakdown` | the synthesized top's area by unit and by kind of cell: flops, hold multiplexers, clock gates, buffers and other logic |
| `make congestion-map` | the top's global-route overflow over the strip, as a text map |
| `make sim`, `make bench-four-state` | the twelve testbench runs in Verilator, and again in the four-state simulator |
| `make mutant-proofs` | the proofs that two surviving mutants change nothing at the ports, and the check of a third to a depth of 13 cycles |
| `make sweep` | the random test with seeds 1 to 400 and the backpressure test with seeds 1 to 100; a failing seed must be listed in `signoff/pending` |
| `make acceptance` | the acceptance runs: BIST over every macro, BIST over a failing cell planted in each of the 18 macros, and both latencies with the return's highest register in each bank; see [tb/README.rst](tb/README.rst) |
| `make picture-final` | a picture of the routed top with its wires, in `runs/top_final.png` |
| `make picture-floorplan` | the floorplan picture above: cells, macros, M8 and M9 straps and pin spans of the routed top |
| `make crosstalk` | coupling capacitance of the top's nets and the longest parallel runs over the banks, from the routed top |
| `make packed-equivalence` | the proof of the synthesized top against that of release 1.4 (commit 4e784fe), register by register, with the registers of the old unpacked arrays renamed to the packed arrays' bits |
| `make model` | the two Murphi protocol models |
| `make check-abstract`, `make test-abstract` | the top's LEF against its DEF: outline, pin names and pin shapes |

Each of the project's own checks has a test that plants a fault and sees it fail (`make test-scan-shift`,
`test-scan-description`, `test-pin-order`, `test-abstract`, `test-flat-timing`, `test-clock-report`, `test-targets`,
`test-reset-four-state`, `test-acceptance`, `test-starting-utilization`, `test-ci-constraints`,
`test-packed-equivalence`). The build folder
`build/` is never committed. A stage of the flow is redone when the content of its inputs changes, and the
layout runs at a fixed eight threads, so a run repeats exactly.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with floorplan, clocking and the
  derivation of the main sizes.
- [doc/interface.rst](doc/interface.rst): what is seen at every port and register.
- [doc/integration.rst](doc/integration.rst): notes for chip integration and the hand-off views.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [tb/README.rst](tb/README.rst), [model/README.rst](model/README.rst), [runs/](runs/): testbench, models and
  the record of runs.
