"""Scenes that read the track window and STATUS while the track unit works."""

import numpy as np

from mhd_model import GATES, STATUS, TRACK_WINDOW
from timeline import READ_SPAN, Case, SceneError

CODE_LEN = 8
PERIOD = 3400

# cycles from an AT to the first cycle of a read's window: the access for
# STATUS, the arrival at the unit for the track window
LEAD = {STATUS: 11, 'window': 12}


def word(track, number, high=False):
    return TRACK_WINDOW | track << 5 | number << 3 | high << 2


def loud(scene, index, ranges, sigma=360):
    """A pulse of the scene with loud noise on the sample ranges, so that every
    bin detects it over the gates that see them."""
    rng = np.random.default_rng(2000 + index)
    samples = list(scene.pulse(index))
    for first, last in ranges:
        for n in range(first, last):
            xi = int(np.clip(round(samples[n][0] + sigma * rng.standard_normal()), -2048, 2047))
            xq = int(np.clip(round(samples[n][1] + sigma * rng.standard_normal()), -2048, 2047))
            samples[n] = (xi, xq)
    return samples


class Plan:
    """Read times of one build, aimed from the track unit's log of a build
    without reads. Each earlier read can delay the unit by a cycle, so a read
    lands within a few cycles of the state that it aims at."""

    def __init__(self, logs=None):
        self.logs = logs or {}
        self.wanted = {}
        self.reads = {}

    def entries(self, segment, kinds, first=0, last=10 ** 9):
        kinds = (kinds,) if isinstance(kinds, str) else kinds
        return [cycle for cycle, kind in self.logs.get(segment, ())
                if kind in kinds and first <= cycle <= last]

    def want(self, segment, state, cycles, number=None, high=False):
        """A STATUS read (number None) or a read of track-window word number,
        whose window starts at the first of the cycles that leaves room."""
        if not cycles:
            raise SceneError(f'reads: the log has no cycle of state {state}')
        self.wanted.setdefault(segment, []).append((cycles, state, number, high))

    def resolve(self):
        for segment, wants in self.wanted.items():
            taken = []
            reads = self.reads.setdefault(segment, [])
            for cycles, state, number, high in sorted(wants, key=lambda w: w[0][0]):
                window = number is not None
                lead = LEAD['window' if window else STATUS]
                span = READ_SPAN[window]
                time = next((c - lead for c in cycles
                             if all(c - lead > end or c - lead + span < begin
                                    for begin, end in taken)), None)
                if time is None:
                    raise SceneError(f'reads: no room for the read in state {state}')
                taken.append((time, time + span))
                reads.append((time, state, number, high))
        return self


def runs(cycles, length):
    """Cycles that begin a run of at least length consecutive cycles."""
    marks = set(cycles)
    return [c for c in cycles if all(c + k in marks for k in range(length))]


