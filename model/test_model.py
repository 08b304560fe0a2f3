# ----------------------------------------------------------------------------
# test_model.py  Tests of the reference model
# ----------------------------------------------------------------------------

import os
import random

import pytest

import gen_cases
import mlse_model as model
from channel import Channel, Random, add_outliers, make_record


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

# IEEE Std 802.3 clause 120.5.11.2 polynomials as exponent lists. The example
# sequences printed in the standard are not available here, so the figures
# below are derived by hand from the recurrences and stated seeds.
POLYNOMIALS = {
    model.PRBS13: (0, 1, 2, 12, 13),
    model.PRBS31: (0, 28, 31),
}

# Clause 120.5.7 Gray mapping, first bit in time most significant
GRAY_TABLE = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}


def history(seed, length):
    # Seed bit i holds b[-1-i]
    return [(seed >> i) & 1 for i in range(length)]


def reference_bits(pattern, seed, count):
    exponents = POLYNOMIALS[pattern][1:]
    order = exponents[-1]
    bits = list(reversed(history(seed, order)))
    for _ in range(count):
        bit = 0
        for e in exponents:
            bit ^= bits[-e]
        bits.append(bit)
    return bits[order:]


def reference_seed(pattern, seed, steps):
    bits = list(reversed(history(seed, 31))) + reference_bits(pattern, seed, steps)
    return sum(bits[-1 - i] << i for i in range(31))


@pytest.mark.parametrize("pattern", [model.PRBS13, model.PRBS31])
def test_recurrence_matches_polynomial(pattern):
    source = random.Random(11)
    for _ in range(8):
        seed = source.getrandbits(31)
        assert model.pattern_bits(pattern, seed, 500) == reference_bits(pattern, seed, 500)


def test_prbs13_hand_sequence():
    # Seed 1: b[-1] = 1, b[-2] .. b[-13] = 0
    bits = [1, 0, 1, 1, 0, 1, 1, 0, 1, 1, 0, 0, 0, 1, 0, 1]
    assert model.pattern_bits(model.PRBS13, 1, 16) == bits
    assert model.pattern_symbols(model.PRBS13, 1, 8) == [3, 2, 1, 3, 2, 0, 1, 1]
    assert model.step_seed(model.PRBS13, 1, 16) & 0x1FFF == 0x16C5


def test_prbs31_hand_sequence():
    # Seed 1: ones at bits 27, 30, 55 and 61 of the first 64
    bits = model.pattern_bits(model.PRBS31, 1, 64)
    assert [k for k, bit in enumerate(bits) if bit] == [27, 30, 55, 61]
    symbols = model.pattern_symbols(model.PRBS31, 1, 32)
    assert {i: s for i, s in enumerate(symbols) if s} == {13: 1, 15: 3, 27: 1, 30: 1}


def test_prbs13_ignores_upper_seed_bits():
    assert (model.pattern_symbols(model.PRBS13, 0x1234, 200)
            == model.pattern_symbols(model.PRBS13, 0x5A5A1234, 200))


def test_prbs13_period():
    start = 0x0ACE
    state = start
    for step in range(1, 8192):
        state = model.step_seed(model.PRBS13, state, 1)
        if state & 0x1FFF == start:
            break
    assert step == 8191


def test_prbs13q_period_and_levels():
    # Over two PRBS13 periods every 2-bit window occurs once, so 00 occurs 2047 times
    symbols = model.pattern_symbols(model.PRBS13, 0x1FFF, 2 * 8191)
    assert symbols[:8191] == symbols[8191:]
    assert symbols[:8190] != symbols[1:8191]
    assert [symbols[:8191].count(s) for s in range(4)] == [2047, 2048, 2048, 2048]


def test_gray_mapping():
    assert model.GRAY == GRAY_TABLE
    for seed in (1, 0x2468ACE1, 0x7FFFFFFF):
        bits = model.pattern_bits(model.PRBS31, seed, 40)
        symbols = model.pattern_symbols(model.PRBS31, seed, 20)
        assert symbols == [GRAY_TABLE[(bits[2 * i], bits[2 * i + 1])] for i in range(20)]


