"""Reset and counter scenes of the testbench; model/gen_cases.py registers them."""

import itertools
import os

import numpy as np

from gen_cases import (BACKLOG_TRACKING, Scene, backlog_scene, ctrl, power_on, setup,
                       track_cfg)
from mhd_model import (COEF_WINDOW, COUNTS, CTRL, DETECT_COUNT, DROPS, NF_INIT, NOISE_FLOOR,
                       PAIR_GAP, PULSE_CYCLES, RESET_VALUES, STATUS, THRESH, TRACK_CONF,
                       TRACK_VALID, TRACK_WINDOW)
from timeline import (ACCESS, APB, APB_RESET_MIN_PS, BOTH, BY_LAST_WRITE, CORE,
                      EXPECT_ERROR, HEADER_LINE, LENIENT, MAY_BE_CUT, OP_ARM, OP_NOTE, OP_READ,
                      OP_PLACE, OP_READ2, OP_RESET, OP_WAIT, OP_WRITE, START_NOW, WINDOW_ACCESS,
                      Case, SceneError)

# pclk edges after the rise of core_rst_n: the setup phase of an access on
# edge 1 to 3 may meet the core still in reset, from edge 4 on it may not
EITHER_EDGE = 1
SERVED_EDGE = 4
SETUP_EDGES = (EITHER_EDGE, SERVED_EDGE)

STATUS_BITS = 0x1F
BUSY, PENDING, TRACK_BUSY, BACKLOG = 0x1, 0x4, 0x8, 0x10

# one pass at CODE_LEN 8 takes 2,048 cycles, so a pulse every 2,600 cycles
# finds the bank free
PERIOD = 2600


def read_value(case, address, value, mask=0xFFFFFFFF, flags=0, sensitive=True):
    """A read checked against a value that the model does not keep."""
    window = address >= COEF_WINDOW
    case.access(f'read {address:#05x}', WINDOW_ACCESS if window else ACCESS, sensitive)
    case.emit(OP_READ, a=address, b=value & mask, c=mask, d=flags)


def reset_reads(case, sensitive=True):
    """Every register that a core reset clears, STATUS included."""
    for address in (COUNTS, DROPS, DETECT_COUNT, PULSE_CYCLES, STATUS):
        read_value(case, address, 0, sensitive=sensitive)
    for address in (TRACK_VALID, TRACK_VALID + 4, TRACK_CONF, TRACK_CONF + 4, NOISE_FLOOR):
        case.read(address, sensitive=sensitive)
    for address in RESET_VALUES:
        case.read(address, sensitive=sensitive)


def fresh_pair(case, scene, first_pulse, tracking, **settings):
    """A pair after a core reset: its first pulse must find no pulse to pair
    with, and the map is map 0 with tracks opened anew."""
    setup(case, scene, passes=1, tracking=tracking, load=False, **settings)
    case.timebase()
    first = case.pulse(scene.pulse(first_pulse), 200, 4)
    case.at(first.last_sample + 2600)
    case.read(COUNTS)
    case.read(STATUS, mask=BUSY | PENDING)
    case.pulse(scene.pulse(first_pulse + 1), first.last_sample + 3000, 4)
    case.settle()
    case.check_registers()
    case.check_track_memory()


def held_train(case, scene, pulses, first_pulse=0):
    """Pulses every PERIOD cycles with the track port held from the start."""
    case.tready(1)
    case.timebase()
    return [case.pulse(scene.pulse(first_pulse + k), 200 + k * PERIOD, 4, shared=True)
            for k in range(pulses)]


# Release 1.1: a core reset while a second pulse is held

