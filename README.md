# Centralia-RSE

Centralia-RSE is the register stack engine of a server core and its on-die store of 2,048 stacked
registers. It spills and fills the core's working file four registers a cycle, keeps the rest of the stack
in the backing store in L2 through a 256-bit credit-based channel, checkpoints its state for 32 in-flight
branches, and carries memory BIST for its 18 SRAM macros and an APB register block. It is built in ASAP7
for 850 MHz as a 5:1 strip between the execution partition and the L2 pipeline, with the store's eight
banks hardened as the partition `rse_bank`.

![Floorplan of the top level](runs/top_floorplan.png)

The routed top of release 1.2 (ECO 1 on release 1.1) with its signal wires hidden, drawn by `make
picture-floorplan` from the working build of commit 7eb1957, whose DEF equals that of the clean-checkout
runs of 7eb1957 and fea8fad: banks and checkpoint macros, standard cells, M8 and M9 straps, and the pin spans of each edge.

## Release 1.2

**Release 1.2** is release 1.1 with ECO 1, which adds the read-only register `BIST_FAIL_MAP` (offset
0x03C). Bit `m` is set when macro `m` fails at any address of a BIST run, so that a test program sees every
failing macro of a run at once. No port, pin or other register changes. The change is made the way a block
owner makes it once the layout is frozen:

- The RTL, constraints and flow scripts of release 1.1 are unchanged, and make still rebuilds its routed
  top. The RTL and testbench changes are patches in eco/, which `make eco-source` applies to a copy.
- `eco/eco_1.tcl` makes the change on a copy of the routed top of release 1.1 (`make eco`). It adds 105
  cells (18 scan flops, their set and clear logic, a leaf clock buffer, two repeaters and the read decode)
  in free sites beside the BIST result register and the APB read path, where their M2 shapes and pins stay
  clear of existing wires. It takes out 138 filler and decap cells to make room and lists each, and
  stitches the map into scan chain 10 (1,175 flops against 1,157 and 1,158). It routes only the 163 nets
  that it adds or rewires, with every other net held in place, the clock nets' rule spacing kept and every
  net's global-route guides put back, so that no other wire changes.
