# ============================================================================
# test_match_model.py : checks of the match engine model
# ============================================================================

import random

import numpy as np
import pytest

import make_cases
import match_model as model

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------


def channel0(value):
    return [value] + [0] * (model.CHANNELS - 1)


def random_features(seed, count, amplitude=128):
    generator = random.Random(seed)
    return [[generator.randint(-amplitude, amplitude - 1) for _ in range(model.CHANNELS)]
            for _ in range(count)]


def tlast_beats(beats):
    return [index for index, (last, _) in enumerate(beats) if last]


def update_split(state, value, x, y):
    """Rejected rule: every addend is shifted on its own."""
    maximum, total, total_x, total_y = state
    k, f = model.split_logit(value)
    new_maximum = max(maximum, k)
    d = new_maximum - maximum
    s = new_maximum - k
    w = model.WEIGHTS[f]
    total = model.shift_right(total, d, 32) + (w >> s)
    total_x = model.shift_right(total_x, d, 40) + ((w * x) >> s)
    total_y = model.shift_right(total_y, d, 40) + ((w * y) >> s)
    return new_maximum, total, total_x, total_y

# ----------------------------------------------------------------------------
# Weight table
# ----------------------------------------------------------------------------


def test_printed_table():
    assert len(model.PRINTED_TABLE) == 32
    assert [round(32768 * 2 ** (i / 32)) for i in range(32)] == list(model.PRINTED_TABLE)
    assert model.TABLE[:32] == list(model.PRINTED_TABLE)
    assert model.TABLE[32] == 65536


def test_weight_interpolation():
    assert model.weight(0) == 32768
    assert model.weight(128) == 46341
    assert model.weight(255) == 65360
    assert model.weight(9) == 33486 + ((34219 - 33486) >> 3)
    assert max(model.WEIGHTS) == 65360
    assert all(a < b for a, b in zip(model.WEIGHTS, model.WEIGHTS[1:]))

# ----------------------------------------------------------------------------
# Logit
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("key, expected", [
    (1, 0),      # 0.5 goes to 0
    (3, 2),      # 1.5 goes to 2
    (5, 2),      # 2.5 goes to 2
    (7, 4),      # 3.5 goes to 4
    (-1, 0),     # -0.5 goes to 0
    (-3, -2),    # -1.5 goes to -2
    (-5, -2),    # -2.5 goes to -2
])
def test_logit_ties_to_even(key, expected):
    assert model.logit(channel0(1), channel0(key), 0x8000) == expected


def test_logit_rounding_off_ties():
    # 3 x 0x5556 / 2^16 = 1.0001, 3 x 0x5555 / 2^16 = 0.99998
    assert model.logit(channel0(1), channel0(3), 0x5556) == 1
    assert model.logit(channel0(1), channel0(3), 0x5555) == 1
    assert model.logit(channel0(1), channel0(1), 0x7FFF) == 0
    assert model.logit(channel0(1), channel0(1), 0x8001) == 1
    # 10,000 / 32 = 312.5 and 10,100 / 32 = 315.625
    assert model.logit(channel0(100), channel0(100), 0x0800) == 312
    assert model.logit(channel0(100), channel0(101), 0x0800) == 316


def test_logit_saturation():
    high = [127] * model.CHANNELS
    low = [-128] * model.CHANNELS
    assert model.logit(high, high, 0xFFFF) == 32767
    assert model.logit(high, low, 0xFFFF) == -32768
    assert model.split_logit(-32768) == (-128, 0)
    assert model.split_logit(32767) == (127, 255)
    # 516,128 x 0x0800 / 2^16 = 16,129 is still inside the range
    assert model.logit(high, high, 0x0800) == 16129


def test_logit_matrix_matches_scalar():
    queries = random_features(21, 24)
    keys = random_features(22, 24)
    for scale in (0x0001, 0x0800, 0x8000, 0xFFFF):
        matrix = model.logit_matrix(queries, keys, scale)
        for i, query in enumerate(queries):
            for j, key in enumerate(keys):
                assert matrix[i, j] == model.logit(query, key, scale)

# ----------------------------------------------------------------------------
# Softmax state
# ----------------------------------------------------------------------------