def held_reset_case(release='1.1'):
    """Four maps wait behind the held port, the fifth pair's second pulse is
    held and the next pulse waits behind it as a first pulse. A core reset
    at its minimum length loses both, and the two reports on the port; the
    first access is placed on the first pclk edge after the reset and a
    sample on the third core_clk edge."""
    case = Case('held_reset', watchdog_us=1500, release=release)
    scene = backlog_scene(64)
    power_on(case)
    nf_init = int(2 * scene.noise_power)
    setup(case, scene, passes=1, tracking=BACKLOG_TRACKING[0], thresh=64, nf_init=nf_init)

    case.note(1)
    taken = len(case.model.reports)
    train = held_train(case, scene, 11)
    case.at(train[-1].last_sample + 300)
    model = case.model
    if model.pending_first is not train[-1] or model.unit.waiting(model.unit.now) < 4:
        raise SceneError('held_reset: no held second pulse with a first pulse behind it')
    read_value(case, STATUS, BUSY | PENDING | TRACK_BUSY | BACKLOG, STATUS_BITS)
    case.read(COUNTS)
    case.read(DROPS)

    # The reset loses the reports on the port and in the queue, which the
    # model had already listed.
    case.note(2)
    case.reset(CORE, timebase=True, setup_edge=EITHER_EDGE, sensitive=False)
    del model.reports[taken:]
    case.pulse([(0, 0)], 3, 1, count=1)
    read_value(case, STATUS, 0, flags=LENIENT | START_NOW, sensitive=False)
    reset_reads(case, sensitive=False)

    # port open for longer than the held pulse would take: no report comes
    # and nothing is processed
    case.note(3)
    case.tready(0)
    case.at(20_000)
    read_value(case, STATUS, 0)
    case.read(COUNTS)
    case.read(DROPS)
    case.read(TRACK_VALID)

    case.note(4)
    fresh_pair(case, scene, 20, track_cfg(2, 1, 1, 3), thresh=64, nf_init=nf_init)
    return case


# Release 1.1: PULSE_CYCLES past 65,535

def cycles_held_case(release='1.1'):
    """The fifth pair's second pulse is held for more than 65,535 cycles, so
    both PULSE_CYCLES fields saturate; a later pulse sets the last field
    back and the largest keeps 65,535."""
    case = Case('cycles_held', watchdog_us=2500, release=release)
    scene = backlog_scene(65)
    power_on(case)
    setup(case, scene, passes=1, tracking=BACKLOG_TRACKING[0], thresh=64,
          nf_init=int(2 * scene.noise_power))

    case.note(1)
    train = held_train(case, scene, 10)
    held = train[-1]
    case.at(held.last_sample + 66_000)
    read_value(case, STATUS, BACKLOG, BACKLOG)
    case.at(held.last_sample + 66_200)
    case.tready(0)
    case.settle()
    case.check_registers()
    read_value(case, PULSE_CYCLES, 0xFFFFFFFF)

    # a first pulse on a free bank takes about 2,100 cycles
    case.note(2)
    case.timebase()
    short = case.pulse(scene.pulse(10), 200, 4)
    case.at(short.last_sample + 2600)
    read_value(case, PULSE_CYCLES, 0xFFFF0800, 0xFFFFF800)
    case.pulse(scene.pulse(11), short.last_sample + 3000, 4)
    case.settle()
    case.check_registers()
    read_value(case, PULSE_CYCLES, 0xFFFF0800, 0xFFFFF800)
    return case


# Both releases: resets at their minimum length in traffic and in every
# cycle of a read

