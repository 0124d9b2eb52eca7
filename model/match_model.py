# ============================================================================
# match_model.py : bit-exact model of the match engine
# ============================================================================

import math

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------

TILES         = 8
KEY_TILE      = 512
QUERY_BLOCK   = 512
MAX_POSITIONS = 16384
CHANNELS      = 32

SHADOW = 0
EMPTY  = 1
KEEP   = 2

EMPTY_STATE = (-128, 0, 0, 0)

S_WIDTH   = 32
SUM_WIDTH = 40

# ----------------------------------------------------------------------------
# Logit
# ----------------------------------------------------------------------------


def rne(value, shift):
    """Divide an integer by 2**shift, rounding to nearest with ties to even."""
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(value):
    """Limit an integer to the INT16 range."""
    return max(-32768, min(32767, value))


def dot(query, key):
    """Dot product D of two 32-channel INT8 vectors."""
    return sum(int(a) * int(b) for a, b in zip(query, key))


def logit(query, key, scale):
    """Logit L (Q8.8, log2 units) of one query-key pair."""
    return sat16(rne(dot(query, key) * scale, 16))


def split_logit(value):
    """Integer part k (-128 to 127) and fraction f (0 to 255) of a logit."""
    return value >> 8, value & 255


def logit_matrix(queries, keys, scale):
    """Logits of every query against every key, as an int64 array.

    Same arithmetic as logit(), vectorized.
    """
    query_array = np.asarray(queries, dtype=np.int64)
    key_array = np.asarray(keys, dtype=np.int64)
    product = (query_array @ key_array.T) * int(scale)
    quotient = product >> 16
    remainder = product & 0xFFFF
    round_up = (remainder > 0x8000) | ((remainder == 0x8000) & ((quotient & 1) == 1))
    return np.clip(quotient + round_up, -32768, 32767)

# ----------------------------------------------------------------------------
# Weight table
# ----------------------------------------------------------------------------

PRINTED_TABLE = (
    32768, 33486, 34219, 34968, 35734, 36516, 37316, 38133,
    38968, 39821, 40693, 41584, 42495, 43425, 44376, 45348,
    46341, 47356, 48393, 49452, 50535, 51642, 52773, 53928,
    55109, 56316, 57549, 58809, 60097, 61413, 62757, 64132,
)


def table_entries():
    """Entries E(0) to E(32) of the weight table, E(32) being the next octave."""
    entries = [math.floor(32768 * 2 ** (i / 32) + 0.5) for i in range(32)]
    return entries + [65536]


def weight(fraction):
    """Q1.15 weight 2**(f/256) of a logit fraction, interpolated from the table."""
    i = fraction >> 3
    r = fraction & 7
    return TABLE[i] + (((TABLE[i + 1] - TABLE[i]) * r) >> 3)


def weights_of(entries, steps):
    """Weights of all 256 fractions from a table held as 32 entries and the
    32 steps to the next entry, the form in which the RTL holds it."""
    assert len(entries) == 32 and len(steps) == 32
    return [entries[f >> 3] + ((steps[f >> 3] * (f & 7)) >> 3) for f in range(256)]


TABLE = table_entries()
if tuple(TABLE[:32]) != PRINTED_TABLE:
    raise RuntimeError("weight table formula disagrees with the printed table")

STEPS = [TABLE[i + 1] - TABLE[i] for i in range(32)]
WEIGHTS = [weight(f) for f in range(256)]
WEIGHT_ARRAY = np.array(WEIGHTS, dtype=np.int64)
if weights_of(TABLE[:32], STEPS) != WEIGHTS:
    raise RuntimeError("weights from entries and steps disagree with the interpolation")

# ----------------------------------------------------------------------------
# One-pass softmax
# ----------------------------------------------------------------------------


def shift_right(value, amount, width):
    """Logical right shift of a width-bit sum, cleared at amount >= width."""
    return 0 if amount >= width else value >> amount


