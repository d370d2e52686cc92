"""Bit-exact reference model of the meteor-head echo detector, at the level of
pulses, maps and register accesses."""

import os
from collections import deque

import numpy as np

# The release has seven lanes; MHD_LANES selects another count (6 to 8) for a
# trial build. Bin b = 8p + k for lane k of pass p, so with seven lanes bins
# 7 and 15 do not exist; arrays and phasors still run over all sixteen.
LANES = int(os.environ.get('MHD_LANES', 7))
BINS = 16
LANE_BITS = (1 << LANES) - 1
GATES = 256
PULSE_SAMPLES = 288
TRACKS = 64

# Lanes 0 to 3 drain through one chain and lanes 4 up through the other, and
# the spine takes the two heads in turn.
DRAIN_ORDER = tuple(lane for pair in zip((3, 2, 1, 0), range(LANES - 1, 3, -1)) for lane in pair) \
    + tuple(range(3 - (LANES - 4), -1, -1))

# register addresses
CTRL = 0x000
CODE = 0x004
THRESH = 0x008
NF_INIT = 0x00C
TRACK_CFG = 0x010
PAIR_GAP = 0x014
STATUS = 0x020
COUNTS = 0x024
DROPS = 0x028
NOISE_FLOOR = 0x02C
DETECT_COUNT = 0x030
PULSE_CYCLES = 0x034
TRACK_VALID = 0x038
TRACK_CONF = 0x040
PHASOR = 0x080
COEF_WINDOW = 0x400
TRACK_WINDOW = 0x800

REPORT_CONFIRM = 1
REPORT_HIT = 2
REPORT_CLOSE = 3