def test_empty_state_update():
    state = model.update(model.EMPTY_STATE, 3 * 256, 10, 20)
    assert state == (3, 32768, 327680, 655360)

    # k = -128 meets the empty maximum with d = 0
    state = model.update(model.EMPTY_STATE, -32768, 5, 7)
    assert state == (-128, 32768, 5 * 32768, 7 * 32768)


def test_update_shifts():
    state = (0, 40000, 40000 * 200, 40000 * 100)

    # Larger key, d = 1
    assert model.update(state, 256 + 128, 1, 2) == (
        1, 20000 + 46341, 4000000 + 46341, 2000000 + 92682)

    # Smaller key, s = 3
    assert model.update(state, -3 * 256, 8, 0) == (0, 40000 + 4096, 8000000 + 32768, 4000000)

    # s = 16 clears u
    assert model.update(state, -16 * 256 + 255, 8, 8) == state

    # d = 35 clears S but not the 40-bit sums
    big = (0, 0xFFFFFFFF, 0xFF_FFFF_FFFF, 0x80_0000_0000)
    assert model.update(big, 35 * 256, 0, 0) == (35, 32768, 0x1F, 0x10)

    # d = 40 clears every sum
    assert model.update(big, 40 * 256, 0, 0) == (40, 32768, 0, 0)


def test_accumulate_rows_matches_scalar():
    generator = random.Random(32)
    big = (0, 0xFFFFFFFF, 0xFF_FFFF_FFFF, 0x80_0000_0000)

    # Start state, then the centre and spread of the integer parts k; the
    # rises of 35 and 40 from the large state clear S alone and every sum
    runs = [(model.EMPTY_STATE, -128, 0), (model.EMPTY_STATE, 0, 4),
            (big, 35, 0), (big, 40, 0), ((-128, 32768, 5 * 32768, 7 * 32768), -120, 8),
            ((127, 65360, 255 * 65360, 0), 100, 30)]
    for _ in range(26):
        maximum = generator.randint(-128, 127)
        start = (maximum, generator.randint(32768, 1 << 30), generator.randint(0, 1 << 38),
                 generator.randint(0, 1 << 38))
        runs.append((start, maximum + generator.randint(-20, 20),
                     generator.choice((1, 4, 20, 60, 255))))

    count = 300
    key_x = [generator.randint(0, 255) for _ in range(count)]
    key_y = [generator.randint(0, 255) for _ in range(count)]
    rows = []
    for _, centre, spread in runs:
        parts = [max(-128, min(127, centre + generator.randint(-spread, spread))) for _ in range(count)]
        rows.append([256 * k + generator.randint(0, 255) for k in parts])

    states = tuple(np.array(part, dtype=np.int64) for part in zip(*(run[0] for run in runs)))
    result = model.accumulate_rows(states, np.array(rows), np.array(key_x), np.array(key_y))
    coordinates = list(zip(key_x, key_y))
    for index, ((start, _, _), row) in enumerate(zip(runs, rows)):
        expected = model.accumulate(start, row, coordinates)
        assert tuple(int(part[index]) for part in result) == expected


def test_state_word():
    word = model.pack_state((-1, 1, 2, 3))
    assert word == 0xFF | (1 << 8) | (2 << 40) | (3 << 80)
    state = (-128, 0xFFFFFFFF, (1 << 40) - 1, 12345)
    assert model.unpack_state(model.pack_state(state)) == state
    assert model.pack_state(state) >> 120 == 0


def test_finisher():
    # 16 x Sx / S = 10.5 rounds up to 11
    assert model.finish((0, 32768, 2048 * 10 + 1024, 0), 0, 0) == (11, 0)
    assert model.finish((0, 32768, 2048 * 10 + 1023, 0), 0, 0) == (10, 0)
    assert model.finish((0, 32768, 255 * 32768, 0), 0, 255) == (4080, -4080)
    assert model.pack_result(-1, -4080) == 0xF010FFFF
    assert model.pack_result(4080, 0) == 0x00000FF0


def test_output_beats():
    beats = model.output_beats([1, 2, 3, 4, 5])
    assert beats == [(False, 1 | 2 << 32 | 3 << 64 | 4 << 96), (True, 5)]