def update(state, value, x, y):
    """State after one key with logit value at (x, y)."""
    maximum, total, total_x, total_y = state
    k, f = split_logit(value)

    new_maximum = max(maximum, k)
    d = new_maximum - maximum
    s = new_maximum - k
    u = 0 if s >= 16 else WEIGHTS[f] >> s

    total = shift_right(total, d, S_WIDTH) + u
    total_x = shift_right(total_x, d, SUM_WIDTH) + u * x
    total_y = shift_right(total_y, d, SUM_WIDTH) + u * y

    assert total < 1 << S_WIDTH and total_x < 1 << SUM_WIDTH and total_y < 1 << SUM_WIDTH
    return new_maximum, total, total_x, total_y


def accumulate(state, values, coordinates):
    """State after a run of keys, taken in the order given."""
    for value, (x, y) in zip(values, coordinates):
        state = update(state, value, x, y)
    return state


def accumulate_rows(states, logits, key_x, key_y, weights=None):
    """States of many queries after the same run of keys, one query a row.

    Same arithmetic as update(), vectorized over the queries: states holds
    the arrays M, S, Sx and Sy, logits one row of key logits per query, and
    key_x and key_y the key coordinates in issue order. weights, if given,
    replaces the 256 weights of the table (for faulty tables in the tests).
    """
    maximum, total, total_x, total_y = (np.array(part, dtype=np.int64) for part in states)
    logits = np.asarray(logits, dtype=np.int64)
    k_columns = np.ascontiguousarray((logits >> 8).T)
    table = WEIGHT_ARRAY if weights is None else np.asarray(weights, dtype=np.int64)
    assert table.shape == (256,)
    weight_columns = np.ascontiguousarray(table[logits & 255].T)
    peak_total = total.copy()
    peak_sums = total_x | total_y

    # Shift amounts are clamped at the width instead of masked: a value
    # below 2**width shifted by width is 0, as the rule asks, and the weights
    # are below 2**16. The peaks hold the sums to their widths, as update()
    # does after every key.
    for k, w, x, y in zip(k_columns, weight_columns, key_x.tolist(), key_y.tolist()):
        new_maximum = np.maximum(maximum, k)
        d = new_maximum - maximum
        u = w >> np.minimum(new_maximum - k, 16)
        total = (total >> np.minimum(d, S_WIDTH)) + u
        d = np.minimum(d, SUM_WIDTH)
        total_x = (total_x >> d) + u * x
        total_y = (total_y >> d) + u * y
        maximum = new_maximum
        np.maximum(peak_total, total, out=peak_total)
        np.maximum(peak_sums, total_x | total_y, out=peak_sums)

    assert peak_total.max(initial=0) < 1 << S_WIDTH
    assert peak_sums.max(initial=0) < 1 << SUM_WIDTH
    return maximum, total, total_x, total_y

# ----------------------------------------------------------------------------
# Finisher and results
# ----------------------------------------------------------------------------


def finish(state, xq, yq):
    """Flow (x, y) in Q9.4 of a query at (xq, yq) with its final state."""
    _, total, total_x, total_y = state
    assert total > 0
    ex = (32 * total_x + total) // (2 * total)
    ey = (32 * total_y + total) // (2 * total)
    flow_x = ex - 16 * xq
    flow_y = ey - 16 * yq
    assert -4096 <= flow_x < 4096 and -4096 <= flow_y < 4096
    return flow_x, flow_y


def pack_result(flow_x, flow_y):
    """32-bit result word with both flows sign-extended to 16 bits."""
    return ((flow_y & 0xFFFF) << 16) | (flow_x & 0xFFFF)


def output_beats(results):
    """Output beats (tlast, tdata) of a frame from its result words."""
    beats = []
    count = (len(results) + 3) // 4
    for index in range(count):
        data = 0
        for j, word in enumerate(results[4 * index:4 * index + 4]):
            data |= word << (32 * j)
        beats.append((index == count - 1, data))
    return beats

