# ---------------------------------------------------------------------------
# test_model.py
# Unit tests of the Selenga-CFE reference model
# ---------------------------------------------------------------------------

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cfe_model import (ATAN_TABLE, LAG_HIGH, LAG_LOW, R0_RAIL, RATIOS, WRAP_COUNTS,  # noqa: E402
                       CfeModel, Config, Result, check_received, cordic_angle, hold_add,
                       is_marker, lag_product, marker_word, pack_state, power_add, result_word,
                       rne8, sample_power, unfold, unpack_state, vote_score, vote_select, wrap)

# ---------------------------------------------------------------------------
# Stream helpers
# ---------------------------------------------------------------------------


def ensemble_samples(x, ratio, firings, amplitude=3000, phase=0.4):
    m, n = RATIOS[ratio][:2]
    samples = []
    for k in range(firings):
        if k:
            phase += m * x if (k + 1) % 2 == 0 else n * x
        samples.append((round(amplitude * math.cos(phase)), round(amplitude * math.sin(phase))))
    return samples


def group_stream(config, lines, signal):
    """Samples of one interleave group; signal(line, gate) gives N (i, q) pairs."""
    data = {(line, gate): signal(line, gate) for line in lines for gate in range(config.gates)}
    stream = []
    for k in range(config.ensemble):
        for line in lines:
            for gate in range(config.gates):
                i, q = data[line, gate][k]
                stream.append((i, q, line, (k + 1) % 2, k == config.ensemble - 1))
    return stream


def run(model, stream, start=0):
    words = []
    for offset, sample in enumerate(stream):
        words += model.step(start + offset, sample)
    return words


def fields_of(word):
    return {"velocity": wrap(word, 13), "power": word >> 13 & 0xFFFF,
            "first": word >> 29 & 1, "below": word >> 30 & 1, "invalid": word >> 31 & 1}


def clean(ratio, x):
    return lambda line, gate: ensemble_samples(x, ratio, 8)


# ---------------------------------------------------------------------------
# Rounding, clipping and sums
# ---------------------------------------------------------------------------


def test_rne8_ties_to_even():
    assert rne8(128) == 0
    assert rne8(384) == 2
    assert rne8(640) == 2
    assert rne8(896) == 4
    assert rne8(-128) == 0
    assert rne8(-384) == -2
    assert rne8(-640) == -2


def test_rne8_off_ties():
    assert rne8(0) == 0
    assert rne8(127) == 0
    assert rne8(129) == 1
    assert rne8(255) == 1
    assert rne8(256) == 1
    assert rne8(-127) == 0
    assert rne8(-129) == -1
    assert rne8(-300) == -1
    assert rne8(1000) == 4


def test_lag_product_and_power():
    assert lag_product((1000, 0), (1000, 0)) == (3906, 0)
    assert lag_product((0, 1000), (1000, 0)) == (0, 3906)
    assert lag_product((100, 200), (300, -50)) == (rne8(30000 - 10000), rne8(60000 + 5000))
    assert sample_power((3, 4)) == 0
    assert sample_power((1000, 1000)) == 7812


def test_clip_at_two_to_nineteen():
    corner = (-8192, -8192)
    assert lag_product(corner, corner) == (LAG_HIGH, 0)
    assert sample_power(corner) == 1 << 19
    assert lag_product((-8192, -8192), (-8192, -8191)) == (524256, 32)
    assert lag_product((8191, 8191), (-8192, -8192)) == (-524224, 0)


def test_hold_add_rails():
    assert hold_add(LAG_HIGH, -100000) == LAG_HIGH
    assert hold_add(LAG_LOW, 100000) == LAG_LOW
    assert hold_add(LAG_HIGH - 1, 5) == LAG_HIGH
    assert hold_add(LAG_LOW + 1, -5) == LAG_LOW
    assert hold_add(LAG_HIGH - 1, -5) == LAG_HIGH - 6
    assert hold_add(0, LAG_HIGH) == LAG_HIGH
    assert hold_add(-100, 300) == 200


def test_power_rail():
    assert power_add(R0_RAIL - 10, 9) == R0_RAIL - 1
    assert power_add(R0_RAIL - 10, 1 << 19) == R0_RAIL
    assert power_add(R0_RAIL, 0) == R0_RAIL


