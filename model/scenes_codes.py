"""Sample-spacing and DROPS range scenes of the codes run; model/gen_cases.py registers them."""

import numpy as np

from gen_cases import Scene, burst_pulse, power_on, processing_cycles, setup, track_cfg
from mhd_model import DETECT_COUNT, NOISE_FLOOR, STATUS
from timeline import (ACCESS_WINDOW, BANK_WAIT, READ_SPAN, START_DELAY, Case, SceneError)

SPACING = 4

# a pulse at the shortest spacing lasts 1,148 cycles
STREAM = 287 * SPACING

# cycles kept between a stream and the start or end of the processing around it
CLEAR = 200

# STATUS bits checked while a pulse is processed: BUSY, OVERFLOW, PAIR_PENDING
STATUS_LOW = 0x7

SETTINGS = {
    32: dict(sigma=60, shift=3, seed=121, pairs=4),
    9: dict(sigma=30, shift=1, seed=122, pairs=3),
}


def spacing_case(code_len, release='1.0'):
    """Pulses at the 4-cycle spacing, each received while the pulse before it
    is processed. A second pulse straddles the first pulse's change of pass,
    and a first pulse comes soon after the bank has released its half. At
    CODE_LEN 32 a pulse's samples keep one phase against the 32-cycle gate,
    so each pulse starts one cycle later against the chip schedule than the
    one before, and the seven pulses take seven of the eight phases of a
    sample pair."""
    settings = SETTINGS[code_len]
    case = Case(f'spacing_{code_len}', watchdog_us=2000, release=release)
    scene = Scene(code_len, settings['sigma'], settings['shift'], settings['seed'])
    scene.target(40.0, 2.0, 50)
    scene.target(141.0, 9.0, 50, rate=1.0)
    scene.target(250.0, 13.0, 50)
    power_on(case)
    setup(case, scene, tracking=track_cfg(2, 1, 1, 2))
    case.timebase()

    length = processing_cycles(scene)
    half_way = length // 2
    pulses = [case.pulse(scene.pulse(0), 200, SPACING)]
    begins = [pulses[0].last_sample + START_DELAY]
    for k in range(1, 2 * settings['pairs']):
        offset = half_way - STREAM // 2 if k % 2 else CLEAR
        pulse = case.pulse(scene.pulse(k), begins[-1] + offset + k - 1, SPACING)
        pulses.append(pulse)

        # the pulse has completed and the one before it is still processed
        if k % 2:
            case.at(pulse.last_sample + 40)
            case.read(STATUS, mask=STATUS_LOW)
            case.read(NOISE_FLOOR)
            case.read(DETECT_COUNT)
        begins.append(begins[-1] + length + BANK_WAIT)

    case.settle()
    case.check_registers()
    case.check_track_memory()

    phases = set()
    for index, (before, pulse) in enumerate(zip(pulses, pulses[1:]), 1):
        for start in (before.processing[0], begins[index - 1]):
            if not (start + CLEAR <= pulse.start and pulse.last_sample + CLEAR <= start + length):
                raise SceneError(f'{case.name}: the pulse at {pulse.start} is not received '
                                 f'within the processing of {start} to {start + length}')
        if pulse.role != ('second' if index % 2 else 'first'):
            raise SceneError(f'{case.name}: the pulse at {pulse.start} is a {pulse.role} pulse')
        phases.add((pulse.start - begins[index - 1]) % (2 * SPACING))
    if len(phases) != len(pulses) - 1:
        raise SceneError(f'{case.name}: pulses share a phase against the chip schedule')
    if len(case.model.map_log) != settings['pairs'] or not case.model.reports:
        raise SceneError(f'{case.name}: {len(case.model.map_log)} maps, '
                         f'{len(case.model.reports)} reports')
    return case


