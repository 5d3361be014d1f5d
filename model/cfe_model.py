# ---------------------------------------------------------------------------
# cfe_model.py
# Bit-exact reference model of Selenga-CFE
# ---------------------------------------------------------------------------

import random
from collections import namedtuple
from dataclasses import dataclass, fields

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

LAG_HIGH         = (1 << 19) - 1
LAG_LOW          = -(1 << 19)
R0_RAIL          = (1 << 20) - 1
SLOTS            = 16
STATE_WORDS      = 1024
NEIGHBOR_WORDS   = 512
ACTIVATION_GUARD = 64
MARKER_COUNT_MAX = 65535
NEIGHBOR_WRITE   = 4

# wrap counts (k1, k2) of candidate j, shared by every ratio
WRAP_COUNTS = (
    (0, 0), (0, 1), (0, -1), (1, 1), (-1, -1), (1, 2), (-1, -2), (2, 2),
    (-2, -2), (2, 3), (-2, -3), (3, 3), (-3, -3), (3, 4), (-3, -4),
)

# code: (m, n, candidates, velocity scale c)
RATIOS = (
    (2, 3, 5, 26214),
    (3, 4, 7, 18725),
    (4, 5, 9, 14564),
    (5, 7, 11, 10923),
    (7, 9, 15, 8192),
)

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

# ---------------------------------------------------------------------------
# Arithmetic steps
# ---------------------------------------------------------------------------


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def clip(value, low, high):
    return max(low, min(high, value))


def rne8(value):
    quotient, remainder = divmod(value, 256)
    if remainder > 128 or (remainder == 128 and quotient & 1):
        quotient += 1
    return quotient


def hold_add(total, delta):
    if total in (LAG_HIGH, LAG_LOW):
        return total
    return clip(total + delta, LAG_LOW, LAG_HIGH)


def power_add(total, delta):
    return min(total + delta, R0_RAIL)


def lag_product(sample, previous):
    xi, xq = sample
    pi, pq = previous
    real = clip(rne8(xi * pi + xq * pq), LAG_LOW, LAG_HIGH)
    imaginary = clip(rne8(xq * pi - xi * pq), LAG_LOW, LAG_HIGH)
    return real, imaginary


def sample_power(sample):
    xi, xq = sample
    return rne8(xi * xi + xq * xq)


def cordic_angle(real, imaginary):
    x, y, z = real, imaginary, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        x = wrap(x, 22)
        y = wrap(y, 22)
        z &= 0xFFFF
    return wrap((z + 8) >> 4, 12)


def unfold(a1, a2, ratio):
    m, n, count, scale = RATIOS[ratio]
    total = a1 + a2
    difference = n * a1 - m * a2
    candidates = []
    for k1, k2 in WRAP_COUNTS[:count]:
        velocity = wrap((total * scale + 4096 * (k1 + k2) * scale + 32768) >> 16, 13)
        error = min(abs(difference + 4096 * (n * k1 - m * k2)) >> 2, 1023)
        candidates.append((velocity, error))
    return candidates


def vote_score(velocity, error, neighbors, tolerance, weight):
    disagreeing = sum(1 for u in neighbors if abs(wrap(velocity - u, 13)) > tolerance)
    return error + weight * disagreeing


def vote_select(candidates, neighbors, tolerance, weight):
    scores = [vote_score(v, e, neighbors, tolerance, weight) for v, e in candidates]
    return min(range(len(scores)), key=lambda j: (scores[j], j))


# ---------------------------------------------------------------------------
# Word formats
# ---------------------------------------------------------------------------

STATE_LAYOUT = ((14, True), (14, True), (20, False), (20, True), (20, True), (20, True), (20, True))


def pack_state(previous, r0, r1, r2):
    values = (previous[0], previous[1], r0, r1[0], r1[1], r2[0], r2[1])
    word, shift = 0, 0
    for value, (bits, _) in zip(values, STATE_LAYOUT):
        word |= (value & ((1 << bits) - 1)) << shift
        shift += bits
    return word


