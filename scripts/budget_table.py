#!/usr/bin/env python3
"""Partition port legs per group and instance, from the flat runs' legs tables

With --budgets DIR, each setup leg is also compared with the partition's maximum for its group, as the
partition constraint set of the run's mode (DIR/hdpc_slice.MODE.sdc) states it, and every leg over its maximum
is listed; the exit status is then 1 if any leg runs over, and 2 if a budget cannot be read. The minima are not
compared: a leg under its minimum costs the top hold cells against the partition's views rather than failing
(Specification, Port budgets), and flat timing judges the hold.

In func every group but the scan ports is judged; in shift only scan_in and scan_out. In shift OpenSTA passes no
clock through a clock gate whose test enable is held at 1, so the flat run takes the mean clock arrival over the
registers outside gated branches only (331 of the partition's 3,019), an earlier reference than the partition's
own constraint set counts from, and a functional leg there reads about 13 ps longer than the same path in func.
The scan legs are judged against that reference all the same, which errs long for inputs.
"""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

GROUPS = ["coef", "cand", "cmd", "mul", "ld", "ul_in", "ul_out", "rst", "scan_in", "scan_out"]

# the variable of the partition constraint set that holds each group's maximum outside leg
MAXIMA = {"coef": "coef_out_max", "cand": "cand_out_max", "cmd": "cmd_in_max", "mul": "mul_in_max",
          "ld": "load_in_max", "ul_in": "unload_in_max", "ul_out": "unload_out_max", "rst": "reset_in_max",
          "scan_in": "scan_in_max", "scan_out": "scan_out_max"}

# the groups whose legs each mode's budgets are judged on
JUDGED = {"func": [group for group in GROUPS if not group.startswith("scan")], "shift": ["scan_in", "scan_out"]}


def read_maxima(folder, mode):
    path = os.path.join(folder, f"hdpc_slice.{mode}.sdc")
    try:
        text = open(path).read()
    except OSError as error:
        print(f"budget_table: cannot read the budgets: {error}")
        sys.exit(2)
    values = dict(re.findall(r"^set (\w+) (-?[\d.]+)\s*$", text, re.MULTILINE))
    missing = [name for name in MAXIMA.values() if name not in values]
    if missing:
        print(f"budget_table: {path} sets no {', '.join(missing)}")
        sys.exit(2)
    return path, {group: float(values[name]) for group, name in MAXIMA.items()}


def read_legs(path):
    try:
        with open(path, newline="") as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        sys.exit(f"budget_table: cannot read the legs: {error}")
    if not rows:
        sys.exit(f"budget_table: {path} has no rows")
    for row in rows:
        for key in ("outside", "inside", "slack"):
            try:
                row[key] = float(row[key])
            except (KeyError, ValueError):
                sys.exit(f"budget_table: unreadable {key} in {path}: {row}")
    return rows


def summarise(rows, check):
    # worst outside leg per group and instance: the longest for setup, the shortest for hold
    pick = max if check == "setup" else min
    worst = defaultdict(dict)
    for row in rows:
        if row["check"] != check:
            continue
        key = (row["group"], row["instance"])
        entry = worst[row["group"]].get(row["instance"])
        if entry is None:
            worst[row["group"]][row["instance"]] = {"outside": row["outside"], "inside": row["inside"],
                                                    "pin": row["pin"], "slack": row["slack"]}
        else:
            if pick(entry["outside"], row["outside"]) != entry["outside"]:
                entry.update(outside=row["outside"], inside=row["inside"], pin=row["pin"])
            entry["slack"] = min(entry["slack"], row["slack"])
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("legs", nargs="+", help="RUN.legs.tsv files of the flat runs")
    parser.add_argument("--margin", type=float, default=None, help="setup margin in ps for proposed budgets")
    parser.add_argument("--budgets", default=None,
                        help="folder of the partition constraint sets; list every setup leg over its maximum")
    arguments = parser.parse_args()

    over = []
    compared = 0
    for path in arguments.legs:
        rows = read_legs(path)
        checks = sorted({row["check"] for row in rows})
        mode, corner = rows[0]["mode"], rows[0]["corner"]
        for check in checks:
            worst = summarise(rows, check)
            print(f"\n{mode} {corner} {check}: outside / inside / flat slack per instance, ps")
            instances = sorted({instance for group in worst.values() for instance in group})
            print("group    " + " ".join(f"{name:>22}" for name in instances) + "   extreme outside")
            for group in GROUPS:
                if group not in worst:
                    print(f"{group:<8} no path timed")
                    continue
                cells = []
                for instance in instances:
                    entry = worst[group].get(instance)
                    cells.append("none" if entry is None else
                                 f"{entry['outside']:.1f}/{entry['inside']:.1f}/{entry['slack']:.1f}")
                outsides = [entry["outside"] for entry in worst[group].values()]
                extreme = max(outsides) if check == "setup" else min(outsides)
                line = f"{group:<8} " + " ".join(f"{cell:>22}" for cell in cells) + f"   {extreme:.1f}"
                if check == "setup" and arguments.margin is not None:
                    line += f"  -> {math.ceil((extreme + arguments.margin) / 10) * 10:.0f}"
                print(line)
            if check == "setup" and arguments.budgets is not None:
                sdc, maxima = read_maxima(arguments.budgets, mode)
                for group in JUDGED.get(mode, GROUPS):
                    for instance, entry in sorted(worst.get(group, {}).items()):
                        compared += 1
                        if entry["outside"] > maxima[group]:
                            over.append(f"{mode} {corner} {group} {instance} {entry['pin']}: outside "
                                        f"{entry['outside']:.1f} ps against {maxima[group]:.0f} ({sdc}), "
                                        f"flat slack {entry['slack']:.1f} ps")

    if arguments.budgets is not None:
        if compared == 0:
            print("budget legs: no setup leg to compare")
            sys.exit(2)
        print(f"\nbudget legs: {compared} worst setup legs per group and instance compared with their maxima, "
              f"{len(over)} over")
        for line in over:
            print(f"  over: {line}")
        if over:
            sys.exit(1)


if __name__ == "__main__":
    main()