def drops_burst_case(release='1.0'):
    """DROPS read six times while loud noise over gates 60 to 199 of a map
    at CODE_LEN 8 overflows the detection FIFO. Each read must give a count
    of dropped detections between those before and after the cycles in which
    the core can carry it out."""
    case = Case('drops_burst', watchdog_us=500, release=release)
    scene = Scene(8, 30, 1, 123)
    scene.target(20.0, 4.0, 60)
    power_on(case)
    setup(case, scene, tracking=track_cfg(2, 1, 2, 2), thresh=32,
          nf_init=int(4 * scene.noise_power))
    case.timebase()
    case.pulse(burst_pulse(scene, 0, 60, 200, 360), 200, SPACING)
    second = case.pulse(burst_pulse(scene, 1, 60, 200, 360), 5000, SPACING)

    # pass 0's drops run from about 600 to 1,650 cycles after the map starts
    begin = second.last_sample + START_DELAY
    ranges = []
    for offset in range(700, 1451, 150):
        case.at(begin + offset)
        ranges.append(case.drops_range())
        if ranges[-1][0] == ranges[-1][1] or (len(ranges) > 1 and ranges[-2][1] >= ranges[-1][0]):
            raise SceneError(f'drops_burst: the read at {begin + offset} sees no drop change: '
                             f'{ranges}')
    case.settle()
    case.check_registers()
    case.check_track_memory()
    if case.model.map_log[0]['work'].start != begin:
        raise SceneError(f'drops_burst: the map starts at {case.model.map_log[0]["work"].start}')
    return case



# Reads right after a drop
#
# A DROPS read is checked between the counts before and after the crossing's cycles b + 11 to
# b + 15, so a count that comes a cycle or two late fails only when the read falls early in that
# window. Which cycle it falls in depends on the pclk phase, which the bench draws from its seed.
# The scenes therefore place many reads with spread phases, and the generator proves for every
# pclk phase at both core periods that at least one read falls where a count one or two cycles
# late lies below its range.

PCLK_PS = 20_000
PERIODS_PS = (8510, 7690)

# a read is counted only where it keeps this far from a phase at which a clock edge coincides
EDGE_MARGIN_PS = 20


def read_cycles(start, period):
    """Cycle in which the core carries out a register read started after AT start, for every
    pclk phase r (ps from edge start + 1 ns to the next pclk edge, at start = 0). The bench sets
    up on the next pclk edge, E2 comes 60 ns later, and the access falls in the cycle that
    begins on the third core edge after E2."""
    phase = (np.arange(PCLK_PS) - start * period) % PCLK_PS
    phase[phase == 0] = PCLK_PS
    return start + (61_000 + phase) // period + 4


def visible_counts(fifo, table, last, late):
    """DROPS.DETECTIONS as a read in each cycle 0 to last sees it. Each drop is an event and
    a second one in a cycle goes out a cycle later. Counted as specified, an event shows from
    the cycle after it. The 1.1 design registers the event first and its no-free-track drop
    a cycle before that, so a drop shows two or three cycles late."""
    seen = np.zeros(last + 2, dtype=int)
    backlog = 0
    events = 0
    for cycle in range(last + 1):
        table_drop = cycle - 1 in table if late else cycle in table
        total = (cycle in fifo) + table_drop + backlog
        if late:
            seen[cycle] = events
            events += total > 0
        else:
            events += total > 0
            seen[cycle + 1] = events
        backlog = max(total - 1, 0)
    if late:
        seen[1:] = seen[:-1].copy()
        seen[0] = 0
    return seen


def drop_cycles(case):
    unit = case.model.unit
    fifo = {cycle for cycle, kind in unit.log if kind == 'lost'}
    table = {cycle for cycle, kind in unit.log if kind == 'full'}
    return fifo, table


def caught(start, period, spec, late):
    """Phases at which the 1.1 count of a read after AT start lies below its range."""
    first = start + ACCESS_WINDOW[0]
    cycles = read_cycles(start, period)
    low = spec[first]
    late_value = late[cycles]
    if not np.all((spec[cycles] >= low) & (spec[cycles] <= spec[start + ACCESS_WINDOW[1] + 1])):
        raise SceneError(f'read at {start}: a count outside the range that it is checked against')
    hits = late_value < low
    window = 2 * EDGE_MARGIN_PS + 1
    padded = np.concatenate([hits[-EDGE_MARGIN_PS:], hits, hits[:EDGE_MARGIN_PS]]).astype(int)
    sums = np.convolve(padded, np.ones(window, dtype=int), mode='valid')
    return sums == window


