#!/usr/bin/env python3
"""Proves the track unit of the 1.1 RTL equal to a patched copy, under the parameter-slot rule."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

TRACK_FILES = ["mhd_track.sv", "mhd_track_fifo.sv", "mhd_track_port.sv"]
CLOCKS = {"clk": "clk_track", "clk_free": "core_clk", "clk_write": "clk_integ", "rst_n": "rst_n"}
SWEEP_SCAN = 7

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--rtl", required=True, help="folder of the 1.1 RTL")
parser.add_argument("--patch", required=True, help="patch for the copy, paths rtl/NAME")
parser.add_argument("--work", required=True)
parser.add_argument("--depth", type=int, default=12, help="induction depth in half cycles")
parser.add_argument("--timeout", type=int, default=1500, help="seconds")
parser.add_argument("--engine", default="smtbmc yices")
parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
args = parser.parse_args()

work = os.path.abspath(args.work)
shutil.rmtree(work, ignore_errors=True)

# true and patched copies
for side in ("true", "variant"):
    os.makedirs(os.path.join(work, side, "rtl"))
    for name in TRACK_FILES:
        shutil.copy(os.path.join(args.rtl, name), os.path.join(work, side, "rtl", name))
with open(args.patch) as patch:
    result = subprocess.run(["patch", "-p1", "-d", os.path.join(work, "variant")], stdin=patch,
                            capture_output=True, text=True)
print(result.stdout.strip())
if result.returncode != 0:
    sys.exit(f"the patch does not apply: {result.stderr.strip()}")

# Every register becomes an output, so that the miter can hold the two copies equal state for
# state. Registers without a reset start at zero in both copies.
for side in ("true", "variant"):
    files = " ".join(os.path.join(work, side, "rtl", name) for name in TRACK_FILES)
    script = f"""read_slang {files} --top mhd_track
hierarchy -top mhd_track
proc
flatten
opt_dff
memory -nomap
memory_map
opt_dff
opt_clean
setundef -zero -init
expose -dff
expose w:map_begin w:pop w:slot_bin_win
opt_clean
rename mhd_track track_{side}
write_verilog -noattr {work}/track_{side}.v
write_json {work}/track_{side}.json
"""
    with open(os.path.join(work, f"prep_{side}.ys"), "w") as out:
        out.write(script)
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/prep_{side}.log", f"{work}/prep_{side}.ys"],
                            env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        sys.exit(f"yosys failed on the {side} copy, see {work}/prep_{side}.log")


def ports(side):
    with open(os.path.join(work, f"track_{side}.json")) as source:
        module = json.load(source)["modules"][f"track_{side}"]
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


true_ports = ports("true")
variant_ports = ports("variant")
if true_ports != variant_ports:
    differ = sorted(set(true_ports.items()) ^ set(variant_ports.items()))
    sys.exit(f"the copies differ in their registers or ports: {differ}")


def verilog_name(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def width(bits):
    return f"[{bits - 1}:0] " if bits > 1 else ""


def local(side, name):
    return verilog_name(f"{side}_{name}")


inputs = [n for n, (d, _) in true_ports.items() if d == "input" and n not in CLOCKS]
outputs = [n for n, (d, _) in true_ports.items() if d == "output"]

# miter
lines = ["module miter22 (", "  input logic rst_n,", "  input logic en_track,", "  input logic en_integ,"]
lines += [f"  input logic {width(true_ports[n][1])}{n}," for n in inputs]
lines[-1] = lines[-1].rstrip(",")
lines += [");", ""]

# The core clock toggles on every step of the solver. Each gated clock is the core clock and an
# enable taken on the falling edge, as in the clock-gate cell.
lines += [
    "  reg core_clk = 1'b0;",
    "  always @($global_clock) core_clk <= !core_clk;",
    "",
    "  reg en_track_q = 1'b0;",
    "  reg en_integ_q = 1'b0;",
    "  always @(negedge core_clk) begin",
    "    en_track_q <= en_track;",
    "    en_integ_q <= en_integ;",
    "  end",
    "",
    "  wire clk_track = core_clk & en_track_q;",
    "  wire clk_integ = core_clk & en_integ_q;",
    "",
    "  always @(*) if ($initstate) assume (!rst_n);",
    "",
]
for side in ("true", "variant"):
    for name in outputs:
        lines.append(f"  wire {width(true_ports[name][1])}{local(side, name)};")
    connections = [f".{port}({signal})" for port, signal in CLOCKS.items()]
    connections += [f".{verilog_name(n)}({n})" for n in inputs]
    connections += [f".{verilog_name(n)}({local(side, n)})" for n in outputs]
    lines.append(f"  track_{side} u_{side} (")
    lines.append("    " + ",\n    ".join(connections))
    lines += ["  );", ""]

# The 1.1 rule on the parameter slots: the slot of the map that the unit works on is not
# written while that map is open or in the cycle in which it begins.
lines += [
    "  always @(*) assume (!(map_start && det_map[1:0] == true_next_map[1:0]",
    "                        && (true_map_open || true_map_begin)));",
    "",
    "  reg after_begin = 1'b0;",
    "  always @(posedge clk_track or negedge rst_n)",
    "    if (!rst_n) after_begin <= 1'b0;",
    "    else after_begin <= true_map_begin;",
    "",
    "  always @(*) begin",
]
for name in outputs:
    if name != "bin_window":
        lines.append(f"    assert ({local('true', name)} == {local('variant', name)});")

# Invariants of the true copy that the induction needs, each proved here with the rest
lines += [
    "    assert (!true_match_valid || true_candidate_valid);",
    f"    assert (true_engine_state < 4'd{SWEEP_SCAN} || true_map_open);",
    "    if (true_map_open) assert (true_bin_window == true_slot_bin_win);",
    "    if (after_begin && true_map_open)",
    f"      assert ((true_candidate_valid && !true_match_valid) || true_engine_state >= 4'd{SWEEP_SCAN});",
    "    if (after_begin && true_map_open) assert (!true_pop);",
    "    if (true_map_open && !after_begin) assert (true_bin_window == variant_bin_window);",
    "  end",
    "",
    "endmodule",
]
with open(os.path.join(work, "miter22.sv"), "w") as out:
    out.write("\n".join(lines) + "\n")

with open(os.path.join(work, "miter22.sby"), "w") as out:
    out.write(f"""[options]
mode prove
depth {args.depth}
multiclock on
timeout {args.timeout}

[engines]
{args.engine}

[script]
read_verilog track_true.v track_variant.v
read_verilog -sv -formal miter22.sv
prep -top miter22

[files]
{work}/track_true.v
{work}/track_variant.v
{work}/miter22.sv
""")

result = subprocess.run(["sby", "-f", "miter22.sby"], cwd=work, capture_output=True, text=True)
with open(os.path.join(work, "sby.log"), "w") as log:
    log.write(result.stdout + result.stderr)
summary = [line for line in result.stdout.splitlines() if "summary" in line or "DONE" in line]
print("\n".join(summary[-12:]))

status_file = os.path.join(work, "miter22", "status")
status = open(status_file).read().split()[0] if os.path.exists(status_file) else "ERROR"
print(f"proof status {status}, expected {'PASS' if args.expect == 'pass' else 'FAIL'}")
if args.expect == "pass":
    sys.exit(0 if status == "PASS" else 1)
sys.exit(0 if status == "FAIL" else 1)