# ----------------------------------------------------------------------------
# State word
# ----------------------------------------------------------------------------


def pack_state(state):
    """128-bit state word of (M, S, Sx, Sy)."""
    maximum, total, total_x, total_y = state
    assert -128 <= maximum < 128
    assert 0 <= total < 1 << S_WIDTH
    assert 0 <= total_x < 1 << SUM_WIDTH and 0 <= total_y < 1 << SUM_WIDTH
    return (maximum & 0xFF) | (total << 8) | (total_x << 40) | (total_y << 80)


def unpack_state(word):
    """(M, S, Sx, Sy) of a 128-bit state word."""
    assert word >> 120 == 0
    maximum = word & 0xFF
    if maximum >= 128:
        maximum -= 256
    total = (word >> 8) & ((1 << S_WIDTH) - 1)
    total_x = (word >> 40) & ((1 << SUM_WIDTH) - 1)
    total_y = (word >> 80) & ((1 << SUM_WIDTH) - 1)
    return maximum, total, total_x, total_y

# ----------------------------------------------------------------------------
# Frame sizes and processing order
# ----------------------------------------------------------------------------


class Frame:
    """Sizes and processing order of a frame of width x height positions."""

    def __init__(self, width, height, lanes=1):
        assert 1 <= width <= 256 and 1 <= height <= 256
        assert width * height <= MAX_POSITIONS
        assert lanes in (1, 2)
        self.width = width
        self.height = height
        self.lanes = lanes
        self.group = TILES * lanes
        self.positions = width * height
        self.tiles = -(-self.positions // KEY_TILE)

    def position(self, index):
        """Coordinates (x, y) of a position index."""
        return index % self.width, index // self.width

    def key_count(self, t):
        """K(t), the keys of key tile t."""
        return min(KEY_TILE, self.positions - KEY_TILE * t)

    def query_count(self, b):
        """Q(b), the queries of query block b."""
        return min(QUERY_BLOCK, self.positions - QUERY_BLOCK * b)

    def group_count(self, b):
        """NG(b), the groups of a pass over block b."""
        return -(-self.query_count(b) // self.group)

    def lanes_used(self, b, g):
        """n(b, g), the queries of group g of block b."""
        return min(self.group, self.query_count(b) - self.group * g)

    def command(self, b, t):
        """State command of every group of pass (b, t)."""
        if t == 0:
            return EMPTY
        return SHADOW if self.group_count(b) > 1 else KEEP

    def passes(self):
        """Passes (p, b, t) in processing order."""
        for b in range(self.tiles):
            for t in range(self.tiles):
                yield b * self.tiles + t, b, t

    def groups(self):
        """Groups (p, b, t, g) in processing order."""
        for p, b, t in self.passes():
            for g in range(self.group_count(b)):
                yield p, b, t, g

    def group_queries(self, b, g):
        """Query indices of group g of block b, in lane order."""
        first = QUERY_BLOCK * b + self.group * g
        return range(first, first + self.lanes_used(b, g))

    def tile_keys(self, t):
        """Key indices of key tile t, in issue order."""
        return range(KEY_TILE * t, KEY_TILE * t + self.key_count(t))

# ----------------------------------------------------------------------------
# Frame walk
# ----------------------------------------------------------------------------


def run_frame(frame, queries, keys, scale, keep_as_shadow=False, weights=None):
    """Final state of every query, pass by pass.

    Every query of a block takes the same keys in each pass, whichever group
    holds it, so the queries of a pass are accumulated side by side. Between
    passes the states move through the state buffer as packed state words at
    address G x g + l, the query's place in its block, exactly as the state
    commands direct. With keep_as_shadow, KEEP is replaced by a write to the
    state buffer and a SHADOW read, which must not change any result. weights
    is passed to accumulate_rows.
    """
    query_array = np.asarray(queries, dtype=np.int64)
    key_array = np.asarray(keys, dtype=np.int64)
    indices = np.arange(frame.positions)
    key_x = indices % frame.width
    key_y = indices // frame.width
    state_buffer = {}
    finished = [None] * frame.positions
    held = None

    def retire(block, tile, states):
        first = QUERY_BLOCK * block
        for offset, state in enumerate(zip(*(part.tolist() for part in states))):
            if tile < frame.tiles - 1:
                state_buffer[offset] = pack_state(state)
            else:
                finished[first + offset] = state

    for p, b, t in frame.passes():
        command = frame.command(b, t)
        if command == KEEP and keep_as_shadow:
            command = SHADOW
        first = QUERY_BLOCK * b
        count = frame.query_count(b)

        # Group boundaries of the pass
        if command != KEEP and held is not None:
            retire(*held)
        if command == EMPTY:
            maximum, total, total_x, total_y = EMPTY_STATE
            states = (np.full(count, maximum), np.full(count, total),
                      np.full(count, total_x), np.full(count, total_y))
        elif command == SHADOW:
            words = [unpack_state(state_buffer[offset]) for offset in range(count)]
            states = tuple(np.array(part, dtype=np.int64) for part in zip(*words))
        else:
            assert held[0] == b
            states = held[2]

        # Keys of the tile
        keys_first = KEY_TILE * t
        keys_last = keys_first + frame.key_count(t)
        logits = logit_matrix(query_array[first:first + count],
                              key_array[keys_first:keys_last], scale)
        states = accumulate_rows(states, logits, key_x[keys_first:keys_last],
                                 key_y[keys_first:keys_last], weights)
        held = (b, t, states)

    # Flush marker
    retire(*held)
    return finished


def frame_results(frame, queries, keys, scale, keep_as_shadow=False, weights=None):
    """Result words of a frame in raster order; weights as in run_frame."""
    states = run_frame(frame, queries, keys, scale, keep_as_shadow, weights)
    results = []
    for index, state in enumerate(states):
        xq, yq = frame.position(index)
        results.append(pack_result(*finish(state, xq, yq)))
    return results

# ----------------------------------------------------------------------------
# Input stream
# ----------------------------------------------------------------------------


def record_sequence(frame):
    """Records of the input stream, one list per pass, in stream order.

    A record is ("key", index) or ("query", index).
    """
    group_list = list(frame.groups())
    passes = [[] for _ in range(frame.tiles * frame.tiles)]

    # Preamble
    passes[0] += [("key", index) for index in frame.tile_keys(0)]
    passes[0] += [("query", index) for index in frame.group_queries(0, 0)]

    # Chunks
    for position, (p, b, t, g) in enumerate(group_list):
        chunk = passes[p]
        if position + 1 < len(group_list):
            _, next_b, _, next_g = group_list[position + 1]
            chunk += [("query", index) for index in frame.group_queries(next_b, next_g)]
        if p + 1 < len(passes):
            next_t = (p + 1) % frame.tiles
            count = frame.key_count(next_t)
            start = frame.group * g
            end = count if g == frame.group_count(b) - 1 else min(start + frame.group, count)
            chunk += [("key", KEY_TILE * next_t + j) for j in range(start, end)]
    return passes


def feature_word(vector):
    """256-bit record of a 32-channel INT8 vector, channel c in bits 8c+7:8c."""
    word = 0
    for channel, value in enumerate(vector):
        assert -128 <= value < 128
        word |= (int(value) & 0xFF) << (8 * channel)
    return word


def input_beats(frame, queries, keys):
    """Input beats (tlast, tdata) of a frame, two 128-bit beats a record."""
    words = {"query": [feature_word(vector) for vector in queries],
             "key": [feature_word(vector) for vector in keys]}
    beats = []
    for records in record_sequence(frame):
        for kind, index in records:
            word = words[kind][index]
            beats.append((False, word & ((1 << 128) - 1)))
            beats.append((False, word >> 128))
        if records:
            beats[-1] = (True, beats[-1][1])
    return beats
