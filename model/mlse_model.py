# ----------------------------------------------------------------------------
# mlse_model.py  Bit-exact reference model of Allspice-MLSE
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

PRBS13 = 0
PRBS31 = 1

WARMUP_BEATS    = 16
SURVIVOR_BEATS  = 24
MIN_BODY_BEATS  = 24
MAX_SEG_BEATS   = 4095
SEED_MASK       = (1 << 31) - 1
COUNTER_MASK    = (1 << 48) - 1

GRAY = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}


# ----------------------------------------------------------------------------
# Pattern generators
# ----------------------------------------------------------------------------

def next_bit(pattern, state):
    # State bit i holds b[k-1-i], so b[k-d] is bit d-1.
    if pattern == PRBS13:
        bit = (state ^ (state >> 1) ^ (state >> 11) ^ (state >> 12)) & 1
    else:
        bit = ((state >> 27) ^ (state >> 30)) & 1
    return bit, ((state << 1) | bit) & SEED_MASK


def step_seed(pattern, state, bits):
    for _ in range(bits):
        _, state = next_bit(pattern, state)
    return state


def pattern_bits(pattern, state, count):
    bits = []
    for _ in range(count):
        bit, state = next_bit(pattern, state)
        bits.append(bit)
    return bits


def pattern_symbols(pattern, state, count):
    bits = pattern_bits(pattern, state, 2 * count)
    return [GRAY[(bits[2 * i], bits[2 * i + 1])] for i in range(count)]


def segment_seeds(pattern, seed, seg_beats, seg_count):
    # Plain stepping: 64 bits to the first body symbol, then 2L bits per segment
    seeds = []
    state = step_seed(pattern, seed & SEED_MASK, 64)
    for _ in range(seg_count):
        seeds.append(state)
        state = step_seed(pattern, state, 4 * seg_beats)
    return seeds


# ----------------------------------------------------------------------------
# Signal processing
# ----------------------------------------------------------------------------

def level(symbol):
    return 20 * symbol - 30


def expected_levels(alpha):
    levels = [0] * 16
    for s in range(4):
        for p in range(4):
            levels[4 * s + p] = level(s) + (alpha * level(p) + 32) // 64
    return levels


def saturate(value, low, high):
    return max(low, min(high, value))


