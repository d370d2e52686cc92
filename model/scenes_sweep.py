"""Sweep-start scenes of the windows run; model/gen_cases.py registers them."""

import math

from gen_cases import Scene, power_on, setup, track_cfg
from mhd_model import DRAIN_ORDER, GATES, STATUS, TRACK_WINDOW
from timeline import ACCESS_WINDOW, CORE_PERIODS_NS, OP_REPORT_AT, Case, SceneError

SPACING = 4

# one pass at CODE_LEN 8 takes 2,048 cycles, so a pulse every 2,600 cycles
# finds the bank free
PULSE_GAP = 2600

# cycles from a map's start S to its end E: S + 256 n L + 27
MAP_END_DELAY = 27


def sweep_cycles(log, after):
    return [cycle for cycle, kind in log if kind in ('step', 'skip') and cycle > after]


def decisions(log, first, last):
    return [(cycle, kind) for cycle, kind in log
            if kind in ('open', 'first', 'repeat', 'full') and first <= cycle <= last]


# Last detection of a map at gate 255

LAST_SLOT_SETTINGS = {
    8: dict(passes=1, slots=(6, 5, 4, 3, 1, 0), seed=141),
    32: dict(passes=3, slots=(6,), seed=142),
}


def last_slot_map(case, scene, index, slot, hold, code_len, passes):
    """One pair whose only detection is at gate 255 of the last pass in the
    slot's bin. The sweep must start in max(E + 1, d + 2) after a decision with
    b = 2 and max(E + 1, d + 5) with b = 4, and the report of track 0 comes
    with t_valid from s + 8."""
    case.timebase()
    mark = len(case.model.unit.log)
    n = bin(passes).count('1')
    gap = max(PULSE_GAP, GATES * n * code_len + 600)
    first = case.pulse(scene.pulse(index), 200, SPACING, shared=True)
    second = case.pulse(scene.pulse(index + 1), first.last_sample + gap, SPACING, shared=True)
    start = second.last_sample + 4
    case.at(start + 100)
    rise = case.report_at()
    case.settle()

    work = case.model.map_log[-1]['work']
    end = start + GATES * n * code_len + MAP_END_DELAY
    if work.start != start or work.end != end:
        raise SceneError(f'{case.name}: map from {work.start} to {work.end}, not {start} to {end}')
    detections = [(d[0], d[1]) for d, _ in case.model.map_log[-1]['detections']]
    wanted = (GATES - 1, 8 * (n - 1) + DRAIN_ORDER[slot])
    if detections != [wanted]:
        raise SceneError(f'{case.name}: map {len(case.model.map_log) - 1} detects {detections}, not {[wanted]}')

    log = case.model.unit.log[mark:]
    leaves = end - 7 + slot
    decided = decisions(log, start, end + 10)
    kind = 'first' if hold == 2 else 'open'
    if decided != [(leaves + 3, kind)]:
        raise SceneError(f'{case.name}: decisions {decided}, expected {[(leaves + 3, kind)]}')
    expected = max(end + 1, leaves + 3 + (2 if hold == 2 else 5))
    sweep = sweep_cycles(log, end)
    if sweep[0] != expected or rise != expected + 8:
        raise SceneError(f'{case.name}: slot {slot}, b = {hold}: sweep from {sweep[0]} and '
                         f't_valid from {rise}, expected {expected} and {expected + 8}')
    return leaves - end, expected - end