@pytest.mark.parametrize("pattern", [model.PRBS13, model.PRBS31])
@pytest.mark.parametrize("seg_beats", [24, 97, 4095])
def test_segment_seeds(pattern, seg_beats):
    seed = 0x2468ACE1
    mask = 0x1FFF if pattern == model.PRBS13 else model.SEED_MASK
    seeds = model.segment_seeds(pattern, seed, seg_beats, 5)
    length = 2 * seg_beats
    for j, value in enumerate(seeds):
        assert value & mask == reference_seed(pattern, seed, 64 + 2 * j * length) & mask

        # First body symbol of segment j is record symbol 32 + jL
        record = model.pattern_symbols(pattern, seed, 40 + j * length)
        assert model.pattern_symbols(pattern, value, 8) == record[32 + j * length:40 + j * length]

    # A seed one beat off differs
    assert seeds[1] != reference_seed(pattern, seed, 64 + 2 * length + 4)


# ----------------------------------------------------------------------------
# Levels, FFE and branch metrics
# ----------------------------------------------------------------------------

def test_levels():
    assert model.expected_levels(0) == [model.level(s) for s in range(4) for _ in range(4)]
    levels = model.expected_levels(32)
    assert levels[4 * 3 + 3] == 45
    assert levels[4 * 0 + 0] == -45
    assert levels[4 * 2 + 1] == 5
    assert model.expected_levels(63)[4 * 3 + 0] == 0
    for a in range(64):
        assert all(-60 <= e <= 60 for e in model.expected_levels(a))


def test_ffe_rounding_and_saturation():
    identity = [0, 64, 0, 0, 0]
    assert model.ffe([5, -7, 127, -128, 0, 0], identity, 4) == [5, -7, 63, -64]

    # Half up: 32/64 to 1, -32/64 to 0, -96/64 to -1
    assert model.ffe([1, -1, -3, 0], [0, 32, 0, 0, 0], 3) == [1, 0, -1]

    # c0 reads the next sample, samples before the segment read 0
    assert model.ffe([10, 20, 30, 40], [64, 0, 0, 0, 0], 3) == [20, 30, 40]
    assert model.ffe([10, 20, 30, 40], [0, 0, 0, 0, 64], 3) == [0, 0, 0]
    assert model.ffe([10, 20, 30, 40, 50], [0, 0, 0, 0, 64], 4) == [0, 0, 0, 10]


def test_branch_metric_saturation():
    levels = model.expected_levels(63)
    metrics = model.branch_metrics(-64, levels)
    assert metrics[4 * 0 + 0] == 16
    assert metrics[4 * 3 + 3] == 1023
    assert max(model.branch_metrics(63, levels)) == 1023


# ----------------------------------------------------------------------------
# ACS against the decomposed form
# ----------------------------------------------------------------------------

def signed12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


def decomposed_step(metrics, first, second, compare):
    # Pre-selection of m per (s, p)
    pair = [[0] * 4 for _ in range(4)]
    inner = [[0] * 4 for _ in range(4)]
    for s in range(4):
        for p in range(4):
            sums = [first[4 * m + p] + second[4 * s + m] for m in range(4)]
            pair[s][p] = min(sums)
            inner[s][p] = sums.index(pair[s][p])

    new_metrics = [0] * 4
    predecessors = [0] * 4
    for s in range(4):
        beats = {}
        for p in range(4):
            for q in range(p + 1, 4):
                beats[p, q] = compare(metrics[p], pair[s][p], metrics[q], pair[s][q])
        winners = [p for p in range(4)
                   if all(beats[p, q] for q in range(p + 1, 4))
                   and not any(beats[q, p] for q in range(p))]
        if len(winners) != 1:
            return None, None
        p = winners[0]
        new_metrics[s] = (metrics[p] + pair[s][p]) & 0xFFF
        predecessors[s] = 4 * p + inner[s][p]
    return new_metrics, predecessors


def exact_compare(metric_p, pair_p, metric_q, pair_q):
    total = signed12(metric_p - metric_q) + pair_p - pair_q
    assert -4096 <= total <= 4095
    return total <= 0


def plain_compare(metric_p, pair_p, metric_q, pair_q):
    return signed12(metric_p + pair_p - metric_q - pair_q) <= 0