def ffe(samples, coef, outputs):
    result = []
    for n in range(outputs):
        total = 0
        for k in range(5):
            index = n + 1 - k
            if index >= 0:
                total += coef[k] * samples[index]
        result.append(saturate((total + 32) // 64, -64, 63))
    return result


def branch_metrics(y, levels):
    return [min(1023, (y - levels[i]) ** 2) for i in range(16)]


def acs_step(metrics, first, second):
    # Direct 16-way compare in order of predecessor number 4p+m
    new_metrics = [0] * 4
    predecessors = [0] * 4
    for s in range(4):
        best = None
        choice = 0
        for p in range(4):
            for m in range(4):
                candidate = metrics[p] + first[4 * m + p] + second[4 * s + m]
                if best is None or candidate < best:
                    best = candidate
                    choice = 4 * p + m
        new_metrics[s] = best
        predecessors[s] = choice
    return new_metrics, predecessors


def best_state(metrics):
    best = 0
    for s in range(1, 4):
        if metrics[s] < metrics[best]:
            best = s
    return best


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

@dataclass
class SegmentResult:
    expected: list
    decided:  list
    votes:    list
    errors:   int = 0


def decode_segment(samples, coef, alpha, pattern, seed, trace=None):
    """Decode one segment's samples (warm-up, body, guard) as one tile does.

    Returns the expected and decided symbol pairs and the vote of every body beat.
    With a list as trace, each ACS step appends its path metrics and branch metrics.
    """
    if len(samples) % 2:
        raise ValueError("a segment holds whole beats")
    body = len(samples) // 2 - WARMUP_BEATS - 1
    if body < MIN_BODY_BEATS:
        raise ValueError("body of %d beats is below the operating range" % body)

    levels = expected_levels(alpha)
    steps = WARMUP_BEATS + body
    y = ffe(samples, coef, 2 * steps)

    # ACS and register-exchange survivors
    metrics = [0, 0, 0, 0]
    survivors = [0, 0, 0, 0]
    survivor_mask = (1 << (4 * SURVIVOR_BEATS)) - 1
    decided = []
    for t in range(steps):
        first = branch_metrics(y[2 * t], levels)
        second = branch_metrics(y[2 * t + 1], levels)
        if trace is not None:
            trace.append((list(metrics), first, second))
        metrics, predecessors = acs_step(metrics, first, second)
        survivors = [((survivors[choice >> 2] << 4) | (choice & 3) | (s << 2)) & survivor_mask
                     for s, choice in enumerate(predecessors)]
        if 39 <= t <= 14 + body:
            decided.append(survivors[best_state(metrics)] >> (4 * (SURVIVOR_BEATS - 1)))

    # Tail of the last step
    tail = survivors[best_state(metrics)]
    for age in range(SURVIVOR_BEATS - 1, -1, -1):
        decided.append((tail >> (4 * age)) & 15)
    decided = [(beat & 3, beat >> 2) for beat in decided]

    # Reference and checker
    reference = pattern_symbols(pattern, seed, 2 * body)
    expected = [(reference[2 * b], reference[2 * b + 1]) for b in range(body)]
    errors = sum((e[0] != d[0]) + (e[1] != d[1]) for e, d in zip(expected, decided))

    # Sign-sign LMS votes
    votes = []
    for b in range(body):
        vote = 0
        for n in (2 * b, 2 * b + 1):
            if n == 0:
                continue
            current = reference[n]
            previous = reference[n - 1]
            difference = y[2 * WARMUP_BEATS + n] - levels[4 * current + previous]
            sign_error = (difference > 0) - (difference < 0)
            sign_level = 1 if previous >= 2 else -1
            vote += sign_error * sign_level
        votes.append(vote)

    return SegmentResult(expected, decided, votes, errors)


def event_word(tile, ordinal, body_beat, expected, decided):
    return ((tile << 28)
            | ((expected[0] | expected[1] << 2) << 24)
            | ((decided[0] | decided[1] << 2) << 20)
            | ((ordinal & 0xFF) << 12)
            | (body_beat & 0xFFF))


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

@dataclass
class Settings:
    pattern:     int
    seed:        int
    seg_beats:   int
    seg_count:   int
    alpha_init:  int
    lms_enable:  int
    coef:        list
    last_beats:  int = None

    def __post_init__(self):
        if self.last_beats is None:
            self.last_beats = self.seg_beats

    @property
    def alpha_register(self):
        return (self.alpha_init & 63) | (self.lms_enable & 1) << 8

    def body_beats(self, segment):
        return self.last_beats if segment == self.seg_count - 1 else self.seg_beats

    def record_samples(self):
        length = 2 * self.seg_beats
        return 32 + (self.seg_count - 1) * length + 2 * self.last_beats + 2


@dataclass
class RecordResult:
    symbols:      int = 0
    errors:       int = 0
    confusion:    list = field(default_factory=lambda: [0] * 16)
    alpha:        list = field(default_factory=list)
    alpha_status: int = 0
    events:       list = field(default_factory=list)
    error_beats:  int = 0
    segments:     list = field(default_factory=list)
    votes:        list = field(default_factory=list)


def segment_samples(record, settings, segment):
    start = 2 * settings.seg_beats * segment
    stop = start + 34 + 2 * settings.body_beats(segment)
    if stop > len(record):
        raise ValueError("record is shorter than its segments")
    return record[start:stop]


def run_record(settings, record, tiles=12, trace=None):
    if not MIN_BODY_BEATS <= settings.seg_beats <= MAX_SEG_BEATS:
        raise ValueError("SEG_BEATS outside the operating range")
    if settings.seg_count < 1:
        raise ValueError("a record holds at least one segment")
    for c in settings.coef:
        if not -128 <= c <= 127:
            raise ValueError("coefficient outside 8 bits")
    for x in record:
        if not -128 <= x <= 127:
            raise ValueError("sample outside 8 bits")

    count = settings.seg_count
    rounds = -(-count // tiles)
    seeds = segment_seeds(settings.pattern, settings.seed, settings.seg_beats, count)
    result = RecordResult()
    result.events = [[] for _ in range(tiles)]

    # Rounds in order, with alpha from the votes of round r-2
    alpha = [settings.alpha_init, settings.alpha_init]
    vote_sums = []
    for r in range(rounds + 2):
        if r >= 2:
            if settings.lms_enable:
                total = vote_sums[r - 2]
                step = (total > 0) - (total < 0)
                alpha.append(saturate(alpha[r - 1] + step, 0, 63))
            else:
                alpha.append(settings.alpha_init)
        if r >= rounds:
            vote_sums.append(0)
            continue

        round_votes = 0
        for j in range(r * tiles, min(r * tiles + tiles, count)):
            tile_trace = trace.setdefault(j, []) if trace is not None else None
            segment = decode_segment(segment_samples(record, settings, j), settings.coef,
                                     alpha[r], settings.pattern, seeds[j], tile_trace)
            result.segments.append(segment)
            round_votes += sum(segment.votes)

            # Counters and events
            tile = j % tiles
            ordinal = j // tiles
            for beat, (e, d) in enumerate(zip(segment.expected, segment.decided)):
                for k in range(2):
                    result.confusion[4 * e[k] + d[k]] += 1
                if e != d:
                    result.error_beats += 1
                    result.events[tile].append(event_word(tile, ordinal, beat, e, d))
            result.symbols += 2 * len(segment.expected)
            result.errors += segment.errors
        vote_sums.append(round_votes)

    result.symbols &= COUNTER_MASK
    result.errors &= COUNTER_MASK
    result.confusion = [c & COUNTER_MASK for c in result.confusion]
    result.alpha = alpha[:rounds + 2]
    result.alpha_status = result.alpha[rounds + 1] | (rounds + 1) << 8
    result.votes = vote_sums[:rounds]
    return result
