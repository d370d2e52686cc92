#!/usr/bin/env python3
"""Writes the testbench's cases to tests/cases/NAME/ from the reference model.

Usage: model/gen_cases.py [--release 1.0|1.1] [--out FOLDER] [RUN ...]   (every run when none is named)
       model/gen_cases.py --core-period-ns NS [RUN ...]   (idle, partial and workload timed for NS)

A run plays one scene or several in turn (RUNS). Release 1.1 writes only the
runs whose cases differ from release 1.0, and only to another folder."""

import argparse
import os

import numpy as np

from mhd_model import (BINS, LANES, LANE_BITS, COEF_WINDOW, COUNTS, CTRL, DETECT_COUNT, DROPS,
                       GATES, NF_INIT, NOISE_FLOOR, PAIR_GAP, PHASOR, PULSE_CYCLES, PULSE_SAMPLES,
                       RESET_VALUES, SATURATED, STATUS, THRESH, TRACK_CFG, TRACK_CONF, TRACK_VALID, TRACK_WINDOW,
                       enabled_bins, pulse_sums, rotate, sat16)
from scene import (BARKER_7, DOPPLER_CODE_8, Target, coefficient_words, low_sidelobe_code,
                   phasor_values, pulse_samples)
from scenes_reads import reads_backlog_case, reads_case
from timeline import (APB, APB_RESET_MIN_PS, BOTH, BY_LAST_WRITE, CORE, CORE_RESET_MIN_PS,
                      EXPECT_ERROR, LENIENT, MAP_TAIL, MAY_BE_CUT, SHOW, START_NOW, Case, Joined,
                      SceneError)

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')

PERIOD_200US = 23500
SPACING_2MSPS = 58.75


