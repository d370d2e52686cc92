#!/usr/bin/env python3
"""Job and inputs for eqcheck: the placed netlist against the RTL, in functional mode."""

import argparse
import os
import re
import shutil

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--work", required=True, help="working folder, not behind a link")
parser.add_argument("--netlist", required=True)
parser.add_argument("--hints", required=True)
parser.add_argument("--lib", action="append", required=True)
args = parser.parse_args()

work = os.path.realpath(args.work)
inputs = os.path.join(work, "in")
os.makedirs(inputs, exist_ok=True)

# The scan outputs are tied low in the RTL and carry the chains in the netlist: off both sides.
text = open(args.netlist).read()
text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
text = re.sub(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text)
open(os.path.join(inputs, "net.v"), "w").write(text)

hints = os.path.join(inputs, "hints")
shutil.rmtree(hints, ignore_errors=True)
shutil.copytree(args.hints, hints)

libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mhd'
verilog_design2_top: 'mhd'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'pclk']
control_rule: off
clock_gates: as_enables
constants: {{scan_en: 0, test_mode: 0}}
hints: ['in/hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1800
threads: 4
"""
open(os.path.join(work, "job.yaml"), "w").write(job)
print(os.path.join(work, "job.yaml"))
