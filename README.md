# Ranong-DSE slice

Ranong-DSE is one slice of a gzip random-access scan engine in ASAP7. Four identical lanes each decompress a DEFLATE segment from a checkpoint and scan it with a 256-state DFA at one byte per cycle. A shared top fetches descriptors, windows and compressed data, stages windows, dispatches segments to idle lanes and releases hit records in stream order. The slice is signed off flat at 850 MHz. This repository holds the RTL, its testbench and reference model, the constraints, the physical flow of both levels and the sign-off configuration.

![routed lane](runs/img/lane_route.png)

## Status

The design is not signed off. The lane has been routed twice and has had a whole `signoff` run in both modes (`runs/lane-signoff.rst`). The slice has been placed, clocked and globally routed on the routed lane's views, and its detailed route, GDS and sign-off run are not done yet, so flat timing and the port budget report have not run either (`runs/second-route.rst`). The RTL is frozen at commit 820e556 (see the specification). Every miss is listed in `signoff/pending`.

Figures come from the runs named in each row. Timing through the SRAMs rests on their typical-only views and is an estimate.

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 850 MHz, WNS >= 0 | lane routed and extracted -95.5 ps (TNS -4.1 ns), no ECO repair yet; slice -122.0 ps at global route | runs lane-route-3, slice-grt-1 |
| hold at FF | >= 0 | lane +0.2 ps extracted; slice -38.3 ps at global route | runs lane-route-3, slice-grt-1 |
| routing | no DRC marker | lane 0 markers after detailed route (8 in lane-route-2, cleared by the gap between stacked memories) | run lane-route-3 |
| throughput, 16 KB segments, restores included | >= 3.0 bytes per cycle | 3.458 | bench run workload, also on the lane's final netlist in run lane-signoff-1 |
| one byte per cycle per lane | 1.0 | met on short matches and on stored blocks at 64 cycles of latency | bench runs short_match, stored |
| lane utilization | 56% | 57% placed | run lane-place-4 |
| lane size | about 26,000 cells | 55,311 at synthesis | run lane-place-4 |
| top size | about 15,000 cells | 29,161 at synthesis | run slice-place-2 |
| channels between lanes | at most 10 um | missed in run slice-place-2 (10.008, 9.972, 10.008 um); the pitch is now a multiple of 0.108 um, not yet measured | `make targets` |
| SLVT share | at most 25% | 0% (lane 21,164 LVT and 36,082 RVT cells placed) | run lane-place-4 |
| layers | lanes M1-M6, top M1-M7 | held by the floorplan check at both levels | `make check-floorplan` |
| static IR drop | 0.5% lane, 2.5% slice | not run (the lane's power run needed the bench instance renamed) | run lane-signoff-1 |
| lane port budgets | 30 ps against flat contexts | not run: the slice is not routed | `make flat-timing budget` |
| restore latency | at most 6 cycles | 6 in every lane in simulation of the RTL of commit 1efdd04 (the lane's input flops add a stage to the 5 edges of the specification) | `make targets` |
| coverage | 90% of lines and of branches | 99.1% and 97.3% | `signoff run --only coverage` on the RTL of commit b2b8563 with the bench as now |
| mutants | 85% of all, 70% in control logic | slice 27 of 30, 15 of 20; lane 27 of 30, 17 of 20 with its own bench, 25 of 30 with the slice bench alone (what a release counts) | `signoff run --only mutants`, `runs/mutant-check.rst` |
| four-state reset | no unknown control output | passes, 5,840 samples | `make four-state` on the RTL of commit c8a2315 |
| scan shift | every chain | 8 lane chains of 1,124 to 1,125 flops on the final netlist of lane-route-2 | `make scan-shift` |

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
| `make flat-timing`, `make budget` | flat timing of the slice with its four lanes on the sign-off runs' netlists and parasitics, and the lane port budgets against it, into `build/flat` (outside CI) |
| `make lane-sim` | builds and runs the bench of the lane alone |
| `make place-lane`, `make place-slice` | synthesis, scan, floorplan, power grid and placement of each level |
| `make cts-lane`, `route-lane`, `finish-lane`, `eco-lane`, `gds-lane` (and the same for the slice) | clock tree with repair, global route with repair, fill and detailed route with the final views, ECO repair on the extracted parasitics, GDS |
| `make handoff-lane` | the lane's views for the slice and for integration: LEF, Liberty at each corner, netlist, parasitics, constraints, GDS |
| `make signoff` | every level to GDS, then `signoff run` on both levels and the project's own checks of the results |
| `make ci` | what CI runs |

## Test

```
.ci/run
```

CI runs `make ci`: the case generator's self-check, `signoff run --only lock,design,bench,coverage,mutants` on the slice, the lane through global placement with its checks, the floorplan check and `signoff run --early` on both levels.
