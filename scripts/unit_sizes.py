#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")
# units that are split one level further; memory wrappers count with their parent
SPLIT = ("u_inflate",)
WRAPPERS = ("rf_64x64", "sram_256x128", "sram_256x64")


def macro_sizes(flow_home):
    sizes = {}
    for macro in MACROS:
        text = (Path(flow_home) / "platforms/asap7/lef" / f"{macro}.lef").read_text()
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
        sizes[macro] = float(width) * float(height)
    return sizes


def read_stat(path):
    """{instance path: [module, standard cells, their area, {macro: count}]} from the local counts of each module."""
    modules = {}
    name = None
    for line in path.read_text().splitlines():
        header = re.match(r"^=== (\S+) ===$", line)
        if header:
            name = None if header.group(1) == "design" else header.group(1)
            if name is not None:
                module, _, instance = name.partition("$")
                instance = instance or module
                modules[instance] = [module, 0, 0.0, {}]
            continue
        if name is None:
            continue
        row = re.match(r"^\s+(\d+)\s+(\S+)\s{3}(\S+)$", line)
        if not row:
            if re.match(r"^\s+\d+\s+-\s+submodules$", line):
                name = None
            continue
        count, area, cell = int(row.group(1)), row.group(2), row.group(3)
        entry = modules[instance]
        if cell in MACROS:
            entry[3][cell] = entry[3].get(cell, 0) + count
        else:
            entry[1] += count
            entry[2] += float(area)
    return modules


def unit_of(instance, module):
    parts = instance.split(".")
    if module in WRAPPERS:
        parts = parts[:-1]
    depth = 3 if len(parts) > 2 and parts[1] in SPLIT else 2
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description="cells and area per unit of scan_lane, hierarchy kept")
    parser.add_argument("--out", default="build/unit_sizes")
    parser.add_argument("--reuse", action="store_true", help="read the last synthesis again")
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    stat = out / "stat.rpt"
    if not args.reuse:
        files = json.loads((ROOT / "designs/lane.json").read_text())["files"]
        env = dict(os.environ, FLOW_HOME=flow_home, OUT=str(out), RTL_FILES=" ".join(files))
        run = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-c", "scripts/unit_sizes.tcl"],
                             cwd=ROOT, env=env)
        if run.returncode != 0:
            sys.exit(f"yosys failed, see {out / 'yosys.log'}")
    if not stat.exists():
        sys.exit(f"missing {stat}")

    sizes = macro_sizes(flow_home)
    modules = read_stat(stat)
    units = {}
    for instance, (module, cells, area, macros) in modules.items():
        unit = units.setdefault(unit_of(instance, module), [0, 0.0, {}])
        unit[0] += cells
        unit[1] += area
        for macro, count in macros.items():
            unit[2][macro] = unit[2].get(macro, 0) + count

    total_cells = sum(unit[0] for unit in units.values())
    total_area = sum(unit[1] for unit in units.values())
    total_macro = 0.0
    lines = [f"{'instance':32} {'module':20} {'cells':>7} {'area um2':>9} {'share':>6} {'macros':>7} {'macro um2':>10}"]
    for instance in sorted(units, key=lambda name: -units[name][1]):
        cells, area, macros = units[instance]
        macro_area = sum(sizes[macro] * count for macro, count in macros.items())
        total_macro += macro_area
        label = instance if instance == "scan_lane" else instance.split(".", 1)[1]
        if instance in ("scan_lane", "scan_lane.u_inflate"):
            label += " (own)"
        lines.append(f"{label:32} {modules[instance][0]:20} {cells:7d} {area:9.1f} "
                     f"{100 * area / total_area:5.1f}% {sum(macros.values()):7d} {macro_area:10.1f}")
    lines.append(f"{'total':32} {'':20} {total_cells:7d} {total_area:9.1f} {100.0:5.1f}% "
                 f"{sum(sum(unit[2].values()) for unit in units.values()):7d} {total_macro:10.1f}")
    table = "\n".join(lines) + "\n"
    (out / "unit_sizes.txt").write_text(table)
    print(table, end="")


if __name__ == "__main__":
    main()