def test_state_word_round_trip():
    cases = [((-8192, 8191), 0, (LAG_LOW, LAG_HIGH), (0, -1)),
             ((0, -1), R0_RAIL, (1, -1), (LAG_HIGH, LAG_LOW))]
    for previous, r0, r1, r2 in cases:
        word = pack_state(previous, r0, r1, r2)
        assert word < 1 << 128
        assert unpack_state(word) == (previous, r0, r1, r2)
    word = pack_state((1, 2), 3, (4, 5), (6, 7))
    assert word & 0x3FFF == 1
    assert word >> 14 & 0x3FFF == 2
    assert word >> 28 & 0xFFFFF == 3
    assert word >> 48 & 0xFFFFF == 4
    assert word >> 68 & 0xFFFFF == 5
    assert word >> 88 & 0xFFFFF == 6
    assert word >> 108 == 7


# ---------------------------------------------------------------------------
# Phase extraction
# ---------------------------------------------------------------------------


def test_atan_table():
    assert ATAN_TABLE == tuple(round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi))
                               for i in range(12))


def test_cordic_axes():
    assert cordic_angle(1000, 0) == 0
    assert cordic_angle(0, 1000) == 1024
    assert cordic_angle(-1000, 0) == -2048
    assert cordic_angle(0, -1000) == -1024
    assert cordic_angle(LAG_HIGH, 0) == 0
    assert cordic_angle(LAG_LOW, 0) == -2048


def circular_distance(a, b):
    return abs(wrap(a - b, 12))


def test_cordic_quadrants_against_atan2():
    # Below a magnitude of about 2^10 the truncated shifts cost more than 2 LSB,
    # so the sweep starts at 2^11.
    source = random.Random(11)
    points = [(3000, 3000), (-3000, 3000), (-3000, -3000), (3000, -3000),
              (LAG_HIGH, LAG_HIGH), (LAG_LOW, LAG_LOW), (LAG_LOW, LAG_HIGH), (LAG_HIGH, LAG_LOW)]
    for _ in range(4000):
        magnitude = 2 ** source.uniform(11, 19.5)
        angle = source.uniform(-math.pi, math.pi)
        points.append((clip20(magnitude * math.cos(angle)), clip20(magnitude * math.sin(angle))))
    for real, imaginary in points:
        exact = math.atan2(imaginary, real) * 4096 / (2 * math.pi)
        error = abs((cordic_angle(real, imaginary) - exact + 2048) % 4096 - 2048)
        assert error <= 2, (real, imaginary)


def clip20(value):
    return max(LAG_LOW, min(LAG_HIGH, round(value)))


def test_cordic_quadrant_signs():
    assert 0 < cordic_angle(500, 300) < 1024
    assert 1024 < cordic_angle(-500, 300) < 2048
    assert -2048 < cordic_angle(-500, -300) < -1024
    assert -1024 < cordic_angle(500, -300) < 0


# ---------------------------------------------------------------------------
# Candidate tables
# ---------------------------------------------------------------------------


def swept_candidates(m, n):
    """Wrap-count pairs over x in (-pi, pi], ordered by the distance of their
    interval of x from zero, the positive side first."""
    steps = 200000
    intervals = {}
    for s in range(-steps + 1, steps + 1):
        x = math.pi * (s - 0.5) / steps
        pair = (round(m * x / (2 * math.pi)), round(n * x / (2 * math.pi)))
        low, high = intervals.get(pair, (x, x))
        intervals[pair] = (min(low, x), max(high, x))

    def distance(pair):
        low, high = intervals[pair]
        if low <= 0 <= high:
            return (0.0, 0)
        return (min(abs(low), abs(high)), 0 if low > 0 else 1)
    return sorted(intervals, key=distance)


def test_candidate_tables_by_sweep():
    for code, (m, n, count, _) in enumerate(RATIOS):
        table = swept_candidates(m, n)
        expected_count = m + n if m % 2 == 0 or n % 2 == 0 else m + n - 1
        assert len(table) == count == expected_count, code
        assert tuple(table) == WRAP_COUNTS[:count], code


def test_velocity_scale():
    for m, n, _, scale in RATIOS:
        assert scale == round(2 ** 17 / (m + n))


# ---------------------------------------------------------------------------
# Unfolding
# ---------------------------------------------------------------------------