def sweep_last_slot_case(release='1.0', code_len=8):
    """The map's only detection at gate 255 of the last pass, in drain slots
    6, 5, 4, 3, 1 and 0. In each slot the first pair opens track 0 (b = 4) and
    the second, with the same samples, gives it its first hit (b = 2);
    CONFIRM_HITS 1 makes both
    report from track 0, so the cycle of the sweep start shows in t_valid."""
    settings = LAST_SLOT_SETTINGS[code_len]
    case = Case(f'sweep_last_slot' + ('' if code_len == 8 else f'_{code_len}'),
                watchdog_us=1500 if code_len == 8 else 900, release=release)
    placed = []
    for number, slot in enumerate(settings['slots']):
        scene = Scene(code_len, 30, 1 if code_len == 8 else 3, settings['seed'] + slot)
        n = bin(settings['passes']).count('1')
        scene.target(GATES - 1.0, float(8 * (n - 1) + DRAIN_ORDER[slot]), 200)
        power_on(case)
        setup(case, scene, passes=settings['passes'], tracking=track_cfg(2, 0, 1, 4),
              thresh=1000, nf_init=int(2 * scene.noise_power), load=number == 0 or code_len != 8)
        case.note(number + 1)
        for pair, hold in enumerate((4, 2)):
            placed.append((slot, hold) + last_slot_map(case, scene, 0, slot, hold,
                                                       code_len, settings['passes']))
    for slot, hold, leaves, start in placed:
        print(f'  slot {slot}, b = {hold}: leaves in E {leaves:+d}, sweep from E {start:+d}')
    return case


# Reads around the map end E and the sweep end W

READ_PERIOD = 6007
READ_GATE = 60

# cycles from an AT to the cycle around E (W for status_end) that a read aims
# at, tried in turn
AIMS = {
    'window': (14, 12, 16, 13, 15, 17, 11),
    'status': (13, 11, 15, 12, 14, 16, 10),
    'status_end': (11, 9, 13, 10, 12, 14, 8),
}

# cycles around E (W for status_end) in which some read must land
TARGETS = {
    'window': (-2, -1, 0, 1, 2),
    'status': (-2, -1, 0, 1, 2),
    'status_end': (-1, 0, 1, 2, 3),
}


def access_cycle(at, period, edges, phase):
    """Cycle in which the core carries out a register access that the bench
    starts after AT at, when the timebase edge lies phase ns after a pclk edge
    and the request is seen on the edges-th core edge after E2 (3 or 4)."""
    start = at * period + 1
    setup_edge = -phase + 20 * (math.floor((start + phase) / 20) + 1)
    first = math.floor((setup_edge + 60) / period) + 1
    return first + edges - 1 + 1


def phases(reads, period):
    """One phase inside every interval of phases over which no read changes
    its cycle: the cycle steps only where a pclk edge meets the bench's start
    or E2 meets a core edge."""
    cuts = {0.0, 20.0}
    for _, at, _ in reads:
        start = at * period + 1
        cuts.add((-start) % 20)
        for k in range(int(at - 2), int(at + 40)):
            cuts.add((k * period - 60 - start) % 20)
    cuts = sorted(cuts)
    return [(low + high) / 2 for low, high in zip(cuts, cuts[1:]) if high - low > 1e-9]


def proof(reads):
    """The targets that some pclk phase, core period or synchronizer outcome
    leaves without a read landing there."""
    missing = set()
    for period in CORE_PERIODS_NS:
        for phase in phases(reads, period):
            for edges in (3, 4):
                met = {(kind, access_cycle(at, period, edges, phase) + (kind == 'window')
                        - reference) for kind, at, reference in reads}
                missing |= {(kind, target) for kind, targets in TARGETS.items()
                            for target in targets if (kind, target) not in met}
    return missing


def read_plan(pairs, period):
    """The reads of pairs pairs, pair m ending its map in E(m) = m period + 7175
    and its sweep in W(m) = E(m) + 70. Window reads and STATUS reads take
    turns, and each STATUS pair also reads STATUS around W."""
    reads = []
    turns = {kind: 0 for kind in AIMS}
    for m in range(pairs):
        end = m * period + 7175
        kinds = ('window',) if m % 2 == 0 else ('status', 'status_end')
        for kind in kinds:
            reference = end + (70 if kind == 'status_end' else 0)
            aims = AIMS[kind]
            reads.append((kind, reference - aims[turns[kind] % len(aims)], reference))
            turns[kind] += 1
    return reads