def unpack_state(word):
    values, shift = [], 0
    for bits, signed in STATE_LAYOUT:
        value = (word >> shift) & ((1 << bits) - 1)
        values.append(wrap(value, bits) if signed else value)
        shift += bits
    return (values[0], values[1]), values[2], (values[3], values[4]), (values[5], values[6])


def neighbor_field(velocity, vote, line):
    return (velocity & 0x1FFF) | (int(vote) << 13) | ((line & 3) << 14)


def tagged_field(word, line):
    for field in (word & 0xFFFF, word >> 16):
        if field >> 14 == line & 3:
            return field
    return None


def result_word(velocity, power, first, below, invalid):
    return ((velocity & 0x1FFF) | (power << 13) | (int(first) << 29)
            | (int(below) << 30) | (int(invalid) << 31))


def marker_word(line, counted):
    return result_word(line + 1, min(counted, MARKER_COUNT_MAX), False, True, True)


def is_marker(word):
    return bool(word >> 30 & 1) and word & 0x1FFF != 0


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------


@dataclass(frozen=True)
class Config:
    ratio:     int = 0
    ensemble:  int = 8
    gates:     int = 256
    lines:     int = 4
    threshold: int = 0
    tolerance: int = 256
    weight:    int = 16

    WIDTHS = (3, 5, 10, 5, 16, 12, 8)

    def values(self):
        return tuple(getattr(self, f.name) for f in fields(self))

    def legal(self, candidates=12):
        in_width = all(0 <= v < 1 << w for v, w in zip(self.values(), self.WIDTHS))
        return (in_width
                and self.ratio < len(RATIOS)
                and RATIOS[self.ratio][2] <= candidates
                and 3 <= self.ensemble <= 16
                and 16 <= self.gates <= 512
                and 1 <= self.lines <= 16
                and self.lines * self.gates <= STATE_WORDS)

    def pack(self):
        word, shift = 0, 0
        for value, width in zip(self.values(), self.WIDTHS):
            word |= (value & ((1 << width) - 1)) << shift
            shift += width
        return word

    @classmethod
    def unpack(cls, word):
        values = []
        for width in cls.WIDTHS:
            values.append(word & ((1 << width) - 1))
            word >>= width
        return cls(*values)


# ---------------------------------------------------------------------------
# Core model
# ---------------------------------------------------------------------------

Result = namedtuple("Result", "word line gate last_gate sequence_error")


class Firing:
    def __init__(self, key, slot, index, sequence_error, config, activation):
        self.key = key
        self.slot = slot
        self.index = index
        self.final = key[2]
        self.sequence_error = sequence_error
        self.config = config
        self.activation = activation
        self.length = 0