def ideal_angle(phase):
    return wrap(round(phase * 4096 / (2 * math.pi)), 12)


def test_unfold_clean_every_ratio():
    speeds = [-0.97, -0.9, -0.73, -0.52, -0.3, -0.1, 0.0, 0.05, 0.18, 0.47, 0.62, 0.8, 0.9, 0.97]
    for code, (m, n, count, _) in enumerate(RATIOS):
        for speed in speeds:
            x = speed * math.pi
            candidates = unfold(ideal_angle(m * x), ideal_angle(n * x), code)
            assert len(candidates) == count
            best = min(range(count), key=lambda j: (candidates[j][1], j))
            k1, k2 = round(m * x / (2 * math.pi)), round(n * x / (2 * math.pi))
            assert WRAP_COUNTS[best] == (k1, k2), (code, speed)
            assert candidates[best][1] <= 4
            assert circular_distance(candidates[best][0] >> 1, round(speed * 2048)) <= 1


def test_clean_signal_through_chain_every_ratio():
    speeds = [-0.95, -0.9, -0.62, -0.33, -0.08, 0.0, 0.12, 0.4, 0.71, 0.9, 0.95]
    for code in range(5):
        config = Config(ratio=code, ensemble=8, gates=16, lines=1)
        model = CfeModel(candidates=16)
        model.deliver(config)
        words = []
        for line, speed in enumerate(speeds):
            stream = group_stream(config, [line], clean(code, speed * math.pi))
            words += run(model, stream, start=200 * line)
        for index, word in enumerate(words):
            error = wrap(word - round(speeds[index // 16] * 4096), 13)
            assert abs(error) <= 3, (code, speeds[index // 16], error)
            assert not fields_of(word)["invalid"]


def test_unfold_four_five_at_minus_point_nine_pi():
    x = -0.9 * math.pi
    a1, a2 = ideal_angle(4 * x), ideal_angle(5 * x)
    assert (a1, a2) == (819, -1024)
    candidates = unfold(a1, a2, 2)
    best = min(range(9), key=lambda j: (candidates[j][1], j))
    assert best == 8
    assert WRAP_COUNTS[8] == (-2, -2)
    # A = -205, D = 8191 - 8192, v = floor((-16589 * 14564 + 32768) / 65536)
    assert candidates[8] == (-3687, 0)
    assert all(e == 1023 for _, e in candidates[:8])


def test_unfold_hand_values():
    # 2:3, a1 = 100, a2 = 150: A = 250, D = 0
    candidates = unfold(100, 150, 0)
    assert candidates[0] == ((250 * 26214 + 32768) >> 16, 0)
    assert candidates[0] == (100, 0)
    assert candidates[1] == (wrap((250 * 26214 + 4096 * 26214 + 32768) >> 16, 13), 1023)
    assert candidates[3][1] == 1023
    # 3:4 with D = 4*a1 - 3*a2 = 8 - 9
    candidates = unfold(2, 3, 1)
    assert candidates[0][1] == 0
    assert candidates[0][0] == (5 * 18725 + 32768) >> 16


def test_unfold_velocity_wraps():
    candidates = unfold(2047, 2047, 4)
    assert candidates[13][0] == wrap((4094 * 8192 + 4096 * 7 * 8192 + 32768) >> 16, 13)
    assert -4096 <= candidates[13][0] <= 4095


# ---------------------------------------------------------------------------
# Vote
# ---------------------------------------------------------------------------


def test_vote_score():
    assert vote_score(100, 7, [100, 356, -156, 357], 256, 16) == 7 + 16 * 1
    assert vote_score(100, 7, [100, 356, -157, 357, 90], 256, 16) == 7 + 16 * 2
    # circular distance across the ends of the range
    assert vote_score(4000, 0, [-4000], 200, 50) == 0
    assert vote_score(4000, 0, [-3800], 200, 50) == 50
    assert vote_score(-4096, 0, [0], 4095, 1) == 1


def test_vote_tie_goes_to_lowest_index():
    candidates = [(0, 100), (500, 50), (1000, 50), (1500, 50)]
    assert vote_select(candidates, [], 100, 10) == 1
    # d = (2, 1, 1, 2): scores 120, 60, 60, 70
    assert vote_select(candidates, [700, 800], 350, 10) == 1
    candidates = [(0, 60), (900, 40), (1000, 60)]
    # scores 60 + 0, 40 + 20, 60 + 20
    assert vote_select(candidates, [10], 200, 20) == 0
    assert vote_select([(5, 3), (6, 3)], [], 0, 0) == 0


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------


def test_config_pack_layout():
    config = Config(ratio=3, ensemble=16, gates=512, lines=2, threshold=0xABCD,
                    tolerance=0x123, weight=0xFE)
    word = config.pack()
    assert word & 7 == 3
    assert word >> 3 & 0x1F == 16
    assert word >> 8 & 0x3FF == 512
    assert word >> 18 & 0x1F == 2
    assert word >> 23 & 0xFFFF == 0xABCD
    assert word >> 39 & 0xFFF == 0x123
    assert word >> 51 == 0xFE
    assert Config.unpack(word) == config
    assert Config().pack() == 0 | 8 << 3 | 256 << 8 | 4 << 18 | 0 << 23 | 256 << 39 | 16 << 51


def test_config_legal():
    assert Config().legal()
    assert Config(ratio=3).legal(12)
    assert not Config(ratio=4).legal(12)
    assert Config(ratio=4).legal(15)
    assert not Config(ratio=2).legal(8)
    assert Config(ratio=1).legal(8)
    assert not Config(ratio=5).legal(16)
    assert not Config(ensemble=2).legal()
    assert not Config(ensemble=17).legal()
    assert not Config(gates=15).legal()
    assert not Config(gates=513, lines=1).legal()
    assert Config(gates=512, lines=2).legal()
    assert not Config(gates=512, lines=3).legal()
    assert Config(gates=64, lines=16).legal()
    assert not Config(lines=0).legal()
    assert not Config(threshold=1 << 16).legal()


# ---------------------------------------------------------------------------
# Streams through the model
# ---------------------------------------------------------------------------


def test_no_sample_before_configuration():
    model = CfeModel()
    config = Config(ratio=0, ensemble=3, gates=16, lines=1)
    stream = group_stream(config, [0], clean(0, 0.3))
    assert run(model, stream) == []
    assert model.state_memory == [0] * 1024
    model.deliver(config, cycle=len(stream))
    assert len(run(model, stream, start=len(stream))) == 16


def test_clean_group_velocities():
    x = 0.42 * math.pi
    config = Config(ratio=3, ensemble=8, gates=16, lines=2, threshold=10)
    model = CfeModel()
    model.deliver(config)
    words = run(model, group_stream(config, [0, 1], clean(3, x)))
    assert len(words) == 32
    for index, word in enumerate(words):
        f = fields_of(word)
        assert abs(f["velocity"] - 0.42 * 4096) <= 3
        assert f["first"] == (index % 16 == 0)
        assert f["below"] == 0 and f["invalid"] == 0
        assert f["power"] == (rne8(3000 * 3000) * 8 >> 4) or abs(f["power"] - 8 * 35156 / 16) < 4


def test_state_memory_carries_sums():
    config = Config(ratio=0, ensemble=3, gates=16, lines=2)
    model = CfeModel()
    model.deliver(config)
    stream = group_stream(config, [4, 5], lambda line, gate: [(100 + gate, -7), (3, 4), (5, 6)])
    run(model, stream[:32])
    assert unpack_state(model.state_memory[16 + 2]) == ((102, -7), rne8(102 * 102 + 49), (0, 0),
                                                         (0, 0))
    run(model, stream[32:64], start=32)
    product = lag_product((3, 4), (102, -7))
    assert unpack_state(model.state_memory[16 + 2]) == (
        (3, 4), rne8(102 * 102 + 49) + rne8(25), product, (0, 0))


def sequence_error_word(threshold):
    return result_word(0, 0, False, threshold > 0, True)


def test_short_firing_invalidates_ensemble():
    config = Config(ratio=0, ensemble=4, gates=16, lines=1, threshold=5)
    model = CfeModel()
    model.deliver(config)
    stream = group_stream(config, [0], clean(0, 0.2))
    del stream[16 + 3]
    words = run(model, stream)
    assert len(words) == 16
    assert words[0] == result_word(0, 0, True, True, True)
    assert all(w == sequence_error_word(5) for w in words[1:])
    assert model.sequence_error
    # the next ensemble of the slot is clean again
    words = run(model, group_stream(config, [1], clean(0, 0.2)), start=100)
    assert all(fields_of(w)["invalid"] == 0 for w in words)


def test_short_firing_before_final_with_one_line():
    config = Config(ratio=0, ensemble=4, gates=16, lines=1)
    model = CfeModel()
    model.deliver(config)
    stream = group_stream(config, [0], clean(0, 0.2))
    del stream[32 + 15]
    words = run(model, stream)
    assert len(words) == 16 and all(fields_of(w)["invalid"] for w in words)


def test_flush_does_not_end_a_firing():
    config = Config(ratio=0, ensemble=3, gates=16, lines=1)
    group = group_stream(config, [0], clean(0, 0.2))
    model = CfeModel()
    model.deliver(config, cycle=0)
    run(model, group[:8], start=100)
    model.deliver(config, flush=True, cycle=150)
    generation = model.generation
    words = run(model, group[:16], start=200)
    assert model.generation == generation
    words += run(model, group[16:], start=216)
    assert model.generation != generation
    assert len(words) == 16 and all(fields_of(w)["invalid"] for w in words)


def test_long_firing_discards_and_invalidates():
    config = Config(ratio=0, ensemble=4, gates=16, lines=1)
    model = CfeModel()
    model.deliver(config)
    stream = group_stream(config, [0], clean(0, 0.2))
    stream[16:16] = [stream[16]] * 3
    stream += [stream[-1]] * 5
    words = run(model, stream)
    assert len(words) == 16
    assert all(fields_of(w)["invalid"] for w in words)


def test_wrong_ensemble_length():
    config = Config(ratio=1, ensemble=5, gates=16, lines=1)
    model = CfeModel()
    model.deliver(config)
    stream = group_stream(Config(ratio=1, ensemble=4, gates=16, lines=1), [0], clean(1, 0.2))
    words = run(model, stream)
    assert len(words) == 16
    assert all(w == sequence_error_word(0) | (1 << 29 if i == 0 else 0)
               for i, w in enumerate(words))
    # a lone final firing is its own ensemble of one
    final = [(10, 10, 3, 0, True)] * 16
    words = run(model, final, start=200)
    assert len(words) == 16 and all(fields_of(w)["invalid"] for w in words)


def test_idle_cycles_inside_firing():
    config = Config(ratio=2, ensemble=4, gates=16, lines=2)
    stream = group_stream(config, [0, 1], clean(2, -0.9 * math.pi))
    model = CfeModel()
    model.deliver(config)
    reference = run(model, stream)
    padded = []
    for index, sample in enumerate(stream):
        padded.append(sample)
        if index % 5 == 0:
            padded += [None] * 3
    model = CfeModel()
    model.deliver(config)
    assert run(model, padded) == reference
    assert all(abs(fields_of(w)["velocity"] + 3686) <= 3 for w in reference)


def test_activation_waits_for_group_and_guard():
    config_a = Config(ratio=0, ensemble=3, gates=16, lines=1, threshold=0)
    config_b = Config(ratio=0, ensemble=3, gates=16, lines=1, threshold=60000)
    group = group_stream(config_a, [0], clean(0, 0.1))
    model = CfeModel()
    model.deliver(config_a, cycle=0)
    words = run(model, group[:20], start=100)
    model.deliver(config_b, cycle=120)
    words += run(model, group[20:], start=120)
    assert all(not fields_of(w)["below"] for w in words)
    # next group start is 100 + 48 cycles after the activation at 0: config_b active
    words = run(model, group, start=148)
    assert all(fields_of(w)["below"] for w in words)

    # within 64 cycles of an activation the pending copy waits for a later group
    model = CfeModel()
    model.deliver(config_a, cycle=0)
    model.deliver(config_b, cycle=1)
    assert model.configured
    words = run(model, group, start=10)
    words += run(model, group, start=63)
    assert all(not fields_of(w)["below"] for w in words)
    words = run(model, group, start=64)
    assert all(fields_of(w)["below"] for w in words)


def test_flush_restarts_ensembles():
    config = Config(ratio=1, ensemble=4, gates=16, lines=2)
    group = group_stream(config, [0, 1], clean(1, 0.3))
    model = CfeModel()
    model.deliver(config, cycle=0)
    run(model, group[:90], start=100)
    model.deliver(config, flush=True, cycle=200)
    generation = model.generation
    words = run(model, group, start=300)
    assert model.generation != generation
    assert len(words) == 32 and all(not fields_of(w)["invalid"] for w in words)

    # without the flush the restarted group is a sequence error
    model = CfeModel()
    model.deliver(config, cycle=0)
    run(model, group[:90], start=100)
    words = run(model, group, start=300)
    assert all(fields_of(w)["invalid"] for w in words)


def noisy_signal(ratio, seed):
    source = random.Random(seed)
    table = {}

    def signal(line, gate):
        if (line, gate) not in table:
            x = 0.6 * math.pi + source.gauss(0, 0.5)
            table[line, gate] = ensemble_samples(x, ratio, 8, amplitude=300,
                                                 phase=source.uniform(0, 6))
            table[line, gate] = [(i + round(source.gauss(0, 150)), q + round(source.gauss(0, 150)))
                                 for i, q in table[line, gate]]
        return table[line, gate]
    return signal


def test_vote_uses_complete_lines_only_after_reset():
    config = Config(ratio=3, ensemble=8, gates=16, lines=1, tolerance=200, weight=200)
    signal = noisy_signal(3, 5)
    groups = [group_stream(config, [line], signal) for line in range(4)]

    model = CfeModel()
    model.deliver(config)
    words = []
    for line in range(4):
        words.append(run(model, groups[line], start=1000 * line))
    assert model.record == [3, 2]
    saved = list(model.neighbor_memory)

    # reset keeps memories but forgets the record
    model.reset()
    assert model.neighbor_memory == saved
    model.deliver(config, cycle=10000)
    again = run(model, groups[2], start=10001)
    alone = CfeModel(fill=3)
    alone.deliver(config)
    assert again == run(alone, groups[2])
    assert again != words[2]


def test_neighbor_memory_fields():
    config = Config(ratio=0, ensemble=3, gates=16, lines=1, threshold=1)
    model = CfeModel()
    model.deliver(config)
    for line in range(3):
        run(model, group_stream(config, [line], clean(0, 0.25 * math.pi)), start=100 * line)
    word = model.neighbor_memory[5]
    newer, older = word & 0xFFFF, word >> 16
    assert newer >> 14 == 2 and older >> 14 == 1
    assert newer >> 13 & 1 and older >> 13 & 1
    assert abs(wrap(newer, 13) - 1024) <= 3
    assert model.record == [2, 1]


def test_line_after_short_final_reads_before_writes():
    config = Config(ratio=1, ensemble=3, gates=16, lines=2)

    def signal(line, gate):
        return ensemble_samples((-0.5 if line == 5 else 0.2) * math.pi, 1, 3)

    # (final gates of line 5, idle cycles before line 2, words read before line 5 wrote them)
    for gates, idle, early in ((4, 0, {0, 1, 2, 3}), (5, 0, {1, 2, 3, 4}), (7, 0, {3, 4, 5, 6}),
                               (8, 0, set()), (7, 1, set())):
        stream = group_stream(config, [0, 1], signal)
        group = group_stream(config, [5, 2], signal)
        final = group[-32:]
        stream += group[:-32] + final[:gates] + [None] * idle + final[16:]
        stream += [None] * 50 + group_stream(config, [3, 4], signal)[:65]
        model = CfeModel()
        model.deliver(config)
        run(model, stream)

        # Line 3 has just entered the vote, so every write of line 2 has landed.
        # Its older field is the newer one of the word as line 2 read it.
        for gate in range(16):
            older = model.neighbor_memory[gate] >> 16
            assert older >> 14 == 1
            expected = -0.5 if gate < gates and gate not in early else 0.2
            assert abs(wrap(older, 13) - expected * 4096) <= 8, (gates, idle, gate)


def test_generation_change_clears_record():
    config = Config(ratio=3, ensemble=8, gates=16, lines=1, tolerance=200, weight=200)
    signal = noisy_signal(3, 9)
    model = CfeModel()
    model.deliver(config, cycle=0)
    for line in range(3):
        run(model, group_stream(config, [line], signal), start=1000 * (line + 1))
    assert model.record == [2, 1]
    model.deliver(config, cycle=3900)
    words = run(model, group_stream(config, [3], signal), start=4000)
    assert model.record == [3]
    alone = CfeModel()
    alone.deliver(config)
    assert words == run(alone, group_stream(config, [3], signal))


def test_two_activations_without_result_clear_record():
    config = Config(ratio=0, ensemble=3, gates=16, lines=1, threshold=0, tolerance=100, weight=255)
    x = -2368 * math.pi / 4096

    def signal(line, gate):
        return [(round(2000 * math.cos(x * acc + 0.1 * gate)), round(2000 * math.sin(x * acc + 0.1 * gate)))
                for acc in (0, 2, 5)]

    model = CfeModel()
    model.deliver(config, cycle=0)
    stream = group_stream(config, [0], signal) + group_stream(config, [1], signal)
    words = run(model, stream, start=10)
    assert len(words) == 32 and all(wrap(w, 13) == -2368 for w in words)
    assert model.record == [1, 0]

    # Line 50 activates the second set and ends no firing, so it gives no result
    model.deliver(config, flush=True, cycle=200)
    lone = [(i, q, 50, 1, False) for i, q in (signal(50, gate)[0] for gate in range(16))]
    assert run(model, lone, start=300) == []

    # The third activation brings the generation bit back to that of lines 0
    # and 1, and still no earlier line votes
    model.deliver(config, flush=True, cycle=400)
    words = run(model, group_stream(config, [2], lambda line, gate: [(0, 0)] * 3), start=500)
    assert words == [0x2000038D] + [0x0000038D] * 15
    assert model.record == [2]


def test_memory_content_never_reaches_output():
    config = Config(ratio=2, ensemble=4, gates=32, lines=2, threshold=3, weight=90)
    signal = noisy_signal(2, 4)
    outputs = []
    for fill in (None, 1, 2):
        model = CfeModel(fill=fill)
        model.deliver(config)
        stream = group_stream(config, [0, 1], signal)[40:] + group_stream(config, [2, 3], signal)
        outputs.append(run(model, stream))
    assert outputs[0] == outputs[1] == outputs[2]


# ---------------------------------------------------------------------------
# Received stream with markers
# ---------------------------------------------------------------------------


def buffer_run(results, ready, places=512):
    """Toy output buffer of the specification's dropping rule, one result
    arriving per cycle."""
    queue, received = [], []
    dropping, counted = False, 0
    for cycle, result in enumerate(results):
        if ready(cycle) and queue:
            received.append(queue.pop(0))
        free = places - len(queue)
        if dropping:
            if result.last_gate and free >= 2:
                queue.append(marker_word(result.line, counted))
                dropping = False
            elif result.word >> 29 & 1:
                counted += 1
        elif free >= 1:
            queue.append(result.word)
        else:
            dropping, counted = True, 1
    return received + queue


def synthetic_results(lines, gates):
    source = random.Random(lines)
    results = []
    for line in range(lines):
        for gate in range(gates):
            word = result_word(source.randrange(-4096, 4096) * (gate % 7 != 0),
                               source.randrange(1 << 16), gate == 0, gate % 7 == 0, 0)
            results.append(Result(word, line % 256, gate, gate == gates - 1, False))
    return results


def test_check_received_exact_and_marked():
    results = synthetic_results(12, 100)
    assert check_received(results, [r.word for r in results]) == (0, 0)

    received = buffer_run(results, lambda cycle: cycle % 4 == 0 or cycle > 1000, places=64)
    markers, trailing = check_received(results, received)
    assert markers >= 1 and trailing == 0
    assert any(is_marker(word) for word in received)

    received = buffer_run(results, lambda cycle: cycle % 3 == 0, places=40)
    markers, _ = check_received(results, received)
    assert markers >= 2


def test_check_received_rejects_bad_streams():
    results = synthetic_results(6, 50)
    words = [r.word for r in results]
    bad_streams = [
        words[:10] + words[11:],
        words[:10] + [marker_word(0, 2)] + words[50:],
        words[:60] + [marker_word(1, 2)] + words[100:],
        words[:60] + [words[61], words[60]] + words[62:],
        words + [words[0]],
    ]
    for received in bad_streams:
        try:
            check_received(results, received)
        except ValueError:
            continue
        raise AssertionError("inconsistent stream accepted")
    assert check_received(results, words[:60] + [marker_word(1, 1)] + words[100:]) == (1, 0)
    assert check_received(results, words[:120]) == (0, 180)
