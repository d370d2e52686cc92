#!/usr/bin/env python3
"""Metastability tau and window T0 of sg13g2_sdfrbp_1, measured with ngspice."""

import argparse
import math
import os
import shutil
import subprocess
import sys
import tempfile
import threading
from concurrent.futures import ThreadPoolExecutor

import numpy as np

PDK = "ihp-sg13g2"
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, PDK)
CELL = "sg13g2_sdfrbp_1"
CELL_NETLIST = os.path.join(KIT, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
MODEL_LIBRARY = os.path.join(KIT, "libs.tech/ngspice/models/cornerMOSlv.lib")
SPICEINIT = os.path.join(KIT, "libs.tech/ngspice/.spiceinit")

CORNERS = {
    "slow": ("mos_ss", 1.08, 125.0),
    "typical": ("mos_tt", 1.2, 25.0),
}
EDGES = ("rise", "fall")

LOAD = 10e-15
SLEW = 100e-12
RAMP = SLEW / 0.8
FIRST_CLOCK = 0.3e-9
FIRST_CLOCK_FALL = 1.0e-9
CLOCK = 2.0e-9
WINDOW = {"slow": 4.0e-9, "typical": 2.0e-9}

DT_EARLY = 0.6e-9
DT_LATE = -0.3e-9
DT_NOMINAL = 0.8e-9
BISECT_TOLERANCE = 1e-18
BISECT_LIMIT = 80
OFFSETS = np.logspace(-15, -10, 21)

MIN_POINTS = 6
MIN_R2 = 0.98
LINEARITY = 0.025
STEP = 1e-12
STEP_AGREEMENT = 0.05


SLOTS = threading.Semaphore(4)


class Failure(Exception):
    pass


# deck

def ramp(points):
    return " ".join(f"{t:.17e} {v:.6g}" for t, v in points)


def deck(corner, edge, dt, step, data_file):
    section, vdd, temp = CORNERS[corner]
    old, new = (0.0, vdd) if edge == "rise" else (vdd, 0.0)
    clock_mid = CLOCK + RAMP / 2
    data_start = clock_mid - dt - RAMP / 2
    stop = CLOCK + WINDOW[corner]
    clock = ramp([(0, 0), (FIRST_CLOCK, 0), (FIRST_CLOCK + RAMP, vdd),
                  (FIRST_CLOCK_FALL, vdd), (FIRST_CLOCK_FALL + RAMP, 0),
                  (CLOCK, 0), (CLOCK + RAMP, vdd)])
    data = ramp([(0, old), (data_start, old), (data_start + RAMP, new)])
    return f"""* {CELL} metastability, {corner}, D {edge}, dt {dt:.17e}
.lib {MODEL_LIBRARY} {section}
.include {CELL_NETLIST}
.temp {temp}
vdd vdd 0 {vdd}
vss vss 0 0
vreset reset_b 0 {vdd}
vclk clk 0 pwl({clock})
vd d 0 pwl({data})
xflop q q_n clk d reset_b vss vss vdd vss {CELL}
cload q 0 {LOAD}
.options reltol=1e-6 abstol=1e-15 vntol=1e-9 method=gear
.control
set num_threads=1
tran {step} {stop} 0 {step}
wrdata {data_file} v(q)
.endc
.end
"""


# one run

def simulate(corner, edge, dt, step, scratch):
    vdd = CORNERS[corner][1]
    handle, path = tempfile.mkstemp(suffix=".sp", dir=scratch)
    os.close(handle)
    data_file = path[:-3] + ".txt"
    with open(path, "w") as out:
        out.write(deck(corner, edge, dt, step, data_file))
    environment = dict(os.environ, PDK=PDK, PDK_ROOT=PDK_ROOT)
    with SLOTS:
        result = subprocess.run(["ngspice", "-b", path], cwd=scratch, env=environment,
                                capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(data_file):
        raise Failure(f"ngspice failed on {path}: {result.stderr.strip()[-400:]}")
    wave = np.loadtxt(data_file)
    os.remove(path)
    os.remove(data_file)
    time, q = wave[:, 0], wave[:, 1]
    if time[-1] < (CLOCK + WINDOW[corner]) * (1 - 1e-9):
        raise Failure(f"{corner} {edge} dt {dt:.6e}: ngspice stopped at {time[-1]:.4e} s")
    new = vdd if edge == "rise" else 0.0
    final = q[-1]
    if abs(final - new) < 0.1 * vdd:
        captured = True
    elif abs(final - (vdd - new)) < 0.1 * vdd:
        captured = False
    else:
        raise Failure(f"{corner} {edge} dt {dt:.6e}: Q still at {final:.3f} V at the end")
    if not captured:
        return False, None

    # last crossing of half supply after the clock edge
    after = time >= CLOCK
    time, q = time[after], q[after] - vdd / 2
    crossings = np.nonzero(np.sign(q[:-1]) != np.sign(q[1:]))[0]
    if len(crossings) == 0:
        raise Failure(f"{corner} {edge} dt {dt:.6e}: no Q crossing")
    i = crossings[-1]
    t_cross = time[i] - q[i] * (time[i + 1] - time[i]) / (q[i + 1] - q[i])
    return True, t_cross - (CLOCK + RAMP / 2)


# balance point

def bisect(corner, edge, step, scratch):
    early, _ = simulate(corner, edge, DT_EARLY, step, scratch)
    late, _ = simulate(corner, edge, DT_LATE, step, scratch)
    if not early or late:
        raise Failure(f"{corner} {edge}: {DT_LATE:g} to {DT_EARLY:g} s does not bracket capture")
    high, low = DT_EARLY, DT_LATE
    for _ in range(BISECT_LIMIT):
        if high - low < BISECT_TOLERANCE:
            return (high + low) / 2
        middle = (high + low) / 2
        captured, _ = simulate(corner, edge, middle, step, scratch)
        if captured:
            high = middle
        else:
            low = middle
    raise Failure(f"{corner} {edge}: bisection left {high - low:.3e} s after {BISECT_LIMIT} runs")


# delay sweep

def sweep(corner, edge, step, scratch, pool):
    balance = bisect(corner, edge, step, scratch)
    dts = [balance + offset for offset in OFFSETS] + [balance + DT_NOMINAL]
    runs = list(pool.map(lambda dt: simulate(corner, edge, dt, step, scratch), dts))
    if not all(captured for captured, _ in runs):
        raise Failure(f"{corner} {edge}: a run past the balance point did not capture")
    delays = np.array([delay for _, delay in runs])
    return balance, delays[:-1], delays[-1]


# linear region and fit

def line_fit(x, y):
    slope, intercept = np.polyfit(x, y, 1)
    residual = y - (slope * x + intercept)
    r2 = 1 - np.sum(residual ** 2) / np.sum((y - y.mean()) ** 2)
    return slope, intercept, r2


def fit(delays, tcq0):
    x = np.log(OFFSETS)
    local = -np.diff(delays) / np.diff(x)

    # The slope creeps up towards the balance point, so of the longest windows whose local
    # slopes all stay within LINEARITY of the window's own fit, the steepest is kept.
    best = None
    for first in range(len(x)):
        for last in range(first + MIN_POINTS, len(x) + 1):
            slope, intercept, r2 = line_fit(x[first:last], delays[first:last])
            tau = -slope
            if tau <= 0 or np.any(np.abs(local[first:last - 1] / tau - 1) > LINEARITY):
                continue
            key = (last - first, tau)
            if best is None or key > best[0]:
                best = (key, first, last, tau, intercept, r2)
    if best is None:
        raise Failure(f"no {MIN_POINTS} neighbouring points lie on a line")
    _, first, last, tau, intercept, r2 = best
    if r2 < MIN_R2:
        raise Failure(f"fit r2 {r2:.4f} below {MIN_R2}")
    t0 = math.exp((intercept - tcq0) / tau)
    return tau, t0, r2, first, last


def measure(corner, edge, step, scratch, pool):
    balance, delays, tcq0 = sweep(corner, edge, step, scratch, pool)
    try:
        tau, t0, r2, first, last = fit(delays, tcq0)
    except Failure as error:
        raise Failure(f"{corner} {edge} step {step:g}: {error}") from None
    return dict(balance=balance, delays=delays, tcq0=tcq0, tau=tau, t0=t0, r2=r2,
                first=first, last=last)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", choices=sorted(CORNERS), action="append")
    parser.add_argument("--edge", choices=EDGES, action="append")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--verbose", action="store_true", help="print every sweep point on stderr")
    parser.add_argument("--keep", action="store_true", help="keep the scratch folder")
    args = parser.parse_args()

    global SLOTS
    SLOTS = threading.Semaphore(args.jobs)
    scratch = tempfile.mkdtemp(prefix="metastability_", dir="/tmp")
    shutil.copy(SPICEINIT, os.path.join(scratch, ".spiceinit"))
    cases = [(c, e) for c in (args.corner or CORNERS) for e in (args.edge or EDGES)]
    tasks = [(c, e, s) for c, e in cases for s in (STEP, STEP / 2)]

    try:
        with ThreadPoolExecutor(len(tasks) * len(OFFSETS)) as pool, \
                ThreadPoolExecutor(len(tasks)) as outer:
            done = list(outer.map(lambda task: measure(*task, scratch, pool), tasks))
    except Failure as error:
        print(f"error: {error}", file=sys.stderr)
        print(f"scratch left in {scratch}", file=sys.stderr)
        return 1
    results = dict(zip(tasks, done))

    print(f"# {CELL}: Q load {LOAD * 1e15:g} fF, CLK and D 10-90% {SLEW * 1e12:g} ps, "
          f"max step {STEP * 1e12:g} ps (check at {STEP * 1e12 / 2:g} ps), "
          f"T0 one-sided from the fit intercept at tcq0")
    status = 0
    for corner, edge in cases:
        full, half = results[(corner, edge, STEP)], results[(corner, edge, STEP / 2)]
        agreement = half["tau"] / full["tau"] - 1
        print(f"{corner} {edge} tau_ps {full['tau'] * 1e12:.2f} t0_ps {full['t0'] * 1e12:.3f} "
              f"tcq0_ps {full['tcq0'] * 1e12:.2f} points {full['last'] - full['first']} "
              f"fit_r2 {full['r2']:.5f} "
              f"fit_range_s {OFFSETS[full['first']]:.2e}..{OFFSETS[full['last'] - 1]:.2e} "
              f"half_step_tau_ps {half['tau'] * 1e12:.2f} "
              f"half_step_t0_ps {half['t0'] * 1e12:.3f}")
        if abs(agreement) > STEP_AGREEMENT:
            print(f"error: {corner} {edge}: tau moves {agreement:+.1%} at half the step",
                  file=sys.stderr)
            status = 1
        if args.verbose:
            for step, run in ((STEP, full), (STEP / 2, half)):
                print(f"{corner} {edge} step {step:g} balance_s {run['balance']:.15e}",
                      file=sys.stderr)
                for offset, delay in zip(OFFSETS, run["delays"]):
                    print(f"  {offset:.3e} {delay * 1e12:.4f}", file=sys.stderr)
    if not args.keep:
        shutil.rmtree(scratch, ignore_errors=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