def narrow_compare(metric_p, pair_p, metric_q, pair_q):
    value = (metric_p + pair_p - metric_q - pair_q) & 0x7FF
    return (value - 2048 if value & 0x400 else value) <= 0


def strict_compare(metric_p, pair_p, metric_q, pair_q):
    return signed12(metric_p - metric_q) + pair_p - pair_q < 0


def decomposed_best(metrics):
    best = 0
    for s in range(1, 4):
        if signed12(metrics[s] - metrics[best]) < 0:
            best = s
    return best


def run_both(sequence, compare=exact_compare):
    exact = [0, 0, 0, 0]
    modulo = [0, 0, 0, 0]
    figures = {"mismatches": 0, "spread": 0, "pair": 0, "window": 0}
    for first, second in sequence:
        for s in range(4):
            pairs = [min(first[4 * m + p] + second[4 * s + m] for m in range(4)) for p in range(4)]
            candidates = [exact[p] + pairs[p] for p in range(4)]
            figures["pair"] = max(figures["pair"], max(pairs) - min(pairs))
            figures["window"] = max(figures["window"], max(candidates) - min(candidates))
        exact, predecessors = model.acs_step(exact, first, second)
        modulo, decomposed = decomposed_step(modulo, first, second, compare)
        figures["spread"] = max(figures["spread"], max(exact) - min(exact))
        if (predecessors != decomposed
                or modulo is None
                or [m & 0xFFF for m in exact] != modulo
                or model.best_state(exact) != decomposed_best(modulo)):
            figures["mismatches"] += 1
            modulo = [m & 0xFFF for m in exact]
    return figures


def random_sequence(source, steps, saturated):
    def metric():
        if source.random() < saturated:
            return 1023
        return source.randrange(1024)
    return [([metric() for _ in range(16)], [metric() for _ in range(16)]) for _ in range(steps)]


def tie_sequence(source, steps):
    values = (0, 1, 1023)
    return [([source.choice(values) for _ in range(16)], [source.choice(values) for _ in range(16)])
            for _ in range(steps)]


def window_sequence(source, steps):
    # Few cheap branches per beat drive the spread and the pair sums apart
    sequence = []
    for _ in range(steps):
        first = [1023] * 16
        second = [1023] * 16
        for _ in range(1 + source.randrange(3)):
            first[source.randrange(16)] = source.choice((0, 0, source.randrange(1024)))
            second[source.randrange(16)] = source.choice((0, 0, source.randrange(1024)))
        sequence.append((first, second))
    return sequence


@pytest.mark.parametrize("saturated", [0.0, 0.3, 0.8])
def test_acs_random(saturated):
    source = random.Random(int(saturated * 10) + 5)
    figures = run_both(random_sequence(source, 3000, saturated))
    assert figures["mismatches"] == 0
    assert figures["spread"] <= 1023


def test_acs_ties():
    assert run_both(tie_sequence(random.Random(9), 3000))["mismatches"] == 0


def test_acs_saturated_window():
    figures = run_both(window_sequence(random.Random(3), 3000))
    assert figures["mismatches"] == 0
    assert figures["spread"] == 1023
    assert figures["pair"] == 1023
    assert figures["window"] == 2046


def test_acs_plain_compare_agrees():
    # For one state s, Q(s,p) - Q(s,q) lies within 1023, so whole candidates
    # differ by at most 2046 and a 12-bit modulo compare of them is exact too.
    for sequence in (window_sequence(random.Random(3), 3000),
                     random_sequence(random.Random(4), 3000, 0.5)):
        assert run_both(sequence, plain_compare)["mismatches"] == 0


def test_acs_wrong_compares_fail():
    assert run_both(window_sequence(random.Random(3), 3000), narrow_compare)["mismatches"] > 0
    assert run_both(tie_sequence(random.Random(9), 3000), strict_compare)["mismatches"] > 0


# ----------------------------------------------------------------------------
# Decisions
# ----------------------------------------------------------------------------

CLEAN = Channel([0.15, 1.0, 0.4, 0.1], 1, 1.5)


def clean_record(pattern, seed, seg_beats, seg_count, last_beats, alpha=0.375):
    coef = CLEAN.equalizer(alpha)
    settings = model.Settings(pattern, seed, seg_beats, seg_count, round(64 * alpha), 0, coef,
                              last_beats)
    _, record = make_record(CLEAN, pattern, seed, settings.record_samples())
    return settings, record


