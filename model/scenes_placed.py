"""Scenes with a register write that the bench places against a core cycle;
model/gen_cases.py registers them."""

import copy
import os

from gen_cases import Scene, power_on, setup, track_cfg
from mhd_model import DETECT_COUNT, NOISE_FLOOR, THRESH, TRACK_VALID
from timeline import CORE, OP_PLACE, START_DELAY, Case, SceneError


# A write in the cycles around the shadow copy

# (cycle of the write against the copy, whether it takes effect in this pair)
COPY_PLACES = ((-2, True), (0, False), (-1, None))


def shadow_copy_case(release='1.0'):
    """THRESH_SCALE written so that the core carries the write out in W or
    W + 1, against the first pulse's copy in cycle S: W = S - 2 gives the
    pair the new value, W = S the old one and W = S - 1 either. Each pair
    follows a core reset, so its map starts from NF_INIT, and CONFIRM_HITS 15
    keeps every report out of it."""
    case = Case('shadow_copy', watchdog_us=300, release=release)
    scene = Scene(8, 30, 1, 88)
    for b, gate, ratio in ((0, 40, 14), (2, 90, 16), (4, 140, 18), (9, 190, 60),
                           (12, 230, 13)):
        scene.target(gate, b, ratio)
    tracking = track_cfg(2, 1, 15, 3)
    old_scale, new_scale = 160, 400
    power_on(case)
    setup(case, scene, passes=1, tracking=tracking, thresh=old_scale)
    for pair, (offset, takes_effect) in enumerate(COPY_PLACES):
        case.note(pair + 1)
        if pair:
            case.reset(CORE)
            setup(case, scene, passes=1, tracking=tracking, thresh=old_scale, load=False)
        case.timebase()
        first = case.pulse(scene.pulse(2 * pair), 200, 4)
        copy_cycle = first.last_sample + START_DELAY
        case.at(copy_cycle - 60)
        branches = [case]
        if takes_effect is None:
            branches.append(copy.deepcopy(case))
        for late, branch in enumerate(branches):
            branch.placed_write(THRESH, new_scale, copy_cycle + offset, late=bool(late),
                                either=takes_effect is None)
            branch.pulse(scene.pulse(2 * pair + 1), copy_cycle + 2400, 4)
            branch.settle()
        if first.processing[0] != copy_cycle:
            raise SceneError(f'shadow_copy: the copy is at {first.processing[0]}, not {copy_cycle}')
        scales = [branch.model.map_log[-1]['threshold'] for branch in branches]
        nf_init = case.model.regs.nf_init
        expected = [nf_init * (new_scale if takes_effect in (True, None) and not late
                               else old_scale) >> 4 for late in range(len(branches))]
        if scales != expected:
            raise SceneError(f'shadow_copy: pair {pair} used the wrong THRESH_SCALE')
        if takes_effect is not None:
            case.check_registers()
            continue
        for address in (DETECT_COUNT, NOISE_FLOOR, TRACK_VALID, TRACK_VALID + 4):
            values = [branch.model.read(address)[0] for branch in branches]
            case.read_either(address, *values)
        counts = [branch.model.detect_count for branch in branches]
        if counts[0] == counts[1]:
            raise SceneError(f'shadow_copy: {counts[0]} detections with either THRESH_SCALE')
        case.read(THRESH)
    return case


def shifted_places(case):
    """shadow_copy with the write of the first pair placed two cycles later and
    that of the second two cycles earlier, against the true expectations, so
    that the first map uses the old THRESH_SCALE and the second the new."""
    commands = list(case.commands)
    places = [index for index, command in enumerate(commands)
              if int(command[:2], 16) == OP_PLACE]
    for index, shift in zip(places, (2, -2)):
        command = commands[index]
        commands[index] = f'{command[:8]}{int(command[8:16], 16) + shift:08x}{command[16:]}'
    return commands


if __name__ == '__main__':
    import sys

    from timeline import HEADER_LINE, OP_END, write_case
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
    case = shadow_copy_case()
    case.emit(OP_END)
    write_case(folder, 'shadow_fails', case.watchdog_us, shifted_places(case), case.samples,
               case.model.reports)
    for part in ('commands', 'samples', 'reports'):
        path = os.path.join(folder, 'shadow_fails', f'{part}.hex')
        text = open(path).read()
        with open(path, 'w') as f:
            f.write(HEADER_LINE.replace('model/gen_cases.py from the reference model',
                                        'model/scenes_placed.py, the shadow_copy scene with '
                                        'its first two writes placed two cycles off'))
            f.write(text[len(HEADER_LINE):])
    sys.exit(0)
