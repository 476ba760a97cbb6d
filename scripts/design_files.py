#!/usr/bin/env python3
"""Writes design.json and designs/lane.json from the RTL folders.

Generated files: design.json and designs/lane.json carry the file lists that this
script finds, so rerun it after adding or removing an RTL or bench file.
"""
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent


def listing(folder, suffix):
    return sorted(str(p.relative_to(root)) for p in (root / folder).glob("*" + suffix))


package = "rtl/lib/dse_pkg.sv"
library = [package] + [f for f in listing("rtl/lib", ".sv") if f != package]
lane = listing("rtl/lane", ".sv")
top = listing("rtl/top", ".sv")
models = listing("macros/model", ".v")
bench_files = [f for f in listing("tb", ".sv") if f not in ("tb/four_state_tb.sv", "tb/restore_latency_tb.sv")]
bench_top = "tb/scan_slice_tb.sv"
bench_files = [f for f in bench_files if f != bench_top] + [bench_top]

plusargs = json.loads((root / "tb/runs.json").read_text())

slice_design = {
    "top": "scan_slice",
    "files": library + lane + top,
    "inc": [],
    "clocks": [
        {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
        {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "apb_presetn", "active": "low", "sync": False}],
    "bench": {
        "top": "scan_slice_tb",
        "files": bench_files,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 30,
        "plusargs": plusargs,
    },
    "spec": "doc/specification.rst",
    "model": "model/slice.py",
    "macros": ["scan_lane", "fakeram7_256x256", "fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64"],
    "platform": "asap7",
    "flow": {"config": "flow/flow.mk", "sdc": ["constraints/slice/func.sdc"]},
    "goal": {"figure": "bench_slice_bytes_per_cycle", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

lane_design = dict(slice_design)
lane_design["top"] = "scan_lane"
lane_design["files"] = library + lane
lane_design["clocks"] = [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}]
lane_design.pop("more_resets")
lane_design["bench"] = dict(slice_design["bench"])
lane_design["bench"]["files"] = top + bench_files
lane_design["bench"]["instance"] = "dut.g_lane[0].u_lane"
# the lane is tested inside the slice bench, which also holds the staging macros
lane_design["macros"] = ["fakeram7_256x256", "fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"]
lane_design["flow"] = {"config": "flow/flow.mk", "sdc": ["constraints/lane/func.sdc"]}
lane_design["goal"] = {"figure": "bench_slice_bytes_per_cycle", "claimed": None}

(root / "design.json").write_text(json.dumps(slice_design, indent=2) + "\n")
(root / "designs").mkdir(exist_ok=True)
(root / "designs/lane.json").write_text(json.dumps(lane_design, indent=2) + "\n")