def reset_traffic_case(release='1.0'):
    case = Case('reset_traffic', watchdog_us=2500, release=release)
    scene = Scene(8, 30, 1, 74)
    scene.target(60.0, 2.0, 45)
    scene.target(150.0, 10.0, 45)
    scene.target(220.0, 5.0, 45)
    rng = np.random.default_rng(75)
    power_on(case)
    tracking = track_cfg(2, 1, 1, 3)
    setup(case, scene, passes=1, tracking=tracking)

    # Core reset at its minimum length with the port held: two reports wait,
    # map 1 waits for its sweep, and the second pulse of the next pair is
    # being received. The first access after it comes on the first pclk edge
    # that must carry it out.
    case.note(1)
    taken = len(case.model.reports)
    train = held_train(case, scene, 6)
    case.at(train[-1].start + 600)
    model = case.model
    if model.receiving is not train[-1] or len(model.reports) - taken != 2:
        raise SceneError(f'reset_traffic: the core reset finds {len(model.reports) - taken} '
                         f'reports waiting')
    case.reset(CORE, setup_edge=SERVED_EDGE, sensitive=False)
    del model.reports[taken:]
    case.write(THRESH, 300, flags=START_NOW, sensitive=False)
    case.read(THRESH, sensitive=False)
    case.tready(0)
    reset_reads(case, sensitive=False)
    case.abandon()
    read_value(case, STATUS, 0)
    case.read(COUNTS)
    fresh_pair(case, scene, 6, tracking)

    # presetn at its minimum length while a pair is processed and an access
    # is on the bus; the first access after it is carried out
    case.note(2)
    case.timebase()
    first = case.pulse(scene.pulse(8), 200, 4)
    case.pulse(scene.pulse(9), first.last_sample + 700, 4)
    case.at(first.last_sample + 300)
    case.arm(APB, 2, int(rng.integers(500, 19_500)), apb_ns=APB_RESET_MIN_PS // 1000)
    case.read(THRESH, flags=MAY_BE_CUT, sensitive=False)
    case.released(setup_edge=1)
    case.read(THRESH, flags=START_NOW, sensitive=False)
    case.read(CTRL, sensitive=False)
    case.settle()
    case.check_registers()
    case.check_track_memory()

    # both at their minimum length while a pair is processed
    case.note(3)
    case.timebase()
    first = case.pulse(scene.pulse(10), 200, 4)
    case.pulse(scene.pulse(11), first.last_sample + 700, 4)
    case.at(first.last_sample + 1200)
    case.arm(BOTH, 3, int(rng.integers(500, 19_500)))
    case.write(THRESH, 200, flags=LENIENT | MAY_BE_CUT, sensitive=False)
    case.core_reset_model()
    case.released(setup_edge=EITHER_EDGE)
    value = int(rng.integers(1, 1 << 16))
    case.write(PAIR_GAP, value, flags=LENIENT | START_NOW, sensitive=False)
    case.read_either(PAIR_GAP, value, 1600, flags=BY_LAST_WRITE)
    case.abandon()
    case.check_registers()
    fresh_pair(case, scene, 12, tracking)

    # Core reset, alone and with presetn, at its minimum length in every pclk
    # cycle of a register read, a coefficient-window read and a track-window
    # read. A read is either refused or gives the value from before the
    # reset. Only the first track-window read finds its track valid.
    case.note(4)
    case.write(CTRL, ctrl(0))
    track = next(n for n, t in enumerate(case.model.tracker.tracks) if t.valid)
    targets = [(TRACK_WINDOW | track << 5 | 3 << 3 | 1 << 2, None, CORE),
               (THRESH, lambda: int(rng.integers(32, 4096)), CORE),
               (THRESH, lambda: int(rng.integers(32, 4096)), BOTH),
               (COEF_WINDOW | 1 << 9 | 61 << 3 | 1 << 2, lambda: int(rng.integers(0, 1 << 32)),
                CORE)]
    for address, draw, which in targets:
        for edge in range(14 if address == THRESH else 16):
            for offset, setup_edge in itertools.product(two_offsets(rng), SETUP_EDGES):
                if which == BOTH and setup_edge == SERVED_EDGE:
                    continue
                if draw is not None:
                    case.write(address, draw())
                case.arm(which, edge, offset)
                case.read(address, flags=LENIENT | (MAY_BE_CUT if which & APB else 0))
                case.core_reset_model()
                first_access(case, rng, setup_edge)
                case.read(THRESH)

    # Core reset alone in every pclk cycle of a coefficient-window write, then
    # both resets in every cycle of a coefficient-window write and read and of
    # a track-window read. A write that meets a core reset may take effect
    # whether it ends with an error or not, so the word reads old or new.
    case.note(5)
    word = COEF_WINDOW | 1 << 9 | 63 << 3
    neighbour = COEF_WINDOW | 1 << 9 | 62 << 3 | 1 << 2
    case.write(neighbour, int(rng.integers(0, 1 << 32)))
    for edge in range(16):
        for offset, setup_edge in itertools.product(two_offsets(rng), SETUP_EDGES):
            reset_in_write(case, rng, word, CORE, edge, setup_edge, neighbour, offset)
    for edge in range(16):
        for offset in two_offsets(rng):
            reset_in_write(case, rng, word, BOTH, edge, EITHER_EDGE, neighbour, offset)
    for edge in range(16):
        for offset in two_offsets(rng):
            case.write(neighbour, int(rng.integers(0, 1 << 32)))
            case.arm(BOTH, edge, offset)
            case.read(neighbour, flags=LENIENT | MAY_BE_CUT)
            case.core_reset_model()
            first_access(case, rng, EITHER_EDGE)
            case.read(neighbour)
    other_track = TRACK_WINDOW | (track + 1) % 64 << 5 | 1 << 3
    for edge in range(16):
        address = TRACK_WINDOW | track << 5 | (edge % 4) << 3 | (edge & 1) << 2
        for offset in two_offsets(rng):
            case.arm(BOTH, edge, offset)
            case.read(address, flags=LENIENT | MAY_BE_CUT)
            case.core_reset_model()
            first_access(case, rng, EITHER_EDGE)
            case.read(other_track)
            case.read(THRESH)

    # presetn alone in every pclk cycle of a register read and a
    # coefficient-window read
    case.write(word, int(rng.integers(0, 1 << 32)))
    for address, other, edges in ((THRESH, NF_INIT, 14), (neighbour, word, 16)):
        for edge in range(edges):
            case.arm(APB, edge, int(rng.integers(500, 19_500)),
                     apb_ns=APB_RESET_MIN_PS // 1000)
            case.read(address, flags=MAY_BE_CUT)
            case.released(setup_edge=1)
            case.read(other, flags=START_NOW)
            case.read(address)

    # Core reset at its minimum length while a complete second pulse waits for
    # the bank, which the first pulse holds with both passes. A design that
    # kept the waiting pulse would process it while disabled, or find its half
    # taken when the next pair's second pulse arrives and drop that pulse.
    case.note(6)
    setup(case, scene, tracking=tracking, load=False)
    case.timebase()
    first = case.pulse(scene.pulse(16), 200, 4)
    second = case.pulse(scene.pulse(17), 1400, 4)
    case.at(3500)
    model = case.model
    if (case.bank_next is not second or second.fate != 'received'
            or model.halves[second.half] is not second or not hasattr(first, 'processing')
            or hasattr(second, 'processing')):
        raise SceneError('reset_traffic: the core reset finds no complete pulse waiting '
                         'for the bank')
    case.reset(CORE, setup_edge=SERVED_EDGE, sensitive=False)
    case.read(COUNTS, flags=START_NOW, sensitive=False)
    reset_reads(case, sensitive=False)
    case.abandon()
    case.wait(6000)
    read_value(case, STATUS, 0)
    case.read(COUNTS)
    case.read(DROPS)
    setup(case, scene, tracking=tracking, load=False)
    case.timebase()
    case.pulse(scene.pulse(18), 200, 4)
    case.pulse(scene.pulse(19), 1400, 4)
    case.pulse(scene.pulse(20), 5660, 4)
    case.pulse(scene.pulse(21), 9770, 4)
    case.settle()
    case.check_registers()
    case.check_track_memory()

    # core_rst_n held 2 us with presetn at its minimum length in the middle:
    # the first access after presetn still finds the core in reset and must
    # change nothing
    case.note(7)
    case.write(THRESH, int(rng.integers(32, 4096)))
    case.apb_reset_inside(2_000_000, 960_000, setup_edge=1, sensitive=False)
    case.read(THRESH, flags=EXPECT_ERROR | START_NOW, sensitive=False)
    case.write(THRESH, int(rng.integers(32, 4096)), flags=EXPECT_ERROR, sensitive=False)
    first_access(case, rng, SERVED_EDGE)
    case.read(THRESH)
    reset_reads(case)

    # still working after the last one
    case.note(8)
    fresh_pair(case, scene, 14, tracking)

    # Core reset at its minimum length in a train of single samples that each
    # begin a pulse, one drop every 4 cycles, in each of the 4 cycles against
    # the drop. The first train follows the pair above, so COUNTS and
    # PULSE_CYCLES are cleared too.
    case.note(9)
    read_value(case, PULSE_CYCLES, 0x08000800, 0xF800F800)
    for phase in range(4):
        if phase:
            setup(case, scene, passes=1, tracking=tracking, load=False)
        case.timebase()
        case.pulse([(5, -5)], 200, 4, count=100, every_start=True)
        case.at(400 + phase)
        case.reset(CORE, sensitive=False)
        for address in (DROPS, COUNTS, PULSE_CYCLES):
            read_value(case, address, 0, sensitive=False)
        case.abandon()
        read_value(case, STATUS, 0)
        case.read(DROPS)

    # The first sample that can begin a pulse after the CTRL write that sets
    # ENABLE: the core carries the write out in W or W + 1, so a start in
    # W + 2 begins a pulse. A start 4 cycles earlier, the shortest spacing,
    # is ignored.
    case.note(10)
    case.reset(CORE)
    setup(case, scene, passes=1, tracking=tracking, load=False, enable=False)
    case.timebase()
    write_cycle = 600
    case.at(write_cycle - 60)
    case.pulse([(5, -5)], write_cycle - 2, 4, count=1)
    first = case.pulse(scene.pulse(22), write_cycle + 2, 4)
    case.placed_write(CTRL, ctrl(1, passes=1), write_cycle)
    case.at(first.last_sample + 2600)
    case.read(STATUS, mask=BUSY | PENDING)
    case.read(COUNTS)
    case.pulse(scene.pulse(23), first.last_sample + 3000, 4)
    case.settle()
    if first.fate != 'received' or not case.model.reports:
        raise SceneError('reset_traffic: the pulse after the CTRL write gives no report')
    case.check_registers()
    case.check_track_memory()
    return case


def first_access(case, rng, setup_edge):
    """Waits for the armed reset to end and writes PAIR_GAP on the given pclk
    edge after the core's release, then reads it back."""
    case.released(setup_edge=setup_edge)
    value = int(rng.integers(1, 1 << 16))
    if setup_edge == SERVED_EDGE:
        case.write(PAIR_GAP, value, flags=START_NOW)
        case.read(PAIR_GAP)
    else:
        case.write(PAIR_GAP, value, flags=LENIENT | START_NOW)
        case.read_either(PAIR_GAP, value, 1600, flags=BY_LAST_WRITE)


def two_offsets(rng):
    """Two reset offsets in one pclk cycle, one in each half."""
    return int(rng.integers(500, 10_000)), int(rng.integers(10_000, 19_500))


def reset_in_write(case, rng, word, which, edge, setup_edge, neighbour, offset):
    """A reset offset ps after pclk edge edge of a coefficient-window write."""
    before, after = (int(v) for v in rng.integers(0, 1 << 32, 2))
    case.write(word, before)
    case.arm(which, edge, offset)
    case.write(word, after, flags=LENIENT | (MAY_BE_CUT if which & APB else 0))
    case.core_reset_model()
    first_access(case, rng, setup_edge)
    case.read(neighbour)
    case.read_either(word, before, after)
    case.model.coef[word >> 9 & 1][word >> 3 & 0x3F] = None


# COUNTS past its wrap, in the project's bench alone

COUNTS_PRELOAD = 65530


class PreloadCase(Case):
    """A case whose bench preloads both COUNTS counters; the value goes to
    preload.hex beside the case's other files."""

    def write_files(self, root, options=''):
        super().write_files(root, options)
        with open(os.path.join(root, self.name, 'preload.hex'), 'w') as f:
            f.write(HEADER_LINE)
            f.write(f'{COUNTS_PRELOAD << 16 | COUNTS_PRELOAD:08x}\n')


def counts_case(release='1.0'):
    """Both COUNTS fields past 65,535 from the preload: a pulse every 6,000
    cycles with no detection, and COUNTS read after each."""
    case = PreloadCase('counts', watchdog_us=1500, release=release)
    power_on(case)
    case.model.pulses_processed = case.model.maps = COUNTS_PRELOAD
    case.read(COUNTS)
    quiet = Scene(8, 30, 1, 77)
    setup(case, quiet, passes=1, thresh=4095)
    case.timebase()
    for k in range(14):
        pulse = case.pulse(quiet.pulse(k % 2), 200 + 6000 * k, 4, shared=True)
        case.at(pulse.last_sample + 4700)
        case.read(COUNTS)
    case.settle()
    case.check_registers()
    if case.model.reports or case.model.pulses_processed != COUNTS_PRELOAD + 14:
        raise SceneError('counts: the pulses must give no report and all be processed')
    return case


# Bad input of the checks of reset_traffic steps 5 to 7

def wrong_values(case):
    """reset_traffic with one wrong expectation for each kind of check that
    steps 5 to 7 add: the word after a core reset and after both resets meet
    its write (neither old nor new), the own data after both resets meet a
    coefficient-window read, the first access after both resets meet a
    track-window read, COUNTS and DROPS after the reset that meets a waiting
    pulse, the access after presetn inside the core reset (no error
    expected), THRESH after the core's release (the value of the refused
    write), DROPS after the reset that meets a drop, and the CTRL write
    before the first pulse placed four cycles late."""
    commands = list(case.commands)
    step, arms, after_reset, refused = 0, -1, False, None
    spoilt = set()

    def fields(command):
        return (int(command[:2], 16), int(command[2:8], 16),
                *(int(command[start:start + 8], 16) for start in (8, 16, 24)))

    def spoil(index, key, a=None, b=None, c=None, d=None):
        if key in spoilt:
            return
        spoilt.add(key)
        op, *old = fields(commands[index])
        new = [old[k] if value is None else value for k, value in enumerate((a, b, c, d))]
        commands[index] = f'{op:02x}{new[0]:06x}{new[1]:08x}{new[2]:08x}{new[3]:08x}'

    word = COEF_WINDOW | 1 << 9 | 63 << 3
    neighbour = COEF_WINDOW | 1 << 9 | 62 << 3 | 1 << 2
    for index, command in enumerate(commands):
        op, a, b, c, d = fields(command)
        if op == OP_NOTE:
            step = b
        elif step == 5 and op == OP_ARM:
            arms += 1
        elif step == 5 and op == OP_READ2 and a == word and arms in (0, 64):
            spoil(index, arms, b=b ^ 1, c=c ^ 1)
        elif step == 5 and op == OP_READ and a == neighbour and arms == 96 and not d:
            spoil(index, 'neighbour', b=b ^ 1)
        elif step == 5 and op == OP_READ2 and a == PAIR_GAP and arms == 128:
            spoil(index, 'first access', b=c, c=b)
        elif step == 6 and op == OP_RESET:
            after_reset = True
        elif step == 6 and op == OP_READ and a == COUNTS and after_reset:
            spoil(index, 'counts', b=1)
        elif step == 6 and op == OP_WAIT:
            after_reset = 'waited'
        elif step == 6 and op == OP_READ and a == DROPS and after_reset == 'waited':
            spoil(index, 'drops', b=1)
        elif step == 7 and op == OP_READ and a == THRESH and d & EXPECT_ERROR:
            spoil(index, 'inside', d=d & ~EXPECT_ERROR)
        elif step == 7 and op == OP_WRITE and a == THRESH and d & EXPECT_ERROR:
            refused = b
        elif step == 7 and op == OP_READ and a == THRESH and refused is not None:
            spoil(index, 'released', b=refused)
        elif step == 9 and op == OP_RESET:
            after_reset = 'drop'
        elif step == 9 and op == OP_READ and a == DROPS and after_reset == 'drop':
            spoil(index, 'drop met', b=1)
        elif step == 10 and op == OP_PLACE:
            spoil(index, 'enable', b=b + 4)
    if len(spoilt) != 10:
        raise SceneError(f'resets_fails: {len(spoilt)} of 10 expectations spoilt')
    return commands


if __name__ == '__main__':
    import sys

    from timeline import OP_END, write_case
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
    case = reset_traffic_case()
    case.emit(OP_END)
    write_case(folder, 'resets_fails', case.watchdog_us, wrong_values(case), case.samples,
               case.model.reports)
    for name in ('commands', 'samples', 'reports'):
        path = os.path.join(folder, 'resets_fails', f'{name}.hex')
        text = open(path).read()
        with open(path, 'w') as f:
            f.write(HEADER_LINE.replace('model/gen_cases.py from the reference model',
                                        'model/scenes_resets.py, the reset_traffic scene with '
                                        'wrong expected values'))
            f.write(text[len(HEADER_LINE):])
    sys.exit(0)