RESET_VALUES = {
    CTRL: 0x00030000 | LANE_BITS << 8,
    CODE: 0x00000020,
    THRESH: 160,
    NF_INIT: 1024,
    TRACK_CFG: 0x00033102,
    PAIR_GAP: 1600,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(values):
    return np.clip(values, -32768, 32767)


def clamp(value, low, high):
    return max(low, min(high, value))


# Signal path

def lane_coefficients(coef, pass_index, code_len):
    """Coefficients as two (LANES, code_len) arrays, I and Q, for one pass."""
    wi = np.zeros((LANES, code_len), dtype=np.int64)
    wq = np.zeros((LANES, code_len), dtype=np.int64)
    for chip in range(code_len):
        address = 32 * pass_index + chip
        for lane in range(LANES):
            memory, slot = (0, lane) if lane < 4 else (1, 7 - lane)
            halves = coef[memory][address]
            assert halves and None not in halves, 'coefficient word read before it was written'
            word = halves[0] | halves[1] << 32
            wi[lane, chip] = signed(word >> (16 * slot), 6)
            wq[lane, chip] = signed(word >> (16 * slot + 8), 6)
    return wi, wq


def correlate(xi, xq, coef, code_len, pass_index):
    """Full-precision sums acc[lane][gate], I and Q."""
    index = np.arange(GATES)[:, None] + np.arange(code_len)[None, :]
    window_i = xi[index]
    window_q = xq[index]
    wi, wq = lane_coefficients(coef, pass_index, code_len)
    acc_i = window_i @ wi.T - window_q @ wq.T
    acc_q = window_i @ wq.T + window_q @ wi.T
    assert np.all(np.abs(acc_i) < (1 << 23)) and np.all(np.abs(acc_q) < (1 << 23))
    return acc_i.T, acc_q.T


SATURATED = {'scale': 0, 'rotate': 0, 'integrate': 0}


def saturate(values, stage):
    clipped = sat16(values)
    SATURATED[stage] += int(np.count_nonzero(clipped != values))
    return clipped


def scale(acc, shift):
    half = (1 << (shift - 1)) if shift else 0
    return saturate((acc + half) >> shift, 'scale')


def rotate(xi, xq, pi, pq):
    ri = xi * pi - xq * pq
    rq = xi * pq + xq * pi
    return saturate((ri + 256) >> 9, 'rotate'), saturate((rq + 256) >> 9, 'rotate')


def enabled_bins(lane_mask, pass_mask):
    return [8 * p + k for p in range(2) if pass_mask >> p & 1
            for k in range(LANES) if lane_mask >> k & 1]


def bin_exists(b):
    return b % 8 < LANES


def cell_order(lane_mask, pass_mask):
    """Cells (bin, gate) in the order the detector sees them."""
    order = []
    for p in range(2):
        if not pass_mask >> p & 1:
            continue
        for gate in range(GATES):
            for lane in DRAIN_ORDER:
                if lane_mask >> lane & 1:
                    order.append((8 * p + lane, gate))
    return order


def pulse_sums(samples, coef, code_len, shift, lane_mask, pass_mask):
    """Scaled sums of one pulse: (I, Q) arrays of shape (BINS, GATES); cells
    that the masks leave out are zero and must not be used."""
    xi = np.array([s[0] for s in samples], dtype=np.int64)
    xq = np.array([s[1] for s in samples], dtype=np.int64)
    out_i = np.zeros((BINS, GATES), dtype=np.int64)
    out_q = np.zeros((BINS, GATES), dtype=np.int64)
    for p in range(2):
        if not pass_mask >> p & 1:
            continue
        acc_i, acc_q = correlate(xi, xq, coef, code_len, p)
        for lane in range(LANES):
            if lane_mask >> lane & 1:
                out_i[8 * p + lane] = scale(acc_i[lane], shift)
                out_q[8 * p + lane] = scale(acc_q[lane], shift)
    return out_i, out_q


# Track unit

class Track:
    def __init__(self):
        self.valid = False
        self.confirmed = False
        self.hit = None           # (gate, bin, power, map) of this map
        self.hits = 0
        self.misses = 0
        self.pos = 0
        self.rate = 0
        self.bin = 0
        self.last_hit_map = 0
        self.first = None         # (gate, bin, power, map)
        self.last = None          # (gate, bin, power, map)


class Tracker:
    def __init__(self):
        self.tracks = [Track() for _ in range(TRACKS)]
        self.dropped = 0
        self.kind = None

    def associate(self, det, gate_win, bin_win):
        """Joins or opens a track; returns the cycles that the decision holds
        the unit (b of the take and decide recurrence)."""
        gate, bin_, power, map_no = det
        for track in self.tracks:
            if not track.valid:
                continue
            if abs(gate - (track.pos + track.rate)) <= gate_win and abs(bin_ - track.bin) <= bin_win:
                if track.hit is None:
                    track.hit = det
                    self.kind = 'first'
                    return 2
                if power > track.hit[2]:
                    track.hit = det
                self.kind = 'repeat'
                return 4
        for track in self.tracks:
            if not track.valid:
                track.valid = True
                track.confirmed = False
                track.pos = gate
                track.rate = 0
                track.bin = bin_
                track.hits = 0
                track.misses = 0
                track.hit = det
                track.first = det
                self.kind = 'open'
                return 4
        self.dropped += 1
        self.kind = 'full'
        return 2

    def sweep_track(self, number, map_no, confirm_hits, drop_misses):
        """Updates one valid track at the end of a map; returns its report or None."""
        track = self.tracks[number]
        report = None
        if track.hit is not None:
            gate, bin_, power, hit_map = track.hit
            track.rate = clamp(gate - track.pos, -128, 127) if track.hits > 0 else 0
            track.pos = gate
            track.bin = bin_
            track.hits = min(track.hits + 1, 255)
            track.misses = 0
            track.last = track.hit
            track.last_hit_map = hit_map
            if track.confirmed:
                report = report_word(number, REPORT_HIT, map_no, gate, bin_, power)
            elif track.hits >= confirm_hits:
                track.confirmed = True
                report = report_word(number, REPORT_CONFIRM, map_no, gate, bin_, power)
        else:
            track.pos = clamp(track.pos + track.rate, -512, 511)
            track.misses = min(track.misses + 1, 255)
            if track.misses >= drop_misses:
                if track.confirmed:
                    gate, bin_, power, _ = track.last
                    report = report_word(number, REPORT_CLOSE, map_no, gate, bin_, power)
                track.valid = False
                track.confirmed = False
        track.hit = None
        return report

    def memory_words(self, number):
        """The four 64-bit words of a valid track after its last sweep."""
        track = self.tracks[number]
        assert track.valid and track.hit is None
        word0 = track.hits | track.misses << 8 | (track.last_hit_map & 0xFFF) << 16
        word1 = (track.pos & 0x3FF) | track.bin << 16 | (track.rate & 0xFF) << 24
        words = [word0, word1]
        for gate, bin_, power, map_no in (track.first, track.last):
            words.append(gate | bin_ << 8 | (map_no & 0xFFF) << 16 | power << 32)
        return words

    def window_values(self, address):
        """(value, mask) pairs that a track-window read may give while the unit
        works. Before a track's first sweep the map of its last hit is not yet
        written, and word 3 may hold the hit of the current map or the last
        swept one, because the specification names only the last hit map."""
        track = self.tracks[address >> 5 & 0x3F]
        word, high = address >> 3 & 3, address >> 2 & 1
        if not track.valid:
            return {(0, 0)}
        full = (1 << 64) - 1
        if word == 0:
            pairs = {(track.hits | track.misses << 8 | (track.last_hit_map & 0xFFF) << 16,
                      full if track.hits else 0xF000FFFF)}
        elif word == 1:
            pairs = {((track.pos & 0x3FF) | track.bin << 16 | (track.rate & 0xFF) << 24, full)}
        else:
            hits = [track.first] if word == 2 else [h for h in (track.hit, track.last) if h]
            if word == 3 and not track.hits:
                hits = []
            pairs = {(gate | bin_ << 8 | (map_no & 0xFFF) << 16 | power << 32, full)
                     for gate, bin_, power, map_no in hits} or {(0, 0)}
        return {(value >> 32 * high & 0xFFFFFFFF, mask >> 32 * high & 0xFFFFFFFF)
                for value, mask in pairs}

    def flags(self):
        valid = sum(1 << n for n, t in enumerate(self.tracks) if t.valid)
        confirmed = sum(1 << n for n, t in enumerate(self.tracks) if t.confirmed)
        return valid, confirmed


def report_word(track, kind, map_no, gate, bin_, power):
    return (track << 58 | kind << 56 | (map_no & 0xFFF) << 44 | (gate & 0xFF) << 36
            | (bin_ & 0xF) << 32 | (power & 0xFFFFFFFF))


def decode_report(word):
    return dict(track=word >> 58, kind=word >> 56 & 3, map=word >> 44 & 0xFFF,
                gate=word >> 36 & 0xFF, bin=word >> 32 & 0xF, power=word & 0xFFFFFFFF)


# Track unit timing

FIFO_DEPTH = 16
DETECT_LATENCY = 20
MAP_END_DELAY = 27
SWEEP_VALID = 7


class MapWork:
    """One map as the track unit sees it."""

    def __init__(self, number, start, end, parameters):
        self.number = number
        self.start = start
        self.end = end
        self.parameters = parameters
        self.begun = None
        self.swept = None
        self.stored = 0
        self.lost = 0
        self.untaken = 0


class TrackUnit:
    """Detection FIFO, take and decide recurrence, sweeps and the report
    queue, cycle by cycle. ready(cycle) gives t_ready in that cycle."""

    def __init__(self, tracker, ready, reports):
        self.tracker = tracker
        self.ready = ready
        self.now = 0
        self.arrivals = deque()
        self.maps = deque()
        self.history = deque(maxlen=8)
        self.fifo = deque()
        self.hand = None
        self.last_decision = -10 ** 9
        self.last_hold = 2
        self.sweep = None
        self.sweep_end = -10 ** 9
        self.queue = None
        self.port = None
        self.fifo_drops = 0
        self.reports = reports
        self.requests = deque()
        self.admitted = []
        self.rises = []
        self.log = []

    # maps

    def add_map(self, number, start, code_len, pass_mask, detections, parameters):
        passes = [p for p in range(2) if pass_mask >> p & 1]
        end = start + GATES * len(passes) * code_len + MAP_END_DELAY
        work = MapWork(number, start, end, parameters)
        for det in detections:
            gate, bin_ = det[0], det[1]
            q = passes.index(bin_ // 8)
            k = DRAIN_ORDER.index(bin_ % 8)
            leaves = start + (GATES * q + gate + 1) * code_len + DETECT_LATENCY + k
            assert not self.arrivals or leaves > self.arrivals[-1][0]
            assert leaves >= self.now
            self.arrivals.append((leaves, work, det))
        self.maps.append(work)
        return work

    def dropped(self):
        return self.fifo_drops + self.tracker.dropped

    def waiting(self, cycle):
        """Maps that have ended before this cycle and whose sweep ends in it or later."""
        count = 0
        for work in list(self.history) + list(self.maps):
            if work.end < cycle and (work.swept is None or work.swept >= cycle):
                count += 1
        return count

    def working(self, cycle):
        """STATUS.TRACK_BUSY's condition in this cycle, from the state at its start."""
        settle = 2 if self.last_hold == 2 else 5
        return bool(self.fifo or self.hand or cycle < self.last_decision + settle or self.queue
                    or self.port or self.waiting(cycle))

    def occupied(self, cycle):
        """The memory is held by a decision with b = 4 or a valid track's step."""
        if self.last_hold == 4 and self.last_decision < cycle <= self.last_decision + 3:
            return True
        return (self.sweep is not None and self.sweep[2] is not None
                and self.sweep[2] - 6 < cycle <= self.sweep[2])

    def busy(self):
        return bool(self.arrivals or self.maps or self.fifo or self.hand or self.sweep
                    or self.queue or self.port)

    # cycles

    def run(self, until):
        while self.now < until:
            cycle = self.now
            if not (self.fifo or self.hand or self.sweep or self.queue or self.port):
                skip = until
                if self.arrivals:
                    skip = min(skip, self.arrivals[0][0])
                if self.maps:
                    skip = min(skip, max(self.maps[0].end + 1, cycle))
                if self.requests:
                    skip = min(skip, max(self.requests[0][0], cycle))
                if skip > cycle:
                    self.now = skip
                    continue
            self.step(cycle)
            self.now = cycle + 1

    def finish(self, limit=10 ** 7):
        stop = self.now + limit
        while self.busy():
            if self.now >= stop:
                raise RuntimeError('track unit never drains')
            self.run(self.now + 1)

    def step(self, cycle):
        # detections leaving the detector
        while self.arrivals and self.arrivals[0][0] == cycle:
            _, work, det = self.arrivals.popleft()
            if len(self.fifo) < FIFO_DEPTH:
                self.fifo.append((cycle, work, det))
                self.log.append((cycle, 'store'))
                work.stored += 1
                work.untaken += 1
            else:
                self.fifo_drops += 1
                self.log.append((cycle, 'lost'))
                work.lost += 1

        # A track-window read is let in outside the steps, ahead of a decision
        # or a track that is due in the same cycle, which then comes a cycle
        # later.
        reading = False
        if self.requests and self.requests[0][0] <= cycle and not self.occupied(cycle):
            arrival, address = self.requests.popleft()
            self.admitted.append((arrival, cycle, self.tracker.window_values(address)))
            reading = True
        if reading and self.hand is not None and self.hand[0] == cycle:
            self.hand = (cycle + 1,) + self.hand[1:]

        # decision
        if self.hand is not None and self.hand[0] == cycle:
            _, work, det = self.hand
            gate_win, bin_win = work.parameters[:2]
            self.last_hold = self.tracker.associate(det, gate_win, bin_win)
            self.last_decision = cycle
            self.log.append((cycle, self.tracker.kind))
            self.hand = None

        # Sweep start. The sweep begins in the cycle after the one in which
        # the unit has finished its last decision (d + 1, or d + 4 after
        # b = 4) or an earlier sweep. The timing rules leave that cycle open,
        # and release 1.0 takes it so.
        current = self.maps[0] if self.maps else None
        settled = cycle >= self.last_decision + (2 if self.last_hold == 2 else 5)
        if (self.sweep is None and self.hand is None and current is not None and not reading
                and cycle > current.end and current.untaken == 0 and settled
                and cycle > self.sweep_end + 1):
            if current.begun is None:
                current.begun = cycle
            self.sweep = [current, 0, None]

        # take
        if self.sweep is None and self.hand is None and self.fifo and cycle > self.sweep_end:
            stored, work, det = self.fifo[0]
            if stored < cycle and work is current:
                self.fifo.popleft()
                work.untaken -= 1
                if work.begun is None:
                    work.begun = cycle
                decide = max(cycle + 2, self.last_decision + self.last_hold)
                self.hand = (decide, work, det)

        # sweep
        queued = None
        if self.sweep is not None:
            work, number, track_end = self.sweep
            if track_end is None and reading:
                pass
            elif track_end is None:
                if not self.tracker.tracks[number].valid:
                    self.log.append((cycle, 'skip'))
                    self.next_track(cycle)
                elif self.queue is None:
                    self.log.append((cycle, 'step'))
                    self.sweep[2] = cycle + SWEEP_VALID - 1
            if self.sweep is not None and self.sweep[2] == cycle:
                confirm_hits, drop_misses = work.parameters[2:]
                queued = self.tracker.sweep_track(number, work.number & 0xFFF, confirm_hits,
                                                  drop_misses)
                self.next_track(cycle)

        # report queue and port
        ready = self.ready(cycle)
        moving = self.queue is not None and (self.port is None or ready)
        if moving and self.port is None:
            self.rises.append((cycle + 1, self.queue))
        if self.port is not None and ready:
            self.port = None
        if moving:
            self.port = self.queue
            self.queue = None
        if queued is not None:
            self.queue = queued
            self.reports.append(queued)

    def next_track(self, cycle):
        work, number, _ = self.sweep
        if number == TRACKS - 1:
            work.swept = cycle
            self.sweep_end = cycle
            self.sweep = None
            self.history.append(self.maps.popleft())
        else:
            self.sweep[1] = number + 1
            self.sweep[2] = None


# Whole block

class Pulse:
    def __init__(self, samples, start):
        self.samples = samples
        self.start = start
        self.role = None
        self.first = None
        self.shadow = None
        self.sums = None
        self.half = None
        self.fate = None


class Shadow:
    def __init__(self, regs):
        self.lane_mask = regs.lane_mask
        self.pass_mask = regs.pass_mask
        self.thresh_scale = regs.thresh_scale
        self.gate_win = regs.gate_win
        self.bin_win = regs.bin_win
        self.confirm_hits = regs.confirm_hits
        self.drop_misses = regs.drop_misses


class Registers:
    def __init__(self):
        self.enable = 0
        self.lane_mask = LANE_BITS
        self.pass_mask = 3
        self.code_len = 32
        self.shift = 0
        self.thresh_scale = 160
        self.nf_init = 1024
        self.gate_win = 2
        self.bin_win = 1
        self.confirm_hits = 3
        self.drop_misses = 3
        self.pair_gap = 1600
        self.phasor = [(511, 0)] * BINS
        self.overflow = 0


class Mhd:
    """State that a core reset clears, plus the memories, which survive it."""

    def __init__(self):
        self.coef = [[None] * 64, [None] * 64]
        self.ready = lambda cycle: True
        self.backlog_rule = True
        self.reports = []
        self.map_log = []
        self.core_reset()

    def core_reset(self):
        self.regs = Registers()
        self.pulses_processed = 0
        self.maps = 0
        self.dropped_pulses = 0
        self.detect_count = 0
        self.noise_floor = 1024
        self.floor_restart = True
        self.previous_masks = None
        self.pending_first = None
        self.tracker = Tracker()
        self.unit = TrackUnit(self.tracker, self.ready, self.reports)
        self.busy = False
        self.outstanding = 0
        self.receiving = None
        self.halves = [None, None]
        self.next_half = 0

    # registers

    def disabled(self):
        return self.regs.enable == 0 and not self.busy

    def write(self, address, data):
        """APB write; returns True when the access ends with an error."""
        r = self.regs
        address &= 0xFFC
        if address == CTRL:
            lanes, passes = data >> 8 & LANE_BITS, data >> 16 & 3
            if lanes == 0 or passes == 0:
                return True
            if r.enable and not data & 1:
                self.pending_first = None
                self.receiving = None
            if not r.enable and data & 1:
                self.floor_restart = True
            r.enable, r.lane_mask, r.pass_mask = data & 1, lanes, passes
        elif address == CODE:
            code_len, shift = data & 0x3F, data >> 8 & 0xF
            if not self.disabled() or not 8 <= code_len <= 32 or shift > 8:
                return True
            r.code_len, r.shift = code_len, shift
        elif address == THRESH:
            if data & 0xFFF < 32:
                return True
            r.thresh_scale = data & 0xFFF
        elif address == NF_INIT:
            if data == 0:
                return True
            r.nf_init = data
        elif address == TRACK_CFG:
            confirm, drop = data >> 12 & 0xF, data >> 16 & 0xF
            if confirm == 0 or drop == 0:
                return True
            r.gate_win, r.bin_win = data & 0xFF, data >> 8 & 0xF
            r.confirm_hits, r.drop_misses = confirm, drop
        elif address == PAIR_GAP:
            if data & 0xFFFF == 0:
                return True
            r.pair_gap = data & 0xFFFF
        elif address == STATUS:
            if data & 2:
                r.overflow = 0
        elif PHASOR <= address < PHASOR + 4 * BINS:
            if not self.disabled():
                return True
            r.phasor[(address - PHASOR) >> 2] = (signed(data, 10), signed(data >> 16, 10))
        elif COEF_WINDOW <= address < TRACK_WINDOW:
            if not self.disabled():
                return True
            memory, word, half = address >> 9 & 1, address >> 3 & 0x3F, address >> 2 & 1
            halves = self.coef[memory][word] or [None, None]
            halves[half] = data & 0xFFFFFFFF
            self.coef[memory][word] = halves
        else:
            return True
        return False

    def read(self, address):
        """APB read: (value, error, checked bit mask)."""
        r = self.regs
        address &= 0xFFC
        full = 0xFFFFFFFF
        if address == CTRL:
            return r.enable | r.lane_mask << 8 | r.pass_mask << 16, False, full
        if address == CODE:
            return r.code_len | r.shift << 8, False, full
        if address == THRESH:
            return r.thresh_scale, False, full
        if address == NF_INIT:
            return r.nf_init, False, full
        if address == TRACK_CFG:
            return (r.gate_win | r.bin_win << 8 | r.confirm_hits << 12
                    | r.drop_misses << 16), False, full
        if address == PAIR_GAP:
            return r.pair_gap, False, full
        if address == STATUS:
            pending = self.pending_first is not None
            backlog = self.backlog_rule and self.unit.waiting(self.unit.now) >= 4
            return int(self.busy) | r.overflow << 1 | pending << 2 | backlog << 4, False, full
        if address == COUNTS:
            return (self.pulses_processed & 0xFFFF) | (self.maps & 0xFFFF) << 16, False, full
        if address == DROPS:
            detections = self.unit.dropped() & 0xFFFF
            return (self.dropped_pulses & 0xFFFF) | detections << 16, False, full
        if address == NOISE_FLOOR:
            return r.nf_init if self.floor_restart else self.noise_floor, False, full
        if address == DETECT_COUNT:
            return self.detect_count & 0xFFFF, False, full
        if address == PULSE_CYCLES:
            return 0, False, 0
        if address in (TRACK_VALID, TRACK_VALID + 4, TRACK_CONF, TRACK_CONF + 4):
            valid, confirmed = self.tracker.flags()
            value = valid if address < TRACK_CONF else confirmed
            return value >> (32 if address & 4 else 0) & full, False, full
        if PHASOR <= address < PHASOR + 4 * BINS:
            pi, pq = r.phasor[(address - PHASOR) >> 2]
            return (pi & 0x3FF) | (pq & 0x3FF) << 16, False, full
        if COEF_WINDOW <= address < TRACK_WINDOW:
            if not self.disabled():
                return 0, True, full
            halves = self.coef[address >> 9 & 1][address >> 3 & 0x3F]
            value = halves[address >> 2 & 1] if halves else None
            if value is None:
                return 0, False, 0
            return value, False, full
        if address >= TRACK_WINDOW:
            number = address >> 5 & 0x3F
            track = self.tracker.tracks[number]
            if not track.valid:
                return 0, False, 0
            word = self.tracker.memory_words(number)[address >> 3 & 3]
            return word >> (32 * (address >> 2 & 1)) & full, False, full
        return 0, True, full

    # pulses

    def pulse_dropped(self):
        self.dropped_pulses += 1
        self.pending_first = None

    def pulse_complete(self, pulse):
        """Decides the pulse's role in its pair when its last sample arrives."""
        pending = self.pending_first
        if pending is not None and pulse.start - pending.start <= 16 * self.regs.pair_gap:
            pulse.role = 'second'
            pulse.first = pending
            self.pending_first = None
        else:
            pulse.role = 'first'
            self.pending_first = pulse

    def processing_start(self, pulse):
        if pulse.role == 'first':
            r = self.regs
            pulse.shadow = Shadow(r)
            pulse.sums = pulse_sums(pulse.samples, self.coef, r.code_len, r.shift,
                                    pulse.shadow.lane_mask, pulse.shadow.pass_mask)
        else:
            pulse.shadow = pulse.first.shadow

    def processing_end(self, pulse):
        """Runs a first pulse through the signal path, or commits the map of a
        second pulse; returns the map's record for a second pulse."""
        self.pulses_processed += 1
        if pulse.role == 'first':
            return None
        return self.commit_map(pulse.record)

    def prepare_map(self, pulse):
        """Integrates a second pulse and finds its detections when it starts
        processing, so that the track unit can be timed; the map's counts
        and noise floor take effect when it ends (commit_map)."""
        r = self.regs
        shadow = pulse.shadow
        sums = pulse_sums(pulse.samples, self.coef, r.code_len, r.shift,
                          shadow.lane_mask, shadow.pass_mask)
        stored_i, stored_q = pulse.first.sums
        total_i = np.zeros((BINS, GATES), dtype=np.int64)
        total_q = np.zeros((BINS, GATES), dtype=np.int64)
        for b in range(BINS):
            pi, pq = r.phasor[b]
            rot_i, rot_q = rotate(sums[0][b], sums[1][b], pi, pq)
            total_i[b] = saturate(stored_i[b] + rot_i, 'integrate')
            total_q[b] = saturate(stored_q[b] + rot_q, 'integrate')
        masks = (shadow.lane_mask, shadow.pass_mask)
        restart = self.floor_restart or masks != self.previous_masks
        floor = r.nf_init if restart else self.noise_floor
        threshold = floor * shadow.thresh_scale >> 4
        power = total_i * total_i + total_q * total_q
        map_no = self.maps & 0xFFF
        detections = []
        clipped_sum = 0
        cells = cell_order(*masks)
        for position, (b, g) in enumerate(cells):
            p = int(power[b, g])
            clipped_sum += min(p, threshold)
            if p > threshold:
                detections.append(((g, b, p, map_no), position))
        count = len(cells)
        record = dict(map=map_no, floor=floor, threshold=threshold, restart=restart,
                      detections=detections, masks=masks, nf_init=r.nf_init,
                      next_floor=max(-(-clipped_sum // count), r.nf_init),
                      cells=count, clipped_sum=clipped_sum, power=power,
                      unclipped_floor=-(-int(sum(int(power[b, g]) for b, g in cells)) // count))
        return record

    def commit_map(self, record):
        masks = record['masks']
        restart = self.floor_restart or masks != self.previous_masks
        if (restart != record['restart'] or self.regs.nf_init != record['nf_init']
                or self.maps & 0xFFF != record['map']):
            raise ValueError(f'map {record["map"]}: the floor state changed while it was processed')
        self.floor_restart = False
        self.previous_masks = masks
        self.noise_floor = record['next_floor']
        self.detect_count = len(record['detections'])
        self.maps += 1
        self.map_log.append(record)
        return record