def place_reads(fifo, table, begin, end):
    """Read starts from begin to end, each taken where it covers most phases that no earlier
    read covers, until every phase is covered at both periods."""
    last = end + 40
    spec = visible_counts(fifo, table, last, False)
    late = visible_counts(fifo, table, last, True)
    covered = {period: np.zeros(PCLK_PS, dtype=bool) for period in PERIODS_PS}
    starts = []
    start = begin
    while start + READ_SPAN[False] < end and not all(c.all() for c in covered.values()):
        best, gain = None, 0
        for candidate in range(start, min(start + 40, end)):
            sets = {p: caught(candidate, p, spec, late) for p in PERIODS_PS}
            new = sum(int((sets[p] & ~covered[p]).sum()) * (4 if p == 7690 else 1)
                      for p in PERIODS_PS)
            if new > gain:
                best, gain, best_sets = candidate, new, sets
        if best is None:
            start += 40
            continue
        starts.append(best)
        for p in PERIODS_PS:
            covered[p] |= best_sets[p]
        start = best + READ_SPAN[False] + 1
    return starts, covered


def prove_reads(case, starts, what):
    fifo, table = drop_cycles(case)
    last = max(starts) + 40
    spec = visible_counts(fifo, table, last, False)
    late = visible_counts(fifo, table, last, True)
    for period in PERIODS_PS:
        covered = np.zeros(PCLK_PS, dtype=bool)
        for start in starts:
            covered |= caught(start, period, spec, late)
        if not covered.all():
            raise SceneError(f'{case.name}: at {period / 1000} ns, {int((~covered).sum())} ps of '
                             f'pclk phase give no read that sees {what} late')
    return fifo, table


def drops_next_case(release='1.0', starts=None):
    """DROPS read in the cycle after a full-FIFO drop: loud noise over gates 20 to 250 of both
    passes at CODE_LEN 8 fills the FIFO, and reads at spread phases follow through the burst.
    With GATE_WIN 255 and BIN_WIN 15 every detection after the first joins track 0, so no
    detection is dropped for want of a track."""
    case = Case('drops_next', watchdog_us=600, release=release)
    scene = Scene(8, 30, 1, 125)
    scene.target(20.0, 4.0, 60)
    power_on(case)
    setup(case, scene, tracking=track_cfg(255, 15, 2, 2), thresh=32,
          nf_init=int(4 * scene.noise_power))
    case.timebase()
    case.pulse(burst_pulse(scene, 0, 20, 258, 360), 200, SPACING)
    second = case.pulse(burst_pulse(scene, 1, 20, 258, 360), 5000, SPACING)
    begin = second.last_sample + START_DELAY
    if starts is None:
        case.at(begin + 4200)
    for start in starts or ():
        case.at(start)
        case.drops_range()
    case.settle()
    case.check_registers()
    case.check_track_memory(limit=4)
    if case.model.map_log[0]['work'].start != begin:
        raise SceneError(f'drops_next: the map starts at {case.model.map_log[0]["work"].start}')
    return case, begin


def drops_table_case(release='1.0', starts=None):
    """DROPS read in the cycle after a no-free-track drop: at CODE_LEN 32 and one pass, loud
    noise detected in every bin opens 64 tracks in the first gates, and with GATE_WIN and
    BIN_WIN 0 every later detection joins none and is dropped. The FIFO never fills."""
    case = Case('drops_table', watchdog_us=600, release=release)
    scene = Scene(32, 30, 4, 126)
    power_on(case)
    setup(case, scene, passes=1, tracking=track_cfg(0, 0, 2, 2), thresh=32,
          nf_init=int(4 * scene.noise_power))
    case.timebase()
    case.pulse(burst_pulse(scene, 0, 20, 200, 360), 200, SPACING)
    second = case.pulse(burst_pulse(scene, 1, 20, 200, 360), 9800, SPACING)
    begin = second.last_sample + START_DELAY
    if starts is None:
        case.at(begin + 8300)
    for start in starts or ():
        case.at(start)
        case.drops_range()
    case.settle()
    case.check_registers()
    case.check_track_memory(limit=4)
    return case, begin