def aims(logs):
    plan = Plan(logs)
    if not logs:
        return plan

    # tracks: opens in map 0, first and repeat hits in maps 1 and 2, sweeps
    map0 = (0, 3 * PERIOD)
    opens = plan.entries('tracks', 'open', *map0)[1:]
    firsts = plan.entries('tracks', 'first', 2 * PERIOD)
    repeats = plan.entries('tracks', 'repeat', 2 * PERIOD)
    for state, cycles, number in (('opening tracks', opens, 2), ('first hits', firsts, 3),
                                  ('repeat hits', repeats, 3)):
        plan.want('tracks', state, cycles)
        plan.want('tracks', state, cycles[1:], number, state == 'repeat hits')
    steps = plan.entries('tracks', 'step')
    skips = runs(plan.entries('tracks', 'skip'), 16)
    plan.want('tracks', 'valid step', steps)
    plan.want('tracks', 'valid step', [c + 2 for c in steps[1:]], 0)
    plan.want('tracks', 'invalid tracks', skips)
    plan.want('tracks', 'invalid tracks', skips[1:], 1)

    # idle: STATUS only, so that nothing delays the sweep whose report is timed
    sweep = plan.entries('idle_map', ('step', 'skip'))
    plan.want('idle_map', 'sweep after an idle map', sweep[5:])

    # held port: the sweep stopped with two reports waiting, then the next
    # map's detections stored behind it
    stored = plan.entries('held', 'store', 3 * PERIOD)
    visits = plan.entries('held', ('step', 'skip'), 0, stored[0])
    stopped = list(range(visits[-1] + 40, stored[0] - 60))
    plan.want('held', 'stopped sweep', stopped)
    plan.want('held', 'stopped sweep', stopped[60:], 1)
    plan.want('held', 'next map stored', stored[3:])
    plan.want('held', 'next map stored', stored[4:], 0, True)

    # burst: FIFO full while tracks open, the table full, the map waiting
    # while its own detections are decided, and a sweep of 64 valid tracks
    lost = plan.entries('burst', 'lost')
    stores = plan.entries('burst', ('store', 'lost'))
    first_burst = [c for c in lost if c < lost[0] + 400]
    burst_end = max(c for c in stores if c < first_burst[-1] + 60)
    full = plan.entries('burst', 'full')
    plan.want('burst', 'FIFO full', first_burst[2:])
    plan.want('burst', 'FIFO full, burst over', [burst_end + 1], 2)
    plan.want('burst', 'table full', full)
    ended = [c for c in plan.entries('burst', 'full') if c > stores[-1]]
    plan.want('burst', 'table full, map waiting', ended, 1)
    steps = [c for c in plan.entries('burst', 'step') if c > stores[-1]]
    plan.want('burst', 'valid step, 64 tracks', steps[40:])
    plan.want('burst', 'valid step, 64 tracks', [c + 3 for c in steps[50:]], 3, True)
    return plan.resolve()


def reads_build(release, plan):
    from gen_cases import Scene, power_on, setup, track_cfg
    case = Case('reads', watchdog_us=2500, release=release)
    scene = Scene(CODE_LEN, 30, 1, 91)
    for first, last in ((0, 5), (8, 11)):
        scene.target(30.5, 1.5, 100, first=first, last=last)        # several cells a map
        scene.target(70.0, 4.0, 50, first=first, last=last)
    scene.target(110.0, 2.0, 50, last=1)                             # map 0 only
    scene.target(150.0, 5.0, 50, first=4, last=11)                   # from map 2 on
    power_on(case)
    setup(case, scene, passes=1, tracking=track_cfg(2, 1, 2, 2), thresh=96,
          nf_init=int(2 * scene.noise_power))
    logs = {}
    placed = []

    def segment(name, pulses, actions=()):
        """Pulses PERIOD apart, then the reads and other actions in time order."""
        case.timebase()
        mark = len(case.model.unit.log)
        for k, samples in enumerate(pulses):
            case.pulse(samples, 200 + k * PERIOD, 4, shared=True)
        steps = list(actions) + plan.reads.get(name, [])
        for time, *what in sorted(steps, key=lambda step: step[0]):
            case.at(time)
            if callable(what[0]):
                what[0]()
                continue
            state, number, high = what
            if number is None:
                case.unit_read(STATUS)
            else:
                case.unit_read(choices(case, number, high))
            placed.append((name, state, time, number))
        case.settle()
        logs[name] = case.model.unit.log[mark:]

    case.note(1)
    segment('tracks', [scene.pulse(k) for k in range(6)])
    case.check_registers()

    # Map 3 ends with the unit idle, so its sweep starts in the next cycle and
    # the first report of the sweep is timed. Its second pulse is taken
    # with the bank free.
    case.note(2)
    start = 200 + PERIOD + 287 * 4 + 4
    timed = [(start + 200, lambda: case.report_at())]
    segment('idle_map', [scene.pulse(6), scene.pulse(7)], timed)
    sweep = [c for c, kind in logs['idle_map'] if kind in ('step', 'skip')]
    if sweep and sweep[0] != start + GATES * CODE_LEN + 28:
        raise SceneError(f'reads: the idle map is swept from {sweep[0]}, not from '
                         f'{start + GATES * CODE_LEN + 28}')
    case.check_registers()

    # The port is held while map 4 is swept and map 5 is detected.
    case.note(3)
    case.tready(1)
    release_at = 200 + 4 * PERIOD + 287 * 4 + 3000
    segment('held', [scene.pulse(k) for k in range(8, 12)], [(release_at, lambda: case.tready(0))])
    case.check_registers()

    # Two bursts of loud noise in one map: the first fills the FIFO while
    # tracks open, the second fills the table and lasts to the map's end.
    case.note(4)
    ranges = ((100, 118), (200, 264))
    segment('burst', [loud(scene, 12, ranges), loud(scene, 13, ranges)])
    case.check_registers()

    # idle
    case.note(5)
    case.timebase()
    case.at(100)
    case.unit_read(STATUS)
    case.at(140)
    case.unit_read(choices(case, 1, False))
    case.settle()
    case.check_track_memory(limit=4)
    return case, logs, placed


