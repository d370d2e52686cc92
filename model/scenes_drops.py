"""Double drops and resets around a map end; model/gen_cases.py registers them."""

from gen_cases import Scene, burst_pulse, power_on, setup, track_cfg
from mhd_model import COUNTS, DROPS, GATES, STATUS, TRACK_VALID
from scenes_resets import SERVED_EDGE, read_value, reset_reads
from scenes_sweep import MAP_END_DELAY, PULSE_GAP, SPACING, access_cycle, phases
from timeline import CORE, CORE_PERIODS_NS, Case, SceneError

# cycles from an AT to the double drop, tried in turn
DROP_AIMS = (11, 8, 13, 9, 12, 7, 10, 14, 6)

# a DROPS read must land in each cycle from the double drop c to c + 5
DROP_TARGETS = tuple(range(6))

# cycles between two DROPS reads, more than the longest that one can take
READ_GAP = 92

BURST = (60, 200)

# cycles after a map's start in which its DROPS reads lie, as in drops_burst
PASS_READS = (600, 1450)
PAIR_PERIOD = 12000


def burst_settings(case, scene, load):
    setup(case, scene, tracking=track_cfg(2, 1, 2, 2), thresh=32,
          nf_init=int(4 * scene.noise_power), load=load)


def burst_pairs(case, scene, pairs):
    """Pairs of loud noise over gates 60 to 199, which fill the FIFO and the
    table; returns the unit's log of the whole stretch."""
    case.timebase()
    mark = len(case.model.unit.log)
    seconds = []
    for m in range(pairs):
        samples = [burst_pulse(scene, k, *BURST, 360) for k in range(2)]
        first = case.pulse(samples[0], 200 + m * PAIR_PERIOD, SPACING, shared=True)
        seconds.append(case.pulse(samples[1], first.last_sample + 5000, SPACING, shared=True))
    return mark, seconds


def doubles(log):
    """Cycles with a full-FIFO drop and a no-free-track drop. With the table
    full the unit takes the next detection in the cycle of each decision, so
    in a steady burst the next drop comes two cycles later, never in c + 1."""
    lost = {cycle for cycle, kind in log if kind == 'lost'}
    full = {cycle for cycle, kind in log if kind == 'full'}
    return sorted(lost & full)


def drop_reads(cycles, starts):
    """Reads aimed at double drops in pass 0 of each map, where no read can
    meet the map's end."""
    reads = []
    turn = 0
    for c in cycles:
        if not any(start + PASS_READS[0] <= c <= start + PASS_READS[1] for start in starts):
            continue
        at = c - DROP_AIMS[turn % len(DROP_AIMS)]
        if reads and at < reads[-1][0] + READ_GAP:
            continue
        reads.append((at, c))
        turn += 1
    return reads


def drop_proof(reads):
    missing = set()
    for period in CORE_PERIODS_NS:
        for phase in phases([(None, at, c) for at, c in reads], period):
            for edges in (3, 4):
                met = {access_cycle(at, period, edges, phase) - c for at, c in reads}
                missing |= {t for t in DROP_TARGETS if t not in met}
    return missing