def drops_after_case(build, what, release='1.0'):
    """Builds the scene once without reads to find its drops, places the reads and proves
    them on the scene with the reads in."""
    trial, begin = build(release)
    fifo, table = drop_cycles(trial)
    drops = sorted(fifo | table)
    if not drops:
        raise SceneError(f'{trial.name}: no drops')
    starts, _ = place_reads(fifo, table, max(begin, drops[0] - ACCESS_WINDOW[0]), drops[-1])
    case, _ = build(release, starts)
    if drop_cycles(case) != (fifo, table):
        raise SceneError(f'{case.name}: the reads change the drops')
    prove_reads(case, starts, what)
    return case


def drops_next(release='1.0'):
    case = drops_after_case(drops_next_case, 'a full-FIFO drop', release)
    fifo, table = drop_cycles(case)
    if table or len(fifo) < 1000:
        raise SceneError(f'drops_next: {len(fifo)} full-FIFO and {len(table)} no-free-track drops')
    return case


def drops_table(release='1.0'):
    case = drops_after_case(drops_table_case, 'a no-free-track drop', release)
    fifo, table = drop_cycles(case)
    if fifo or len(table) < 100:
        raise SceneError(f'drops_table: {len(fifo)} full-FIFO and {len(table)} no-free-track drops')
    return case


def wrong_values(case):
    """The scene with wrong expected values in the reads after its first
    second pulse: OVERFLOW set in STATUS, and NOISE_FLOOR and DETECT_COUNT
    one higher."""
    from timeline import OP_READ
    commands = list(case.commands)
    spoilt = [STATUS, NOISE_FLOOR, DETECT_COUNT]
    for index, command in enumerate(commands):
        op, address = int(command[:2], 16), int(command[2:8], 16)
        expected, mask = int(command[8:16], 16), int(command[16:24], 16)
        if op != OP_READ or address != spoilt[0]:
            continue
        if address == STATUS:
            if mask != STATUS_LOW:
                continue
            expected ^= 0x2
        else:
            expected += 1
        commands[index] = f'{op:02x}{address:06x}{expected:08x}{command[16:]}'
        spoilt.pop(0)
        if not spoilt:
            return commands
    raise SceneError(f'{case.name}: no reads to spoil')


def wrong_range(case):
    """The drops_burst scene with the first DROPS range moved above the count
    that the read can give."""
    from timeline import OP_READRANGE
    commands = list(case.commands)
    for index, command in enumerate(commands):
        if int(command[:2], 16) == OP_READRANGE:
            low, high = int(command[8:16], 16), int(command[16:24], 16)
            low, high = high + (1 << 16), high + (8 << 16)
            commands[index] = f'{command[:8]}{low:08x}{high:08x}{command[24:]}'
            return commands
    raise SceneError(f'{case.name}: no range read to spoil')


if __name__ == '__main__':
    import os
    import sys

    from timeline import HEADER_LINE, OP_END, write_case
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
    for name, build, spoil, what in (
            ('spacing_fails', lambda: spacing_case(32), wrong_values, 'the spacing_32 scene'),
            ('drops_fails', drops_burst_case, wrong_range, 'the drops_burst scene')):
        case = build()
        case.emit(OP_END)
        write_case(folder, name, case.watchdog_us, spoil(case), case.samples, case.model.reports)
        for part in ('commands', 'samples', 'reports'):
            path = os.path.join(folder, name, f'{part}.hex')
            text = open(path).read()
            with open(path, 'w') as f:
                f.write(HEADER_LINE.replace('model/gen_cases.py from the reference model',
                                            f'model/scenes_codes.py, {what} with wrong '
                                            f'expected values'))
                f.write(text[len(HEADER_LINE):])
    sys.exit(0)
