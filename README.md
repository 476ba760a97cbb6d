# Ranong-DSE slice

Ranong-DSE is one slice of a gzip random-access scan engine in ASAP7. Four identical lanes each decompress a DEFLATE segment from a checkpoint and scan it with a 256-state DFA at one byte per cycle. A shared top fetches descriptors, windows and compressed data, stages windows, dispatches segments to idle lanes and releases hit records in stream order. The slice is signed off flat at 850 MHz. This repository holds the RTL, its testbench and reference model, the constraints, the physical flow of both levels and the sign-off configuration.

![placed lane](runs/img/lane_place.png)

## Status

The design is not signed off. Both levels are synthesized and placed at full size within 5% of the period. The lane has been taken through its clock tree and global route, and its detailed route was left with markers to clear (`runs/lane-route.rst`). GDS and a whole sign-off run are not done yet. Every miss is listed in `signoff/pending`.

Figures come from the RTL of commit 900b37f and its placement runs at eight threads (`runs/placed-timing.rst`) unless the row says otherwise. Timing through the SRAMs rests on their typical-only views and is an estimate.

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 850 MHz, WNS >= 0 | placed WNS -35.9 ps in the lane, -7.6 ps in the top strip | runs lane-place-3, slice-place-2 |
| placed timing while the RTL is open | WNS no worse than -59 ps | met at both levels | as above |
| hold at FF | >= 0 | -4.8 ps in the routed lane on extracted parasitics | run lane-route-2 (`runs/lane-route.rst`) |
| throughput, 16 KB segments, restores included | >= 3.0 bytes per cycle | 3.458 | `signoff run --only bench`, run workload |
| one byte per cycle per lane | 1.0 | met on short matches and on stored blocks at 64 cycles of latency | bench runs short_match, stored |
| lane utilization | 56% | 57% placed | run lane-place-3 |
| lane size | about 26,000 cells | 56,234 at synthesis | run lane-place-3 |
| top size | about 15,000 cells | 29,161 at synthesis | run slice-place-2 |
| channels between lanes | at most 10 um | missed: 10.008, 9.972 and 10.008 um in run slice-place-2, where the lanes snapped up to a 0.036 um grid; the pitch is now a multiple of 0.108 um, not yet run | `make targets`, `make check-floorplan-slice` |
| SLVT share | at most 25% | 0% placed (lane 22.5k LVT and 36.0k RVT cells) | run lane-place-3 |
| layers | lanes M1-M6, top M1-M7 | held by the floorplan check at both levels | `make check-floorplan` |
| static IR drop | 0.5% lane, 2.5% slice | not run | |
| lane port budgets | 30 ps against flat contexts | not run | |
| restore latency | at most 6 cycles | 6 in every lane in simulation of the RTL of commit 1efdd04 (the lane's input flops add a stage to the 5 edges of the specification) | `make targets` |
| coverage | 90% of lines and of branches | 99.1% and 97.3% | `signoff run --only coverage` on the RTL of commit b2b8563 with the bench as now |
| mutants | 26 of 30, 14 of 20 in control logic | slice 27 of 30, 15 of 20; lane missed: 25 of 30, 16 of 20 (see `runs/mutant-check.rst`) | `signoff run signoff/slice.toml` and `signoff/lane.toml` `--only mutants` on the RTL of commit b2b8563 with the bench as now |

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
| `make place-lane`, `make place-slice` | synthesis, scan, floorplan, power grid and placement of each level |
| `make cts-lane`, `route-lane`, `finish-lane`, `gds-lane` (and the same for the slice) | clock tree with repair, global route with repair, fill and detailed route with the final views, GDS |
| `make handoff-lane` | the lane's views for the slice and for integration: LEF, Liberty at each corner, netlist, parasitics, constraints, GDS |
| `make signoff` | every level to GDS, then `signoff run` on both levels and the project's own checks of the results |
| `make ci` | what CI runs |

## Test

```
.ci/run
```

CI runs `make ci`: the case generator's self-check, `signoff run --only lock,design,bench,coverage,mutants` on the slice, the lane through global placement with its checks, the floorplan check and `signoff run --early` on both levels.
