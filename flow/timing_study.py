#!/usr/bin/env python3
"""Groups the failing setup paths that flow/timing_study.tcl wrote.

Reads the JSON of the worst path to each failing endpoint and prints,
for each path: slack, start and end unit, launch and capture clock
arrival, number of cells, cell and wire delay, hold buffers on the path,
and a cause read from those figures. Then the counts by end unit and by
cause, and the worst paths stage by stage.

    timing_study.py STUDY.json [--paths N] [--below PS]
"""
import argparse
import json
import re
import sys

PS = 1e12


def unit(name):
    """The top-level unit of an instance or pin name, or 'port'."""
    if "/" not in name and "." not in name:
        return "port"
    name = name.replace("\\", "")
    match = re.match(r"(g_act_bank)\[\d+\]|(u_[A-Za-z0-9_]+)|(g_[A-Za-z0-9_]+)", name)
    if match:
        return next(group for group in match.groups() if group)
    return "top"


def stages(path):
    """Cells on the data path: (instance, cell, pin delay, wire delay)."""
    cells = []
    previous = None
    for point in path:
        arrival = point["arrival"] * PS
        if previous is not None:
            if point["instance"] == previous["instance"] and point["instance"]:
                cells.append((point["instance"], point["cell"], arrival - previous_arrival, 0.0))
            elif cells or previous["instance"] == "":
                wire = arrival - previous_arrival
                if cells:
                    name, cell, delay, _ = cells[-1]
                    cells[-1] = (name, cell, delay, wire)
        previous, previous_arrival = point, arrival
    return cells


def cause(check, summary):
    if summary["start_unit"] == "port" or summary["end_unit"] == "port":
        return "port budget"
    if summary["start_cell"].startswith("fakeram"):
        return "SRAM clock-to-output"
    if summary["end_cell"].startswith("fakeram"):
        return "SRAM setup"
    if summary["hold_cells"]:
        return "hold cells on the path"
    if summary["skew"] > 20.0:
        return "clock skew"
    if summary["wire"] > 0.30 * summary["data"]:
        return "wire"
    return "logic depth"


def summarize(check):
    path = check["source_path"]
    launch = check["source_clock_path"][-1]["arrival"] * PS if check.get("source_clock_path") else 0.0
    capture_path = check.get("target_clock_path") or []
    capture = capture_path[-1]["arrival"] * PS if capture_path else None
    cells = stages(path)
    data = (path[-1]["arrival"] - path[0]["arrival"]) * PS
    wire = sum(c[3] for c in cells)
    summary = {
        "slack": check["slack"] * PS,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "start_unit": unit(check["startpoint"]),
        "end_unit": unit(check["endpoint"]),
        "start_cell": path[0]["cell"] if path[0]["instance"] else "port",
        "end_cell": path[-1]["cell"] if path[-1]["instance"] else "port",
        "launch": launch,
        "capture": capture,
        "skew": (launch - capture) if capture is not None else 0.0,
        "cells": len(cells),
        "data": data,
        "wire": wire,
        "hold_cells": sum(1 for c in cells if c[0].startswith("hold")),
        "stage_list": cells,
    }
    summary["cause"] = cause(check, summary)
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("study")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--below", type=float, default=0.0,
                        help="the slack limit that the study was written with, in ps")
    args = parser.parse_args()
    with open(args.study) as handle:
        checks = json.load(handle)["checks"]
    if not checks:
        print(f"no endpoint under {args.below} ps")
        return 0
    rows = sorted((summarize(c) for c in checks), key=lambda s: s["slack"])
    failing = [r for r in rows if r["slack"] < 0.0]
    print(f"endpoints under {args.below} ps: {len(rows)}; failing {len(failing)}, "
          f"worst {rows[0]['slack']:.1f} ps, TNS {sum(r['slack'] for r in failing):.1f} ps")
    for key in ("end_unit", "start_unit", "cause"):
        counts = {}
        for row in rows:
            entry = counts.setdefault(row[key], [0, float("inf"), 0.0])
            entry[0] += 1
            entry[1] = min(entry[1], row["slack"])
            entry[2] += row["slack"]
        print(f"\nby {key.replace('_', ' ')}:")
        for name, (count, worst, total) in sorted(counts.items(), key=lambda item: item[1][2]):
            print(f"  {name:32s} {count:5d} endpoints  worst {worst:7.1f}  sum {total:8.1f} ps")
    print("\nworst paths:")
    for row in rows[:args.paths]:
        capture = "port" if row["capture"] is None else f"{row['capture']:.1f}"
        print(f"\n{row['slack']:7.1f} ps  {row['start']} -> {row['end']}")
        print(f"    cause {row['cause']}; launch clock {row['launch']:.1f} ps, capture clock {capture} ps; "
              f"{row['cells']} cells, data {row['data']:.1f} ps of which wire {row['wire']:.1f} ps; "
              f"{row['hold_cells']} hold cells")
        print("    " + " > ".join(f"{c[1].replace('_ASAP7_75t', '')}({c[2]:.0f}+{c[3]:.0f})"
                                   for c in row["stage_list"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
