# ----------------------------------------------------------------------------
# gen_cases.py  Writes the testbench cases from the model
# ----------------------------------------------------------------------------

import os
import sys
import textwrap
from dataclasses import dataclass

import mlse_model as model
from channel import Channel, Random, add_outliers, make_record

TILES        = 12
MAX_SAMPLES  = 262144
MAX_EVENTS   = 8192
CASE_FOLDER  = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


@dataclass
class Case:
    name:        str
    text:        str
    pattern:     int
    seed:        int
    seg_beats:   int
    seg_count:   int
    alpha_init:  int
    lms_enable:  int
    channel:     Channel
    target:      float
    sigma:       float = 0.0
    noise_seed:  int = 1
    last_beats:  int = None
    bursts:      int = 0
    clean:       bool = False
    quiet:       int = 0
    votes:       tuple = None
    loud:        int = 0
    figure:      str = ""


CASES = [
    Case("workload",
         "Sustained workload of 20 rounds on all tiles with moderate ISI and noise. "
         "Alpha starts at 12 and climbs by one step per round to the channel's 24, "
         "then follows the votes. Symbol errors fall as alpha approaches the channel.",
         model.PRBS31, 0x7FFFFFFF, 96, 240, 12, 1,
         Channel([0.12, 1.0, 0.45, 0.15], 1, 1.6), 0.375, sigma=4.0, noise_seed=5),
    Case("clean_prbs13",
         "Clean PRBS13Q record over more than two pattern periods, meant to be streamed "
         "with no idle cycle. The seed has bits above 12 set, which PRBS13 ignores.",
         model.PRBS13, 0x5A5A1234, 256, 36, 16, 1,
         Channel([0.05, 1.0, 0.3, 0.05], 1, 1.4), 0.25, clean=True),
    Case("long_prbs13",
         "Longest segment (4095 beats) on all 12 tiles, PRBS13Q, clean, with the reset "
         "values of SEED and ALPHA.",
         model.PRBS13, 0x7FFFFFFF, 4095, 12, 32, 1,
         Channel([0.08, 1.0, 0.5, 0.1], 1, 1.5), 0.5, clean=True),
    Case("long_prbs31",
         "Longest segment (4095 beats) on all 12 tiles, PRBS31Q, clean, LMS off.",
         model.PRBS31, 0x2468ACE1, 4095, 12, 20, 0,
         Channel([0.1, 1.0, 0.3], 1, 1.7), 0.3125, clean=True),
    Case("short_last",
         "Twelve segments of 160 beats and a last segment of the shortest body, 24 beats, "
         "which tile 0 decodes right after its full segment 0. Clean.",
         model.PRBS31, 0x0F0F1E1E, 160, 13, 24, 1,
         Channel([0.1, 1.0, 0.4], 1, 1.5), 0.375, last_beats=24, clean=True),
    Case("few_segments",
         "Five segments, fewer than the tiles, so seven tiles stay idle and the record "
         "has one round. The last segment holds a folded remainder of 57 beats. Clean.",
         model.PRBS13, 0x00000ACE, 40, 5, 20, 1,
         Channel([0.1, 1.0, 0.3], 1, 1.5), 0.3125, last_beats=57, clean=True),
    Case("precursor",
         "Strong pre-cursor channel, clean. Its pre-cursors shrink by a factor of 0.6 per "
         "symbol away from the main cursor, so c0 of about -0.6 times c1 cancels all of "
         "them. The last body symbol of "
         "every segment needs the guard beat's first sample.",
         model.PRBS31, 0x600DF00D, 64, 24, 16, 0,
         Channel([0.1296, 0.216, 0.36, 0.6, 1.0, 0.2174], 4, 1.2), 0.25, clean=True),
    Case("outliers",
         "Near-full 1+D target (alpha 60 to 63) with bursts of full-scale samples, which "
         "saturate the FFE output and the branch metrics and drive the path-metric spread "
         "and candidate differences to their bounds. The channel's post-cursor is above "
         "what alpha can reach, so alpha climbs to 63 and stays clamped there.",
         model.PRBS31, 0x31415926, 128, 48, 60, 1,
         Channel([1.0, 1.1], 0, 1.0), 1.1, sigma=1.0, noise_seed=8, bursts=80),
    Case("overflow",
         "Heavy noise on all tiles at once, so that about 40% of the body beats carry an "
         "error and the event queues overflow.",
         model.PRBS13, 0x00001ACE, 64, 24, 19, 1,
         Channel([0.1, 1.0, 0.35], 1, 1.5), 0.3, sigma=14.0, noise_seed=9),
    Case("alpha_rounds",
         "Forty rounds of the shortest segment (24 beats). The equalized channel has a "
         "small negative post-cursor, so alpha falls from 24 by one step per round and "
         "stays clamped at 0. Errors stop once alpha is near the channel.",
         model.PRBS31, 0x0BADCAFE, 24, 480, 24, 1,
         Channel([0.1, 1.0, 0.1], 1, 1.5), -0.1, sigma=1.5, noise_seed=7),
    Case("unmerged",
         "Samples drawn at random from -3 to 3 with no channel, decoded on a near 1+D "
         "target (alpha 60). Such a record keeps the four survivors apart for longer than "
         "the decision delay, so that decisions depend on the exact survivor depth, "
         "decision beat and tail. Most symbols are errors.",
         model.PRBS13, 0x00001357, 64, 24, 60, 0,
         None, 0.0, noise_seed=12, quiet=3, figure="early"),
    Case("clamp",
         "Samples drawn at random from -4 to 4 with no channel, decoded from the top "
         "of the alpha range down. Alpha starts clamped at 63 and falls by one step "
         "per round. The four path metrics stay within a few units of each other, so "
         "the choice of the best state and of every survivor turns on near ties.",
         model.PRBS31, 0x2468ACE1, 64, 48, 63, 1,
         None, 0.0, noise_seed=41, quiet=4, figure="apart"),
    Case("scatter",
         "Samples drawn at random from -16 to 16 on a strong 1+D target (alpha 56). "
         "Many branch metrics saturate on one sample of a beat and not on the other, "
         "so the least pair sum of the pre-selection often ties or nearly ties between "
         "two intermediate symbols and decides the survivors.",
         model.PRBS31, 0x13579BDF, 160, 48, 56, 1,
         None, 0.0, noise_seed=25, quiet=16, figure="ties"),
    Case("fullscale",
         "Samples drawn at random over the whole range, so that the FFE output "
         "saturates on about half of them, decoded near alpha 0. The pre-selection "
         "then meets pair sums that tie between all four intermediate symbols.",
         model.PRBS13, 0x00000F0F, 128, 48, 0, 1,
         None, 0.0, noise_seed=53, quiet=64, figure="ties"),
    Case("noisy13",
         "Heavy noise on a PRBS13Q record on all tiles over four rounds, with alpha "
         "adapting from 20. About one symbol in three is an error.",
         model.PRBS13, 0x00000F0F, 128, 48, 20, 1,
         Channel([0.1, 1.0, 0.35], 1, 1.5), 0.3, sigma=16.0, noise_seed=31),
    Case("restart",
         "Rounds alternate between constant full-scale samples and samples drawn at "
         "random from -4 to 4, near the top of the alpha range. A full-scale segment "
         "leaves its tile with path metrics above a thousand, and a near-zero segment "
         "keeps its survivors apart, so its decisions hold only if every path metric "
         "starts again from zero.",
         model.PRBS31, 0x0BADF00D, 40, 96, 61, 0,
         None, 0.0, noise_seed=61, quiet=4, loud=127, figure="restart"),
    Case("votes13",
         "Clean PRBS13Q record whose samples equal the expected levels of their "
         "segment's round, so that every vote is 0, except for a bias of one unit on "
         "every fourth body sample of rounds 0 and 2. Alpha rises by one after round 0 "
         "and falls back after round 2. A segment decoded with the levels of another "
         "round, or voted against another reference, moves alpha off this sequence.",
         model.PRBS13, 0x00001B3D, 24, 48, 22, 1,
         None, 0.0, clean=True, votes=(1, 0, -1, 0)),
    Case("long_noisy",
         "Longest segment (4095 beats) on all 12 tiles, PRBS31Q with light noise, so "
         "that about one beat in 170 carries an error and the event words show body "
         "beat indices in all twelve bits.",
         model.PRBS31, 0x2468ACE1, 4095, 12, 20, 1,
         Channel([0.1, 1.0, 0.3], 1, 1.7), 0.3125, sigma=6.0, noise_seed=71),
]


