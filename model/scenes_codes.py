"""Sample-spacing and DROPS range scenes of the codes run; model/gen_cases.py registers them."""

from gen_cases import Scene, burst_pulse, power_on, processing_cycles, setup, track_cfg
from mhd_model import DETECT_COUNT, NOISE_FLOOR, STATUS
from timeline import BANK_WAIT, START_DELAY, Case, SceneError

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
