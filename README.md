# Centralia-RSE

Centralia-RSE is the register stack engine of a server core and its on-die store of 2,048 stacked
registers. It spills and fills the core's working file four registers a cycle, keeps the rest of the stack
in the backing store in L2 through a 256-bit credit-based channel, checkpoints its state for 32 in-flight
branches, and carries memory BIST for its 18 SRAM macros and an APB register block. It is built in ASAP7
for 850 MHz as a 5:1 strip between the execution partition and the L2 pipeline, with the store's eight
banks hardened as the partition `rse_bank`.

![Top level, routed](runs/top_final.png)

## Status

Both levels are built from RTL to GDS at full size: scan (12 chains), the designed clock trunk, detailed
routing with no router violation, the routed repair stage, and the hand-off views. The RTL was frozen at
commit f1f10e0. A sweep of the random test over 400 seeds then found three faults of the engine, and the
RTL has changed since only to mend them, each commit with the failing runs as its reason: b4d2df8 (a stale
top repair), 3c77cdc (a spill beat across a pending repair) and 59c16fd (the collection word of the group
being spilled). The outline that the frozen RTL's synthesized cells would take at 52% is derived in the
specification, section Outline at RTL freeze.

The figures below come from the layout of commit 5017ce6, which the later commits leave unchanged (they
add records and documents), unless a row names another run. Its record is
[runs/route_5.rst](runs/route_5.rst). The sign-off command gave `SIGNOFF PASS rse_bank`. At the top every
check passed but two: the fill goal, which was already open, and the mutants, where 25 of 30 were caught
against a bar of 26. The new survivor sits in the spill-beat fold of 3c77cdc and changes no port under any
stimulus that the random runs reach. Both items stand in `signoff/pending`. A clean checkout of commit
1ca1a71 then ran `make signoff`, rebuilt the same layout byte for byte, and gave `SIGNOFF PASS rse_bank`
and `SIGNOFF OPEN rse` (27 passed; open: mutants, goals), with every step of its own checks passing. The
rows of `runs/signoff.csv` come from these whole runs.