@pytest.mark.parametrize("pattern, seg_beats, seg_count, last_beats", [
    (model.PRBS31, 24, 30, 24),
    (model.PRBS13, 37, 14, 37),
    (model.PRBS31, 100, 13, 24),
    (model.PRBS13, 48, 5, 61),
    (model.PRBS31, 4095, 2, 4095),
])
def test_clean_record_has_no_errors(pattern, seg_beats, seg_count, last_beats):
    settings, record = clean_record(pattern, 0x13579BDF, seg_beats, seg_count, last_beats)
    result = model.run_record(settings, record)
    body = (seg_count - 1) * seg_beats + last_beats
    assert len(record) == 32 + 2 * (seg_count - 1) * seg_beats + 2 * last_beats + 2
    assert result.symbols == 2 * body
    assert result.errors == 0
    assert result.error_beats == 0
    assert sum(result.confusion[5 * e] for e in range(4)) == 2 * body
    assert all(not words for words in result.events)
    assert [len(segment.decided) for segment in result.segments] == \
        [seg_beats] * (seg_count - 1) + [last_beats]


def test_decisions_follow_the_record():
    settings, record = clean_record(model.PRBS31, 7, 64, 3, 64)
    symbols, _ = make_record(CLEAN, model.PRBS31, 7, len(record))
    result = model.run_record(settings, record)
    for j, segment in enumerate(result.segments):
        start = 32 + 128 * j
        flat = [s for beat in segment.decided for s in beat]
        assert flat == symbols[start:start + 128]


def test_outliers_give_errors_and_events():
    settings, record = clean_record(model.PRBS31, 0x13579BDF, 64, 12, 64)
    for i in range(2 * 128 + 32 + 40, 2 * 128 + 32 + 46):
        record[i] = 127
    result = model.run_record(settings, record)
    assert result.errors > 0
    assert result.error_beats == len(result.events[2])
    for word in result.events[2]:
        assert word >> 28 == 2
        assert (word >> 12) & 0xFF == 0
        assert 15 <= word & 0xFFF <= 28
    assert all(not result.events[k] for k in range(12) if k != 2)


def test_short_body_is_rejected():
    settings, record = clean_record(model.PRBS13, 1, 24, 1, 24)
    with pytest.raises(ValueError):
        model.decode_segment(record[:2 * (16 + 23 + 1)], settings.coef, 24, model.PRBS13, 1)


# ----------------------------------------------------------------------------
# Votes, rounds and events
# ----------------------------------------------------------------------------

def test_vote_signs():
    # Body y above E after a high symbol votes +1, after a low symbol -1
    coef = [0, 64, 0, 0, 0]
    seed = 0x7FFFFFFF
    reference = model.pattern_symbols(model.PRBS31, model.step_seed(model.PRBS31, seed, 64), 48)
    samples = [0] * 32 + [model.level(s) + 5 for s in reference] + [0, 0]
    segment = model.decode_segment(samples, coef, 0, model.PRBS31,
                                   model.step_seed(model.PRBS31, seed, 64))
    expected = []
    for b in range(24):
        vote = 0
        for n in (2 * b, 2 * b + 1):
            if n:
                vote += 1 if reference[n - 1] >= 2 else -1
        expected.append(vote)
    assert segment.votes == expected


@pytest.mark.parametrize("alpha_init, post, clamp", [(60, 1.2, 63), (4, -0.2, 0)])
def test_alpha_clamps(alpha_init, post, clamp):
    channel = Channel([1.0, post], 0, 1.0)
    settings = model.Settings(model.PRBS13, 0x1FFF, 24, 12 * 12, alpha_init, 1, [0, 64, 0, 0, 0])
    _, record = make_record(channel, model.PRBS13, 0x1FFF, settings.record_samples())
    result = model.run_record(settings, record)
    alpha = result.alpha
    assert len(alpha) == 14
    assert alpha[0] == alpha[1] == alpha_init
    for r in range(2, 14):
        step = (result.votes[r - 2] > 0) - (result.votes[r - 2] < 0) if r - 2 < 12 else 0
        assert alpha[r] == max(0, min(63, alpha[r - 1] + step))
    assert alpha[-1] == clamp
    assert result.alpha_status == clamp | 13 << 8


