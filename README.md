# Ranong-DSE slice

Ranong-DSE is one slice of a gzip random-access scan engine in ASAP7. Four identical lanes each decompress a DEFLATE segment from a checkpoint and scan it with a 256-state DFA at one byte per cycle. A shared top fetches descriptors, windows and compressed data, stages windows, dispatches segments to idle lanes and releases hit records in stream order. The slice is built for flat sign-off at 850 MHz at every corner; the Release 1.0 section says what the runs have shown so far. This repository holds the RTL, its testbench and reference model, the constraints, the physical flow of both levels and the sign-off configuration.

![routed slice of the release build, cells coloured by unit](runs/img/slice_units_release_build_2.png)

The routed slice of release 1.0, with the standard cells of the top strip coloured by unit and the four lanes outlined. `runs/img/lane_units_release_build_2.png` shows its lane the same way.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its views come from the second release build, in which `make signoff THREADS=8 SIGNOFF_FLAGS=--record`, `make handoff` and `make release` ran in a fresh clone of commit 4c984a1 with an empty build folder (`runs/release-build.rst`). The tagged commit adds only documents, run records and pending rows to it, so its flow, RTL and constraints are those that the build read.

**The design is not signed off.** The lane is: its release run gives SIGNOFF PASS. The slice's release run gives SIGNOFF FAIL, with 26 checks passed and slack, clocks and electrical failed, and its recorded run slice-signoff-5 is SIGNOFF OPEN on the same three checks:

| check | release 1.0 | cause |
|---|---|---|
| slice setup at SS | -13.5 ps at 21 endpoints (TNS -67.7 ps) | the staging read into the restore's centre register, which takes all six cycles of the restore |
| slice port register skew | 72.2 ps at SS against 58.8 ps, 54 of 552 registers | four leaves of the south port tree stand 56 to 67 ps late, and the ECO's port clock step only delays early leaves |
| slice clock pin slew at TT | 121.4 ps against 60 ps, 10 pins | one clock leaf whose registers stand 43 um from their buffer, and one far-register buffer placed between two groups |
| slice signal slew at SS | 15 pins over 320 ps, worst 360.9 ps | the ECO sizes its own buffers with no wire estimate, and some drivers have no larger size |
| flat timing | setup -17.6 ps at SS in func mode; hold passes | the slice's own setup paths |
| lane port budgets | 28 port contexts over the 30 ps rule in flat run flat-5, worst 116.0 ps optimistic (`stat_error` of lane 3, setup) | the budgets of the status outputs, `cmd_ready` and the scan ports |
| lane timing model against flat timing | optimistic at setup by up to 115.7 ps at 428 port contexts | found after the release: the tool that writes the model leaves the derates out, and the model's checks are scalar, blind to a slow input slew |