def choose_plan(limit=60):
    for pairs in range(2, limit + 1, 2):
        reads = read_plan(pairs, READ_PERIOD)
        if not proof(reads):
            return pairs, READ_PERIOD, reads
    missing = sorted(proof(read_plan(limit, READ_PERIOD)))
    raise SceneError(f'sweep_reads: {limit} pairs leave {missing} without a read')


def rise_cycles(case, address, first, last):
    """Cycles in which t_valid can rise next when a track-window read reaches
    the unit in any cycle from first to last."""
    rises = set()
    for unit in case.units():
        for arrival in range(first, last + 1):
            probe = case.probe(unit)
            probe.requests.append((arrival, address))
            probe.run(last + 4000)
            rises.add(probe.rises[len(unit.rises)][0])
    return min(rises), max(rises)


def sweep_reads_case(release='1.0'):
    """Track one hit in every map at gate 60, the unit idle when the map ends,
    and in turn a track-window read around E, or STATUS reads around E and
    around W. The reads are placed so that, whatever the pclk phase and the
    synchronizers do, some read lands in each cycle from E - 2 to E + 2 (W - 1
    to W + 3 for STATUS), and each is checked against every value, and the
    rise of t_valid against every cycle, that its possible cycles give."""
    pairs, period, reads = choose_plan()
    case = Case('sweep_reads', watchdog_us=60 + pairs * period * 9 // 1000, release=release)
    scene = Scene(8, 30, 1, 151)
    scene.target(float(READ_GATE), 3.0, 200)
    power_on(case)
    setup(case, scene, passes=1, tracking=track_cfg(2, 0, 1, 15), thresh=1000,
          nf_init=int(2 * scene.noise_power))
    case.timebase()
    seconds = []
    for m in range(pairs):
        first = case.pulse(scene.pulse(0), 200 + m * period, SPACING, shared=True)
        seconds.append(case.pulse(scene.pulse(1), first.last_sample + PULSE_GAP, SPACING,
                                  shared=True))

    window = iter(r for r in reads if r[0] == 'window')
    status = iter(r for r in reads if r[0] != 'window')
    word = TRACK_WINDOW | 0 << 5 | 0 << 3
    for m, second in enumerate(seconds):
        start = second.last_sample + 4
        end = start + GATES * 8 + MAP_END_DELAY
        case.at(start + 100)
        case.window_reads = []
        work = case.model.unit.maps[-1]
        if work.start != start or end != m * period + 7175:
            raise SceneError(f'sweep_reads: map {m} from {work.start} to {work.end}')
        if m % 2 == 0:
            _, at, reference = next(window)
            first = at + ACCESS_WINDOW[0] + 1
            last = at + ACCESS_WINDOW[1] + 1
            low, high = rise_cycles(case, word, first, last)
            case.emit(OP_REPORT_AT, b=low, c=high if high > low else 0)
            case.at(at)
            case.unit_read(word)
        else:
            case.report_at()
            for _ in range(2):
                _, at, reference = next(status)
                case.at(at)
                case.unit_read(STATUS)
        case.model.unit.run(end + 200)
        swept = work.swept
        if swept != end + 70 and m % 2:
            raise SceneError(f'sweep_reads: map {m} swept by {swept}, not E + 70')
    case.settle()
    case.check_registers()
    case.check_track_memory()
    for record in case.model.map_log:
        detections = [(d[0], d[1]) for d, _ in record['detections']]
        if detections != [(READ_GATE, 3)]:
            raise SceneError(f'sweep_reads: map {record["map"]} detects {detections}')
    print(f'  {pairs} pairs {period} cycles apart, {len(reads)} reads around E and W')
    return case


# Held port at the map end, and the backlog's drain edge

def held_map_end_case(release='1.0'):
    """Two tracks report in map 0 and t_ready is held, so both reports wait
    (port and queue) when map 1 ends. The sweep of map 1 still starts in
    E + 1 and waits at track 0 for room; STATUS and a track-window read are
    let in during the wait, and the host takes a report 64 cycles after E.
    Then the release of a stopped sweep is placed so that it ends in W = E - 1
    and W = E of the next map, whose sweep must start in W + 2."""
    case = Case('held_map_end', watchdog_us=800, release=release)
    scene = Scene(8, 30, 1, 161)
    scene.target(60.0, 3.0, 200, last=1)
    scene.target(120.0, 5.0, 200, last=1)
    power_on(case)
    tracking = track_cfg(2, 0, 1, 15)
    setup(case, scene, passes=1, tracking=tracking, thresh=1000,
          nf_init=int(2 * scene.noise_power))

    case.note(1)
    case.timebase()
    case.tready(1)
    seconds = []
    for m in range(2):
        first = case.pulse(scene.pulse(0), 200 + m * 6000, SPACING, shared=True)
        seconds.append(case.pulse(scene.pulse(1), first.last_sample + PULSE_GAP, SPACING,
                                  shared=True))
    end = seconds[1].last_sample + 4 + GATES * 8 + MAP_END_DELAY
    case.at(end - 100)
    unit = case.model.unit
    if unit.port is None or unit.queue is None:
        raise SceneError('held_map_end: the port and the queue are not both full')
    probe = case.probe(unit)
    while probe.sweep is None and probe.now < end + 10:
        probe.run(probe.now + 1)
    if probe.now != end + 2:
        raise SceneError(f'held_map_end: the sweep of map 1 starts in {probe.now - 1}, not E + 1')
    case.at(end - 16)
    case.unit_read(STATUS)
    case.at(end + 14)
    case.unit_read(TRACK_WINDOW | 1 << 5 | 1 << 3)
    case.at(end + 64)
    case.tready(0)
    case.settle()
    case.check_registers()

    # W = E - 1 and W = E: the sweep of the second map stops on the held port
    # at track 0, the third map, which has no detection, ends behind it, and
    # the port is released so that the second map's sweep ends in W
    for offset in (-1, 0):
        case.note(3 + offset)
        case.timebase()
        case.tready(1)
        seconds = []
        for m in range(3):
            quiet = 2 * (m == 2)
            first = case.pulse(scene.pulse(quiet), 200 + m * 6000, SPACING, shared=True)
            seconds.append(case.pulse(scene.pulse(quiet + 1), first.last_sample + PULSE_GAP,
                                      SPACING, shared=True))
        end = seconds[2].last_sample + 4 + GATES * 8 + MAP_END_DELAY
        case.at(end - 400)
        release = None
        for trial in range(end - 399, end):
            swept = set()
            for unit in case.units():
                probe = case.probe(unit)
                probe.ready = lambda cycle, trial=trial: cycle > trial
                probe.run(end + 2000)
                works = sorted(list(probe.history) + list(probe.maps), key=lambda w: w.start)
                swept.add(works[-2].swept)
            if swept == {end + offset}:
                release = trial
                break
        if release is None:
            raise SceneError(f'held_map_end: no release gives W = E {offset:+d}')
        case.at(release)
        case.tready(0)
        probe = case.probe(case.model.unit)
        third = max(probe.maps, key=lambda w: w.start)
        while not (probe.sweep and probe.sweep[0] is third) and probe.now < end + 3000:
            probe.run(probe.now + 1)
        second = max(probe.history, key=lambda w: w.start)
        start = probe.now - 1
        if second.swept != end + offset or third.end != end or start != second.swept + 2:
            raise SceneError(f'held_map_end: W = {second.swept}, E = {end}, next sweep from '
                             f'{start}')
        print(f'  W = E {offset:+d}: the next map swept from W + {start - second.swept}')
        case.settle()
        case.check_registers()
    return case
