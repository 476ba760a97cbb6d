# Ranong-DSE slice

Ranong-DSE is one slice of a gzip random-access scan engine in ASAP7. Four identical lanes each decompress a DEFLATE segment from a checkpoint and scan it with a 256-state DFA at one byte per cycle. A shared top fetches descriptors, windows and compressed data, stages windows, dispatches segments to idle lanes and releases hit records in stream order. The slice is built for flat sign-off at 850 MHz at every corner; the Status section says what the runs have shown so far. This repository holds the RTL, its testbench and reference model, the constraints, the physical flow of both levels and the sign-off configuration.

![routed slice, cells coloured by unit](runs/img/slice_units_route.png)

The picture shows the routed slice of run slice-route-8, with the standard cells of the top strip coloured by unit and the four lanes outlined; `runs/img/lane_units_route.png` shows the routed lane of run lane-route-7 the same way.

## Status

The design is not signed off as a whole. The lane is signed off: its whole `signoff` runs lane-signoff-6 (on the routed lane of run lane-route-7, `runs/lane-closure.rst`), lane-signoff-7 and lane-signoff-8 (on the lanes that `make signoff` built from a clean checkout in the two release builds, `runs/release-build.rst`) give SIGNOFF PASS. The slice is not. Its best whole run is slice-signoff-4 on slice-route-8 (`runs/slice-closure.rst`), which passes the IR drop (1.85% of the slice's 2.5%), DRC, LVS and the level check, and misses setup by 31.3 ps, hold by 9.7 ps at FF at the ingress inputs, the port register skew (90.7 ps against 58.8 ps), clock pin slew at TT (177.2 ps against 60 ps at 15 pins) and signal slew at 71 pins (worst 392.8 ps). Since then the slice's clock stage starts the port register branches behind the top's delay buffers, and its ECO stage adds M2 guides over the M1 pin guides of the nets that it routes again, repairs in a second round on the extraction of the first, and gives far registers on a clock leaf a buffer of their own. Trial slice-route-12, with these changes, passes hold and the port register skew at every corner and misses setup by 44.5 ps at 3 endpoints, clock pin slew at TT at 4 pins (64.7 ps) and signal slew at 13 pins (`runs/slice-closure.rst`). The second release build has built and signed off its lane, and its slice's finish stage ended at -13.5 ps of setup and +11.8 ps of hold in its own report (`runs/release-build.rst`). Its sign-off run was running when this status was written, so the slice's sign-off, flat timing and the hand-off views have not yet come from a clean build, and no release has been made. Flat timing (flat-4) shows the slice's own setup miss and a hold miss of 17.3 ps at SS, and the budget report has 34 port contexts over the 30 ps rule. The hand-off has been tried on an earlier build (`runs/handoff.rst`) and finds the lane's Liberty optimistic at setup against flat timing. Every miss is listed in `signoff/pending` with its figure.

Figures come from the runs named in each row. Timing through the SRAMs rests on their typical-only views and is an estimate.

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 850 MHz, WNS >= 0 | lane +0.6 ps (+3.4 ps in lane-signoff-6, +4.2 ps in lane-signoff-7); slice -31.3 ps; flat -31.3 ps | runs lane-signoff-8, slice-signoff-4, flat-4 |
| hold at FF | >= 0 | lane +0.6 ps (+1.0 ps in lane-signoff-6, +0.3 ps in lane-signoff-7); slice -9.7 ps; flat -11.2 ps (-17.3 ps at SS) | runs lane-signoff-8, slice-signoff-4, flat-4 |
| routing | no DRC marker | 0 router markers and no DRC marker beyond a stock block's, at both levels | runs lane-signoff-5, slice-signoff-4 |
| throughput, 16 KB segments, restores included | >= 3.0 bytes per cycle | 3.458 | bench run workload (lane-signoff-5, slice-signoff-4) |
| one byte per cycle per lane | 1.0 | met on short matches and on stored blocks at 64 cycles of latency | bench runs short_match, stored |
| lane utilization | 56% +- 2% | 55.6% | `make targets` on lane-route-7 |
| lane outline | at most 42,400 um2 | 41,887 um2 | run lane-signoff-5 (goals) |
| slice outline | at most 261,100 um2 | 257,959 um2 | run slice-signoff-4 (goals) |
| lane size | about 26,000 cells | 55,338 at synthesis | run lane-signoff-5 |
| top size | about 15,000 cells | 29,482 at synthesis | run slice-signoff-4 |
| channels between lanes | at most 10 um | 9.936 um | `make targets` on slice-route-8 |
| SLVT share | at most 25% | lane 4.6%, slice 2.5% | `make targets` on lane-route-7 and slice-route-8 |
| layers | lanes M1-M6, top M1-M7 | held by the floorplan check at both levels | `make check-floorplan` |
| static IR drop | 0.5% lane, 2.5% slice, 3% in all | lane 0.27%; slice 1.85% on VDD and 1.83% on VSS, fed from bumps | runs lane-signoff-5, slice-signoff-4 |
| lane port budgets | 30 ps against flat contexts | 34 port contexts over (worst 119.2 ps optimistic, `fill_data[36]` in func setup) | `make budget` on flat-4 |
| restore latency | at most 6 cycles | 6 in every lane | `make targets` |
| coverage | 90% of lines and of branches | 99.1% and 97.4% | run slice-signoff-4 |
| mutants | 85% of all, 70% in control logic | lane 28 of 30 and 17 of 20 with its extra bench (run lane-signoff-5), 26 of 30 and 16 of 20 with the slice bench alone (what a release counts); slice 27 of 30, 15 of 20 | runs lane-signoff-5, slice-signoff-4 |
| four-state reset | no unknown control output | passes on the RTL of commit d601763 | `make four-state` |
| scan shift | every chain | lane 8 chains of 1,132 and 1,133 flops; slice 36 chains | `make scan-shift` on lane-route-7 and slice-route-8 |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and throughput budget
- `doc/interface.rst`: ports, formats, registers, lane links and resets
- `doc/integration.rst`: what the chip provides around the slice
- `doc/design_review.rst`: the review table
- `doc/protocol_models.rst`: the Murphi models
- `doc/verification.rst`: the testbench runs and the project's own checks
- `runs/`: the table of runs (`runs/runs.rst`) and a record of each run that decided something

## Tools

The flow needs the tools installed on the build machine: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off. `make model` also needs Rumur (`apt-get install rumur`).

## Use

| command | result |
|---|---|
| `make cases` | regenerates the test cases in `tests/cases` from the reference model |
| `make sim` | builds the testbench with Verilator and runs every bench run |
| `make model` | runs the Murphi models (outside CI) |
| `make four-state` | simulates both resets of the RTL in Icarus with unknown start values (outside CI) |
| `make scan-shift LEVEL=lane\|slice NETLIST=...` | shifts a stream through every scan chain of a netlist (outside CI) |
| `make targets` | the design targets that `signoff` does not judge (utilization, channels, SLVT share, restore latency, IR drop per rail), into `build/targets.txt` (outside CI) |
| `make pictures LEVEL=lane\|slice ODB=...` | a PNG of a placed or routed database (by default `build/LEVEL/6_final.odb`) with its standard cells coloured by top-level unit and its macros outlined and named, into `build/img/LEVEL_units.png` (outside CI) |
| `make flat-timing`, `make budget` | flat timing of the slice with its four lanes on the sign-off runs' netlists and parasitics, and the lane port budgets against it, into `build/flat` (outside CI) |
| `make lane-sim` | builds and runs the bench of the lane alone |
| `make place-lane`, `make place-slice` | synthesis, scan, floorplan, power grid and placement of each level |
| `make cts-lane`, `route-lane`, `finish-lane`, `gds-lane` (and the same for the slice) | clock tree with repair, global route with repair, fill and detailed route with its views, then in the same session the ECO repair on the extracted parasitics with an incremental route and the final views (`eco-lane` names the same stage), GDS |
| `make handoff-lane` | the lane's views for the slice and for integration: LEF, Liberty at each corner, netlist, parasitics, constraints, GDS |
| `make handoff` | the hand-off views of both levels from a whole sign-off build, checked and listed in a manifest, into `build/handoff` (outside CI); `HANDOFF_FLAGS=--unstamped` tries it on a build whose stages were run by hand |
| `make signoff` | every level to GDS, then `signoff run` on both levels and the project's own checks of the results, side by side where they can, with each check's status in `build/signoff/status`; `SIGNOFF_FLAGS` goes to both `signoff run` calls (`--record` writes the figures to `runs/signoff.csv`) |
| `make release` | both levels' `signoff run --release` on the build that `make signoff SIGNOFF_FLAGS=--record` left, into `build/signoff/lane_release` and `build/signoff/slice_release` |
| `make ci` | what CI runs |

## Test

```
.ci/run
```

CI runs `make ci`: the case generator's self-check, `signoff run --only lock,design,bench,coverage,mutants` on the slice, the lane through global placement with its checks, the floorplan check and `signoff run --early` on both levels.