def build_double(release, reads, pairs):
    case = Case('drops_double', watchdog_us=100 + pairs * PAIR_PERIOD * 9 // 1000, release=release)
    scene = Scene(8, 30, 1, 123)
    scene.target(20.0, 4.0, 60)
    power_on(case)
    setup(case, scene, tracking=track_cfg(2, 1, 2, 2), thresh=32,
          nf_init=int(4 * scene.noise_power))
    mark, seconds = burst_pairs(case, scene, pairs)
    for at, _ in reads:
        case.at(at)
        case.drops_range()
    case.settle()
    case.check_registers()
    return case, case.model.unit.log[mark:], [second.last_sample + 4 for second in seconds]


def drops_double_case(release='1.0'):
    """DROPS read against a range in bursts in which a full-FIFO drop and a
    no-free-track drop meet in cycle c. The reads are placed from a build
    without them, so that whatever the pclk phase and the synchronizers do,
    some read lands in each cycle from c to c + 5 of some double drop."""
    for pairs in range(1, 9):
        _, log, starts = build_double(release, [], pairs)
        reads = drop_reads(doubles(log), starts)
        if not drop_proof(reads):
            break
    else:
        raise SceneError(f'drops_double: {pairs} pairs leave cycles {sorted(drop_proof(reads))} '
                         f'after a double drop without a read')
    case, log, starts = build_double(release, reads, pairs)
    if drop_reads(doubles(log), starts) != reads:
        raise SceneError('drops_double: the reads moved the drops')
    print(f'  {pairs} pairs, {len(doubles(log))} double drops, {len(reads)} DROPS reads')
    return case


def reset_drop_case(release='1.0'):
    """A core reset asserted in c, c + 1 and c + 2 after a double drop in c.
    DROPS reads 0 after the release and again 3,000 cycles later."""
    case = Case('reset_drop', watchdog_us=1000, release=release)
    scene = Scene(8, 30, 1, 123)
    scene.target(20.0, 4.0, 60)
    power_on(case)
    trial = Case('reset_drop', watchdog_us=1, release=release)
    power_on(trial)
    burst_settings(trial, scene, load=True)
    mark, _ = burst_pairs(trial, scene, 1)
    trial.settle()
    found = doubles(trial.model.unit.log[mark:])
    if not found:
        raise SceneError('reset_drop: no double drop in the burst')
    c = found[len(found) // 2]
    for delay in range(3):
        case.note(delay + 1)
        burst_settings(case, scene, load=delay == 0)
        burst_pairs(case, scene, 1)
        case.at(c - 1 + delay)
        case.reset(CORE, setup_edge=SERVED_EDGE, sensitive=False)
        case.read(COUNTS, sensitive=False)
        reset_reads(case, sensitive=False)
        case.abandon()
        case.wait(3000)
        read_value(case, DROPS, 0)
        read_value(case, STATUS, 0)
        case.read(TRACK_VALID)
    placed = [c]
    print(f'  core resets in c, c + 1 and c + 2 after the double drop of cycle {placed[0]}')
    return case


def reset_at_end_case(release='1.0'):
    """A core reset asserted in E - 1, E and E + 1 of a map that ends with the
    unit idle and track 0 waiting for its hit's sweep; in the third, t_ready
    is held and the report of the map before waits on the port. No report
    follows the reset, and the next pair is map 0, swept from its own E + 1."""
    case = Case('reset_at_end', watchdog_us=1500, release=release)
    scene = Scene(8, 30, 1, 151)
    scene.target(60.0, 3.0, 200)
    power_on(case)
    for offset in (-1, 0, 1):
        case.note(offset + 2)
        setup(case, scene, passes=1, tracking=track_cfg(2, 0, 1, 15), thresh=1000,
              nf_init=int(2 * scene.noise_power), load=offset == -1)
        case.timebase()
        held = offset == 1
        pairs = 2 if held else 1
        if held:
            case.tready(1)
        before = len(case.model.reports)
        for m in range(pairs):
            first = case.pulse(scene.pulse(0), 200 + m * 6000, SPACING, shared=True)
            second = case.pulse(scene.pulse(1), first.last_sample + PULSE_GAP, SPACING,
                                shared=True)
        end = second.last_sample + 4 + GATES * 8 + MAP_END_DELAY
        if held:
            case.at(end - 6000 + 200)
            if case.model.unit.port is None or len(case.model.reports) != before + 1:
                raise SceneError('reset_at_end: no report waits on the held port')
        case.at(end + offset - 1)
        work = case.model.unit.maps[-1]
        if work.end != end or case.model.unit.fifo or case.model.unit.hand:
            raise SceneError(f'reset_at_end: the map ends in {work.end}, not {end}, or the '
                             f'unit is not idle')
        case.reset(CORE, setup_edge=SERVED_EDGE, sensitive=False)
        if held:
            del case.model.reports[before:]
            case.tready(0)
        case.read(COUNTS, sensitive=False)
        reset_reads(case, sensitive=False)
        case.abandon()
        case.wait(20000)
        read_value(case, STATUS, 0)
        case.read(TRACK_VALID)
        read_value(case, DROPS, 0)

        # the next pair is map 0 and is swept from its own E + 1
        setup(case, scene, passes=1, tracking=track_cfg(2, 0, 1, 15), thresh=1000,
              nf_init=int(2 * scene.noise_power), load=False)
        case.timebase()
        first = case.pulse(scene.pulse(0), 200, SPACING, shared=True)
        second = case.pulse(scene.pulse(1), first.last_sample + PULSE_GAP, SPACING, shared=True)
        case.at(second.last_sample + 104)
        rise = case.report_at()
        case.settle()
        end = second.last_sample + 4 + GATES * 8 + MAP_END_DELAY
        if case.model.map_log[-1]['map'] != 0 or rise != end + 1 + 8:
            raise SceneError(f'reset_at_end: map {case.model.map_log[-1]["map"]} rises in {rise}')
        case.check_registers()
    return case


# Wrong expectations for make sweep-fails

def spoil(commands, first, pick, change):
    """Changes the command that pick accepts, from index first on; returns the
    pattern that the bench must print for it."""
    for index in range(first, len(commands)):
        command = commands[index]
        fields = [int(command[:2], 16)] + [int(command[start:start + width], 16)
                                           for start, width in ((2, 6), (8, 8), (16, 8), (24, 8))]
        if pick(*fields):
            fields, pattern = change(index, *fields)
            op, a, b, c, d = fields
            commands[index] = f'{op:02x}{a:06x}{b:08x}{c:08x}{d:08x}'
            return pattern
    raise SceneError('no command to spoil')


def wrong_cases():
    """Each new scene with one wrong expectation, and the line that the bench
    must print for it."""
    from scenes_sweep import held_map_end_case, sweep_last_slot_case, sweep_reads_case
    from timeline import OP_READ, OP_READRANGE, OP_READSET, OP_REPORT_AT, OP_VALUE, OP_WAIT

    def first_rise(index, op, a, b, c, d):
        return (op, a, b - 1, c, d), f'expected in cycle {b - 1}$'

    def late_range(index, op, a, b, c, d):
        return (op, a, c + 1, c + 3, d), f'expected in cycles {c + 1} to {c + 3}$'

    def drops_one(index, op, a, b, c, d):
        return (op, a, 1 << 16, c, d), f'read 028 gave 00000000, expected 00010000'

    def above(index, op, a, b, c, d):
        low, high = c + (1 << 16), c + (8 << 16)
        return (op, a, low, high, d), f'outside {low:08x} to {high:08x}'

    cases = {}
    case = sweep_last_slot_case()
    cases['last_slot'] = (case, [(0, lambda op, *_: op == OP_REPORT_AT, first_rise)])
    case = sweep_reads_case()
    cases['reads'] = (case, [(0, lambda op, a, b, c, d: op == OP_REPORT_AT and c, late_range)])
    case = reset_at_end_case()
    cases['reset_at_end'] = (case, [(0, lambda op, *_: op == OP_REPORT_AT, first_rise)])
    case = reset_drop_case()
    cases['reset_drop'] = (case, [(0, lambda op, a, b, c, d: op == OP_WAIT and b == 3000, None),
                                  (None, lambda op, a, b, c, d: op == OP_READ and a == 0x028,
                                   drops_one)])
    case = drops_double_case()
    cases['drops_double'] = (case, [(0, lambda op, *_: op == OP_READRANGE, above)])

    written = {}
    for name, (case, spoils) in cases.items():
        commands = list(case.commands)
        patterns = []
        start = 0
        for first, pick, change in spoils:
            first = start if first is None else first
            if change is None:
                start = next(i for i in range(first, len(commands))
                             if pick(*[int(commands[i][:2], 16)] + [
                                 int(commands[i][s:s + w], 16)
                                 for s, w in ((2, 6), (8, 8), (16, 8), (24, 8))]))
                continue
            patterns.append(spoil(commands, first, pick, change))
        written[name] = (case, commands, patterns)

    # a STATUS read of sweep_reads and of held_map_end with every allowed value
    # inverted
    case = held_map_end_case()
    written['held_map_end'] = (case, list(case.commands), [])
    for name in ('reads', 'held_map_end'):
        case, commands, patterns = written[name]
        for index, command in enumerate(commands):
            if int(command[:2], 16) == OP_READSET and int(command[2:8], 16) == 0x020:
                for k in range(int(command[8:16], 16)):
                    line = commands[index + 1 + k]
                    value, mask = int(line[8:16], 16), int(line[16:24], 16)
                    commands[index + 1 + k] = (f'{OP_VALUE:02x}{0:06x}{value ^ mask:08x}'
                                               f'{mask:08x}{0:08x}')
                patterns.append('read 020 gave .* none of its')
                break
    return written


if __name__ == '__main__':
    import os

    from timeline import HEADER_LINE, OP_END, write_case
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases',
                          'sweep_fails')
    header = HEADER_LINE.replace('model/gen_cases.py from the reference model',
                                 'model/scenes_drops.py, a scene with wrong expected values')
    for name, (case, commands, patterns) in wrong_cases().items():
        write_case(folder, name, case.watchdog_us, commands + ['ff' + '0' * 30], case.samples,
                   case.model.reports)
        for part in ('commands', 'samples', 'reports'):
            path = os.path.join(folder, name, f'{part}.hex')
            text = open(path).read()
            with open(path, 'w') as f:
                f.write(header)
                f.write(text[len(HEADER_LINE):])
        with open(os.path.join(folder, name, 'failures.txt'), 'w') as f:
            f.write(header.replace('//', '#'))
            f.write(''.join(f'{pattern}\n' for pattern in patterns))