Every check of the slice other than slack, clocks and electrical passes in the release run, DRC, LVS, IR drop, mutants and the level check among them. Since the release, the RTL has a fixed reset chain (the lane and stream port synchronizers are cleared by `rst_n` itself, and the bench's random-start reset test passes seeds 1 to 60, where it failed 26) and the staging select as one-hot enables again. The lane and the reorder buffer have five mends, each with a bench test that fails on the RTL before it: a flush in the cycle of a block start no longer leaves the cached fixed tables marked as built, no unit starts and no second error token is queued once an error token is in order, code 7 is decided at `end_address` to the byte (`DESC_C` carries its low four bits), the reorder buffer keeps ready while it has room for four records, and a member header with a reserved FLG bit ends with code 6. The flat timing check and the budget comparison now judge hold at SS as well as at FF.

The fourth release build (`runs/release-build-4.rst`) built both levels of the current RTL (commit 3745bce) in a fresh clone. The slice's ECO stage then ran again from the build's finish stage with a clock step on the routed extraction (commit 9786666), followed by the new trim stage (commit 0751dcc), and `make signoff THREADS=8 SIGNOFF_FLAGS=--record` ran on the result. Both levels sign off. Run lane-signoff-14 gives SIGNOFF PASS: setup +9.1 ps at SS, hold +3.6 ps at FF, worst signal slew 318.0 ps. Run slice-signoff-9 gives SIGNOFF PASS with 28 checks passed: setup +0.5 ps at SS, hold +12.2 ps at FF, port register skew 42.0 ps, clock pin slew 55.9 ps, worst signal slew 319.7 ps. Flat run flat-20 meets setup (+0.5 ps at SS) and hold (+7.7 ps at FF, on a path inside each lane) in both modes. `make budget` on it finds 110 lane port contexts over the 30 ps rule, all at SS. 108 of them are hold, most at lane 2's `hit_data` outputs, which the top captures on its own tree, whose clock shares only the clock port's buffer with the lane's; the other 2 are setup at `scan_in[4]` of lane 1. That miss stands in `signoff/pending` with its figure. The slice's ECO stage evens the two lane pairs and the lanes with the top on the routed extraction, then aims the lane link leaves, which clock the capture registers of each lane's status outputs, `cmd_ready` and `fill_credit`, at 20 ps ahead of the lane's registers at SS. The trim stage moves no wire: it swaps the earlier lane pair's buffer and the cells of paths that miss setup for flavours of the same footprint. The lane's ECO stage also swaps threshold flavours and moves no wire, since a route in a session of its own routes every net again and stopped on a router error (DRT-1231). `make handoff` on this build writes the hand-off views (`build/handoff`, listed in `doc/integration.rst`, not committed) and passes every LEF and GDS check; the lane's Liberty agrees with flat timing within 30 ps except at 19 port contexts, the scan inputs and `rst_n`, which stand in `signoff/pending`.

## Targets

Figures come from release 1.0 (commit 4c984a1) unless a row names another run. Runs lane-signoff-14, slice-signoff-9 and flat-20 are those of the fourth release build after the slice's ECO and trim stages, on the current RTL. Timing through the SRAMs rests on their typical-only views and is an estimate.

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 850 MHz, WNS >= 0 | current RTL: lane +9.1 ps; slice +0.5 ps; flat +0.5 ps. Release 1.0: lane +0.6 ps; slice -13.5 ps; flat -17.6 ps | runs lane-signoff-14, slice-signoff-9, flat-20; lane-signoff-8, slice-signoff-5, flat-5 |
| hold at FF (and SS) | >= 0 | current RTL: lane +3.6 ps at FF and +21.8 ps at SS; slice +12.2 ps at FF and +37.3 ps at SS; flat +7.7 ps at FF and +28.0 ps at SS. Release 1.0: lane +0.6 ps; slice +11.8 ps; flat +8.1 ps at FF | runs lane-signoff-14, slice-signoff-9, flat-20; lane-signoff-8, slice-signoff-5, flat-5 |
| port register skew | 58.8 ps from the mean | current RTL: lane 20.8 ps, slice 42.0 ps at SS. Release 1.0: slice 72.2 ps at SS (54 registers) | runs lane-signoff-14, slice-signoff-9, slice-signoff-5 |
| clock pin slew at TT | 60 ps | current RTL: lane 35.4 ps, slice 55.9 ps. Release 1.0: slice 121.4 ps at 10 pins | runs lane-signoff-14, slice-signoff-9, slice-signoff-5 |
| signal slew | 320 ps | current RTL: lane 318.0 ps, slice 319.7 ps at worst. Release 1.0: slice 15 pins over at SS, worst 360.9 ps | runs lane-signoff-14, slice-signoff-9, slice-signoff-5 |
| routing | no DRC marker | DRC and LVS pass at both levels | runs lane-signoff-14, slice-signoff-9 (and at release 1.0) |
| throughput, 16 KB segments, restores included | >= 3.0 bytes per cycle | 3.458 | bench run workload (slice-signoff-5) |
| one byte per cycle per lane | 1.0 | met on short matches and on stored blocks at 64 cycles of latency | bench runs short_match, stored |
| lane utilization | 56% +- 2% | 55.7% (55.6% at release 1.0) | `make targets` on the fourth and the second release build |
| lane outline | at most 42,400 um2 | 41,887 um2 | run lane-signoff-8 (goals) |
| slice outline | at most 261,100 um2 | 257,959 um2 | run slice-signoff-5 (goals) |
| lane size | about 26,000 cells | 55,338 at synthesis | run lane-signoff-8 |
| top size | about 15,000 cells | 29,482 at synthesis | run slice-signoff-5 |
| channels between lanes | at most 10 um | 9.936 um | `make targets` on the second and the fourth release build |
| SLVT share | at most 25% | current RTL: lane 3.9%, slice 1.5%. Release 1.0: lane 4.6%, slice 2.5% | `make targets` on the fourth and the second release build |
| layers | lanes M1-M6, top M1-M7 | held by the floorplan check at both levels, and by the routing check | `make check-floorplan`, run slice-signoff-5 |
| static IR drop | 0.5% lane, 2.5% slice, 3% in all | current RTL: lane 0.27%; slice 1.85% on VDD and 1.82% on VSS; 2.12% in all. Release 1.0: slice 1.85% on VDD, 2.12% in all | runs lane-signoff-14, slice-signoff-9, `make targets` on the fourth release build; slice-signoff-5 |
| lane port budgets | 30 ps against flat contexts | current RTL: 110 port contexts over, all at SS, 108 of them hold (worst 70.4 ps, `hit_data[58]` of lane 2). Release 1.0: 28 over | `make budget` on flat-20 and flat-5 |
| restore latency | at most 6 cycles | 6 in every lane | `make targets` on the second and the fourth release build |
| coverage | 90% of lines and of branches | 99.1% and 97.4%; 99.2% and 97.5% on the current RTL and bench | runs slice-signoff-5, slice-mutants-5 |
| mutants | 85% of all, 70% in control logic | lane 26 of 30 and 16 of 20 with the slice bench alone (its release run); slice 27 of 30 and 15 of 20, and 28 of 30 and 16 of 20 on the current RTL and bench | lane release run, runs slice-signoff-5, slice-mutants-5 |
| four-state reset | no unknown control output | passes | `make four-state` on the second and the fourth release build |
| scan shift | every chain | lane 8 chains; slice 36 chains | `make scan-shift` on the second and the fourth release build |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and throughput budget
- `doc/interface.rst`: ports, formats, registers, lane links and resets
- `doc/integration.rst`: what the chip provides around the slice
- `doc/design_review.rst`: the review table
- `doc/protocol_models.rst`: the Murphi models
- `doc/verification.rst`: the testbench runs and the project's own checks
- `runs/`: the table of runs (`runs/runs.rst`) and a record of each run that decided something

The lane's earlier second ECO round, which buffered and routed its changes in a session of its own, is kept in `flow/retired/lane_eco_route.tcl`, outside the build and CI. It ran as `flow/lane/eco.tcl` at commit 22298b4 (`make eco-lane`), where it stopped in its route on DRT-1231 in the fourth release build.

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
| `make cts-lane`, `route-lane`, `finish-lane`, `gds-lane` (and the same for the slice) | clock tree with repair, global route with repair, fill and detailed route with its views, then in the same session the ECO repair on the extracted parasitics with an incremental route and the final views (the slice's finish stage holds two ECO rounds; `eco-slice` is a further round on the routed slice in a session of its own, which first evens the lane clocks with the top's and aims the lane link leaves on the routed wires; `trim-slice` then swaps cells for flavours of the same footprint on the routed slice and moves no wire; `eco-lane` is a round on the routed lane that swaps the drivers of nets over the slew limit to a lower threshold flavour and moves no wire), GDS |
| `make views-lane` | the lane's LEF and Liberty from its finish stage, which the slice's stages read |
| `make handoff-lane` | the lane's views for sign-off and integration: LEF, Liberty at each corner, netlist, parasitics, constraints, GDS |
| `make handoff` | the hand-off views of both levels from a whole sign-off build, checked and listed in a manifest, into `build/handoff` (outside CI); `HANDOFF_FLAGS=--unstamped` tries it on a build whose stages were run by hand |
| `make signoff` | every level to GDS, then `signoff run` on both levels and the project's own checks of the results, side by side where they can, with each check's status in `build/signoff/status`; `SIGNOFF_FLAGS` goes to both `signoff run` calls (`--record` writes the figures to `runs/signoff.csv`) |
| `make release` | both levels' `signoff run --release` on the build that `make signoff SIGNOFF_FLAGS=--record` left, into `build/signoff/lane_release` and `build/signoff/slice_release` |
| `make ci` | what CI runs |

## Test

```
.ci/run
```

CI runs `make ci`: the case generator's self-check, `signoff run --only lock,design,bench,coverage,mutants` on the slice, the lane through global placement with its checks, the floorplan check and `signoff run --early` on both levels.