def test_invariants_random():
    generator = random.Random(31)
    for run in range(200):
        state = model.EMPTY_STATE
        centre = generator.randint(-128, 127)
        spread = generator.choice((1, 4, 20, 60, 255))
        for _ in range(generator.randint(1, 600)):
            k = max(-128, min(127, centre + generator.randint(-spread, spread)))
            value = 256 * k + generator.randint(0, 255)
            state = model.update(state, value, generator.randint(0, 255),
                                 generator.randint(0, 255))
            _, total, total_x, total_y = state
            assert 32768 <= total < 1 << 30
            assert total_x <= 255 * total + 254
            assert total_y <= 255 * total + 254

# ----------------------------------------------------------------------------
# Truncation at full size
# ----------------------------------------------------------------------------


def full_size_walk(rule):
    frame = model.Frame(256, 64)
    peak = model.logit(channel0(64), channel0(36), 0x8000)
    other = model.logit(channel0(64), channel0(-92), 0x8000)
    assert model.split_logit(peak) == (4, 128)
    assert other == peak - 4096

    state = model.EMPTY_STATE
    for t in range(frame.tiles):
        for index in frame.tile_keys(t):
            x, y = frame.position(index)
            state = rule(state, peak if index == 250 else other, x, y)
    return frame, state


def test_truncate_once_full_size():
    frame, state = full_size_walk(model.update)
    assert frame.positions == 16384
    _, total, total_x, total_y = state
    assert (total, total_x, total_y) == (46517, 11607258, 0)
    assert total_x / total <= 255
    assert model.finish(state, 0, 0) == (3992, 0)


def test_rejected_rule_full_size():
    _, state = full_size_walk(update_split)
    _, total, total_x, _ = state
    assert total_x / total > 255
    assert total_x / total == pytest.approx(280.63, abs=0.01)


def test_trunc_case_query0():
    name, width, height, scale, seed, amplitude = [
        case for case in make_cases.CASES if case[0] == "trunc_256x2"][0]
    queries, keys = make_cases.case_features(name, width, height, seed, amplitude)
    make_cases.check_trunc(queries, keys, scale)
    frame = model.Frame(width, height)
    row = model.logit_matrix(queries[:1], keys, scale)[0].tolist()
    coordinates = [frame.position(index) for index in range(frame.positions)]
    state = model.accumulate(model.EMPTY_STATE, row, coordinates)
    assert model.finish(state, 0, 0) == (3992, 0)

# ----------------------------------------------------------------------------
# Weight case: a table one unit off at the ports
# ----------------------------------------------------------------------------

# Steps of the RTL's form whose change by one leaves every weight as it is:
# ((step + 1) x r) >> 3 = (step x r) >> 3 for r = 0 to 7 when step is a
# multiple of 8, and ((step - 1) x r) >> 3 = (step x r) >> 3 when step is one
# more than a multiple of 8. No output can show these seven.
UNSEEN_STEP_FAULTS = {(5, +1), (6, -1), (9, +1), (15, -1), (25, -1), (27, +1), (29, +1)}


def case_frame(name):
    _, width, height, scale, seed, amplitude = [
        case for case in make_cases.CASES if case[0] == name][0]
    queries, keys = make_cases.case_features(name, width, height, seed, amplitude)
    return model.Frame(width, height, make_cases.read_lanes()), queries, keys, scale


def table_faults():
    """Every entry and every step of the RTL's table one higher and one lower,
    as (name, weights)."""
    faults = []
    for kind in ("entry", "step"):
        for i in range(32):
            for sign in (+1, -1):
                entries = list(model.TABLE[:32])
                steps = list(model.STEPS)
                (entries if kind == "entry" else steps)[i] += sign
                faults.append((f"{kind} {i} {sign:+d}", model.weights_of(entries, steps)))
    return faults


def faults_unseen(name, faults):
    """Names of the faults whose weights leave every result word of case name
    as it is."""
    frame, queries, keys, scale = case_frame(name)
    expected = model.frame_results(frame, queries, keys, scale)
    return [fault for fault, weights in faults
            if model.frame_results(frame, queries, keys, scale, weights=weights) == expected]


