#!/usr/bin/env python3
"""eqcheck of two gate netlists of mhd, register by register, for the functional ECO.

Exit 0 when they are equivalent, 1 when registers differ (their names are appended to
--changed), 2 when eqcheck gives no answer or cannot run."""

import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--golden", required=True)
parser.add_argument("--candidate", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--threads", default="4")
args = parser.parse_args()

work = os.path.realpath(args.work)
os.makedirs(os.path.join(work, "in"), exist_ok=True)


def without_scan_out(source, target):
    """The scan outputs are tied low in synthesis and carry the chains after layout."""
    text = open(source).read()
    text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
    text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
    text = re.sub(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text)
    open(target, "w").write(text)


without_scan_out(args.golden, os.path.join(work, "in", "golden.v"))
without_scan_out(args.candidate, os.path.join(work, "in", "candidate.v"))

libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
job = f"""input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: 'mhd'
verilog_design2_top: 'mhd'
liberty_files: [{libs}]
registers: paired
clock: ['core_clk', 'pclk']
control_rule: off
clock_gates: as_enables
constants: {{scan_en: 0, test_mode: 0}}
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1200
threads: {args.threads}
"""
open(os.path.join(work, "job.yaml"), "w").write(job)
report_path = os.path.join(work, "report.json")
if os.path.exists(report_path):
    os.remove(report_path)
with open(os.path.join(work, "run.log"), "w") as log:
    status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)

if not os.path.exists(report_path):
    print(f"eco equivalence: no report (exit {status}), see {work}/run.log")
    sys.exit(2)
report = json.load(open(report_path))
verdict = report.get("verdict")
print(f"eco equivalence: {verdict} (exit {status}): {report.get('why', '')}")
if status == 0 and verdict == "EQUIVALENT":
    sys.exit(0)
failing = report.get("diagnosis", {}).get("failing", [])
names = [entry["golden"] for entry in failing if entry.get("golden")]
if status != 1 or not names:
    sys.exit(2)
with open(args.changed, "a") as changed:
    for name in names:
        changed.write(name + "\n")
print(f"eco equivalence: {len(names)} registers differ, added to {args.changed}")
sys.exit(1)