# ----------------------------------------------------------------------------
# Case figures
# ----------------------------------------------------------------------------

def window_figures(trace):
    spread = 0
    window = 0
    saturated = 0
    for metrics, first, second in trace:
        spread = max(spread, max(metrics) - min(metrics))
        saturated += first.count(1023) + second.count(1023)
        for s in range(4):
            candidates = [metrics[p] + min(first[4 * m + p] + second[4 * s + m] for m in range(4))
                          for p in range(4)]
            window = max(window, max(candidates) - min(candidates))
    return spread, window, saturated


def guard_figures(settings, record, result):
    # Segments whose ends decode wrongly when the guard sample reads 0
    seeds = model.segment_seeds(settings.pattern, settings.seed, settings.seg_beats,
                                settings.seg_count)
    failing = 0
    for j in range(settings.seg_count):
        samples = list(model.segment_samples(record, settings, j))
        samples[-2] = 0
        segment = model.decode_segment(samples, settings.coef, result.alpha[j // TILES],
                                       settings.pattern, seeds[j])
        failing += segment.errors > 0
    return failing


def early_figures(trace):
    # Decided beats that change when taken one beat earlier
    changed = 0
    for steps in trace.values():
        pointers = []
        bests = []
        metrics = [0, 0, 0, 0]
        for _, first, second in steps:
            metrics, predecessors = model.acs_step(metrics, first, second)
            pointers.append(predecessors)
            bests.append(model.best_state(metrics))
        for t in range(39, len(steps) - 1):
            beats = []
            for start in (t, t - 1):
                state = bests[start]
                for step in range(start, t - 23, -1):
                    state = pointers[step][state] >> 2
                beats.append((pointers[t - 23][state] & 3, state))
            changed += beats[0] != beats[1]
    return changed


def planned_alpha(case, rounds):
    alpha = [case.alpha_init, case.alpha_init]
    for r in range(2, rounds + 2):
        step = case.votes[r - 2] if r - 2 < rounds and case.lms_enable else 0
        alpha.append(model.saturate(alpha[r - 1] + step, 0, 63))
    return alpha


def exact_record(case, settings):
    # Each sample sits on the expected level of its segment's round, and the
    # plan's bias gives every fourth body sample of a round the same vote
    count = settings.seg_count
    rounds = -(-count // TILES)
    alpha = planned_alpha(case, rounds)
    length = 2 * settings.seg_beats
    total = settings.record_samples()
    symbols = model.pattern_symbols(case.pattern, case.seed, total)

    sample_round = [0] * total
    for j in range(count):
        start = 32 + j * length
        for i in range(start, min(total, start + 2 * settings.body_beats(j) + 2)):
            sample_round[i] = j // TILES

    record = []
    for i in range(total):
        previous = symbols[i - 1] if i else 0
        levels = model.expected_levels(alpha[sample_round[i]])
        record.append(levels[4 * symbols[i] + previous])

    for j in range(count):
        sign = case.votes[j // TILES]
        start = 32 + j * length
        for i in range(start + 2, start + 2 * settings.body_beats(j), 4):
            record[i] += sign * (1 if symbols[i - 1] >= 2 else -1)
    return record, alpha


def restart_figures(settings, trace, result):
    # Least final path metric of the full-scale segments, and the near-zero
    # segments that decode differently when started from the path metrics
    # that the tile's previous segment left
    least = []
    changed = 0
    final = {}
    for j in range(settings.seg_count):
        metrics = list(final.get(j - TILES, [0, 0, 0, 0]))
        decided = []
        survivors = [0, 0, 0, 0]
        steps = trace[j]
        for t, (_, first, second) in enumerate(steps):
            metrics, predecessors = model.acs_step(metrics, first, second)
            survivors = [((survivors[choice >> 2] << 4) | (choice & 3) | (s << 2)) & ((1 << 96) - 1)
                         for s, choice in enumerate(predecessors)]
            if t >= 39:
                decided.append(survivors[model.best_state(metrics)] >> 92)
        tail = survivors[model.best_state(metrics)]
        decided += [(tail >> (4 * age)) & 15 for age in range(22, -1, -1)]
        decided = [(beat & 3, beat >> 2) for beat in decided]
        if j // TILES % 2:
            changed += decided != result.segments[j].decided
        else:
            least.append(min(metrics))
        final[j] = acs_final(trace[j])
    return min(least), changed


def acs_final(steps):
    metrics = [0, 0, 0, 0]
    for _, first, second in steps:
        metrics, _ = model.acs_step(metrics, first, second)
    return metrics


def apart_figures(trace):
    # Steps whose least path metric is shared, and decided beats on which the
    # four survivors disagree
    shared = 0
    apart = 0
    for steps in trace.values():
        metrics = [0, 0, 0, 0]
        survivors = [[] for _ in range(4)]
        for t, (_, first, second) in enumerate(steps):
            metrics, predecessors = model.acs_step(metrics, first, second)
            survivors = [(survivors[choice >> 2] + [(choice & 3, s)])[-24:]
                         for s, choice in enumerate(predecessors)]
            shared += metrics.count(min(metrics)) > 1
            if t >= 39:
                apart += len({tuple(path[0]) for path in survivors}) > 1
    return shared, apart


def tie_figures(trace):
    # Pre-selections whose least pair sum is reached by two or more m
    ties = 0
    saturated = 0
    for _, first, second in trace:
        saturated += first.count(1023) + second.count(1023)
        for s in range(4):
            for p in range(4):
                sums = [first[4 * m + p] + second[4 * s + m] for m in range(4)]
                ties += sums.count(min(sums)) > 1
    return ties, saturated


def build(case):
    if case.channel is None:
        coef = [0, 64, 0, 0, 0]
    else:
        coef = case.channel.equalizer(case.target)
    settings = model.Settings(case.pattern, case.seed, case.seg_beats, case.seg_count,
                              case.alpha_init, case.lms_enable, coef, case.last_beats)
    planned = None
    if case.votes:
        record, planned = exact_record(case, settings)
    elif case.loud:
        # Samples jL to jL+L-1 follow the kind of segment j's round, so that
        # every segment's warm-up is of its own kind
        random = Random(case.noise_seed)
        length = 2 * settings.seg_beats
        record = []
        for i in range(settings.record_samples()):
            if min(i // length, settings.seg_count - 1) // TILES % 2 == 0:
                record.append(case.loud)
            else:
                record.append(random.below(2 * case.quiet + 1) - case.quiet)
    elif case.quiet:
        random = Random(case.noise_seed)
        record = [random.below(2 * case.quiet + 1) - case.quiet
                  for _ in range(settings.record_samples())]
    else:
        _, record = make_record(case.channel, case.pattern, case.seed, settings.record_samples(),
                                case.sigma, case.noise_seed)
    if case.bursts:
        add_outliers(record, case.bursts, 6, Random(case.noise_seed + 100), 32)

    trace = {} if case.bursts or case.quiet or case.loud else None
    result = model.run_record(settings, record, TILES, trace)

    notes = {}
    if planned is not None:
        signs = [(v > 0) - (v < 0) for v in result.votes]
        if result.alpha != planned or signs != list(case.votes[:len(signs)]):
            raise SystemExit("case %s does not follow its vote plan" % case.name)
        notes["votes"] = result.votes
    if case.figure == "early":
        notes["early"] = early_figures(trace)
    elif case.figure == "restart":
        notes["least"], notes["restart"] = restart_figures(settings, trace, result)
    elif case.figure == "apart":
        notes["shared"], notes["apart"] = apart_figures(trace)
    elif case.figure == "ties":
        figures = [tie_figures(steps) for steps in trace.values()]
        notes["ties"] = sum(f[0] for f in figures)
        notes["saturated"] = sum(f[1] for f in figures)
    elif case.bursts:
        figures = [window_figures(steps) for steps in trace.values()]
        notes["spread"] = max(f[0] for f in figures)
        notes["window"] = max(f[1] for f in figures)
        notes["saturated"] = sum(f[2] for f in figures)
    if case.name == "precursor":
        notes["guard"] = guard_figures(settings, record, result)

    events = [word for words in result.events for word in words]
    if case.clean and result.errors:
        raise SystemExit("case %s is meant to be clean but shows %d errors" % (case.name, result.errors))
    if len(record) > MAX_SAMPLES or len(events) > MAX_EVENTS:
        raise SystemExit("case %s exceeds the testbench's sizes" % case.name)
    return settings, record, result, events, notes


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def case_files(case, settings, record, result, events):
    rounds = -(-settings.seg_count // TILES)
    words = [settings.pattern, settings.seed, settings.seg_beats, settings.seg_count,
             settings.alpha_register] + [c & 0xFF for c in settings.coef] + \
            [settings.last_beats, len(record), len(events), rounds, TILES, result.error_beats]
    expect = [result.symbols, result.errors] + result.confusion + [result.alpha_status] + \
             result.alpha

    return {
        case.name + ".settings.hex": ["%08x" % w for w in words],
        case.name + ".record.hex":   ["%02x" % (x & 0xFF) for x in record],
        case.name + ".expect.hex":   ["%012x" % v for v in expect],
        case.name + ".events.hex":   ["%08x" % w for w in events],
    }


def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return ["   " + line for line in lines]


def readme(built):
    lines = [
        ".. " + "-" * 76,
        ".. README.rst  Testbench cases of Allspice-MLSE",
        ".. " + "-" * 76,
        "",
        "========================",
        "Allspice-MLSE test cases",
        "========================",
        "",
        "The files in this folder are generated by ``model/gen_cases.py`` from the",
        "reference model and must not be edited by hand. ``make cases`` writes them",
        "again with the same bytes on every run. Records come from a PAM4 channel",
        "model with fixed taps and a fixed noise seed, and the expected results come",
        "from the reference model decoding those records exactly as the",
        "Allspice-MLSE block specification defines.",
        "",
        "1. Files",
        "========",
        "",
        "Every case NAME has the four files below. Each holds one hexadecimal value",
        "per line and no comments.",
        "",
    ]
    lines += rst_table(["File", "Line", "Content"], [
        ["NAME.settings.hex", "0 to 4", "PATTERN, SEED, SEG_BEATS, SEG_COUNT, ALPHA (8 digits each)"],
        ["", "5 to 9", "COEF0 to COEF4, low byte"],
        ["", "10", "body beats of the last segment"],
        ["", "11", "number of record samples"],
        ["", "12", "number of event words"],
        ["", "13", "rounds R = ceil(N/T)"],
        ["", "14", "TILES assumed by the case (12)"],
        ["", "15", "decided body beats with at least one error"],
        ["NAME.record.hex", "i", "record sample i, two's complement (2 digits)"],
        ["NAME.expect.hex", "0 and 1", "SYMBOLS and ERRORS (12 digits each)"],
        ["", "2 to 17", "CONF[e][d] at line 2 + 4e + d"],
        ["", "18", "final ALPHA_STATUS, a(R+1) and round R+1"],
        ["", "19 on", "a(r) for r = 0 to R+1"],
        ["NAME.events.hex", "", "32-bit event words, tile 0 first, each tile's in emission order"],
    ])
    lines += [
        "",
        "Segment j is built from record samples jL to jL+33+2B as section 4.2 of the",
        "block specification gives, with L twice SEG_BEATS and B the segment's body.",
        "DROPS is not part of the expected results, because it depends on the",
        "timing of the event stream. The expected event words are all the words",
        "that the tiles emit, before any is dropped.",
        "",
        "2. Cases",
        "========",
        "",
        "The cases and their sizes are listed below. Cycles is the length of the",
        "longest tile's stream, one beat per cycle without pauses.",
        "",
    ]
    rows = []
    for case, settings, record, result, events, _ in built:
        rounds = -(-settings.seg_count // TILES)
        beats = max(sum(16 + settings.body_beats(j) + 1
                        for j in range(tile, settings.seg_count, TILES))
                    for tile in range(min(TILES, settings.seg_count)))
        rows.append([case.name, "PRBS31Q" if case.pattern else "PRBS13Q", settings.seg_beats,
                     settings.seg_count, settings.last_beats, rounds, len(record), beats,
                     result.errors, result.error_beats])
    lines += rst_table(["Case", "Pattern", "SEG_BEATS", "Segments", "Last body", "Rounds",
                        "Samples", "Cycles", "Errors", "Events"], rows)
    lines += [
        "",
        "The channel and settings of each case follow. Taps are symbol-spaced,",
        "earliest first, with the main cursor at 1.0. The gain scales the levels of",
        "-30 to 30 into the samples. Noise is given as its standard deviation in",
        "sample units. The FFE is the least-squares fit of the channel to",
        "1 + alpha D, rounded to Q1.6.",
        "",
    ]
    for number, (case, settings, record, result, events, notes) in enumerate(built, 1):
        title = "2.%d %s" % (number, case.name)
        alpha = result.alpha
        lines += [title, "-" * len(title), ""] + textwrap.wrap(case.text, 78) + [""]
        if case.votes:
            source = [["Record", "expected levels of each round, bias %s by round" % ", ".join("%+d" % v for v in case.votes)]]
        elif case.loud:
            source = [["Record", "rounds of samples at %d and of uniform samples from %d to %d, alternating"
                       % (case.loud, -case.quiet, case.quiet)]]
        elif case.channel is None:
            source = [["Record", "uniform samples from %d to %d" % (-case.quiet, case.quiet)]]
        else:
            pre = case.channel.taps[:case.channel.main]
            post = case.channel.taps[case.channel.main + 1:]
            source = [
                ["Pre-cursor taps", ", ".join("%g" % t for t in pre) or "none"],
                ["Post-cursor taps", ", ".join("%g" % t for t in post) or "none"],
                ["Gain", "%g" % case.channel.gain],
                ["Noise", "%g" % case.sigma if case.sigma else "none"],
                ["Outlier bursts", "%d of 1 to 6 samples" % case.bursts if case.bursts else "none"],
            ]
        lines += rst_table(["Item", "Value"], source + [
            ["SEED", "0x%08X" % settings.seed],
            ["ALPHA", "0x%03X" % settings.alpha_register],
            ["COEF0 to COEF4", ", ".join(str(c) for c in settings.coef)],
            ["Symbols", result.symbols],
            ["Errors", result.errors],
            ["ALPHA_STATUS", "0x%06X" % result.alpha_status],
            ["Alpha by round", alpha_text(alpha)],
        ])
        lines.append("")
        if "window" in notes:
            lines += [
                "Over all its ACS steps the largest path-metric spread is %d, the largest"
                % notes["spread"],
                "difference between two candidates of one state is %d, and %d branch"
                % (notes["window"], notes["saturated"]),
                "metrics are saturated at 1023.",
                "",
            ]
        if "ties" in notes:
            lines += [
                "Over all its ACS steps %d pre-selections have two or more intermediate" % notes["ties"],
                "symbols at the least pair sum, and %d branch metrics are saturated at 1023." % notes["saturated"],
                "",
            ]
        if "restart" in notes:
            lines += [
                "Every full-scale segment ends with path metrics of %d or more. Started from" % notes["least"],
                "the path metrics that the previous segment of its tile left, instead of",
                "zeros, %d of the %d near-zero segments would decode differently."
                % (notes["restart"], settings.seg_count // 2),
                "",
            ]
        if "apart" in notes:
            lines += [
                "In %d of its ACS steps two or more states share the least path metric, and" % notes["shared"],
                "in %d steps the four survivors disagree on the beat that is decided." % notes["apart"],
                "",
            ]
        if "votes" in notes:
            lines += [
                "The votes of rounds 0 to %d sum to %s." % (len(notes["votes"]) - 1,
                                                            ", ".join("%d" % v for v in notes["votes"])),
                "",
            ]
        if "early" in notes:
            lines += [
                "Taken one beat earlier, %d of the decisions before the tails would change."
                % notes["early"],
                "",
            ]
        if "guard" in notes:
            lines += [
                "With the guard beat's first sample read as 0 instead, %d of the %d" % (notes["guard"], settings.seg_count),
                "segments would show errors at their ends.",
                "",
            ]
    return lines


def alpha_text(alpha):
    runs = []
    start = 0
    for r in range(1, len(alpha) + 1):
        if r == len(alpha) or alpha[r] != alpha[start]:
            runs.append(("%d" % alpha[start]) + (" x%d" % (r - start) if r - start > 1 else ""))
            start = r
    return ", ".join(runs)


def main():
    os.makedirs(CASE_FOLDER, exist_ok=True)
    built = []
    for case in CASES:
        settings, record, result, events, notes = build(case)
        for name, lines in case_files(case, settings, record, result, events).items():
            write_lines(os.path.join(CASE_FOLDER, name), lines)
        built.append((case, settings, record, result, events, notes))

    # Stale case files
    names = {case.name for case in CASES}
    for entry in sorted(os.listdir(CASE_FOLDER)):
        if entry.endswith(".hex") and entry.split(".")[0] not in names:
            os.remove(os.path.join(CASE_FOLDER, entry))

    write_lines(os.path.join(CASE_FOLDER, "README.rst"), readme(built))
    return 0


if __name__ == "__main__":
    sys.exit(main())