def test_table_faults_unseen_by_weight():
    unseen = {fault for fault, weights in table_faults() if weights == model.WEIGHTS}
    assert unseen == {f"step {i} {sign:+d}" for i, sign in UNSEEN_STEP_FAULTS}


def test_weights_case_every_weight():
    """Each weight one higher changes flow x of query (f, 0), one lower that
    of query (f, 1), and nothing else moves the check."""
    frame, queries, keys, scale = case_frame("weights_256x2")
    expected = model.frame_results(frame, queries, keys, scale)
    unseen = []
    for sign, row in ((+1, 0), (-1, 1)):
        for f in range(256):
            weights = list(model.WEIGHTS)
            weights[f] += sign
            results = model.frame_results(frame, queries, keys, scale, weights=weights)
            index = 256 * row + f
            if (results[index] ^ expected[index]) & 0xFFFF == 0:
                unseen.append((f, sign))
    assert unseen == []


def test_weights_case_table_faults():
    faults = [(fault, weights) for fault, weights in table_faults() if weights != model.WEIGHTS]
    assert len(faults) == 128 - len(UNSEEN_STEP_FAULTS)
    assert faults_unseen("weights_256x2", faults) == []


def test_workload_misses_table_faults():
    """The check above on a case that does not show the table: entry 2 one
    lower and step 11 one higher leave the workload's results as they are."""
    faults = dict(table_faults())
    names = ["entry 2 -1", "step 11 +1"]
    assert faults_unseen("workload_32x32", [(name, faults[name]) for name in names]) == names


# ----------------------------------------------------------------------------
# Frame sizes and order
# ----------------------------------------------------------------------------


def test_frame_sizes():
    frame = model.Frame(27, 19)
    assert (frame.positions, frame.tiles) == (513, 2)
    assert (frame.key_count(0), frame.key_count(1)) == (512, 1)
    assert (frame.query_count(0), frame.query_count(1)) == (512, 1)
    assert (frame.group_count(0), frame.group_count(1)) == (64, 1)
    assert frame.lanes_used(0, 63) == 8 and frame.lanes_used(1, 0) == 1
    assert [frame.command(b, t) for _, b, t in frame.passes()] == [
        model.EMPTY, model.SHADOW, model.EMPTY, model.KEEP]

    frame = model.Frame(43, 24)
    assert (frame.positions, frame.tiles, frame.query_count(2)) == (1032, 3, 8)
    assert frame.group_count(2) == 1
    assert frame.position(44) == (1, 1)

    frame = model.Frame(12, 1)
    assert frame.group_count(0) == 2 and frame.lanes_used(0, 1) == 4
    frame = model.Frame(12, 1, lanes=2)
    assert frame.group == 16 and frame.group_count(0) == 1
    assert frame.lanes_used(0, 0) == 12


def test_keep_equals_shadow():
    for lanes in (1, 2):
        frame = model.Frame(27, 19, lanes)
        queries = random_features(41, frame.positions)
        keys = random_features(42, frame.positions)
        assert (model.frame_results(frame, queries, keys, 0x0C00)
                == model.frame_results(frame, queries, keys, 0x0C00, keep_as_shadow=True))


def test_walk_matches_raster_order():
    frame = model.Frame(19, 28)
    queries = random_features(51, frame.positions)
    keys = random_features(52, frame.positions)
    states = model.run_frame(frame, queries, keys, 0x2000)
    logits = model.logit_matrix(queries, keys, 0x2000)
    coordinates = [frame.position(index) for index in range(frame.positions)]
    for query in range(frame.positions):
        row = logits[query].tolist()
        assert states[query] == model.accumulate(model.EMPTY_STATE, row, coordinates)

# ----------------------------------------------------------------------------
# Input stream
# ----------------------------------------------------------------------------


def test_stream_4x3():
    frame = model.Frame(4, 3)
    queries = random_features(61, 12)
    keys = random_features(62, 12)
    records = [record for chunk in model.record_sequence(frame) for record in chunk]
    assert records == ([("key", i) for i in range(12)] + [("query", i) for i in range(12)])

    beats = model.input_beats(frame, queries, keys)
    assert len(beats) == 48
    assert tlast_beats(beats) == [47]
    word = model.feature_word(keys[0])
    assert beats[0][1] == word & ((1 << 128) - 1) and beats[1][1] == word >> 128
    word = model.feature_word(queries[11])
    assert beats[46][1] == word & ((1 << 128) - 1) and beats[47][1] == word >> 128