| target (the specification's) | measured | where it comes from |
|---|---|---|
| spill at the working-file port, at least 4 registers a cycle | 4.000 | sign-off `goals`, `test=workload` |
| fill at the working-file port, at least 4 registers a cycle | **3.978, missed** | sign-off `goals`; see open items |
| L2 write and read, at least 1 beat a cycle each | 1.000 and 1.000 | sign-off `goals` |
| return latency with the frame on die, at most 6 cycles | 5 | sign-off `goals` |
| mispredict restore and cancel, at most 5 cycles | 3 | sign-off `goals` |
| full BIST run, at most 6,500 cycles | 5,445 | sign-off `goals` |
| clock 850 MHz (1.176 ns), setup at SS, every mode | bank +151.6 ps, top +6.7 ps | sign-off `slack` |
| hold at SS, TT and FF, every mode | bank +12.2 ps, top +13.5 ps | sign-off `slack` |
| setup and hold across both levels (flat) | +2.7 ps setup (`bist`), +5.9 ps (`func`), +13.4 ps hold | `make flat-timing` |
| port registers within 30 ps of their clock's mean | top 10.6 ps, bank 7.5 ps (worst) | `make clock-report` |
| IR drop, 2% in the top and 1% in each bank | top 1.58%, bank 0.18% | sign-off `ir` |
| DRC and LVS | 0 router violations; deck and LVS pass at both levels (the top's deck on a sample of windows, see open items) | sign-off `drc`, `lvs` |
| mutants caught, at least 26 of 30 and 14 of 20 | bank 26 and 19; top **25**, missed, and 16 | sign-off `mutants`; see open items |
| lines and branches covered, 90% each | bank 100% and 100%, top 98.6% and 97.7% | sign-off `coverage` |
| random test with seeds 1 to 400, backpressure test with seeds 1 to 100 | all pass | `make sweep` |
| scan, 12 chains within 5%, each flushed in the routed netlist | 12 chains of 1,086 to 1,087 flops, all pass | `make scan-shift`, `make targets` |
| no control output unknown after reset | pass | `make reset-four-state` |
| outline 5:1 at 52% flat utilization at the first placement | 410.4 x 82.08 um, 52.0% | `make targets` |
| SLVT at most 25% of cells | 0% (LVT and RVT only) | `make targets` |
| cells, about 48,000 | 51,921 synthesized at the top and 623 in each bank (sign-off's count); 79,984 at the top after layout, fill and tap cells aside | sign-off `size`, the flow's final report |
| `BUFFER_DEPTH` from 2 to 6 | 4 | [runs/buffer_depth.rst](runs/buffer_depth.rst) |
| equivalence, RTL to synthesis to placement | proved at both levels | `make ci-flow`, sign-off `equiv` |

The record of each run is in [runs/](runs/): [route_2.rst](runs/route_2.rst) has the findings of the
first whole sign-off of the top and the supply-grid fix, [clock_trunk.rst](runs/clock_trunk.rst) the clock
trunk against the stock tree, [route_3.rst](runs/route_3.rst) the sign-off of the frozen RTL, and
[route_5.rst](runs/route_5.rst) the random sweep, its faults and fixes, and a sixteen-order fill queue that
was tried and not taken.

### Open items

- The fill figure misses 4.0 by 0.5% (`signoff/pending`). The front end may keep eight orders outstanding,
  and when that limit holds a return back, the group that it shares with the order before has already left,
  so one group goes out in two beats. Sixteen fill orders reach 4.000 in simulation and pass the sweep,
  but their best routed top missed setup by 8.1 ps on the branch-port paths, so that change was not taken.
- The top's mutant score is 25 of 30 against 26 (`signoff/pending`). Survivor 29 sets a bit of the
  sequence number that the spill buffer keeps for a beat's youngest lane, so that a beat of older lanes
  can also drop a pending top repair. A later return can then share a fill beat with an older return
  across the mispredict between them, and the case `fill_after_repair_kept_apart` of
  `+test=sweep_faults` now fails on the mutant. The score stands until the next sign-off run counts it.
- The branch port is where the top is least robust. The builds recorded in `runs/route_5.rst`, which
  changed no branch-port logic, ranged from -176 to +6.4 ps of setup slack, depending on whether the placer
  kept the front end's checkpoint tops and decision registers at the west end.
- The sign-off command's DRC of the top runs its deck on a sample of windows (76 of 378 a run). The
  router reports no violation on the whole die, but windows that no draw reached were not checked by
  the deck.
- The outline is not yet among the locked limits that the sign-off configuration includes. No sign-off
  check holds it, and the project's target script does.
- Layout grows the top from 51,921 synthesized cells to 79,984. Repair adds about 27,000 buffers, most
  of them during timing-driven placement and after global routing, on long nets over the banks.
- The register files and the SRAMs are timed on the kit's views, and the register files have a typical
  view only, so paths through them are estimates.
- The sweep covers the random and backpressure tests; the other runs use one seed each in continuous
  integration.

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
| `make test` | the continuous-integration run (`.ci/run` calls it): sign-off of the design files, testbench, coverage and mutants at both levels, both levels through placement with the flow's checks, the equivalence proofs, early sign-off, the floorplan targets and the random sweep; prints `N passed, N failed` |
| `make signoff` | both levels from RTL to GDS and the hand-off views, the sign-off command on the bank and then the top (each run adds its figures to `runs/signoff.csv`), and the project's own checks below |
| `make handoff` | GDS, LEF, Liberty (SS, FF, TT), routed netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make scan-shift` | flushes a pattern through every chain of the routed top in the simulator and checks each length |
| `make flat-timing` | setup at SS and hold at SS and FF across both levels in every mode, against the top's own run |
| `make clock-report` | clock arrival at the port registers and the macros of both levels, at SS and FF |
| `make reset-four-state` | a four-state simulation in which no control output may be unknown after reset |
| `make targets` | the target figures that the sign-off command does not measure |
| `make sim`, `make bench-four-state` | the twelve testbench runs in Verilator, and again in the four-state simulator |
| `make sweep` | the random test with seeds 1 to 400 and the backpressure test with seeds 1 to 100; a failing seed must be listed in `signoff/pending` |
| `make picture-final` | the layout picture above, from the routed top |
| `make model` | the two Murphi protocol models |

Each of the project's own checks has a test that plants a fault and sees it fail (`make test-scan-shift`,
`test-flat-timing`, `test-clock-report`, `test-targets`, `test-reset-four-state`). The build folder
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