class CfeModel:
    def __init__(self, candidates=12, fill=None):
        self.candidates = candidates
        if fill is None:
            self.state_memory = [0] * STATE_WORDS
            self.neighbor_memory = [0] * NEIGHBOR_WORDS
        else:
            # power-up content, to show that no output depends on it
            source = random.Random(fill)
            self.state_memory = [source.getrandbits(128) for _ in range(STATE_WORDS)]
            self.neighbor_memory = [source.getrandbits(32) for _ in range(NEIGHBOR_WORDS)]
        self.log = []
        self.reset()

    def reset(self):
        self.banks = [None, None]
        self.generation = 0
        self.activations = 0
        self.pending = None
        self.last_activation = None
        self.sequence_error = False
        self._clear_slots()
        self.firing = None
        self.record = []
        self.vote_activation = None
        self.history = []
        self.run = None
        self.window = {}
        self.neighbor_writes = []
        self.vote_cycle = None

    @property
    def configured(self):
        return self.banks[self.generation] is not None

    def _clear_slots(self):
        self.open = [False] * SLOTS
        self.count = [0] * SLOTS
        self.error = [False] * SLOTS

    def _activate(self, cycle):
        self.generation ^= 1
        self.activations += 1
        self.banks[self.generation] = self.pending
        self.pending = None
        self.last_activation = cycle

    # configuration transfer landing in clk_cf
    def deliver(self, config, flush=False, cycle=0):
        if not config.legal(self.candidates):
            raise ValueError(f"illegal configuration {config}")
        if flush:
            self._clear_slots()
        self.pending = config

        # With no active set, as after the core reset, the copy is active on
        # arrival, so that STATUS.configured rises before the first sample.
        if not self.configured:
            self._activate(cycle)

    # one clk_cf cycle, sample = (i, q, line, parity, last) or None
    def step(self, cycle, sample=None):
        if sample is None or not self.configured:
            return []
        i, q, line, parity, last = sample
        key = (line, parity, bool(last))
        if self.firing is None or key != self.firing.key:
            self._start_firing(cycle, key)
        firing = self.firing
        config = firing.config
        gate = firing.length
        firing.length += 1
        if gate >= config.gates:
            return []

        address = firing.slot * config.gates + gate
        sample_iq = (i, q)
        power = sample_power(sample_iq)
        if firing.index == 0:
            r0, r1, r2 = power, (0, 0), (0, 0)
        else:
            previous, r0, r1, r2 = unpack_state(self.state_memory[address])
            real, imaginary = lag_product(sample_iq, previous)
            if parity == 0:
                r1 = (hold_add(r1[0], real), hold_add(r1[1], imaginary))
            else:
                r2 = (hold_add(r2[0], real), hold_add(r2[1], imaginary))
            r0 = power_add(r0, power)
        if not firing.final:
            self.state_memory[address] = pack_state(sample_iq, r0, r1, r2)
            return []

        return [self._result(firing, line, gate, r0, r1, r2, cycle)]

    def _start_firing(self, cycle, key):
        # The ended firing is checked before the new one is counted, so that
        # with L = 1 a short firing N - 2 already marks the final firing.
        ended = self.firing
        if ended is not None and not ended.final and ended.length != ended.config.gates:
            self.error[ended.slot] = True

        if (self.pending is not None and not any(self.open)
                and cycle - self.last_activation >= ACTIVATION_GUARD):
            self._activate(cycle)

        config = self.banks[self.generation]
        line, _, last = key
        slot = line % config.lines
        if self.open[slot]:
            index = self.count[slot] + 1
        else:
            index = 0
            self.error[slot] = False
        sequence_error = last and (self.error[slot] or index != config.ensemble - 1)
        self.count[slot] = index
        self.open[slot] = not last
        self.firing = Firing(key, slot, index, sequence_error, config, self.activations)

    def _result(self, firing, line, gate, r0, r1, r2, cycle):
        config = firing.config
        railed = any(v in (LAG_HIGH, LAG_LOW) for v in r1 + r2) or r0 == R0_RAIL
        invalid = railed or firing.sequence_error
        power = 0 if firing.sequence_error else r0 >> 4
        below = power < config.threshold
        candidates = unfold(cordic_angle(*r1), cordic_angle(*r2), config.ratio)
        vote = not invalid and not below

        decided = self._vote(firing, line, gate, candidates, vote, cycle)
        velocity = 0 if below or firing.sequence_error else decided
        word = result_word(velocity, power, gate == 0, below, invalid)
        self.sequence_error |= firing.sequence_error
        self.log.append(Result(word, line, gate, gate == config.gates - 1, firing.sequence_error))
        return word

    def _read_neighbors(self, cycle, gate):
        # A cycle count that goes back is taken as a new stream after a pause
        if self.vote_cycle is not None and cycle <= self.vote_cycle:
            self._commit_neighbors(None)
        self.vote_cycle = cycle
        self._commit_neighbors(cycle)

        # Gate g reads word g + 3 as it enters. Words 0 to 2 come from shadow
        # registers, which keep the last write as the memory does.
        if gate == 0:
            self.window = {}
            indices = (0, 1, 3)
        elif gate == 1:
            indices = (2, 4)
        else:
            indices = (gate + 3,)
        for index in indices:
            self.window[index] = self.neighbor_memory[index % NEIGHBOR_WORDS]

    def _commit_neighbors(self, cycle):
        # a read sees the writes of earlier cycles only
        while self.neighbor_writes and (cycle is None or self.neighbor_writes[0][0] < cycle):
            _, index, word = self.neighbor_writes.pop(0)
            self.neighbor_memory[index] = word

    def _vote(self, firing, line, gate, candidates, vote, cycle):
        config = firing.config
        # Every activation since the last result clears the record. The
        # generation bit alone repeats after two activations.
        if firing.activation != self.vote_activation:
            self.record = []
            self.vote_activation = firing.activation

        self._read_neighbors(cycle, gate)
        neighbors = []
        for back in (1, 2):
            earlier = line - back
            if earlier < 0 or earlier not in self.record:
                continue
            for index in (gate - 1, gate, gate + 1):
                if 0 <= index < config.gates:
                    field = tagged_field(self.window[index], earlier)
                    if field is not None and field >> 13 & 1:
                        neighbors.append(wrap(field, 13))
        for back in (2, 3):
            if len(self.history) >= back:
                h_line, h_gate, h_velocity, h_vote = self.history[-back]
                if h_line == line and h_gate == gate - back and h_vote:
                    neighbors.append(h_velocity)

        winner = vote_select(candidates, neighbors, config.tolerance, config.weight)
        decided = candidates[winner][0]

        # The older half is the newer field of the word as this line read it,
        # not as the memory holds it when the write lands.
        word = (self.window[gate] & 0xFFFF) << 16 | neighbor_field(decided, vote, line)
        self.neighbor_writes.append((cycle + NEIGHBOR_WRITE, gate, word))
        self.history = self.history[-2:] + [(line, gate, decided, vote)]

        # complete-line record
        if gate == 0:
            self.run = (line, 0)
        elif self.run == (line, gate - 1):
            self.run = (line, gate)
        else:
            self.run = None
        if self.run == (line, config.gates - 1):
            self.record = [line] + self.record[:1]
        return decided