def test_alpha_fixed_without_lms():
    settings, record = clean_record(model.PRBS31, 5, 24, 40, 24, alpha=0.25)
    settings.alpha_init = 40
    result = model.run_record(settings, record)
    assert result.alpha == [40] * 6
    assert result.alpha_status == 40 | 5 << 8


def test_fewer_segments_than_tiles():
    settings, record = clean_record(model.PRBS13, 0x1FFF, 30, 5, 30)
    settings.lms_enable = 1
    result = model.run_record(settings, record)
    assert len(result.alpha) == 3
    assert result.alpha_status >> 8 == 2
    assert sum(len(words) for words in result.events) == 0


def test_event_word_layout():
    word = model.event_word(11, 300, 4094, (1, 2), (3, 0))
    assert word == (11 << 28) | (0b1001 << 24) | (0b0011 << 20) | (44 << 12) | 4094


def test_random_source_repeats():
    first = Random(42)
    second = Random(42)
    assert [first.next() for _ in range(5)] == [second.next() for _ in range(5)]
    assert Random(43).next() != Random(42).next()


# ----------------------------------------------------------------------------
# Survivors against traceback
# ----------------------------------------------------------------------------

def traceback_decisions(samples, coef, alpha):
    # Pointer traceback of depth 23 in place of register exchange
    body = len(samples) // 2 - 17
    levels = model.expected_levels(alpha)
    y = model.ffe(samples, coef, 2 * (16 + body))
    metrics = [0, 0, 0, 0]
    pointers = []
    bests = []
    for t in range(16 + body):
        first = [min(1023, (y[2 * t] - e) ** 2) for e in levels]
        second = [min(1023, (y[2 * t + 1] - e) ** 2) for e in levels]
        new_metrics = []
        choices = []
        for s in range(4):
            candidates = [(metrics[p] + first[4 * m + p] + second[4 * s + m], 4 * p + m)
                          for p in range(4) for m in range(4)]
            value, choice = min(candidates)
            new_metrics.append(value)
            choices.append(choice)
        metrics = new_metrics
        pointers.append(choices)
        bests.append(min(range(4), key=lambda s: (metrics[s], s)))

    def path(t, state, depth):
        beats = []
        for step in range(t, t - depth, -1):
            choice = pointers[step][state]
            beats.append((choice & 3, state))
            state = choice >> 2
        return beats[::-1]

    decided = [path(t, bests[t], 24)[0] for t in range(39, 15 + body)]
    return decided + path(15 + body, bests[-1], 24)


def test_survivors_match_traceback():
    channel = Channel([0.1, 1.0, 0.45, 0.1], 1, 1.5)
    coef = channel.equalizer(0.4)
    for sigma, body in ((6.0, 24), (9.0, 61), (12.0, 200)):
        _, samples = make_record(channel, model.PRBS31, 99, 2 * (17 + body), sigma, int(sigma))
        add_outliers(samples, 3, 4, Random(body))
        segment = model.decode_segment(samples, coef, 26, model.PRBS31, 1)
        assert segment.decided == traceback_decisions(samples, coef, 26)


def test_survivors_match_traceback_unmerged():
    # Near-zero samples on a near 1+D target keep survivors apart for longer
    # than the decision delay, so one beat of delay changes decisions here.
    coef = [0, 64, 0, 0, 0]
    for seed, body in ((1, 24), (2, 100), (3, 200)):
        random_source = Random(seed)
        samples = [random_source.below(7) - 3 for _ in range(2 * (17 + body))]
        segment = model.decode_segment(samples, coef, 60, model.PRBS13, 1)
        assert segment.decided == traceback_decisions(samples, coef, 60)


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

def test_committed_case_matches_generator():
    case = next(c for c in gen_cases.CASES if c.name == "few_segments")
    files = gen_cases.case_files(case, *gen_cases.build(case)[:4])
    for name, lines in files.items():
        with open(os.path.join(gen_cases.CASE_FOLDER, name)) as handle:
            assert handle.read().split("\n")[:-1] == lines
