# Ranong-DSE slice

Ranong-DSE is one slice of a gzip random-access scan engine in ASAP7. Four identical lanes each decompress a DEFLATE segment from a checkpoint and scan it with a 256-state DFA at one byte per cycle. A shared top fetches descriptors, windows and compressed data, stages windows, dispatches segments to idle lanes and releases hit records in stream order. The slice is built for flat sign-off at 850 MHz at every corner; the Status section says what the runs have shown so far. This repository holds the RTL, its testbench and reference model, the constraints, the physical flow of both levels and the sign-off configuration.

![routed slice](runs/img/slice_route.png)

## Status

The design is not signed off. Both levels are routed, written to GDS and have had a whole `signoff` run in both modes: the lane in run lane-signoff-2 (`runs/lane-signoff.rst`) and the slice, on the lane's views, in run slice-signoff-2 (`runs/slice-signoff.rst`). At the slice, DRC, LVS, routing, equivalence, IR drop and parasitics pass, and timing, clock skew and slew are still open. Flat timing of the slice with its four lanes (run flat-2) and the port budget report have run, and the one rebudget was made from that flat run. The RTL is frozen at commit 820e556 (see the specification). After the routed runs, the Huffman loop and the class select were changed with reasons from the lane's timing report, and the lane constraints carry the new budgets. The lane has not been rebuilt with either change, so the routed figures below come from the earlier RTL and budgets. The bench run `bad_descriptor` checks the refusal of descriptors whose data ends at or before their start, which the RTL does not do yet, so it fails and no mutant can be judged until it passes. Every miss is listed in `signoff/pending`.

Figures come from the runs named in each row. Timing through the SRAMs rests on their typical-only views and is an estimate.

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 850 MHz, WNS >= 0 | lane -95.5 ps; slice -89.3 ps (-51.9 ps at registers); flat -95.5 ps; placed lane after the RTL changes -2.3 ps | runs lane-signoff-2, slice-signoff-2, flat-2; placement of commit f005092 |
| hold at FF | >= 0 | lane +2.8 ps; slice -29.9 ps (-34.2 ps at SS, ingress inputs); flat -16.1 ps | runs lane-signoff-2, slice-signoff-2, flat-2 |
| routing | no DRC marker | 0 router markers at both levels, no DRC marker beyond a stock block's | runs lane-signoff-2, slice-signoff-2 |
| throughput, 16 KB segments, restores included | >= 3.0 bytes per cycle | 3.458 | bench run workload |
| one byte per cycle per lane | 1.0 | met on short matches and on stored blocks at 64 cycles of latency | bench runs short_match, stored |
| lane utilization | 56% | 59.3% routed (57% placed) | `make targets` on lane-route-3 |
| lane size | about 26,000 cells | 55,252 at synthesis | commit f005092 |
| top size | about 15,000 cells | 29,091 at synthesis | run slice-signoff-2 |
| channels between lanes | at most 10 um | 9.936 um | `make targets` on slice-route-2 |
| SLVT share | at most 25% | 0% at both levels | `make targets` |
| layers | lanes M1-M6, top M1-M7 | held by the floorplan check at both levels | `make check-floorplan` |
| static IR drop | 0.5% lane, 2.5% slice, 3% in all | lane 0.88%, slice 1.60%, 2.48% in all | runs lane-signoff-2, slice-signoff-2 |
| lane port budgets | 30 ps against flat contexts | 186 ports over before the rebudget; not yet measured after it | run flat-2, `make budget` |
| restore latency | at most 6 cycles | 6 in every lane | `make targets` |
| coverage | 90% of lines and of branches | 99.1% and 97.3% | `signoff run --only coverage` (CI) |
| mutants | 85% of all, 70% in control logic | slice 27 of 30, 15 of 20; lane 28 of 30, 17 of 20 with its own bench, 26 of 30, 16 of 20 with the slice bench alone (what a release counts) | `signoff run --only mutants` on commit e39f6bb, `runs/mutant-check.rst` |
| four-state reset | no unknown control output | passes | `make four-state` |
| scan shift | every chain | lane 8 chains of 1,131 flops; slice 36 chains | `make scan-shift` on the final netlists of lane-route-3 and slice-route-2 |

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
| `make cts-lane`, `route-lane`, `finish-lane`, `eco-lane`, `gds-lane` (and the same for the slice) | clock tree with repair, global route with repair, fill and detailed route with the final views, ECO repair on the extracted parasitics, GDS |
| `make handoff-lane` | the lane's views for the slice and for integration: LEF, Liberty at each corner, netlist, parasitics, constraints, GDS |
| `make handoff` | the hand-off views of both levels from a whole sign-off build, checked and listed in a manifest, into `build/handoff` (outside CI) |
| `make signoff` | every level to GDS, then `signoff run` on both levels and the project's own checks of the results |
| `make ci` | what CI runs |

## Test

```
.ci/run
```

CI runs `make ci`: the case generator's self-check, `signoff run --only lock,design,bench,coverage,mutants` on the slice, the lane through global placement with its checks, the floorplan check and `signoff run --early` on both levels.