# ---------------------------------------------------------------------------
# Received-stream check with markers
# ---------------------------------------------------------------------------


def check_received(expected, received):
    """Match received words against expected Result entries, allowing the
    drops and markers of the output buffer. Returns (markers, trailing),
    trailing being the expected results after the last received word that
    were dropped without a closing marker. Raises ValueError otherwise."""
    markers = 0
    position = 0
    index = 0
    while index < len(expected):
        if position == len(received):
            return markers, len(expected) - index
        word = received[position]
        if not is_marker(word):
            if word != expected[index].word:
                raise ValueError(f"result {index}: expected {expected[index].word:08x}, "
                                 f"received {word:08x}")
            position += 1
            index += 1
            continue

        if word >> 29 & 1 or not word >> 31 & 1:
            raise ValueError(f"received word {position}: malformed marker {word:08x}")
        line = (word & 0x1FFF) - 1
        counted = (word >> 13) & 0xFFFF
        lines = 1
        closing = None
        for k in range(index + 1, len(expected)):
            if expected[k].word >> 29 & 1:
                lines += 1
            if (expected[k].last_gate and expected[k].line == line
                    and min(lines, MARKER_COUNT_MAX) == counted):
                closing = k
                break
        if closing is None:
            raise ValueError(f"received word {position}: marker {word:08x} closes no drop "
                             f"starting at result {index}")
        markers += 1
        position += 1
        index = closing + 1
    if position != len(received):
        raise ValueError(f"{len(received) - position} received words beyond the expected results")
    return markers, 0