- `signoff/rse_eco_1.toml` is the ECO's sign-off configuration, with the top's limits, a `[frozen]` table
  whose start is the routed top of release 1.1 (ports, pins, pin order, outline and placement unchanged),
  and the ECO's targets from the patch's synthesis as goals: 105 cells added against 110 and 163 nets
  rerouted against 170, none removed, resized or moved. The project's steps (scan shift, flat timing, clock
  report, targets, the four-state reset run, the acceptance runs and the rule-spacing check) and the
  hand-off judge the ECO database. The top's LEF and pin files stay those of release 1.1, and `make
  handoff` checks them against the ECO's DEF.
- The reviews of the change and of its held route, their cases and the documents that they corrected are
  in [doc/design_review.rst](doc/design_review.rst), sections Review of ECO 1 and Review of the held route
  of ECO 1. The run record is [runs/eco_1.rst](runs/eco_1.rst).

**Release 1.2 is commit fea8fad, and it is signed off at every level and for the ECO.** From a clean
checkout of it, `make signoff` gave `SIGNOFF PASS rse_bank`, `SIGNOFF PASS rse` (the top of release 1.1,
rebuilt byte for byte) and `SIGNOFF PASS rse_eco_1`, with all eight of the project's steps passing on the
ECO database, and `signoff run --release` on that build then gave `SIGNOFF PASS rse_bank: 28 passed`,
`SIGNOFF PASS rse: 30 passed` and `SIGNOFF PASS rse_eco_1: 31 passed` ([runs/release_1.2.rst](runs/release_1.2.rst)).
Its design is that of commit 7eb1957, whose own clean-checkout run gave the same verdicts and figures but
whose tops' release runs failed `levels` and `record`, because a later step wrote the GDS anew; commit
e286a76 mended that step. The figures of the ECO ([runs/eco_1.rst](runs/eco_1.rst)) come from the run of
7eb1957, whose DEFs equal those of fea8fad. Release 1.2 differs from release 1.1 in the fail map alone.

## Release 1.1

**Release 1.1** is commit 5b34acb. From a clean checkout of it, `make signoff` gave `SIGNOFF PASS rse_bank`
and `SIGNOFF PASS rse` with all nine project steps passing, and `signoff run --release` on that build gave
`SIGNOFF PASS rse_bank: 28 passed` and `SIGNOFF PASS rse: 30 passed` ([runs/release_1.1.rst](runs/release_1.1.rst)).
The commits after 5b34acb change only documents, records and the picture. Release 1.0 (commit 7fec6b8,
[runs/release_1.0.rst](runs/release_1.0.rst)) stays buildable from its own checkout.

Release 1.1 changes the RTL after the freeze for the review finding N2. In release 1.0 a fill beat held
one aligned group, so a return whose `top_fe` lay inside a group delivered its first four registers at
cycle 9. A fill beat now holds the four positions below the point that the fill stream has reached, each
in the lane of its low two bits, and the fast return read takes the four positions below `top_fe`, so the
first four registers cross at cycle 6 at every alignment. The same release fixes N1 (a return after a
cancelled spill beat took 10 cycles), the faults that the review of the new fill path found (B1 to B3,
and a beat shared across an earlier mispredict that the reference model now checks), keeps every macro
its halo inside the east edge, and adds the latency cases, the cases of N1 and N6 and a bounded check of
survivor 100. The specification, the interface (section Fill stream, with an example) and the design review
follow. runs/release_1.1.rst gives the cost and gain of the change against release 1.0.

The figures below come from the whole sign-off of the release's RTL, constraints and flow settings. Both
levels are built from RTL to GDS at full size on the outline of RTL freeze, 375.516 x 75.06 um: scan (12
chains), the designed clock trunk, detailed routing with no router violation, the routed repair stage and
the hand-off views.

| target (the specification's) | measured | where it comes from |
|---|---|---|
| spill and fill at the working-file port, at least 4 registers a cycle each | 4.000 and 4.000 | sign-off `goals`, `test=workload` |
| L2 write and read, at least 1 beat a cycle each | 1.000 and 1.000 | sign-off `goals` |
| return latency with the frame on die, at most 6 cycles, to the first four registers | 6 in every case: top register in each bank and lane, frames of 1 to 5, across the end of the store, after a fill stream, N1, N2 | sign-off `goals`, `test=latency`, `test=workload`, `make acceptance` |
| mispredict restore and cancel, at most 5 cycles | 4, from every bank | sign-off `goals`, `make acceptance` |
| full BIST run, at most 6,500 cycles, at most 8 macros active | 5,445; 8 at most | sign-off `goals`, `make acceptance` |
| BIST finds a failing cell in each of the 18 macros | 18 of 18, macro and row read over APB | `make acceptance` |
| clock 850 MHz (1.176 ns), setup at SS, every mode | bank +151.6 ps, top +30.79 ps | sign-off `slack` |
| hold at SS, TT and FF, every mode | bank +12.2 ps, top +14.75 ps (FF) | sign-off `slack` |
| setup and hold across both levels (flat) | +21.56 ps setup, +13.35 ps hold (FF) | `make flat-timing` |
| every path from a `br_*` pin, at least 60 ps of setup slack at SS | +125.1 ps | `make flat-timing` |
| port registers within 5% of the period of their clock's mean | top 25.2 ps, bank 7.5 ps (bound 58.8 ps) | `make clock-report`, sign-off `clocks` |
| IR drop, 2% in the top and 1% in each bank | top 1.56% (`VDD`), bank 0.18% | sign-off `ir`, `make targets` |
| DRC and LVS | 0 router violations; deck and LVS pass at both levels (the top's deck on a sample of windows, see open items) | sign-off `drc`, `lvs` |
| mutants caught, at least 26 of 30 and 14 of 20 | top 27 and 16, bank 26 and 19 | sign-off `mutants` |
| lines and branches covered, 90% each | top 98.7% and 97.9%, bank 100% and 100% | sign-off `coverage` |
| random test with seeds 1 to 400, backpressure test with seeds 1 to 100 | all pass | `make sweep` |
| scan, 12 chains within 5%, each flushed in the routed netlist | 12 chains of 1,157 to 1,158 flops, all pass | `make scan-shift`, `make targets` |
| no control output unknown after reset | pass | `make reset-four-state` |
| outline 5:1 at 52% starting utilization, at most 28,187 um2 | 375.516 x 75.06 um, 28,186 um2; 54.8% of the current RTL (52.0% at RTL freeze); every macro 0.54 um or more inside the edge | sign-off `goals`, `make targets` |
| SLVT at most 25% of cells | 0% (LVT and RVT only) | `make targets` |
| cells, about 48,000 | 57,248 synthesized at the top and 623 in each bank; 69,735 at the top after layout, fill and tap cells aside | sign-off `size` |
| `BUFFER_DEPTH` from 2 to 6 | 4 | [runs/buffer_depth.rst](runs/buffer_depth.rst) |
| equivalence, RTL to synthesis to placement to the routed netlist | proved at both levels | `make ci-flow`, sign-off `equiv`, `rtl` |
| function of the top unchanged from release 1.2, with the clock gates of the engine's register groups | proved from reset, `scan_en` low, 12,633 registers paired | `make release-equivalence`, [runs/release_1.3_equivalence.rst](runs/release_1.3_equivalence.rst) |

The record of each run is in [runs/](runs/): [route_2.rst](runs/route_2.rst) has the first whole sign-off
of the top and the supply-grid fix, [clock_trunk.rst](runs/clock_trunk.rst) the clock trunk against the stock
tree, [route_3.rst](runs/route_3.rst) the sign-off of the frozen RTL, [route_5.rst](runs/route_5.rst) the
random sweep and its faults, [outline.rst](runs/outline.rst) the layouts on the present outline,
[cells_by_stage.rst](runs/cells_by_stage.rst) where layout adds cells, [halo.rst](runs/halo.rst) the
narrower column, [crosstalk.rst](runs/crosstalk.rst) the coupling of the routed top, and the two release
records.

### Open items

- `make final-top` writes both levels' GDS again on every call, since the flow's own make finds its merge
  out of date, so any step that calls it after sign-off breaks the top's `levels`. No step of `make
  signoff` calls it after sign-off since commit e286a76. Left as it is, because the flow scripts of
  release 1.1 stay unchanged under the ECO rules.
- The ECO's GDS carries 87 new and 13 fewer markers than release 1.1's in the rules that stock blocks break
  too and that the sign-off command does not judge (53,384 against 53,310 in the same 61 windows), all
  the new ones inside the ECO's region (runs/release_1.2.rst).
- Routed again from scratch, the ECO database has 28 tracks less overflow than release 1.1 around the
  ECO's cells but 19 more (0.5%) over the whole die (3,711 against 3,692), spread with both signs along the
  strip. The ECO's own global route, with every other net held, ended with 4 gcell edges one track over
  their adjusted capacity and free tracks left. The two effects (taps of nets that run beyond the region,
  and the reordered rip-up of a route from scratch) are not separated.
- The ECO holds every other net as special wiring for its route. The held clock nets are widened by
  their rule's extra spacing, and `make eco-rule-spacing` checks the rule spacing between wires, but not
  between a via's pad and a clock wire. The copy of a block's own via (as against a library via) is never
  taken, since release 1.1's signal nets use library vias alone, so that branch of the ECO is untested.
- The map flops lie up to 7.8 um from their result bits (1.6 um on average), farther than the nearest free
  sites, because a slot must keep the flop's M2 shapes clear of the held wires. The new paths keep 206 ps
  of setup slack or more.
- The sign-off command counts each bank at the power of the bank's own run where that run is in the same
  build (9.065 mW a bank), and at what Liberty states where it is not. The top of release 1.1 therefore
  reads 107.2 mW in a clean-checkout run and 34.7 mW in a run without the bank's, and its IR drop 1.55% and
  1.06%. Figures here come from clean-checkout runs.
- The sign-off bench checks the fail map on the two cells of the memory models (macro 11 in the third and
  fourth BIST runs, macro 17 in the fourth), and the cases of three planted macros, a start during a run,
  the last compare of each group and resets at the fail run where the macro checks are bound (`make
  eco-bench`, `make eco-acceptance`). The mutant draw on the patched RTL (27 of 30 and 16 of 20, the same
  survivors as release 1.1) holds no mutant of the new lines. Three hand mutants of the map (a start that
  does not clear it, a map that collects only while operations issue, a set that wins over the reset) each
  fail a run.
- The router's crosstalk cures are off at the top, and sign-off runs no noise or crosstalk delay
  analysis, so timing counts coupling as capacitance to ground. In release 1.1 coupling is 21.4% of the
  top's 121.7 pF by the flow's extraction (the sign-off command's own extraction read 40.6% on release
  1.0), 2,027 of the 8,687 nets of 5 fF or more carry half or more of their capacitance as coupling, and
  wires run side by side on adjacent M6 and M7 tracks over the banks for up to 43 um. `make crosstalk`
  measures these figures, and the integration notes, section Crosstalk and noise, give them for chip-level
  analysis.
- The global route of the top is more crowded than in release 1.0 (overflow total 3,411 against 959,
  usage 44.6% against 41.5%), at the column's west mouth beside bank 3. Detailed routing ends with no
  violation.
- The starting utilization of the current RTL is 54.8%, within 3 points of the 52% of RTL freeze, because
  the outline is fixed at that figure and the changes since have added cells.
- The sign-off command's DRC of the top runs its deck on a sample of windows (61 of 304 a run). Windows
  that no draw reached were not checked by the deck, though the router reports no violation on the whole
  die.
- Hold at FF keeps +14.75 ps at the top, the thinnest margin of the block, and the bank's hold +12.2 ps.
- Not done from the cell count: a designed `scan_en` tree (about 1,000 repeaters) and register copies near
  the loads of the cancel vector and the bank data.
- The register files and the SRAMs are timed on the kit's views, and both have a typical view only, so
  paths through them, power and IR drop are estimates. The hand-off Liberty views are written in the
  layout's own mode, not one a mode.
- The acceptance runs plant their failing cell and count active macros through a checker that reaches
  into the design, so they run on the RTL only. Functional cycles reach ten active macros (a store access
  and both checkpoint writes), which the specification gives as the functional peak; BIST keeps to eight.
- The top's mutant draw leaves survivors, listed with the case, proof or reading for each in
  tb/README.rst. `hold_valid` stuck at 1 in the spill input is checked by bounded model checking to a
  depth of 13 cycles, not proved; two reset branches and `open_count[2]` in the open fast beat are judged
  equivalent by reading; `!bist_write` in a bank's BIST compare is caught only by the acceptance runs.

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
| `make test` | the continuous-integration run (`.ci/run` calls it): sign-off of the design files, testbench, coverage and mutants at both levels, and of the design files, testbench and coverage of the patched sources of ECO 1, both levels through placement with the flow's checks, the equivalence proofs, early sign-off, the floorplan targets and the random sweep; prints `N passed, N failed` |
| `make signoff` | both levels from RTL to GDS, ECO 1 and the hand-off views, the sign-off command on the bank, the top of release 1.1 and the ECO (each run adds its figures to `runs/signoff.csv`), and the project's own checks below on the ECO database |
| `make handoff` | GDS, LEF, Liberty (SS, FF, TT), routed netlist, scan description, SPEF, the SDC of each mode and the pin files of both levels in `build/handoff/`, the top's from the ECO database except its LEF and pin files, with `check-sdc`, `check-pin-order` and `check-abstract` |
| `make scan-shift` | flushes a pattern through every chain of the routed top in the simulator, checks each length and compares the scan description |
| `make check-sdc`, `make check-pin-order` | each mode's SDC read back with the final netlist without a warning, and the pin files against the integration notes and the layout's order |
| `make flat-timing` | setup at SS and hold at SS and FF across both levels in every mode, against the top's own run |
| `make clock-report` | clock arrival at the port registers and the macros of both levels, at SS and FF |
| `make reset-four-state` | a four-state simulation in which no control output may be unknown after reset |
| `make release-equivalence` | synthesizes the top of release 1.2 from the checkout's history and proves the current RTL equal to it, through both synthesized netlists; `make test-release-equivalence` shows that the proof fails on a planted fault in a gated group |
| `make targets` | the target figures that the sign-off command does not measure |
| `make sim`, `make bench-four-state` | the twelve testbench runs in Verilator, and again in the four-state simulator |
| `make mutant-proofs` | the proofs that two surviving mutants change nothing at the ports, and the check of a third to a depth of 13 cycles |
| `make sweep` | the random test with seeds 1 to 400 and the backpressure test with seeds 1 to 100; a failing seed must be listed in `signoff/pending` |
| `make acceptance` | the acceptance runs: BIST over every macro, BIST over a failing cell planted in each of the 18 macros, and both latencies with the return's highest register in each bank; see [tb/README.rst](tb/README.rst) |
| `make picture-final` | a picture of the routed top with its wires, in `runs/top_final.png` |
| `make picture-floorplan` | the floorplan picture above: cells, macros, M8 and M9 straps and pin spans of the routed top |
| `make crosstalk` | coupling capacitance of the top's nets and the longest parallel runs over the banks, from the routed top |
| `make model` | the two Murphi protocol models |
| `make eco` | ECO 1 on a copy of the routed top of release 1.1, with the flow's final report and GDS, in `build/flow/rse_eco_1/results` |
| `make eco-bench`, `make eco-acceptance` | the testbench runs and the acceptance runs on the patched copy of the sources |
| `make eco-module-cells` | the cells of `rse_bist` and `rse_regs` synthesized alone before and after the patch, from which the ECO's targets come |
| `make eco-overflow`, `make test-eco-overflow` | global-route overflow of the routed top of release 1.1 and of the ECO, over the die and around the ECO's cells, and the comparison seen to fail on swapped reports |
| `make eco-rule-spacing`, `make test-eco-rule-spacing` | the ECO's wires against the clock nets' rule spacing, counting only pairs that release 1.1 lacks, and the check seen to fail on a wire beside a clock net |
| `make check-abstract`, `make test-abstract` | the top's LEF of release 1.1 against the ECO's DEF: outline, pin names and pin shapes |

Each of the project's own checks has a test that plants a fault and sees it fail (`make test-scan-shift`,
`test-scan-description`, `test-pin-order`, `test-abstract`, `test-flat-timing`, `test-clock-report`, `test-targets`,
`test-reset-four-state`, `test-acceptance`, `test-eco-overflow`, `test-eco-rule-spacing`). The checks judge the ECO database; give
`TOP_CONFIG=rse` to judge the routed top of release 1.1. The build folder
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