def test_feature_word():
    vector = [0] * model.CHANNELS
    vector[0] = -1
    vector[16] = 0x12
    vector[31] = -128
    assert model.feature_word(vector) == 0xFF | (0x12 << 128) | (0x80 << 248)


@pytest.mark.parametrize("width, height, lanes", [
    (1, 1, 1), (8, 1, 1), (9, 1, 1), (16, 1, 2), (17, 1, 2), (27, 19, 1),
    (27, 19, 2), (40, 13, 1), (21, 25, 2), (43, 24, 1), (64, 24, 2), (100, 16, 1),
])
def test_beat_count(width, height, lanes):
    frame = model.Frame(width, height, lanes)
    features = [[0] * model.CHANNELS] * frame.positions
    beats = model.input_beats(frame, features, features)
    assert len(beats) == 4 * frame.tiles * frame.positions
    assert beats[-1][0]

    records = [record for chunk in model.record_sequence(frame) for record in chunk]
    for kind in ("key", "query"):
        indices = sorted(index for name, index in records if name == kind)
        assert indices == sorted(list(range(frame.positions)) * frame.tiles)


def test_tlast_last_pass_without_beats():
    # Pass 0: 512 + 8 records, then 63 chunks of 8 queries, key 512 in
    # chunk 0, and queries 0-7 in chunk 63. Pass 1: 505 queries, 512 keys.
    # Pass 2: query 512 and key 512. Pass 3 has no beat.
    frame = model.Frame(27, 19)
    features = [[0] * model.CHANNELS] * frame.positions
    chunks = model.record_sequence(frame)
    assert [len(chunk) for chunk in chunks] == [1033, 1017, 2, 0]
    beats = model.input_beats(frame, features, features)
    assert tlast_beats(beats) == [2065, 4099, 4103]


def test_tlast_single_pass():
    frame = model.Frame(1, 1)
    features = [[0] * model.CHANNELS]
    assert tlast_beats(model.input_beats(frame, features, features)) == [3]


def test_tlast_three_tiles():
    # The last pass of block 2 (8 queries, one group) carries nothing, so
    # the frame ends on pass 7.
    frame = model.Frame(43, 24)
    features = [[0] * model.CHANNELS] * frame.positions
    chunks = model.record_sequence(frame)
    assert len(chunks[8]) == 0 and all(chunks[:8])
    ends = []
    total = 0
    for chunk in chunks:
        total += 2 * len(chunk)
        if chunk:
            ends.append(total - 1)
    assert tlast_beats(model.input_beats(frame, features, features)) == ends

# ----------------------------------------------------------------------------
# Case generator
# ----------------------------------------------------------------------------


def test_read_lanes(tmp_path, monkeypatch):
    assert make_cases.read_lanes() in (1, 2)
    package = tmp_path / "match_pkg.sv"
    package.write_text("package match_pkg;\nendpackage\n")
    monkeypatch.setattr(make_cases, "PACKAGE", package)
    with pytest.raises(SystemExit):
        make_cases.read_lanes()


@pytest.mark.parametrize("name", ["tiny_1x1", "small_4x3", "group_8x1", "group1_9x1",
                                  "weights_256x2"])
def test_case_files_current(name):
    lanes = make_cases.read_lanes()
    _, width, height, scale, seed, amplitude = [
        case for case in make_cases.CASES if case[0] == name][0]
    frame = model.Frame(width, height, lanes)
    queries, keys = make_cases.case_features(name, width, height, seed, amplitude)
    in_beats = model.input_beats(frame, queries, keys)
    out_beats = model.output_beats(model.frame_results(frame, queries, keys, scale))

    config = [width - 1, height - 1, scale, len(in_beats), len(out_beats)]
    files = {
        "cfg": "".join(f"{value:08x}\n" for value in config),
        "in": make_cases.beat_lines(in_beats),
        "out": make_cases.beat_lines(out_beats),
    }
    for kind, body in files.items():
        text = (make_cases.CASE_DIR / f"{name}_{kind}.hex").read_text()
        assert text == make_cases.HEADER + body
