#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

OPTIMISM_LIMIT_PS = 30.0
CORNERS = {"ss": ["setup", "hold"], "ff": ["hold"]}
CHECKS = [(check, corner) for corner, checks in CORNERS.items() for check in checks]
MODES = ["func", "shift"]
LINKS = [
    ("command", re.compile(r"^cmd_")),
    ("fill", re.compile(r"^fill_")),
    ("hits", re.compile(r"^hit_")),
    ("status", re.compile(r"^stat_")),
    ("core and test", re.compile(r"^(rst_n|scan_)")),
]


def read_ports(path):
    """{(instance, port): {check: slack, None or "tied"}} and the summary figures of one report."""
    if not path.is_file():
        sys.exit(f"missing report {path}")
    ports = {}
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "port" and len(fields) == 7 and fields[3] == "setup" and fields[5] == "hold":
            slacks = {}
            for check, value in (("setup", fields[4]), ("hold", fields[6])):
                slacks[check] = {"none": None, "tied": "tied"}.get(value) if value in ("none", "tied") else float(value)
            ports[(fields[1], fields[2])] = slacks
        elif len(fields) == 2 and fields[0].endswith("_ps"):
            figures[fields[0]] = float(fields[1])
        else:
            sys.exit(f"{path}:{number}: unparsed line: {line}")
    if not ports:
        sys.exit(f"{path}: no port lines")
    return ports, figures


def link_of(port):
    for name, pattern in LINKS:
        if pattern.match(port):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="folder with lane/ and flat/ reports")
    parser.add_argument("--out", type=Path, help="table to write (default FOLDER/budget.txt)")
    parser.add_argument("--check", choices=["budget", "flat"], default="budget",
                        help="judge the port budgets, or the flat slack (setup at ss, hold at ss and ff, at least 0)")
    parser.add_argument("--spoil", choices=[f"{check}-{corner}" for check, corner in CHECKS],
                        help="make the first timed budget of this check 100 ps more optimistic, and its flat "
                             "worst slack 100 ps lower; the report or the verdict must then fail")
    args = parser.parse_args()
    out = args.out or args.folder / "budget.txt"

    lines = []
    failures = 0
    unmatched = 0
    worst_by_link = {}
    summary = []
    spoiled = args.spoil is None
    for mode in MODES:
        for corner, checks in CORNERS.items():
            budget, _ = read_ports(args.folder / "lane" / f"{mode}_{corner}.txt")
            flat, figures = read_ports(args.folder / "flat" / f"{mode}_{corner}.txt")
            if args.spoil and args.spoil.endswith(corner) and mode == MODES[0]:
                key = f"{args.spoil.split('-')[0]}_wns_ps"
                figures[key] = figures[key] - 100.0
            summary.append((mode, corner, figures))
            instances = sorted({instance for instance, _ in flat})
            if len(instances) != 4:
                sys.exit(f"{mode} {corner}: expected four lane instances, found {instances}")
            for check, (_, port), slacks in sorted((check, key, value) for check in checks
                                                   for key, value in budget.items()):
                budgeted = slacks[check]
                contexts = []
                for instance in instances:
                    if (instance, port) not in flat:
                        sys.exit(f"{mode} {corner}: port {port} missing at {instance}")
                    contexts.append((flat[(instance, port)][check], instance))
                if all(slack == "tied" for slack, _ in contexts):
                    lines.append(f"{mode:5s} {check:5s} {corner} {port:16s} tied to a constant in every context, not judged")
                    continue
                if any(slack == "tied" for slack, _ in contexts) or budgeted == "tied":
                    unmatched += 1
                    lines.append(f"{mode:5s} {check:5s} {corner} {port:16s} budget {budgeted} contexts {contexts} FAIL (tied in some contexts only)")
                    continue
                timed = [item for item in contexts if item[0] is not None]
                if budgeted is None and not timed:
                    lines.append(f"{mode:5s} {check:5s} {corner} {port:16s} untimed in the lane and in every context")
                    continue
                if budgeted is None or len(timed) != len(contexts):
                    unmatched += 1
                    lines.append(f"{mode:5s} {check:5s} {corner} {port:16s} budget {budgeted} contexts {contexts} FAIL (not timed on both sides)")
                    continue
                if not spoiled and args.spoil == f"{check}-{corner}":
                    budgeted += 100.0
                    spoiled = True
                worst, instance = min(timed)
                optimism = budgeted - worst
                verdict = "ok" if optimism <= OPTIMISM_LIMIT_PS else "FAIL"
                if verdict == "FAIL":
                    failures += 1
                key = (mode, check, corner, link_of(port))
                if key not in worst_by_link or optimism > worst_by_link[key][0]:
                    worst_by_link[key] = (optimism, port, instance)
                lines.append(f"{mode:5s} {check:5s} {corner} {port:16s} budget {budgeted:8.1f} worst {worst:8.1f} at {instance:18s} "
                             f"optimistic by {optimism:7.1f} {verdict}")

    with out.open("w") as file:
        file.write("flat timing (ps)\n")
        for mode, corner, figures in summary:
            file.write(f"  {mode:5s} {corner}: " + " ".join(f"{key} {value:.1f}" for key, value in sorted(figures.items())) + "\n")
        file.write(f"\nmost optimistic budget by link (limit {OPTIMISM_LIMIT_PS:.0f} ps)\n")
        for (mode, check, corner, link), (optimism, port, instance) in sorted(worst_by_link.items()):
            file.write(f"  {mode:5s} {check:5s} {corner} {link:14s} {optimism:7.1f} ({port} at {instance})\n")
        file.write(f"\nports over the limit: {failures}, not timed on both sides: {unmatched}\n\n")
        file.write("\n".join(lines) + "\n")
    print(out.read_text().split("\n\n")[0])
    if args.check == "flat":
        missed = 0
        for mode, corner, figures in summary:
            for check in CORNERS[corner]:
                if figures[f"{check}_wns_ps"] < 0:
                    print(f"flat {check} misses in {mode} at {corner}: {figures[f'{check}_wns_ps']:.1f} ps")
                    missed += 1
        print(f"flat timing: {missed} of {sum(len(CORNERS[corner]) for _, corner, _ in summary)} checks miss")
        return 1 if missed else 0
    print(f"budget report: {failures} over the limit, {unmatched} not timed on both sides ({out})")
    return 1 if failures or unmatched else 0


if __name__ == "__main__":
    sys.exit(main())
