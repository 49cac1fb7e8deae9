# ----------------------------------------------------------------------------
# xae_model.py  Bit-exact reference model of Arnprior-XAE
# ----------------------------------------------------------------------------

from functools import lru_cache
from operator import mul

# ----------------------------------------------------------------------------
# Sizes and limits
# ----------------------------------------------------------------------------

QUERIES      = 512
WIDTH        = 32
TILE_TOKENS  = 32
HIDDEN       = 32
INPUTS       = 12
CAMERAS      = 8

SCORE_MAX    = 2047
MAX_INITIAL  = -2048
SUM_MAX      = 65535
ACC_MIN      = -(1 << 23)
ACC_MAX      = (1 << 23) - 1
HIDDEN_MAX   = 127

# Parameter memory words
W1_BASE      = 0
W2_BASE      = 64
B1_BASE      = 192
B2_BASE      = 200
CAMERA_BASE  = 224

# Exponent table, 256 * 2^(-f/16) rounded
EXP_TABLE = tuple(round(256 * 2 ** (-f / 16)) for f in range(16))


# ----------------------------------------------------------------------------
# Bit fields and clamps
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def unpack(word, count, bits):
    return [signed(word >> (bits * n), bits) for n in range(count)]


def pack(elements, bits):
    mask = (1 << bits) - 1
    word = 0
    for n, element in enumerate(elements):
        word |= (element & mask) << (bits * n)
    return word


def clamp(value, low, high):
    return min(high, max(low, value))


def sat8(value):
    return clamp(value, -128, 127)


def sat24(value):
    return clamp(value, ACC_MIN, ACC_MAX)


def ctrl_shifts(ctrl):
    return ctrl & 15, (ctrl >> 8) & 15


def tuser_fields(tuser):
    u = tuser & 0x7FF
    v = (tuser >> 11) & 0x7FF
    camera = (tuser >> 22) & 7
    last_tile = (tuser >> 25) & 1
    return u, v, camera, last_tile


# ----------------------------------------------------------------------------
# Parameter memory
# ----------------------------------------------------------------------------

@lru_cache(maxsize=16)
def decode_params(params):
    w1 = []
    for j in range(HIDDEN):
        low = unpack(params[W1_BASE + 2 * j], 8, 8)
        high = unpack(params[W1_BASE + 2 * j + 1], 4, 8)
        w1.append(low + high)

    w2 = []
    for j in range(WIDTH):
        row = []
        for n in range(4):
            row += unpack(params[W2_BASE + 4 * j + n], 8, 8)
        w2.append(row)

    b1 = []
    b2 = []
    for n in range(8):
        b1 += unpack(params[B1_BASE + n], 4, 16)
        b2 += unpack(params[B2_BASE + n], 4, 16)

    cameras = []
    for c in range(CAMERAS):
        rows = [unpack(params[CAMERA_BASE + 4 * c + i], 4, 16) for i in range(3)]
        cameras.append(rows)

    return w1, w2, b1, b2, cameras


# ----------------------------------------------------------------------------
# Position encoder
# ----------------------------------------------------------------------------

def trace_key(params, ctrl, tuser, key):
    w1, w2, b1, b2, cameras = decode_params(tuple(params))
    s1, s2 = ctrl_shifts(ctrl)
    u, v, camera, _ = tuser_fields(tuser)

    # Ray points at four depths
    x_raw = [0] * INPUTS
    for i, (a0, a1, a2, t) in enumerate(cameras[camera]):
        r = a0 * u + a1 * v + a2 * 1024
        for k in range(4):
            p = (r << k) + (t << 14)
            x_raw[3 * k + i] = p >> 16
    x = [sat8(value) for value in x_raw]

    # Hidden layer
    h_raw = [(b1[j] + sum(map(mul, w1[j], x))) >> s1 for j in range(HIDDEN)]
    h = [clamp(value, 0, HIDDEN_MAX) for value in h_raw]

    # Output layer
    e_raw = [(b2[j] + sum(map(mul, w2[j], h))) >> s2 for j in range(WIDTH)]
    e = [sat8(value) for value in e_raw]

    # Key add
    key_raw = [element + embedding for element, embedding in zip(key, e)]
    encoded = [sat8(value) for value in key_raw]

    return {
        "x_raw": x_raw, "x": x,
        "h_raw": h_raw, "h": h,
        "e_raw": e_raw, "e": e,
        "key_raw": key_raw, "key": encoded,
    }