class Scene:
    """Phase code, coefficients, phasors and echoes of one run."""

    def __init__(self, code_len, sigma, shift, seed, code=None, coefficient_scale=31,
                 floor_ratio=0.8):
        self.rng = np.random.default_rng(seed)
        self.code_len = code_len
        self.shift = shift
        self.sigma = sigma
        self.floor_ratio = floor_ratio
        if code is None:
            code = DOPPLER_CODE_8 if code_len == 8 else low_sidelobe_code(code_len, self.rng, 60)
        self.code = np.array(code)
        self.spacing = 1 / (2 * code_len)
        self.coefficients = coefficient_words(self.code, code_len, self.spacing,
                                              coefficient_scale)
        self.phasors = phasor_values(self.spacing)
        # noise power of a cell, and the gain from a sample's amplitude to a
        # cell's amplitude, both without echoes
        weight = np.mean([sum(self.weights(b)) for b in enabled_bins(LANE_BITS, 3)])
        self.noise_power = 4 * sigma ** 2 * weight / 4 ** shift
        self.gain = 2 * np.sqrt(weight * len(self.code) / code_len) / 2 ** shift
        self.targets = []
        self.pulses = {}

    def weights(self, b):
        p, lane = divmod(b, 8)
        memory, slot = (0, lane) if lane < 4 else (1, 7 - lane)
        total = []
        for chip in range(self.code_len):
            half = self.coefficients[memory][32 * p + chip][slot // 2]
            field = half >> (16 * (slot % 2))
            wi = ((field & 0x3F) ^ 0x20) - 0x20
            wq = ((field >> 8 & 0x3F) ^ 0x20) - 0x20
            total.append(wi * wi + wq * wq)
        return total

    def target(self, gate, doppler_bin, power_ratio, rate=0.0, first=0, last=10 ** 6):
        """An echo whose integrated peak power is power_ratio times the mean
        noise power of a cell."""
        amplitude = np.sqrt(power_ratio * self.noise_power) / (self.gain * np.sqrt(len(self.code)))
        self.targets.append(Target(gate, doppler_bin, amplitude, self.spacing, rate, first, last,
                                   phase=self.rng.uniform(0, 2 * np.pi)))

    def pulse(self, index):
        if index not in self.pulses:
            self.pulses[index] = pulse_samples(self.code, self.targets, index, self.sigma,
                                               self.rng)
        return self.pulses[index]

    def map_power(self, first=0):
        """Cell powers of a map from pulses first and first + 1, every cell."""
        coef = [[list(word) for word in memory] for memory in self.coefficients]
        sums = [pulse_sums(self.pulse(first + k), coef, self.code_len, self.shift, LANE_BITS, 3)
                for k in range(2)]
        power = np.zeros((BINS, GATES), dtype=np.int64)
        for b in range(BINS):
            pi, pq = self.phasors[b]
            ri, rq = rotate(sums[1][0][b], sums[1][1][b], pi, pq)
            ti = sat16(sums[0][0][b] + ri)
            tq = sat16(sums[0][1][b] + rq)
            power[b] = ti * ti + tq * tq
        return power

    def mean_power(self, first=0):
        """Mean cell power of a map, echoes included."""
        return float(self.map_power(first)[enabled_bins(LANE_BITS, 3)].mean())

    def nf_init(self):
        return int(self.floor_ratio * self.mean_power())


def track_cfg(gate_win=2, bin_win=1, confirm=3, drop=3):
    return gate_win | bin_win << 8 | confirm << 12 | drop << 16


def ctrl(enable=1, lanes=LANE_BITS, passes=3):
    return enable | lanes << 8 | passes << 16


def power_on(case, core_ps=400_000, apb_ps=300_000):
    """Releases the resets held since time zero and reads the reset values."""
    core_last = core_ps >= apb_ps
    case.reset(BOTH, core_ps, apb_ps, first_access=True)
    case.read(CTRL, flags=LENIENT | (START_NOW if core_last else 0), mask=0)
    for address in RESET_VALUES:
        case.read(address)
    case.read(NOISE_FLOOR)


def setup(case, scene, lanes=LANE_BITS, passes=3, tracking=None, thresh=160, pair_gap=1600,
          enable=True, load=True, nf_init=None):
    case.configure(scene.coefficients if load else None, scene.phasors, scene.code_len,
                   scene.shift)
    case.write(THRESH, thresh)
    case.write(NF_INIT, nf_init or scene.nf_init())
    case.write(TRACK_CFG, tracking or track_cfg())
    case.write(PAIR_GAP, pair_gap)
    case.write(CTRL, ctrl(int(enable), lanes, passes))


def processing_cycles(scene, passes=2):
    return passes * GATES * scene.code_len


def summary(case):
    saturated = ', '.join(f'{count} in {stage}' for stage, count in SATURATED.items() if count)
    lines = [f'{case.name}: {len(case.commands)} commands, {len(case.samples)} samples, '
             f'{len(case.model.reports)} reports, {len(case.model.map_log)} maps, '
             f'saturated values: {saturated or "none"}']
    for record in case.model.map_log:
        lines.append(f'  map {record["map"]}: floor {record["floor"]}{" (restart)" if record["restart"] else ""}'
                     f', {len(record["detections"])} detections, '
                     f'{record["work"].lost} lost in the FIFO, '
                     f'next floor {record["next_floor"]}, unclipped {record["unclipped_floor"]}')
    return '\n'.join(lines)


# Sustained load and the power runs

def steady_train(name, passes, pulses, scene_seed, release, period, spacing):
    case = Case(name, watchdog_us=2500, release=release)
    scene = Scene(32, 60, 3, scene_seed)
    scene.target(40.0, 3.0, 70, rate=1.0)
    scene.target(150.5, 9.0, 50, rate=-1.0)
    scene.target(220.0, 13.2, 90, rate=0.5)
    power_on(case)
    # PAIR_GAP keeps its share of the period, or a period of more cycles would pair no pulses
    setup(case, scene, passes=(3 if passes == 2 else 1), tracking=track_cfg(2, 1, 2, 3),
          pair_gap=round(1600 * period / PERIOD_200US))
    case.timebase()
    start = 400
    actions = []
    lower = processing_cycles(scene, passes)
    for k in range(pulses):
        pulse = case.pulse(scene.pulse(k), start + k * period, spacing)
        actions.append((pulse.last_sample + lower - 60, 'poll', k))
    actions.append((start + 2 * period - 100, 'figure', 0))
    actions.append((start + 4 * period - 100, 'figure', 1))
    return case, scene, lower, sorted(actions)


def workload_case(name='workload', passes=2, pulses=6, release='1.0', period=PERIOD_200US,
                  spacing=SPACING_2MSPS):
    case, scene, lower, actions = steady_train(name, passes, pulses, 11, release, period, spacing)
    for time, kind, value in actions:
        case.at(time)
        if kind == 'figure':
            case.figure(value)
        else:
            case.poll(COUNTS, value + 1, 0xFFFF, 4000, greater_equal=True, record=True)
            case.cycles(last_low=lower, against_bound=True)
    case.settle()
    case.check_registers()
    case.check_track_memory()
    case.cycles(max_low=lower, final=True, figure=name == 'workload')
    return case


def idle_case(release='1.0', period=PERIOD_200US, spacing=SPACING_2MSPS):
    case, scene, lower, actions = steady_train('idle', 2, 0, 11, release, period, spacing)
    for k in range(6):
        last = 400 + k * period + int(287 * spacing)
        actions.append((last + lower - 60, 'read', k))
    for time, kind, value in sorted(actions):
        if time > 4 * period + 400:
            continue
        case.at(time)
        if kind == 'figure':
            case.figure(value)
        else:
            case.read(COUNTS)
    case.check_registers()
    return case


def timed_power_run(name, period_ns, release):
    """A power run with the 200 us period and the 2 MSPS sample spacing
    counted in cycles of another core clock, named for it (idle_130 at
    7.69 ns). The spacing is rounded to the pulse command's quarter cycles."""
    period = round(200_000 / period_ns)
    spacing = round(2_000 / period_ns) / 4
    case = SCENES[name](release, period=period, spacing=spacing)
    print(summary(case))
    case.name = f'{name}_{round(1000 / period_ns)}'
    return case


# Registers, errors and windows

def error_checks(case, rng):
    """Unmapped, read-only and out-of-range accesses, reserved bits, and every
    field at random legal values; the detector is disabled."""
    for address in (0x018, 0x01C, 0x048, 0x07C, 0x0C0, 0x200, 0x3FC):
        case.expect_error(address)
        case.expect_error(address, 0xFFFFFFFF)
    for address in (COUNTS, DROPS, NOISE_FLOOR, 0x030, PULSE_CYCLES, TRACK_VALID,
                    TRACK_VALID + 4, TRACK_CONF, TRACK_CONF + 4, TRACK_WINDOW, 0xFFC):
        case.expect_error(address, 0x12345678)
    refused = [(CTRL, ctrl(1, 0, 3)), (CTRL, ctrl(1, 0xFF, 0)), (0x004, 8 | 9 << 8), (0x004, 7),
               (0x004, 33), (0x004, 0), (0x004, 32 | 15 << 8), (THRESH, 31), (THRESH, 0),
               (THRESH, 0x1000), (NF_INIT, 0), (TRACK_CFG, track_cfg(confirm=0)),
               (TRACK_CFG, track_cfg(drop=0)), (PAIR_GAP, 0), (PAIR_GAP, 0x10000)]
    if LANES < 8:
        refused.append((CTRL, ctrl(1, 0xFF & ~LANE_BITS, 3)))
    for address, data in refused:
        case.expect_error(address, data)
    for address in RESET_VALUES:
        case.read(address)
    case.write(CTRL, ctrl(0, 0x5A, 2) | 0xFC0000FE)
    case.write(THRESH, 0xFFFFF0A0)
    case.write(TRACK_CFG, 0xFFF00000 | track_cfg(255, 15, 15, 15))
    case.write(PAIR_GAP, 0xFFFF0001)
    case.write(0x004, 32 | 8 << 8 | 0xFFFFF0C0)
    case.write(STATUS, 0xFFFFFFFF)
    for address in list(RESET_VALUES) + [STATUS]:
        case.read(address)
    for _ in range(4):
        case.write(CTRL, ctrl(0, int(rng.integers(1, 256)) | 1 << int(rng.integers(0, LANES)),
                              int(rng.integers(1, 4))))
        case.write(0x004, int(rng.integers(8, 33)) | int(rng.integers(0, 9)) << 8)
        case.write(THRESH, int(rng.integers(32, 4096)))
        case.write(NF_INIT, int(rng.integers(1, 1 << 32)))
        case.write(TRACK_CFG, track_cfg(int(rng.integers(0, 256)), int(rng.integers(0, 16)),
                                        int(rng.integers(1, 16)), int(rng.integers(1, 16))))
        case.write(PAIR_GAP, int(rng.integers(1, 1 << 16)))
        for address in RESET_VALUES:
            case.read(address)
    for b in range(BINS):
        case.write(PHASOR + 4 * b, int(rng.integers(0, 1 << 32)))
    for b in range(BINS):
        case.read(PHASOR + 4 * b)


def errors_case(release='1.0'):
    case = Case('errors', watchdog_us=800, release=release)
    rng = np.random.default_rng(21)
    power_on(case, core_ps=200_000, apb_ps=500_000)
    case.note(1)
    for b in range(BINS):
        case.read(PHASOR + 4 * b)
    for address in (STATUS, COUNTS, DROPS, 0x030, PULSE_CYCLES, TRACK_VALID, TRACK_VALID + 4,
                    TRACK_CONF, TRACK_CONF + 4):
        case.read(address)
    case.note(2)
    error_checks(case, rng)

    # protected locations while enabled and idle
    case.note(3)
    case.write(CTRL, ctrl(1))
    case.expect_error(0x004, 16)
    case.expect_error(PHASOR + 12, 0x00000100)
    case.expect_error(COEF_WINDOW | 5 << 3, 0x0BADF00D)
    case.expect_error(COEF_WINDOW | 1 << 9 | 40 << 3 | 4)
    case.read(0x004)
    case.read(PHASOR + 12)
    case.read(STATUS)

    # and while the last pulse drains after enable is cleared
    case.note(4)
    scene = Scene(8, 30, 1, 22)
    scene.target(90.0, 6.0, 40)
    case.write(CTRL, ctrl(0))
    setup(case, scene, tracking=track_cfg(2, 1, 1, 3))
    case.timebase()
    first = case.pulse(scene.pulse(0), 100, 4)
    case.at(first.last_sample + 300)
    case.write(CTRL, ctrl(0))
    case.expect_error(0x004, 8 | 2 << 8)
    case.expect_error(PHASOR, 0x1FF)
    case.expect_error(COEF_WINDOW, 0)
    case.expect_error(COEF_WINDOW | 8)
    case.read(STATUS)
    case.settle()
    case.check_registers(floor=False)
    case.write(0x004, 8 | 2 << 8)
    case.write(PHASOR, 0x1FF)
    case.write(COEF_WINDOW | 1 << 9 | 63 << 3, 0x01020304)
    case.read(COEF_WINDOW | 1 << 9 | 63 << 3)
    case.read(0x004)
    return case


def windows_case(release='1.0'):
    case = Case('windows', watchdog_us=800, release=release)
    rng = np.random.default_rng(23)
    power_on(case)

    # coefficient window with every root gate closed
    case.note(1)
    locations = [COEF_WINDOW | m << 9 | w << 3 | h << 2 for m in range(2) for w in range(64)
                 for h in range(2)]
    values = [int(v) for v in rng.integers(0, 1 << 32, len(locations))]
    for address, value in zip(locations, values):
        case.write(address, value)
    for address in locations:
        case.read(address)

    # track window while enabled and idle: no track was ever valid, so only
    # the response is checked
    case.note(2)
    case.write(CTRL, ctrl(1))
    for number in (0, 17, 63):
        for word in range(4):
            case.read(TRACK_WINDOW | number << 5 | word << 3)
            case.read(TRACK_WINDOW | number << 5 | word << 3 | 4)

    # tracks, then the whole table read in idle
    case.note(3)
    scene = Scene(8, 30, 1, 24)
    for gate, b in ((30, 1), (75, 6), (130, 9), (180, 14), (230, 3)):
        scene.target(gate, b, 40)
    case.write(CTRL, ctrl(0))
    setup(case, scene, tracking=track_cfg(2, 1, 1, 4))
    case.timebase()
    for k in range(4):
        case.pulse(scene.pulse(k), 200 + k * 4700, 16)
    case.settle()
    case.wait(2000)
    case.check_registers()
    case.check_track_memory()
    case.write(CTRL, ctrl(0))
    for address in locations[:8] + locations[128:136]:
        case.read(address)
    return case


# Tracking

def function_tracks(case, scene, maps):
    case.timebase()
    for k in range(2 * maps):
        case.pulse(scene.pulse(k), 200 + k * 4700, 16)
    case.settle()
    case.check_registers()
    case.check_track_memory()


def function_case(release='1.0'):
    case = Case('function', watchdog_us=3000, release=release)
    scene = Scene(8, 30, 1, 31, floor_ratio=0.9)
    scene.target(120.5, 5.5, 55)                            # straddles gates and bins
    scene.target(60.0, 10.0, 44)                            # strong
    scene.target(66.0, 11.0, 16)                            # weak, beside it
    scene.target(200.0, 2.0, 40, first=2, last=3)           # one map only
    scene.target(20.0, 13.0, 40, rate=1.0, last=7)          # moves, then leaves
    power_on(case)
    setup(case, scene, tracking=track_cfg(2, 1, 3, 2), pair_gap=400)
    gap = 16 * 400

    # straddling, strong beside weak, a one-map burst, a track that ends
    case.note(1)
    function_tracks(case, scene, 6)
    base = 12

    # a blank pair lowers the floor to NF_INIT, and noise brings it back
    case.note(2)
    case.write(NF_INIT, int(0.7 * scene.mean_power()))
    case.timebase()
    blank = [(0, 0)] * PULSE_SAMPLES
    case.pulse(blank, 200, 16)
    case.pulse(blank, 200 + 4700, 16)
    case.settle()
    case.check_registers()
    case.timebase()
    case.pulse(scene.pulse(base), 200, 16)
    case.pulse(scene.pulse(base + 1), 200 + 4700, 16)
    case.settle()
    case.check_registers()
    base += 2

    # a pair exactly at PAIR_GAP, and a second pulse one cycle late
    case.note(3)
    case.timebase()
    case.pulse(scene.pulse(base), 100, 16)
    case.pulse(scene.pulse(base + 1), 100 + gap, 16)
    t = 100 + gap + 5000
    case.pulse(scene.pulse(base + 2), t, 16)
    case.pulse(scene.pulse(base + 3), t + gap + 1, 16)
    case.pulse(scene.pulse(base + 4), t + gap + 1 + 4900, 16)
    case.settle()
    case.check_registers()
    base += 5

    # a short pulse, samples past the 288th, and samples outside a pulse
    case.note(4)
    case.timebase()
    case.pulse(scene.pulse(base), 100, 4, count=150)
    case.pulse(scene.pulse(base + 1), 100 + 150 * 4, 16)
    case.pulse(scene.pulse(base + 2), 100 + 150 * 4 + 4700, 16, extra=scene.pulse(90)[:20])
    case.pulse(scene.pulse(91), 100 + 150 * 4 + 4700 + 5100, 16, count=60, no_start=True)
    case.settle()
    case.check_registers()
    base += 3

    # an overrun while one half is processed and the other waits; the
    # waiting pulse is a first pulse whose pair the drop breaks
    case.note(5)
    case.timebase()
    case.pulse(scene.pulse(base), 100, 16)
    case.pulse(scene.pulse(base + 1), 4700, 16)
    case.pulse(scene.pulse(base + 2), 9300, 4)
    case.pulse(scene.pulse(base + 3), 10500, 4)
    case.pulse(scene.pulse(base + 4), 9300 + gap + 200, 16)
    case.pulse(scene.pulse(base + 5), 9300 + gap + 200 + 4700, 16)
    case.settle()
    case.check_registers(pending=False)
    base += 6

    # enable cleared while the first pulse is processed and the second
    # arrives: the first finishes, the second is abandoned, pairing restarts
    case.note(6)
    case.timebase()
    case.pulse(scene.pulse(base), 100, 16)
    case.pulse(scene.pulse(base + 1), 100 + 4700, 16)
    case.at(6000)
    case.write(CTRL, ctrl(0))
    case.settle()
    case.check_registers(floor=False)
    case.write(CTRL, ctrl(1))
    case.timebase()
    case.pulse(scene.pulse(base + 2), 100, 16)
    case.pulse(scene.pulse(base + 3), 100 + 4700, 16)
    case.settle()
    case.check_registers()

    # saturation in scaling, rotation and integration; the threshold is
    # above any cell power, so the map has no detections and NOISE_FLOOR
    # reads the exact mean power of every cell
    case.note(7)
    loud = Scene(8, 100, 0, 62, coefficient_scale=32)
    loud.target(50.0, 3.0, 0)
    loud.targets[0].amplitude = 400
    loud.target(140.0, 11.0, 0)
    loud.targets[1].amplitude = 600
    phasors = [(int(np.clip(round(511 * np.cos(a)), -512, 511)),
                int(np.clip(round(511 * np.sin(a)), -512, 511)))
               for a in np.linspace(0.3, 2 * np.pi, BINS)]
    phasors[4] = (-512, -512)
    phasors[12] = (511, 511)
    loud.phasors = phasors
    for word in (0, 1, 32):
        loud.coefficients[0][word][0] = loud.coefficients[0][word][0] & 0xFFFF0000 | 0x2020
    case.write(CTRL, ctrl(0))
    setup(case, loud, tracking=track_cfg(2, 1, 1, 2), thresh=4095, nf_init=9_000_000)
    rails = list(loud.pulse(0))
    rails[60:64] = [(-2048, -2048), (2047, -2048), (-2048, 2047), (2047, 2047)]
    case.timebase()
    case.pulse(rails, 100, 16)
    case.pulse(loud.pulse(1), 100 + 4700, 16)
    case.settle()
    case.check_registers()

    # samples closer than 4 cycles while a pulse is processed; the pulse is
    # abandoned before it completes, so only the status is predictable
    case.note(8)
    case.timebase()
    case.pulse(loud.pulse(2), 100, 16)
    burst = case.pulse(loud.pulse(3), 100 + 4700, 1, count=287)
    case.at(burst.start + 300)
    case.write(CTRL, ctrl(0))
    case.settle()
    case.read(STATUS, mask=0xD, flags=SHOW)
    case.write(STATUS, 2)
    case.read(STATUS)
    case.check_registers(floor=False)
    return case


def stall_case(release='1.0'):
    case = Case('stall', watchdog_us=2000, release=release)
    scene = Scene(8, 30, 1, 33, floor_ratio=0.9)
    scene.target(80.0, 4.0, 40)
    scene.target(170.0, 12.0, 40, rate=0.5)
    power_on(case)
    setup(case, scene, tracking=track_cfg(2, 1, 2, 3), thresh=200)
    period = 4700

    def pairs(first_pulse, count, hold_until=None):
        case.timebase()
        for k in range(2 * count):
            case.pulse(scene.pulse(first_pulse + k), 200 + k * period, 16)
        if hold_until is not None:
            case.at(200 + 2 * count * period + hold_until)
            case.tready(0)
        case.settle()
        case.check_registers()
        case.check_track_memory()

    case.note(1)
    pairs(0, 2)

    # held across a pair: one report each when the port opens
    case.note(2)
    case.tready(1)
    pairs(4, 2, hold_until=2000)
    held = len(case.model.map_log)

    # held over four maps: each map is swept on its own, in order
    case.note(3)
    case.tready(1)
    pairs(8, 4, hold_until=2000)
    behind = sum(len(r['detections']) for r in case.model.map_log[held + 1:held + 4])
    if behind > 16:
        raise SceneError(f'stall: {behind} detections wait behind a held map\n{summary(case)}')

    # random back-pressure
    case.note(4)
    case.tready(2, 90)
    pairs(16, 2)
    case.tready(0)
    return case


def tracks_case(release='1.0'):
    """Sixty valid tracks, opened over four maps, then a strong echo over every
    lane of a pass at gates 98 to 100, which must lose no detection, then more
    echoes than the table has room for."""
    case = Case('tracks', watchdog_us=3000, release=release)
    scene = Scene(32, 60, 3, 35, floor_ratio=0.9)
    bins = enabled_bins(LANE_BITS, 3)
    for lane in range(LANES):
        scene.target(99.0, 8 + lane, 60, last=1)
        scene.target(98.5, 8 + lane, 120, first=8, last=9)
    gates = [g for g in range(4, 254, 4) if not 92 <= g <= 106]
    for k, gate in enumerate(gates[:53]):
        first = 2 * (k // 14) if k >= 7 else 0
        scene.target(gate + 0.0, bins[(3 * k) % len(bins)], 50, first=first, last=first + 1)
    for k in range(7):
        scene.target(gates[52 + k % 8] + 2.0, bins[(7 * k + 3) % len(bins)], 60, first=10,
                     last=11)
    power_on(case)
    setup(case, scene, tracking=track_cfg(1, 0, 15, 15), thresh=200)
    period = 17_000
    case.timebase()
    for k in range(12):
        case.pulse(scene.pulse(k), 200 + k * period, 16)

    # Map 4 has been swept and the first pulse of the next pair changes no
    # track, so the flags can be read here while that pulse is processed.
    case.at(200 + 9 * period + 4592 + 16_424 + MAP_TAIL)
    for address in (TRACK_VALID, TRACK_VALID + 4, TRACK_CONF, TRACK_CONF + 4, DROPS):
        case.read(address, sensitive=False)
    case.settle()
    case.check_registers()
    case.check_track_memory(limit=12)
    return case


def codes_case(release='1.0'):
    """CODE_LEN 8 with a 7-chip code zero-padded, 9 and 32, against the model."""
    case = Case('codes', watchdog_us=2000, release=release)
    power_on(case)
    for code_len, shift, code, seed in ((8, 1, BARKER_7, 41), (9, 1, None, 42), (32, 3, None, 43)):
        case.note(code_len)
        scene = Scene(code_len, 30 if code_len < 32 else 60, shift, seed, code=code)
        scene.target(40.0, 2.0, 50)
        scene.target(141.0, 9.0, 50)
        scene.target(250.0, 14.0, 50)
        case.write(CTRL, ctrl(0))
        setup(case, scene, tracking=track_cfg(2, 1, 1, 2))
        period = processing_cycles(scene) + 600
        spacing = (period - 200) / 287
        case.timebase()
        for k in range(4):
            case.pulse(scene.pulse(k), 200 + k * period, spacing)
        case.settle()
        case.check_registers()

    # Lanes 5 and 6 get the same coefficients and phasor, so an echo between
    # them gives two detections of equal power for one track, and the first
    # in detection order (bin 6) must stay its hit. NF_INIT puts the
    # threshold of this first map after enable exactly on one cell's power,
    # which must not be a detection.
    case.note(4)
    scene = Scene(8, 30, 1, 45)
    scene.target(70.0, 5.5, 60)
    scene.target(190.0, 11.0, 40)
    for p in range(2):
        for chip in range(8):
            word = scene.coefficients[1][32 * p + chip]
            word[0] = word[0] & 0x0000FFFF | (word[1] & 0xFFFF) << 16
    scene.phasors[6] = scene.phasors[5]
    scene.phasors[14] = scene.phasors[13]
    power = scene.map_power()
    tie = int(power[5, 70])
    edge = max(int(p) for p in power.flat if p % 2 == 0 and p < tie)
    case.write(CTRL, ctrl(0))
    setup(case, scene, tracking=track_cfg(2, 2, 1, 2), thresh=32, nf_init=edge // 2)
    case.timebase()
    case.pulse(scene.pulse(0), 200, 16)
    case.pulse(scene.pulse(1), 200 + 4700, 16)
    case.settle()
    case.check_registers()
    case.check_track_memory()
    record = case.model.map_log[-1]
    ties = [d for d, _ in record['detections'] if d[0] == 70 and d[1] in (5, 6)]
    if record['threshold'] != edge or len(ties) != 2 or ties[0][2] != ties[1][2]:
        raise SceneError(f'codes: no tie or threshold edge in the last map: {ties}')
    return case


def masks_case(release='1.0'):
    case = Case('masks', watchdog_us=1200, release=release)
    scene = Scene(8, 30, 1, 44)
    for b, gate, ratio in ((0, 30, 45), (1, 80, 45), (2, 110, 45), (8, 140, 45), (9, 170, 45),
                           (10, 200, 45), (14, 230, 45), (5, 250, 40)):
        scene.target(gate, b, ratio)
    power_on(case)
    setup(case, scene, passes=1, tracking=track_cfg(2, 1, 2, 2))
    period = 4700
    case.timebase()
    changes = {
        1: [(CTRL, ctrl(1, 0xFF, 3))],
        2: [(CTRL, ctrl(1, 0xFB, 3)), (THRESH, 200)],
        3: [(TRACK_CFG, track_cfg(3, 2, 2, 2))],
        4: [(CTRL, ctrl(1, 0xFB, 2))],
    }
    for pair in range(6):
        first = case.pulse(scene.pulse(2 * pair), 200 + 2 * pair * period, 16)
        case.pulse(scene.pulse(2 * pair + 1), 200 + (2 * pair + 1) * period, 16)
        if pair in changes:
            case.at(first.last_sample + 300)
        for address, data in changes.get(pair, []):
            case.write(address, data)
    case.settle()
    case.check_registers()
    case.check_track_memory()
    return case


# Boundaries

def limits_case(release='1.0'):
    case = Case('limits', watchdog_us=5000, release=release)
    power_on(case)

    # Every first pulse waits while the pulse before it is processed, so the
    # next pair's shadow copy is taken before the last detections of a map
    # reach the track unit. Those still associate under their own map's copy:
    # (255, 14) must not join the track of (254, 8) although the next pair's
    # BIN_WIN would let it. The echo at gate 20 opens each map early.
    case.note(1)
    scene = Scene(8, 30, 1, 81)
    scene.target(20.0, 2.0, 60, last=3)
    scene.target(254.0, 8.0, 60, last=1)
    scene.target(255.0, 14.0, 60, last=1)
    scene.target(22.0, 4.0, 60, first=2, last=3)
    setup(case, scene, tracking=track_cfg(1, 0, 1, 2), thresh=300)
    case.timebase()
    case.pulse(scene.pulse(0), 200, 4)
    case.pulse(scene.pulse(1), 1400, 4)
    case.at(3000)
    case.write(TRACK_CFG, track_cfg(2, 15, 2, 3))
    case.pulse(scene.pulse(2), 5660, 4)
    case.pulse(scene.pulse(3), 9770, 4)
    case.settle()
    case.check_registers()
    case.check_track_memory()
    cells = [d[:2] for d, _ in case.model.map_log[0]['detections']]
    if (255, 14) not in cells or (254, 8) not in cells:
        raise SceneError(f'limits: map 0 lacks its late detections: {cells}')

    # pulse count past 128: one pass at the shortest sample spacing and a
    # threshold that nothing reaches, which keeps 130 pulses short
    case.note(2)
    quiet = Scene(8, 30, 1, 82)
    case.write(CTRL, ctrl(0))
    setup(case, quiet, passes=1, thresh=4095)
    case.timebase()
    noise = [quiet.pulse(0), quiet.pulse(1)]
    for k in range(130):
        case.pulse(noise[k % 2], 200 + 2200 * k, 4, shared=True)
    case.settle()
    case.check_registers()

    # Integrated totals within 20 of both saturation limits. Every lane has
    # the coefficient 16 on chip 0 alone and every phasor is 511, so gate g
    # of each bin is 16 x[g] plus the rotated 16 x[g] of the second pulse.
    case.note(3)
    rng = np.random.default_rng(83)
    rotated = {}
    for x in range(-2048, 2048):
        rotated.setdefault((16 * x * 511 + 256) >> 9, x)
    targets = list(range(32760, 32781)) + list(range(-32780, -32759))
    first = [(0, 0)] * PULSE_SAMPLES
    second = [(0, 0)] * PULSE_SAMPLES
    for gate in range(GATES):
        parts = []
        for component in range(2):
            total = targets[(2 * gate + component + gate // 42) % len(targets)]
            while True:
                x = int(rng.integers(-2048, 2048))
                if total - 16 * x in rotated:
                    parts.append((x, rotated[total - 16 * x]))
                    break
        first[gate] = (parts[0][0], parts[1][0])
        second[gate] = (parts[0][1], parts[1][1])
    word = [0x00100010, 0x00100010]
    edges = Scene(8, 30, 0, 84)
    edges.coefficients = [[list(word) if w % 32 == 0 else [0, 0] for w in range(64)]
                          for _ in range(2)]
    edges.phasors = [(511, 0)] * BINS
    case.write(CTRL, ctrl(0))
    # T is above every cell's power, so NOISE_FLOOR reads the exact mean
    # power of the map and DETECT_COUNT stays 0
    setup(case, edges, thresh=4095, nf_init=1 << 24)
    case.timebase()
    case.pulse(first, 200, 4)
    case.pulse(second, 1500, 4)
    case.settle()
    case.check_registers()

    # The first map here has detections only in gate 255 of pass 1, so even
    # its first one reaches the track unit after the next pair's copy. Its
    # own pair's BIN_WIN 0 puts each on a track of its own and CONFIRM_HITS 2
    # confirms none. The next pair's BIN_WIN 2 and CONFIRM_HITS 1 would join
    # them into one track and confirm it a map early.
    case.note(4)
    late = Scene(8, 30, 1, 86)
    late.target(255.0, 10.0, 40, last=3)
    late.target(255.0, 12.0, 40, last=3)
    case.write(CTRL, ctrl(0))
    setup(case, late, tracking=track_cfg(1, 0, 2, 2), thresh=400)
    case.timebase()
    case.pulse(late.pulse(0), 200, 4)
    case.pulse(late.pulse(1), 1400, 4)
    case.at(3000)
    case.write(TRACK_CFG, track_cfg(1, 2, 1, 2))
    case.pulse(late.pulse(2), 5660, 4)
    case.pulse(late.pulse(3), 9770, 4)
    case.settle()
    case.check_registers()
    case.check_track_memory()
    record = case.model.map_log[-2]
    cells = sorted(d[:2] for d, _ in record['detections'])
    if len(cells) < 2 or any(gate != 255 or b < 8 for gate, b in cells):
        raise SceneError(f'limits: map {record["map"]} needs detections in gate 255 of pass 1 '
                         f'alone: {cells}')
    return case


# Resets

def resets_case(release='1.0'):
    case = Case('resets', watchdog_us=3000, release=release)
    scene = Scene(8, 30, 1, 71)
    scene.target(100.0, 5.0, 45)
    scene.target(200.0, 12.0, 45)
    period = 4700
    rng = np.random.default_rng(72)

    # from the random start, both resets at their minimum length together
    power_on(case, core_ps=CORE_RESET_MIN_PS, apb_ps=APB_RESET_MIN_PS)
    setup(case, scene, tracking=track_cfg(2, 1, 2, 3))

    # tracks confirmed, then a core reset while a pair is in flight: no
    # report and no track survives it
    case.note(1)
    case.timebase()
    for k in range(6):
        case.pulse(scene.pulse(k), 200 + k * period, 16)
    case.settle()
    case.check_registers()
    case.timebase()
    case.pulse(scene.pulse(6), 200, 16)
    case.pulse(scene.pulse(7), 200 + period, 16)
    case.at(200 + period + 2000)
    case.arm(CORE, 2, 3_000, core_ps=2_000_000)
    case.read(COUNTS, flags=LENIENT, sensitive=False, mask=0)
    case.core_reset_model()
    case.read(CTRL, flags=EXPECT_ERROR, sensitive=False)
    case.write(THRESH, 100, flags=EXPECT_ERROR, sensitive=False)
    case.released()
    case.read(CTRL, flags=LENIENT | START_NOW, mask=0, sensitive=False)
    case.note(2)
    for address in RESET_VALUES:
        case.read(address, sensitive=False)
    case.read(NOISE_FLOOR, sensitive=False)
    case.abandon()
    case.check_registers()

    # the memories keep the coefficients; tracks start again from map 0
    setup(case, scene, tracking=track_cfg(2, 1, 2, 3), load=False)
    case.timebase()
    for k in range(8, 14):
        case.pulse(scene.pulse(k), 200 + (k - 8) * period, 16)
    case.settle()
    case.check_registers()
    case.check_track_memory()

    # presetn while a pair is in flight and an access is on the bus: the
    # core goes on
    case.note(3)
    case.timebase()
    first = case.pulse(scene.pulse(14), 200, 16)
    case.pulse(scene.pulse(15), 200 + period, 16)
    case.at(first.last_sample + 1500)
    case.arm(APB, 3, 4_000, apb_ns=260)
    case.read(THRESH, flags=MAY_BE_CUT)
    case.released()
    case.read(THRESH)
    case.read(CTRL)
    case.settle()
    case.check_registers()

    # minimum-length presetn in every pclk cycle of a track-window read
    case.note(4)
    numbers = [n for n, t in enumerate(case.model.tracker.tracks) if t.valid]
    for edge in range(14):
        offset = int(rng.integers(500, 19_500))
        number = numbers[edge % len(numbers)]
        word = TRACK_WINDOW | number << 5 | (edge % 4) << 3 | (edge & 1) << 2
        other = TRACK_WINDOW | numbers[(edge + 1) % len(numbers)] << 5 | 3 << 3 | 4
        case.arm(APB, edge, offset, apb_ns=80)
        case.read(word, flags=MAY_BE_CUT)
        case.released()
        case.read(other)
        case.read(word)

    # a core reset while the second pulse of a pair is processed, with a
    # sample on the third core_clk edge after it, which finds the detector
    # disabled
    case.note(5)
    case.timebase()
    case.pulse(scene.pulse(16), 200, 16)
    second = case.pulse(scene.pulse(17), 200 + period, 16)
    case.at(second.last_sample + 2000)
    case.reset(CORE, 300_000, first_access=True, timebase=True, sensitive=False)
    case.pulse([(0, 0)], 3, 1, count=1)
    case.read(CTRL, flags=LENIENT | START_NOW, mask=0, sensitive=False)
    case.abandon()
    case.check_registers()

    # minimum-length core resets in every pclk cycle of a write
    case.note(6)
    for edge in range(12):
        for offset in (1_500, 11_700):
            offset += int(rng.integers(0, 4000))
            case.write(NF_INIT, int(rng.integers(1, 1 << 32)))
            case.arm(CORE, edge, offset)
            case.write(NF_INIT, int(rng.integers(1, 1 << 32)), flags=LENIENT)
            case.core_reset_model()
            case.released()
            value = int(rng.integers(1, 1 << 16))
            case.write(PAIR_GAP, value, flags=LENIENT | START_NOW)
            case.read_either(PAIR_GAP, value, 1600, flags=BY_LAST_WRITE)
            case.read(NF_INIT)
            case.read(COUNTS)

    # minimum-length presetn in every pclk cycle of a register write
    case.note(7)
    for edge in range(12):
        for offset in (900, 10_300):
            offset += int(rng.integers(0, 8000))
            before, after = (int(v) for v in rng.integers(1, 1 << 32, 2))
            case.write(NF_INIT, before)
            case.arm(APB, edge, offset, apb_ns=80)
            case.emit(0x01, a=NF_INIT, b=after, d=MAY_BE_CUT)
            case.released()
            value = int(rng.integers(1, 1 << 16))
            case.write(PAIR_GAP, value)
            case.read(PAIR_GAP)
            case.read_either(NF_INIT, before, after)

    # presetn in the cycles around the core's accept of a write, so that the
    # core may complete the write after the bus has moved on to other values
    dense = np.random.default_rng(73)
    for edge in (1, 2, 2, 2, 3):
        for offset in range(500, 20_000, 2_500):
            offset += int(dense.integers(0, 2_500))
            before, after = (int(v) for v in dense.integers(1, 1 << 32, 2))
            case.write(NF_INIT, before)
            case.arm(APB, edge, offset, apb_ns=80)
            case.emit(0x01, a=NF_INIT, b=after, d=MAY_BE_CUT)
            case.released()
            case.read_either(NF_INIT, before, after)

    # and of a coefficient-window write, which waits for its memory
    case.note(8)
    target = COEF_WINDOW | 1 << 9 | 63 << 3
    other = COEF_WINDOW | 62 << 3 | 1 << 2
    for edge in range(16):
        offset = int(rng.integers(500, 19_500))
        before, after, value = (int(v) for v in rng.integers(0, 1 << 32, 3))
        case.write(target, before)
        case.arm(APB, edge, offset, apb_ns=80)
        case.emit(0x01, a=target, b=after, d=MAY_BE_CUT)
        case.released()
        case.write(other, value)
        case.read(other)
        case.read_either(target, before, after)
        case.model.coef[1][63] = None

    # both at their minimum length in every pclk cycle of a write, and in
    # either order with a skew
    case.note(9)
    for edge in range(12):
        for offset in (2_100, 12_900):
            offset += int(rng.integers(0, 5000))
            case.write(THRESH, int(rng.integers(32, 4096)))
            case.arm(BOTH, edge, offset, apb_ns=80)
            case.emit(0x01, a=THRESH, b=int(rng.integers(32, 4096)), d=LENIENT | MAY_BE_CUT)
            case.core_reset_model()
            case.released()
            value = int(rng.integers(1, 1 << 16))
            case.write(PAIR_GAP, value, flags=LENIENT | START_NOW)
            case.read_either(PAIR_GAP, value, 1600, flags=BY_LAST_WRITE)
            case.read(THRESH)
            case.read(NF_INIT)
    for apb_first, skew in ((True, 37_000), (False, 53_000), (False, 0)):
        case.reset(BOTH, apb_first=apb_first, skew_ps=skew, first_access=True)
        case.read(CTRL, flags=LENIENT | START_NOW, mask=0)
        case.read(CTRL)

    # still working after the last one
    case.note(10)
    setup(case, scene, tracking=track_cfg(2, 1, 1, 3), load=False)
    case.timebase()
    case.pulse(scene.pulse(18), 200, 16)
    case.pulse(scene.pulse(19), 200 + period, 16)
    case.settle()
    case.check_registers()
    case.check_track_memory()
    return case


# Detection FIFO

def burst_pulse(scene, index, first, last, sigma):
    """A pulse of the scene with loud noise on samples first to last - 1,
    which is detected in every bin over the gates that see it."""
    rng = np.random.default_rng(1000 + index)
    samples = list(scene.pulse(index))
    for n in range(first, last):
        xi = int(np.clip(round(samples[n][0] + sigma * rng.standard_normal()), -2048, 2047))
        xq = int(np.clip(round(samples[n][1] + sigma * rng.standard_normal()), -2048, 2047))
        samples[n] = (xi, xq)
    return samples


def map_checks(case, pulse, scene, flags=True):
    """Reads the map's counts once the track unit has finished it."""
    done = pulse.last_sample + 4 + processing_cycles(scene) + 44
    case.at(done + MAP_TAIL + 100)
    case.read(DROPS)
    case.read(DETECT_COUNT)
    if flags:
        case.read(TRACK_VALID)
        case.read(TRACK_VALID + 4)


def fifo_case(release='1.0'):
    case = Case('fifo', watchdog_us=2000, release=release)
    power_on(case)
    for code_len, shift, seed, period in ((8, 1, 51, 4800), (16, 2, 52, 9000)):
        case.note(code_len)
        scene = Scene(code_len, 30, shift, seed)
        scene.target(20.0, 4.0, 60)
        case.write(CTRL, ctrl(0))
        setup(case, scene, tracking=track_cfg(2, 1, 2, 2), thresh=32,
              nf_init=int(4 * scene.noise_power))
        case.timebase()
        seconds = []
        for k in range(6):
            samples = burst_pulse(scene, k, 60 + 10 * k, 200 + 10 * k, 12 * 30)
            pulse = case.pulse(samples, 200 + k * period, 4)
            if k % 2:
                seconds.append(pulse)
        for pulse in seconds[:-1]:
            map_checks(case, pulse, scene)
        case.settle()
        case.check_registers()
        case.check_track_memory()
    return case


def fifo_held_case(release='1.0'):
    """The port is held while a map with several tracks is swept, so the
    sweep stops with two reports waiting, and the next map's burst fills
    the FIFO behind it."""
    case = Case('fifo_held', watchdog_us=2000, release=release)
    scene = Scene(8, 30, 1, 53)
    for gate, b in ((30, 2), (70, 9), (110, 5), (150, 12), (190, 0)):
        scene.target(gate, b, 50, last=1)
    power_on(case)
    setup(case, scene, tracking=track_cfg(2, 1, 1, 3), thresh=64,
          nf_init=int(2 * scene.noise_power))
    case.tready(1)
    period = 4800
    case.timebase()
    case.pulse(scene.pulse(0), 200, 4)
    case.pulse(scene.pulse(1), 200 + period, 4)
    case.pulse(burst_pulse(scene, 2, 40, 220, 360), 200 + 2 * period, 4)
    burst = case.pulse(burst_pulse(scene, 3, 40, 220, 360), 200 + 3 * period, 4)
    case.pulse(scene.pulse(4), 200 + 6 * period, 4)
    case.pulse(scene.pulse(5), 200 + 7 * period, 4)

    # both reports wait, the burst's map has ended and its rest was dropped
    case.note(1)
    map_checks(case, burst, scene, flags=False)
    case.read(COUNTS)
    case.read(TRACK_VALID)
    case.read(TRACK_CONF)
    case.at(200 + 5 * period)
    case.tready(0)
    case.note(2)
    case.settle()
    case.check_registers()
    case.check_track_memory()
    record = case.model.map_log[1]
    if record['work'].lost == 0:
        raise SceneError(f'fifo_held: the held map lost no detection\n{summary(case)}')

    # Released while the burst's detections still arrive, so that how many
    # are lost depends on the exact cycles of the sweep, the report queue
    # and the takes that follow.
    for step, offset in enumerate((0, 1, 2, 3, 9, 40)):
        case.note(3 + step)
        case.tready(1)
        case.timebase()
        case.pulse(scene.pulse(0), 200, 4)
        case.pulse(scene.pulse(1), 200 + period, 4)
        case.pulse(burst_pulse(scene, 2, 40, 220, 360), 200 + 2 * period, 4)
        burst = case.pulse(burst_pulse(scene, 3, 40, 220, 360), 200 + 3 * period, 4)
        case.at(burst.last_sample + 4 + 1200 + offset)
        case.tready(0)
        case.settle()
        case.check_registers()
    return case


def drops_wrap_case(release='1.0'):
    case = Case('drops_wrap', watchdog_us=8000, release=release)
    power_on(case)

    # one pulse dropped for every sample, past the 16-bit wrap
    case.note(1)
    scene = Scene(8, 1500, 0, 54)
    setup(case, scene, tracking=track_cfg(2, 1, 2, 2), thresh=32, nf_init=1)
    case.timebase()
    case.pulse([(5, -5)], 200, 4, count=65530, every_start=True)
    case.at(200 + 4 * 65530 + 100)
    case.read(DROPS)
    case.pulse([(5, -5)], 200 + 4 * 65530 + 400, 4, count=20, every_start=True)
    case.at(200 + 4 * 65550 + 800)
    case.read(DROPS)
    case.read(COUNTS)
    case.read(STATUS)

    # Every cell of a loud noise map is detected and T only doubles from
    # one map to the next, so each map drops thousands of detections.
    case.note(2)
    case.timebase()
    period = 4400
    seconds = []
    pairs = 30
    for k in range(2 * pairs):
        pulse = case.pulse(scene.pulse(k % 16), 200 + k * period, 4, shared=True)
        if k % 2:
            seconds.append(pulse)
    for pulse in seconds[2:-1:3]:
        map_checks(case, pulse, scene, flags=False)
    case.settle()
    case.check_registers()
    case.check_track_memory()
    dropped = case.model.unit.dropped()
    if dropped < 1 << 16:
        raise SceneError(f'drops_wrap: only {dropped} detections dropped')
    return case


# Release 1.1: second pulses held while four maps wait

BACKLOG_PERIOD = 6000
BACKLOG_TRACKING = (track_cfg(2, 1, 1, 3), track_cfg(1, 0, 2, 2), track_cfg(3, 2, 1, 4),
                    track_cfg(2, 1, 3, 2), track_cfg(1, 1, 2, 3), track_cfg(2, 0, 1, 2))


def backlog_scene(seed):
    scene = Scene(8, 30, 1, seed)
    for gate, b in ((30, 1), (80, 4), (130, 2), (180, 5), (230, 3)):
        scene.target(gate, b, 50)
    scene.target(60, 6, 45, rate=1.0)
    return scene


def held_pairs(case, scene, pairs, base, second_starts=None, burst_pair=None):
    """Pairs with the port held from the start; pair k's own TRACK_CFG is
    written while its first pulse is received."""
    case.tready(1)
    case.timebase()
    period = BACKLOG_PERIOD
    seconds = []
    for k in range(pairs):
        first = 200 + 2 * k * period
        second = first + period
        if second_starts is not None and k == pairs - 1:
            second = second_starts
        samples = [scene.pulse(base + 2 * k), scene.pulse(base + 2 * k + 1)]
        if k == burst_pair:
            samples = [burst_pulse(scene, base + 2 * k + j, 30, 250, 360) for j in range(2)]
        case.pulse(samples[0], first, 4, shared=True)
        case.at(first + 200)
        case.write(TRACK_CFG, BACKLOG_TRACKING[k % len(BACKLOG_TRACKING)])
        seconds.append(case.pulse(samples[1], second, 4, shared=True))
    return seconds


def close_tracks(case):
    """One blank pair with DROP_MISSES 1 closes every track."""
    case.write(TRACK_CFG, track_cfg(2, 1, 1, 1))
    case.timebase()
    blank = [(0, 0)] * PULSE_SAMPLES
    case.pulse(blank, 200, 4)
    case.pulse(blank, 2600, 4)
    case.settle()
    case.read(TRACK_VALID)
    case.read(TRACK_VALID + 4)


def backlog_case(release='1.1'):
    case = Case('backlog', watchdog_us=4000, release=release)
    scene = backlog_scene(61)
    power_on(case)
    setup(case, scene, passes=1, tracking=BACKLOG_TRACKING[0], thresh=64,
          nf_init=int(2 * scene.noise_power))
    base = 0
    for further in (3, 4, 5):
        case.note(further)
        pairs = further + 1
        held_pairs(case, scene, pairs, base)
        base += 2 * pairs
        end = 200 + 2 * pairs * BACKLOG_PERIOD + 1000
        case.at(end)
        case.read(STATUS, mask=0x10)
        case.read(DROPS)
        case.read(COUNTS)
        case.read(TRACK_VALID)
        case.at(end + 1000)
        case.tready(0)
        case.settle()
        case.check_registers()
        case.read(STATUS, mask=0x10)
        case.check_track_memory()
    return case


MEET_OFFSETS = (-3, -2, -1, 0, 1, 2, 3)


def backlog_meet_build(starts, release):
    case = Case('backlog_meet', watchdog_us=6000, release=release)
    scene = backlog_scene(62)
    power_on(case)
    setup(case, scene, passes=1, tracking=BACKLOG_TRACKING[0], thresh=64,
          nf_init=int(2 * scene.noise_power))
    meets = []
    for step, start in enumerate(starts):
        case.note(step + 1)
        pairs = 5
        first_map = len(case.model.map_log)
        seconds = held_pairs(case, scene, pairs, 0, second_starts=start, burst_pair=4)
        release = 200 + 2 * (pairs - 1) * BACKLOG_PERIOD + 4500
        case.at(release - 600)
        case.read(STATUS, mask=0x10)
        case.at(release)
        case.tready(0)
        case.settle()
        case.check_registers()
        case.check_track_memory()
        oldest = case.model.map_log[first_map]['work']
        meets.append((oldest.swept, seconds[-1].ready))
        close_tracks(case)
    return case, meets


def backlog_meet_case(release='1.1'):
    """The sweep that frees the fourth slot ends within a few cycles of the
    cycle in which the held map's second pulse could start. The pulse is
    placed by building the case, reading the sweep's end from the model and
    building it again."""
    guess = 200 + 8 * BACKLOG_PERIOD + 4500 - 1000
    starts = [guess] * len(MEET_OFFSETS)
    for _ in range(6):
        case, meets = backlog_meet_build(starts, release)
        errors = [ready - swept - offset for (swept, ready), offset in zip(meets, MEET_OFFSETS)]
        if not any(errors):
            return case
        starts = [start - error for start, error in zip(starts, errors)]
    raise SceneError(f'backlog_meet: cannot place the pulses: {meets}')


def slot_copy_build(port_release, release='1.0'):
    case = Case('slot_copy', watchdog_us=2000, release=release)
    scene = Scene(8, 30, 1, 63)
    for gate, b in ((30, 1), (80, 4), (130, 2), (180, 5), (230, 3)):
        scene.target(gate, b, 50, last=1)
    power_on(case)
    setup(case, scene, passes=1, tracking=track_cfg(2, 1, 1, 3), thresh=64,
          nf_init=int(2 * scene.noise_power))
    tracking = (track_cfg(2, 1, 1, 3), track_cfg(1, 0, 1, 3), track_cfg(2, 1, 1, 3),
                track_cfg(2, 1, 1, 3), track_cfg(2, 1, 1, 3), track_cfg(1, 3, 1, 3))
    case.tready(1)
    case.timebase()
    period = BACKLOG_PERIOD
    for k in range(6):
        first = 200 + 2 * k * period
        samples = [scene.pulse(2 * k), scene.pulse(2 * k + 1)]
        if k == 1:
            samples = [burst_pulse(scene, 2 + j, 30, 250, 360) for j in range(2)]
        case.pulse(samples[0], first, 4)
        case.at(first + 200)
        case.write(TRACK_CFG, tracking[k])
        last = case.pulse(samples[1], first + period, 4)
    case.at(port_release)
    case.tready(0)
    case.settle()
    case.check_registers()
    case.check_track_memory()
    return case


def slot_copy_case(release='1.0'):
    """Map 1 begins, and so copies its slot, a few cycles before map 5's
    second pulse starts and writes the same slot with another BIN_WIN;
    map 1 must keep its own BIN_WIN for the detections that it takes
    after that. Release 1.1 plays the stimulus placed for release 1.0, in
    which a second pulse is held instead and a later one is dropped."""
    port_release = 200 + 11 * BACKLOG_PERIOD + 1152 - 600
    for _ in range(6):
        case = slot_copy_build(port_release)
        begun = case.model.map_log[1]['work'].begun
        start = case.model.map_log[5]['work'].start
        error = begun - (start - 6)
        if error == 0:
            break
        port_release -= error
    else:
        raise SceneError(f'slot_copy: cannot place the release: map 1 begins at {begun}, '
                         f'map 5 starts at {start}')
    if release != '1.0':
        case = slot_copy_build(port_release, release)
    return case


import scenes_codes  # noqa: E402, its scenes use the functions above
import scenes_resets  # noqa: E402
import scenes_placed  # noqa: E402
import scenes_sweep  # noqa: E402
import scenes_drops  # noqa: E402

def sweep_start_case(release='1.0'):
    """The smallest case of the windows run's one miss: one echo, one pair at
    CODE_LEN 8 and one pass, CONFIRM_HITS 1, and the cycle in which t_valid
    rises after the map ends with the track unit idle."""
    case = Case('sweep_start', watchdog_us=400, release=release)
    scene = Scene(8, 30, 1, 95)
    scene.target(60.0, 3.0, 50)
    power_on(case)
    setup(case, scene, passes=1, tracking=track_cfg(2, 1, 1, 2), thresh=96,
          nf_init=int(2 * scene.noise_power))
    case.timebase()
    case.pulse(scene.pulse(0), 200, 4)
    case.pulse(scene.pulse(1), 3600, 4)
    case.at(3600 + 287 * 4 + 200)
    case.report_at()
    case.settle()
    return case


SCENES = {
    'workload': lambda release, **timing: workload_case(release=release, **timing),
    'partial': lambda release, **timing: workload_case('partial', passes=1, pulses=4, release=release,
                                                       **timing),
    'idle': idle_case,
    'windows': windows_case,
    'errors': errors_case,
    'stall': stall_case,
    'resets': resets_case,
    'masks': masks_case,
    'function': function_case,
    'codes': codes_case,
    'tracks': tracks_case,
    'limits': limits_case,
    'fifo': fifo_case,
    'fifo_held': fifo_held_case,
    'drops_wrap': drops_wrap_case,
    'slot_copy': slot_copy_case,
    'backlog': backlog_case,
    'backlog_meet': backlog_meet_case,
    'reset_traffic': lambda release: scenes_resets.reset_traffic_case(release),
    'held_reset': lambda release: scenes_resets.held_reset_case(release),
    'cycles_held': lambda release: scenes_resets.cycles_held_case(release),
    'counts': lambda release: scenes_resets.counts_case(release),
    'spacing_32': lambda release: scenes_codes.spacing_case(32, release),
    'spacing_9': lambda release: scenes_codes.spacing_case(9, release),
    'drops_burst': lambda release: scenes_codes.drops_burst_case(release),
    'drops_next': lambda release: scenes_codes.drops_next(release),
    'drops_table': lambda release: scenes_codes.drops_table(release),
    'sweep_start': sweep_start_case,
    'shadow_copy': lambda release: scenes_placed.shadow_copy_case(release),
    'sweep_last_slot': lambda release: scenes_sweep.sweep_last_slot_case(release),
    'sweep_last_slot_32': lambda release: scenes_sweep.sweep_last_slot_case(release, 32),
    'sweep_reads': lambda release: scenes_sweep.sweep_reads_case(release),
    'held_map_end': lambda release: scenes_sweep.held_map_end_case(release),
    'drops_double': lambda release: scenes_drops.drops_double_case(release),
    'reset_drop': lambda release: scenes_drops.reset_drop_case(release),
    'reset_at_end': lambda release: scenes_drops.reset_at_end_case(release),
    'reads': reads_case,
    'reads_backlog': reads_backlog_case,
}

# The bench runs of each release and the scenes that each plays in turn. The
# runs of release 1.1 are those whose case differs from release 1.0.
RUNS = {
    '1.0': {
        'workload': ('workload',),
        'partial': ('partial',),
        'idle': ('idle',),
        'windows': ('windows', 'reads', 'sweep_last_slot', 'sweep_last_slot_32', 'sweep_reads',
                    'held_map_end', 'reset_at_end', 'drops_double'),
        'errors': ('errors',),
        'stall': ('stall', 'fifo_held'),
        'resets': ('resets', 'reset_traffic', 'reset_drop'),
        'masks': ('masks', 'shadow_copy'),
        'function': ('function',),
        'codes': ('codes', 'fifo', 'spacing_32', 'spacing_9', 'drops_burst', 'drops_next',
                  'drops_table'),
        'tracks': ('tracks', 'slot_copy'),
        'limits': ('limits', 'drops_wrap'),
        # only in the project's bench, which preloads COUNTS (tb/counts.mk)
        'counts': ('counts',),
        # the smallest case of the windows run's miss, outside the twelve runs
        'sweep_start': ('sweep_start',),
        # the codes run's spacing scenes alone, outside the twelve runs (tb/spacing.mk)
        'spacing_32': ('spacing_32',),
        'spacing_9': ('spacing_9',),
        # the smallest case of the codes run's miss, outside the twelve runs
        'drops_burst': ('drops_burst',),
        # the DROPS reads right after a drop, alone
        'drops_next': ('drops_next',),
        'drops_table': ('drops_table',),
    },
    '1.1': {
        'stall': ('stall', 'fifo_held', 'backlog', 'backlog_meet', 'reads_backlog'),
        'tracks': ('tracks', 'slot_copy'),
        'resets': ('resets', 'reset_traffic', 'held_reset', 'cycles_held', 'reset_drop'),
    },
}


def build_run(name, scenes, release):
    joined = Joined(name, release)
    for scene in scenes:
        for stage in SATURATED:
            SATURATED[stage] = 0
        case = SCENES[scene](release)
        print(summary(case))
        if len(scenes) == 1:
            return case
        joined.add(case)
    return joined


def main():
    parser = argparse.ArgumentParser(
        description='Writes the bench cases of one release from the reference model.')
    parser.add_argument('--release', choices=sorted(RUNS), default='1.0')
    parser.add_argument('--out', default=ROOT)
    parser.add_argument('--core-period-ns', type=float,
                        help='the power runs timed in microseconds for this core period')
    parser.add_argument('runs', nargs='*', metavar='RUN')
    arguments = parser.parse_args()
    runs = RUNS[arguments.release]
    options = ''
    if arguments.core_period_ns:
        runs = {name: (name,) for name in ('workload', 'partial', 'idle')}
        options = f'--core-period-ns {arguments.core_period_ns:g}'
    unknown = sorted(set(arguments.runs) - set(runs))
    if unknown:
        parser.error(f'no run {", ".join(unknown)} in release {arguments.release}; '
                     f'its runs are {", ".join(runs)}')
    if arguments.release != '1.0' and os.path.abspath(arguments.out) == os.path.abspath(ROOT):
        parser.error(f'the cases of release {arguments.release} go elsewhere with --out')
    for name in arguments.runs or runs:
        if options:
            run = timed_power_run(name, arguments.core_period_ns, arguments.release)
        else:
            run = build_run(name, runs[name], arguments.release)
        run.write_files(arguments.out, options)
        print(f'{run.name}: {len(run.commands)} commands, {len(run.samples)} samples written')


if __name__ == '__main__':
    main()
