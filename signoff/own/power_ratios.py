#!/usr/bin/env python3
"""Standard-cell power of the idle and partial-load runs against the full-load run.

"window" takes the steady-state window that a bench run prints. "ratios" reads the three
power reports, takes the macros off each total and judges the ratios against the limits of
the interface specification (Power states).
"""

import argparse
import re
import sys

IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.60
ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


class ReportError(Exception):
    pass


def window(args):
    text = open(args.log).read()
    if not re.search(r"^BENCH PASS", text, re.M):
        print(f"FAIL power window: {args.log} has no BENCH PASS")
        return 1
    start = re.search(r"^FIGURE power_start_ns (\d+)", text, re.M)
    end = re.search(r"^FIGURE power_end_ns (\d+)", text, re.M)
    if not start or not end or int(end.group(1)) <= int(start.group(1)):
        print(f"FAIL power window: {args.log} gives no window")
        return 1
    with open(args.out, "w") as out:
        out.write(f"{int(start.group(1)) * 1000} {int(end.group(1)) * 1000}\n")
    print(f"window {start.group(1)} to {end.group(1)} ns from {args.log}")
    return 0


def read_report(path):
    text = open(path).read()
    found = re.search(r"^window_ps (\d+)", text, re.M)
    if not found:
        raise ReportError(f"{path}: no window")
    window_ps = int(found.group(1))
    found = re.search(r"Annotated (\d+) pin activities", text)
    if not found or int(found.group(1)) == 0:
        raise ReportError(f"{path}: no activity was annotated")
    rows = {}
    for line in text.splitlines():
        found = ROW.match(line)
        if found:
            try:
                rows[found.group(1)] = float(found.group(5))
            except ValueError:
                raise ReportError(f"{path}: cannot read the row '{line.strip()}'")
    for group in ("Macro", "Total"):
        if group not in rows:
            raise ReportError(f"{path}: no {group} row in the power report")
    parasitics = "extracted" if re.search(r"^parasitics extracted", text, re.M) else "estimated"
    return {"window_ps": window_ps, "total": rows["Total"], "macro": rows["Macro"],
            "cells": rows["Total"] - rows["Macro"], "parasitics": parasitics}


def ratios(args):
    runs = {}
    try:
        for name, path in (("idle", args.idle), ("partial", args.partial), ("full", args.full)):
            runs[name] = read_report(path)
    except (OSError, ReportError) as error:
        print(f"FAIL power ratios: {error}")
        return 1

    lines = []
    failures = []
    windows = {run["window_ps"] for run in runs.values()}
    if max(windows) - min(windows) > 1000:
        failures.append("the runs' windows differ: " + ", ".join(f"{w / 1e6:.3f} us" for w in sorted(windows)))
    if runs["full"]["cells"] <= 0:
        failures.append("full-load standard-cell power is not positive")

    for name, run in runs.items():
        lines.append(f"power_{name}_mw {run['cells'] * 1e3:.3f}  standard cells "
                     f"(total {run['total'] * 1e3:.3f}, macros {run['macro'] * 1e3:.3f}), "
                     f"{run['window_ps'] / 1e6:.3f} us window, parasitics {run['parasitics']}")
    for name, limit in (("idle", IDLE_LIMIT), ("partial", PARTIAL_LIMIT)):
        if runs["full"]["cells"] <= 0:
            break
        ratio = runs[name]["cells"] / runs["full"]["cells"]
        verdict = "PASS" if ratio <= limit else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{name}/full {ratio:.1%} above {limit:.0%}")
        lines.append(f"ratio_{name}_full {ratio:.4f}  limit {limit:.2f}  {verdict}")
    lines.append(f"netlist {args.stage}")
    lines.append(("PASS power ratios" if not failures else "FAIL power ratios: " + "; ".join(failures)))

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("window")
    one.add_argument("--log", required=True, help="the simulator's log of a bench run")
    one.add_argument("--out", required=True, help="start and end of the window in ps")
    three = commands.add_parser("ratios")
    three.add_argument("--idle", required=True)
    three.add_argument("--partial", required=True)
    three.add_argument("--full", required=True)
    three.add_argument("--stage", required=True, help="which netlist the reports are of")
    three.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return window(args) if args.command == "window" else ratios(args)
    except OSError as error:
        print(f"FAIL power: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