def choices(case, number, high):
    """Addresses of one word of the valid tracks, those swept before first."""
    tracks = case.model.tracker.tracks
    order = sorted((not track.hits, index) for index, track in enumerate(tracks) if track.valid)
    return [word(index, number, high) for _, index in order]


def reads_case(release='1.0'):
    """Track-window and STATUS reads in each state of the track unit, placed from
    the unit's log of a first build without them."""
    _, logs, _ = reads_build(release, Plan())
    case, _, placed = reads_build(release, aims(logs))
    for name, state, time, number in placed:
        kind = 'STATUS' if number is None else f'word {number}'
        print(f'  {name}: {kind} read at {time}, {state}')
    return case


def reads_backlog_case(release='1.1'):
    """Release 1.1: the port held over four pairs, so that four maps wait and
    STATUS.BACKLOG is set, with the sweep of the oldest stopped at a valid
    track; STATUS and the track window are read there."""
    from gen_cases import (BACKLOG_PERIOD, BACKLOG_TRACKING, backlog_scene, held_pairs, power_on,
                           setup)
    case = Case('reads_backlog', watchdog_us=1500, release=release)
    scene = backlog_scene(64)
    power_on(case)
    setup(case, scene, passes=1, tracking=BACKLOG_TRACKING[0], thresh=64,
          nf_init=int(2 * scene.noise_power))
    case.note(1)
    pairs = 4
    held_pairs(case, scene, pairs, 0)
    end = 200 + 2 * pairs * BACKLOG_PERIOD + 1000
    case.at(end)
    if not all(value & 0x10 for value, _ in case.unit_read(STATUS)):
        raise SceneError('reads_backlog: four maps do not wait')
    case.at(end + 40)
    case.unit_read(choices(case, 3, True))
    case.at(end + 100)
    case.tready(0)
    case.settle()
    case.check_registers()
    return case


def wrong_values(case):
    """The reads case with wrong expected values: every allowed value of the
    first STATUS and track-window reads taken while the unit works inverted
    under its mask, and the timed rise of t_valid three cycles late."""
    from timeline import OP_READSET, OP_REPORT_AT, OP_VALUE
    commands = list(case.commands)
    spoilt = set()
    for index, command in enumerate(commands):
        op, address = int(command[:2], 16), int(command[2:8], 16)
        if op == OP_READSET and int(command[24:], 16) == 0 and len(spoilt) < 2:
            count = int(command[8:16], 16)
            values = [(int(line[8:16], 16), int(line[16:24], 16))
                      for line in commands[index + 1:index + 1 + count]]
            kind = address >= TRACK_WINDOW
            if kind in spoilt or (not kind and values != [(0x8, 0x18)]):
                continue
            spoilt.add(kind)
            for k, (value, mask) in enumerate(values):
                commands[index + 1 + k] = f'{OP_VALUE:02x}{0:06x}{value ^ mask:08x}{mask:08x}{0:08x}'
        elif op == OP_REPORT_AT:
            commands[index] = f'{op:02x}{0:06x}{int(command[8:16], 16) + 3:08x}{0:016x}'
    return commands


if __name__ == '__main__':
    import os
    import sys

    from timeline import HEADER_LINE, OP_END, write_case
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
    case = reads_case()
    case.emit(OP_END)
    write_case(folder, 'reads_fails', case.watchdog_us, wrong_values(case), case.samples,
               case.model.reports)
    for name in ('commands', 'samples', 'reports'):
        path = os.path.join(folder, 'reads_fails', f'{name}.hex')
        text = open(path).read()
        with open(path, 'w') as f:
            f.write(HEADER_LINE.replace('model/gen_cases.py from the reference model',
                                        'model/scenes_reads.py, the reads scene with wrong '
                                        'expected values'))
            f.write(text[len(HEADER_LINE):])
    sys.exit(0)
