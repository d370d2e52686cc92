#!/usr/bin/env python3
"""Proves that a coefficient-window request never waits on the pulse schedule.

The register file raises the request only for an access that finds the detector disabled
(CTRL.ENABLE 0, STATUS.BUSY 0), and the sequencer issues it in its first cycle unless
`running` or `pipe_valid[1]` is set. The proof joins the register file and the sequencer of the
given RTL as they are joined in the top, leaves every other input free (the APB crossing's
accesses, the ingest's events, the busy flags of the later units, the core reset), and shows by
induction that whenever the request is up with the window idle, neither `running` nor
`pipe_valid[1]` is set, so the request issues at once.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

MODULES = ["mhd_regs", "mhd_seq"]
# ports joined under another name in the top; the coefficient clock is the core clock here, and
# no register on it lies in the cone of the property
RENAME = {("mhd_seq", "pulse_dropped"): "ev_pulse_dropped", ("mhd_seq", "clk_coef"): "clk"}
LANES = 7

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--rtl", required=True, help="folder of the RTL")
parser.add_argument("--patch", help="patch for a copy of the RTL, paths rtl/NAME")
parser.add_argument("--work", required=True)
parser.add_argument("--depth", type=int, default=8, help="induction depth in core clock cycles")
parser.add_argument("--timeout", type=int, default=600, help="seconds")
parser.add_argument("--engine", default="smtbmc yices")
parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
args = parser.parse_args()

work = os.path.abspath(args.work)
shutil.rmtree(work, ignore_errors=True)
os.makedirs(os.path.join(work, "rtl"))
for name in MODULES:
    source = os.path.join(args.rtl, f"{name}.sv")
    if not os.path.exists(source):
        sys.exit(f"missing RTL file: {source}")
    shutil.copy(source, os.path.join(work, "rtl"))
if args.patch:
    with open(args.patch) as patch:
        result = subprocess.run(["patch", "-p1", "-d", work], stdin=patch, capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        sys.exit(f"the patch does not apply: {result.stderr.strip()}")

env = {**os.environ, "TMPDIR": "/tmp"}
files = [os.path.join(work, "rtl", f"{name}.sv") for name in MODULES]


def module_ports(name):
    """Port name -> (direction, width) of one module, elaborated alone."""
    out = os.path.join(work, f"{name}.json")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, f"ports_{name}.log"), "-p",
                             f"read_slang {' '.join(files)} --top {name} -G LANES={LANES}; "
                             f"hierarchy -top {name}; write_json {out}"], env=env)
    if result.returncode != 0:
        sys.exit(f"yosys failed to elaborate {name}, see {work}/ports_{name}.log")
    module = json.load(open(out))["modules"][name]
    return {port: (info["direction"], len(info["bits"])) for port, info in module["ports"].items()}


# The property names the idle window state by its encoding, the enum's first value.
seq_text = open(files[1]).read()
if not re.search(r"enum\s+logic\s*\[\d+:0\]\s*\{\s*WINDOW_IDLE\s*,", seq_text):
    sys.exit("WINDOW_IDLE is not the first value of the window state's enum")

ports = {name: module_ports(name) for name in MODULES}
nets = {}
for name in MODULES:
    for port, (direction, bits) in ports[name].items():
        net = RENAME.get((name, port), port)
        known = nets.setdefault(net, {"bits": bits, "driven": False})
        if known["bits"] != bits:
            sys.exit(f"{net} is {known['bits']} bits in one module and {bits} in another")
        if direction == "output":
            if known["driven"]:
                sys.exit(f"{net} is driven by both modules")
            known["driven"] = True


def width(bits):
    return f"[{bits - 1}:0] " if bits > 1 else ""


free = sorted(net for net, info in nets.items() if not info["driven"])
if "clk" not in free or "rst_n" not in free:
    sys.exit("the clock and reset must be free inputs")
lines = ["module window_wait ("]
lines += [f"  input logic {width(nets[net]['bits'])}{net}," for net in free]
lines[-1] = lines[-1].rstrip(",")
lines += [");", ""]
lines += [f"  logic {width(info['bits'])}{net};" for net, info in sorted(nets.items()) if info["driven"]]
lines.append("")
for name, instance in (("mhd_regs", "u_regs"), ("mhd_seq", "u_seq")):
    connections = [f".{port}({RENAME.get((name, port), port)})" for port in ports[name]]
    lines.append(f"  {name} #(.LANES({LANES})) {instance} (")
    lines.append("    " + ",\n    ".join(connections))
    lines += ["  );", ""]
lines += [
    "  // The run starts in reset; the reset is free afterwards.",
    "  logic started = 1'b0;",
    "  always_ff @(posedge clk) started <= 1'b1;",
    "  always @(*) if (!started) assume (!rst_n);",
    "",
    "  // A request that meets an idle window issues in that cycle.",
    "  always @(*) begin",
    "    if (u_seq.window_state == '0 && coef_win_req) begin",
    "      assert (!u_seq.running);",
    "      assert (!u_seq.pipe_valid[1]);",
    "    end",
    "    cover (u_seq.window_state == '0 && coef_win_req);",
    "    cover (u_seq.running);",
    "  end",
    "",
    "endmodule",
]
with open(os.path.join(work, "window_wait.sv"), "w") as out:
    out.write("\n".join(lines) + "\n")

# The cover task shows that the proof is not vacuous: a request meets an idle window, and a pulse
# is scheduled, within the depth.
with open(os.path.join(work, "window_wait.sby"), "w") as out:
    out.write(f"""[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
depth {args.depth}
timeout {args.timeout}

[engines]
{args.engine}

[script]
read_slang mhd_regs.sv mhd_seq.sv window_wait.sv --top window_wait -G LANES={LANES}
prep -top window_wait

[files]
{files[0]}
{files[1]}
{work}/window_wait.sv
""")

result = subprocess.run(["sby", "-f", "window_wait.sby"], cwd=work, capture_output=True, text=True, env=env)
with open(os.path.join(work, "sby.log"), "w") as log:
    log.write(result.stdout + result.stderr)
summary = [line for line in result.stdout.splitlines() if "summary" in line or "DONE" in line]
print("\n".join(summary[-24:]))


def status(task):
    status_file = os.path.join(work, f"window_wait_{task}", "status")
    return open(status_file).read().split()[0] if os.path.exists(status_file) else "ERROR"


proved, covered = status("prove"), status("cover")
print(f"proof status {proved}, cover status {covered}; expected "
      f"{'proof PASS' if args.expect == 'pass' else 'proof FAIL'} and cover PASS")
if covered != "PASS":
    sys.exit(1)
if args.expect == "pass":
    sys.exit(0 if proved == "PASS" else 1)
sys.exit(0 if proved == "FAIL" else 1)
