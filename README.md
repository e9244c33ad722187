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
routing with no router violation, the routed repair stage, and the hand-off views. The RTL is frozen at
commit f1f10e0 (the last commit that changed `rtl/`). From now on an RTL change needs a reason from a
report, a review or a failing test, written in its commit. The outline that the frozen RTL's synthesized
cells would take at 52% is derived in the specification, section Outline at RTL freeze.

The figures below come from the layout of commit e7eea52, which the later commits leave unchanged (they
add records and documents), unless a row names another run. The sign-off command's verdicts are
`SIGNOFF PASS rse_bank` and `SIGNOFF OPEN rse`: 28 checks passed at the top, and only the fill goal is
open, which `signoff/pending` lists. The rows of `runs/signoff.csv` come from those two runs, and a clean
checkout rebuilt the same layout byte for byte and gave the same verdicts (`runs/route_3.rst`).

| target (the specification's) | measured | where it comes from |
|---|---|---|
| spill at the working-file port, at least 4 registers a cycle | 4.000 | sign-off `goals`, `test=workload` |
| fill at the working-file port, at least 4 registers a cycle | **3.978, missed** | sign-off `goals`; see open items |
| L2 write and read, at least 1 beat a cycle each | 1.000 and 1.000 | sign-off `goals` |
| return latency with the frame on die, at most 6 cycles | 5 | sign-off `goals` |
| mispredict restore and cancel, at most 5 cycles | 3 | sign-off `goals` |
| full BIST run, at most 6,500 cycles | 5,445 | sign-off `goals` |
| clock 850 MHz (1.176 ns), setup at SS, every mode | bank +151.6 ps, top +11.2 ps | sign-off `slack` |
| hold at SS, TT and FF, every mode | bank +12.2 ps, top +12.9 ps | sign-off `slack` |
| setup and hold across both levels (flat) | +2.2 ps setup, +13.1 ps hold, all modes | `make flat-timing` |
| port registers within 30 ps of their clock's mean | top +24.2 ps, bank +7.5 ps (worst) | `make clock-report` |
| memories clocked with their registers, offset from their registers' mean | SRAMs -21 to -8 ps, register files -1 to +6 ps, bank registers -15 to +4 ps | `make clock-report` |
| IR drop, 2% in the top and 1% in each bank | top 1.58%, bank 0.18% | sign-off `ir` |
| DRC and LVS | 0 router violations; deck and LVS pass at both levels (the top's deck on a sample of windows, see open items) | sign-off `drc`, `lvs` |
| mutants caught, at least 26 of 30 and 14 of 20 | bank 26 and 19, top 26 and 16 | sign-off `mutants` |
| lines and branches covered, 90% each | bank 100% and 100%, top 98.6% and 97.7% | sign-off `coverage` |
| scan, 12 chains within 5%, each flushed in the routed netlist | 12 chains of 1,083 to 1,084 flops, all pass | `make scan-shift`, `make targets` |
| no control output unknown after reset | pass | `make reset-four-state` |
| outline 5:1 at 52% flat utilization at the first placement | 410.4 x 82.08 um, 52.0% | `make targets` |
| SLVT at most 25% of cells | 0% (LVT and RVT only) | `make targets` |
| cells, about 48,000 | 56,850 synthesized in all levels (sign-off's count); 80,810 at the top after layout | sign-off `size` |
| `BUFFER_DEPTH` from 2 to 6 | 4 | [runs/buffer_depth.rst](runs/buffer_depth.rst) |
| equivalence, RTL to synthesis to placement | proved at both levels | `make ci-flow`, sign-off `equiv` |

The record of each run is in [runs/](runs/): [route_2.rst](runs/route_2.rst) has the findings of the
first whole sign-off of the top and the supply-grid fix, [clock_trunk.rst](runs/clock_trunk.rst) the clock
trunk against the stock tree, and [route_3.rst](runs/route_3.rst) the sign-off of this layout.

### Open items

- The fill figure misses 4.0 by 0.5% (`signoff/pending`). The front end may keep eight orders outstanding,
  and when that limit holds a return back, the group that it shares with the order before has already left,
  so one group goes out in two beats. Sixteen orders reach 4.000 in simulation but missed placed timing by
  0.14 ns, so that change was not taken.
- The sign-off command's DRC of the top runs its deck on a sample of windows (76 of 378 a run). The
  sign-off run and four more seeded runs (`runs/route_3.rst`) were clean, but windows that no draw
  reached were not checked by the deck. The router reports no violation on the whole die.
- The outline is not yet among the locked limits that the sign-off configuration includes, which it is
  to join at RTL freeze. No sign-off check holds it, and the project's target script does.
- Layout grows the top from 52,114 synthesized cells to 80,810. Repair adds about 28,000 buffers, most
  of them during timing-driven placement and after global routing, on long nets over the banks.
- The register files and the SRAMs are timed on the kit's views, and the register files have a typical
  view only, so paths through them are estimates.
- The branch port is where the top is least robust. Flat timing leaves 2.2 ps of setup in `bist` and
  3.5 ps in `func`, from `br_mispredict_tag[1]` and `br_op[1]` into the engine, and sign-off reads the
  same `br_op[1]` path as its worst at +11.2 ps. Across the builds recorded in `runs/route_3.rst` the top's
  worst setup slack ranged from -43 to +14 ps with changes that did not touch these paths.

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
| `make test` | the continuous-integration run (`.ci/run` calls it): sign-off of the design files, testbench, coverage and mutants at both levels, both levels through placement with the flow's checks, the equivalence proofs, early sign-off and the floorplan targets; prints `N passed, N failed` |
| `make signoff` | both levels from RTL to GDS and the hand-off views, the sign-off command on the bank and then the top (each run adds its figures to `runs/signoff.csv`), and the project's own checks below |
| `make handoff` | GDS, LEF, Liberty (SS, FF, TT), routed netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make scan-shift` | flushes a pattern through every chain of the routed top in the simulator and checks each length |
| `make flat-timing` | setup at SS and hold at SS and FF across both levels in every mode, against the top's own run |
| `make clock-report` | clock arrival at the port registers and the macros of both levels, at SS and FF |
| `make reset-four-state` | a four-state simulation in which no control output may be unknown after reset |
| `make targets` | the target figures that the sign-off command does not measure |
| `make sim`, `make bench-four-state` | the twelve testbench runs in Verilator, and again in the four-state simulator |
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
