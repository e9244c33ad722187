# Centralia-RSE

Centralia-RSE is the register stack engine of a server core and its on-die store of 2,048 stacked
registers. It spills and fills the core's working file four registers a cycle, keeps the rest of the stack
in the backing store in L2 through a 256-bit credit-based channel, checkpoints its state for 32 in-flight
branches, and carries memory BIST for its 18 SRAM macros and an APB register block. It is built in ASAP7
for 850 MHz as a 5:1 strip between the execution partition and the L2 pipeline, with the store's eight
banks hardened as the partition `rse_bank`.

![Top level after placement](runs/top_place.png)

## Status

The design is not signed off. Both levels are synthesized and placed at full size on the designed
floorplan at 1.176 ns. Clock trees, routing, GDS and a whole run of the sign-off command are open. Figures
below come from the RTL and flow of commit 4fd6790, which the later commits leave unchanged (they add
tests, records and documents), unless a row says otherwise.

| target (the specification's) | measured | where it comes from |
|---|---|---|
| spill at the working-file port, at least 4 registers a cycle | 4.000 | `test=workload`, 4fd6790 |
| fill at the working-file port, at least 4 registers a cycle | **3.978, missed** | `test=workload`, 4fd6790; see open items |
| L2 write and read, at least 1 beat a cycle each | 1.000 and 1.000 | `test=workload`, 4fd6790 |
| return latency with the frame on die, at most 6 cycles | 5 | `test=latency`, 4fd6790 |
| mispredict restore and cancel, at most 5 cycles | 3 | `test=latency`, 4fd6790 |
| full BIST run, at most 6,500 cycles | 5,445 | `test=bist +sram_fault`, 4fd6790 |
| testbench runs | 12 of 12 pass, 5 s | `make sim`, 4fd6790 |
| mutants caught, at least 26 of 30 and 14 of 20 | bank 26 and 19, top 26 and 16 | sign-off `mutants`, 1edb43a |
| lines and branches covered, 90% each | 98.6% and 97.7% | sign-off `coverage`, 4fd6790 |
| cells, about 48,000 | 57,104 (top 51,672 less its 8 bank cells, plus 8 x 680 in the banks) | synthesis, 4fd6790 |
| `BUFFER_DEPTH` from 2 to 6 | 4 | [runs/buffer_depth.rst](runs/buffer_depth.rst) |
| outline 5:1 at 52% flat utilization | 410.4 x 82.08 um, 52.0% | [runs/top_place_5.rst](runs/top_place_5.rst) |
| placed setup WNS at SS, top, about -0.06 ns at most | -0.041 ns (TNS -0.76 ns) | [runs/top_place_5.rst](runs/top_place_5.rst) |
| placed setup WNS at SS, bank | 0 (worst +0.220 ns) | [runs/bank_place_1.rst](runs/bank_place_1.rst) |
| scan, 12 chains within 5% | 12 chains of 1,083 to 1,084 flops | [runs/top_place_5.rst](runs/top_place_5.rst) |
| SLVT at most 25% of cells | 0% (LVT and RVT only) | flow settings |
| equivalence, RTL to synthesis to placement | proved at both levels | `make ci-flow` |
| protocol models | both pass | `make model` ([model/README.rst](model/README.rst)) |

### Open items

- The fill figure misses 4.0 by 0.5% (`signoff/pending`). The front end may keep eight orders outstanding,
  and when that limit holds a return back, the group that it shares with the order before has already left,
  so one group goes out in two beats. Sixteen orders reach 4.000 in simulation but missed placed timing by
  0.14 ns, so that change was not taken.
- Clock trees, routing, antennas, fill, GDS, the bank's final views, hold repair, IR drop and a whole
  sign-off run in every mode are not done yet. The timing figures above rest on ideal clocks and placement
  estimates of the wires, and the SRAM and register-file timing on their typical views only, so they are
  estimates.
- The scan shift simulation, the four-state reset simulation, flat timing across the levels and the RTL
  freeze with its derived outline are not done yet.

## What you need

- The sign-off command `signoff` (version 1.6d was used). Only its SIGNOFF PASS signs the design off.
- OpenROAD-flow-scripts with the ASAP7 platform, Verilator 5, Yosys, Python 3 and GNU make.
- The team's synthesis, layout, simulation and equivalence tools. Which tool runs each step, and their
  versions, are in [tools/README.rst](tools/README.rst).
- The Debian package `rumur` for the protocol models (not used by continuous integration).

## How you build and test it

| command | what it does |
|---|---|
| `make test` | the continuous-integration run (`.ci/run` calls it): sign-off of the design files, testbench and mutants at both levels, both levels through placement with the flow's checks, the equivalence proofs, early sign-off and the floorplan targets; prints `N passed, N failed` |
| `make sim` | the twelve testbench runs in Verilator, as sign-off runs them |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make model` | the two Murphi protocol models |
| `make place-bank`, `make place-top` | one level through detailed placement |

The build folder `build/` is never committed. A stage of the flow is redone when the content of its inputs
changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with floorplan, clocking and the
  derivation of the main sizes.
- [doc/interface.rst](doc/interface.rst): what is seen at every port and register.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [tb/README.rst](tb/README.rst), [model/README.rst](model/README.rst), [runs/](runs/): testbench, models and
  the record of runs.