def encode_key(params, ctrl, tuser, key):
    return trace_key(params, ctrl, tuser, key)["key"]


# ----------------------------------------------------------------------------
# Scores and exponent
# ----------------------------------------------------------------------------

def score(q, k):
    d = sum(map(mul, q, k))
    return min(d >> 8, SCORE_MAX)


def exp_fn(x):
    if x > 0:
        raise ValueError("exponent argument must not be positive")
    n = (-x) >> 4
    f = (-x) & 15
    if n >= 9:
        return 0
    return EXP_TABLE[f] >> n


# ----------------------------------------------------------------------------
# Running state
# ----------------------------------------------------------------------------

def initial_state():
    return MAX_INITIAL, 0, [0] * WIDTH


def update(state, s, v):
    m, l, o = state
    m_new = max(m, s)
    alpha = exp_fn(m - m_new)
    p = exp_fn(s - m_new)
    l_new = min(SUM_MAX, ((l * alpha) >> 8) + p)
    o_new = [min(ACC_MAX, max(ACC_MIN, ((acc * alpha) >> 8) + p * value))
             for acc, value in zip(o, v)]
    return m_new, l_new, o_new


# ----------------------------------------------------------------------------
# Normalization
# ----------------------------------------------------------------------------

def reciprocal(l):
    if l < 256 or l > SUM_MAX:
        raise ValueError("sum out of range: %d" % l)
    ks = l.bit_length() - 1
    ms = l >> (ks - 7)
    return ks, 32768 // ms


def bf16_quotient(acc, ks, r):
    if acc == 0:
        return 0x0000

    sign = 1 if acc < 0 else 0
    a = -acc if sign else acc
    ka = a.bit_length() - 1
    if ka < 7:
        ma = a << (7 - ka)
    else:
        ma = a >> (ka - 7)

    # Product and alignment
    product = ma * r
    if product >> 15:
        mantissa = product >> 8
        round_bit = (product >> 7) & 1
        sticky = product & 0x7F
        e = ka - ks
    else:
        mantissa = product >> 7
        round_bit = (product >> 6) & 1
        sticky = product & 0x3F
        e = ka - ks - 1

    # Round to nearest, ties to even
    if round_bit and (sticky or mantissa & 1):
        mantissa += 1
    if mantissa >> 8:
        mantissa = 0x80
        e += 1

    return (sign << 15) | ((e + 127) << 7) | (mantissa & 0x7F)


def normalize(state):
    _, l, o = state
    ks, r = reciprocal(l)
    return [bf16_quotient(acc, ks, r) for acc in o]


# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------

def encode_tiles(params, ctrl, tiles):
    keys = []
    values = []
    for tile in tiles:
        for tuser, data in tile[:TILE_TOKENS]:
            keys.append(encode_key(params, ctrl, tuser, unpack(data, WIDTH, 8)))
        for _, data in tile[TILE_TOKENS:]:
            values.append(unpack(data, WIDTH, 8))
    return keys, values


def run_frame_states(params, ctrl, queries, tiles):
    keys, values = encode_tiles(params, ctrl, tiles)
    states = []
    for word in queries:
        q = unpack(word, WIDTH, 8)
        state = initial_state()
        for k, v in zip(keys, values):
            state = update(state, score(q, k), v)
        states.append(state)
    return states


def row_word(state):
    return pack(normalize(state), 16)


def run_frame(params, ctrl, queries, tiles):
    states = run_frame_states(params, ctrl, queries, tiles)
    return [row_word(state) for state in states]
