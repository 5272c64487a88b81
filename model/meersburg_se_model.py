# ============================================================================
# meersburg_se_model.py : bit-exact reference model of the block
# ============================================================================
"""Bit-exact reference model of Meersburg-SE.

Every function works on Python integers in their signed values. The section
numbers in the docstrings are those of the specification (doc/specification.rst)
and of the interface specification (doc/interface.rst).
"""

import math
import random

SECTIONS = 32
TAPS = 33
BANDS = 32
UNITS = 64
RAMP_STEPS = 16
HOP = 16
HISTORY_SLOTS = 8
WEIGHT_MACROS = 6
MACRO_WORDS = 512

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


# ============================================================================
# Integer helpers
# ============================================================================
def sat(value, bits):
    """satN of section 2: clamp to a signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    """Read the low bits of an unsigned field as a two's-complement value."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_up(value):
    """round() of section 2, used only to build the constant tables."""
    return math.floor(value + 0.5)


# ============================================================================
# Constant tables
# ============================================================================
QUARTER_COS = [round_half_up(2047 * math.cos(math.pi * m / 64)) for m in range(33)]

LF = [round_half_up(16 * math.log2(1 + i / 16)) for i in range(16)]

TANH = [round_half_up(127 * math.tanh(m / 16)) for m in range(128)]

EXP2 = [round_half_up(65536 * 2 ** (j / 16)) for j in range(16)]

# Indexed by n = 1 to 32, exact in integers because 65536 / n never ends in .5
RECIP = {n: (2 * 65536 + n) // (2 * n) for n in range(1, TAPS)}


def cos_q(m):
    """COS(m) of section 4.2 for m = 0 to 127, from the quarter-wave table."""
    if not 0 <= m < 128:
        raise ValueError(f"cos_q index {m} outside 0 to 127")
    if m <= 32:
        return QUARTER_COS[m]
    if m <= 64:
        return -QUARTER_COS[64 - m]
    if m <= 96:
        return -QUARTER_COS[m - 64]
    return QUARTER_COS[128 - m]


COS = [cos_q(m) for m in range(128)]


# ============================================================================
# Sample path
# ============================================================================
def warp_pass(state, x, lam):
    """One pass of the warped delay line (section 3.1).

    state holds s_0 to s_32, x is the signed 16-bit sample and lam the signed
    8-bit warping coefficient. Returns (taps, new_state), both t_0 to t_32.
    """
    taps = [x << 4]
    for k in range(1, TAPS):
        q = lam * state[k] + (state[k - 1] << 7) + 64
        taps.append(sat((q - lam * taps[k - 1]) >> 7, 24))
    return taps, list(taps)


def fir_output(b, taps):
    """Output of the warped FIR (section 3.2) as a signed 16-bit sample."""
    acc = sum(b_k * t_k for b_k, t_k in zip(b, taps))
    return sat((acc + (1 << 19)) >> 20, 16)


def tap_load(b, targets):
    """Steps d_k of a tap load (section 3.3). The caller sets the counter to 16."""
    return [(h_k - b_k) >> 4 for b_k, h_k in zip(b, targets)]


def ramp_step(b, steps, counter):
    """The tap update after a pass (section 3.2). Returns (b, counter)."""
    if counter == 0:
        return list(b), 0
    return [sat(b_k + d_k, 20) for b_k, d_k in zip(b, steps)], counter - 1


# ============================================================================
# Band analysis
# ============================================================================
def log_power(c):
    """L_k of section 4.2 for one transform output."""
    a = abs(c)
    if a == 0:
        return 0
    e = a.bit_length() - 1
    f = ((a << 4) >> e) & 15
    return 32 * e + 2 * LF[f]


def band_analysis(taps32, means, norm_shift):
    """Band analysis of one hop (section 4.2).

    taps32 holds t_0 to t_31 of the hop's last sample (a full list of 33 taps
    is accepted and t_32 ignored), means holds M_0 to M_31. Returns
    (features, new_means, logpower, c).
    """
    c = []
    for k in range(BANDS):
        c.append(sum(taps32[n] * COS[(k * (2 * n + 1)) % 128] for n in range(BANDS)))

    logpower = [log_power(value) for value in c]

    features = []
    new_means = []
    for power, mean in zip(logpower, means):
        difference = 16 * power - mean
        features.append(sat(difference >> 6, 8))
        new_means.append(mean + (difference >> norm_shift))
    return features, new_means, logpower, c


# ============================================================================
# Network
# ============================================================================

# Row kinds: first row, rows, inputs per row
ROW_KINDS = (
    (0, 2 * UNITS, BANDS + UNITS),
    (2 * UNITS, UNITS, BANDS + UNITS),
    (3 * UNITS, BANDS, UNITS),
)
ROWS = 3 * UNITS + BANDS


def row_inputs(row):
    for first, rows, inputs in ROW_KINDS:
        if first <= row < first + rows:
            return inputs
    raise ValueError(f"row {row} outside 0 to {ROWS - 1}")


def tanh_q(p):
    magnitude = TANH[min(abs(p), 127)]
    return -magnitude if p < 0 else magnitude


def sigm_q(p):
    return (128 + tanh_q(p >> 1)) >> 1


def row_accumulator(bias, weights, activations):
    acc = (bias << 7) + sum(w * a for w, a in zip(weights, activations))
    assert -(1 << 23) <= acc < (1 << 23), "row accumulator overflows 24 bits"
    return acc


def network(features, h, weights):
    """GRU layer and dense layer of one hop (section 4.3).

    weights is a dict with 'bias' (224 values) and 'weight' (224 rows of 96
    or 64 values), rows numbered as in section 4.3. Returns (h_new, gains,
    trace), where trace holds 'acc' for every row and 'z', 'r', 'rh', 'n'
    for every unit.
    """
    bias = weights["bias"]
    weight = weights["weight"]
    acc = [0] * ROWS

    # Gates
    gate_inputs = list(features) + list(h)
    for row in range(2 * UNITS):
        acc[row] = row_accumulator(bias[row], weight[row], gate_inputs)
    z = [sigm_q(acc[j] >> 8) for j in range(UNITS)]
    r = [sigm_q(acc[UNITS + j] >> 8) for j in range(UNITS)]
    rh = [(r[j] * h[j]) >> 7 for j in range(UNITS)]

    # Candidate and new state
    candidate_inputs = list(features) + rh
    for row in range(2 * UNITS, 3 * UNITS):
        acc[row] = row_accumulator(bias[row], weight[row], candidate_inputs)
    n = [tanh_q(acc[2 * UNITS + j] >> 8) for j in range(UNITS)]
    h_new = [clamp(n[j] + ((z[j] * (h[j] - n[j])) >> 7), -127, 127) for j in range(UNITS)]

    # Dense layer
    for row in range(3 * UNITS, ROWS):
        acc[row] = row_accumulator(bias[row], weight[row], h_new)
    gains = [acc[3 * UNITS + k] >> 8 for k in range(BANDS)]

    trace = {"acc": acc, "z": z, "r": r, "rh": rh, "n": n}
    return h_new, gains, trace


def random_weights(seed, scale=32):
    """Seeded random INT8 weights and biases, uniform in -scale to scale."""
    generator = random.Random(seed)
    low = -min(scale, 128)
    high = min(scale, 127)
    bias = [generator.randint(low, high) for _ in range(ROWS)]
    weight = [[generator.randint(low, high) for _ in range(row_inputs(row))] for row in range(ROWS)]
    return {"bias": bias, "weight": weight}


# ============================================================================
# Weight stream and macro images
# ============================================================================
def stream_groups(lanes):
    """Yield (first row, rows, inputs, group) for every group of the stream."""
    for first, rows, inputs in ROW_KINDS:
        for group in range(-(-rows // lanes)):
            yield first, rows, inputs, group


def stream_length(lanes):
    return sum(inputs + 1 for _, _, inputs, _ in stream_groups(lanes))


def pack_weight_stream(weights, lanes=16):
    """Weight stream of section 4.4, one int of lanes bytes per word.

    Lanes whose row passes the end of its kind get zero bytes.
    """
    stream = []
    for first, rows, inputs, group in stream_groups(lanes):
        lane_rows = [first + group * lanes + lane for lane in range(lanes)]
        used = [row < first + rows for row in lane_rows]

        values = [weights["bias"][row] if ok else 0 for row, ok in zip(lane_rows, used)]
        stream.append(pack_bytes(values))
        for j in range(inputs):
            values = [weights["weight"][row][j] if ok else 0 for row, ok in zip(lane_rows, used)]
            stream.append(pack_bytes(values))
    return stream


def pack_bytes(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFF) << (8 * lane)
    return word


def unpack_weight_stream(stream, lanes=16):
    """Inverse of pack_weight_stream, padding lanes ignored."""
    bias = [0] * ROWS
    weight = [[0] * row_inputs(row) for row in range(ROWS)]
    position = 0
    for first, rows, inputs, group in stream_groups(lanes):
        for lane in range(lanes):
            row = first + group * lanes + lane
            if row >= first + rows:
                continue
            bias[row] = signed(stream[position] >> (8 * lane), 8)
            for j in range(inputs):
                weight[row][j] = signed(stream[position + 1 + j] >> (8 * lane), 8)
        position += inputs + 1
    return {"bias": bias, "weight": weight}


def check_lanes(lanes, length):
    if lanes % 8 != 0 or lanes <= 0:
        raise ValueError(f"lanes must be a multiple of 8, not {lanes}")
    banks = -(-length // MACRO_WORDS)
    if banks * lanes // 8 > WEIGHT_MACROS:
        raise ValueError(f"stream of {length} words does not fit {WEIGHT_MACROS} macros at {lanes} lanes")


def macro_images(stream, lanes=16):
    """Contents of weight0 to weight5 (section 4.4), unused words zero."""
    check_lanes(lanes, len(stream))
    per_bank = lanes // 8
    images = [[0] * MACRO_WORDS for _ in range(WEIGHT_MACROS)]
    for s, word in enumerate(stream):
        bank, address = divmod(s, MACRO_WORDS)
        for part in range(per_bank):
            images[per_bank * bank + part][address] = (word >> (64 * part)) & MASK64
    return images


def stream_from_images(images, lanes=16):
    """The stream words that the engine reads from the macro images."""
    length = stream_length(lanes)
    check_lanes(lanes, length)
    per_bank = lanes // 8
    stream = []
    for s in range(length):
        bank, address = divmod(s, MACRO_WORDS)
        word = 0
        for part in range(per_bank):
            word |= images[per_bank * bank + part][address] << (64 * part)
        stream.append(word)
    return stream


def weight_load_words(images):
    """All 6,144 (address, data) pairs of the weight range (interface 4)."""
    words = []
    for macro in range(WEIGHT_MACROS):
        for address in range(MACRO_WORDS):
            for half in range(2):
                data = (images[macro][address] >> (32 * half)) & MASK32
                words.append((1024 * macro + 2 * address + half, data))
    return words


# ============================================================================
# Coefficient unit
# ============================================================================
def exp_q(c0):
    """h_0 from c_0 (section 4.5)."""
    u = ((c0 * 5909) >> 12) + 128
    i = u >> 12
    f = u % 4096
    if i >= 0:
        return clamp(EXP2[f >> 8] << i, 0, (1 << 19) - 1)
    return EXP2[f >> 8] >> (-i)


def coefficients(gains, history, slot, knee, slope, floor, release_shift):
    """Limiting, smoothing, cepstrum and recursion of one hop (section 4.5).

    history is 8 slots of 32 signed values. knee and floor are signed, slope
    unsigned. Returns (targets, new_history, trace).
    """

    # Limiting
    limited = []
    for gain in gains:
        if gain > knee:
            gain = knee + (((gain - knee) * slope) >> 8)
        limited.append(clamp(gain, floor, 127))
    new_history = [list(row) for row in history]
    new_history[slot] = list(limited)

    # Attack and release
    count = 1 << release_shift
    release = []
    for k in range(BANDS):
        total = sum(new_history[(slot - i) % HISTORY_SLOTS][k] for i in range(count))
        release.append(total >> release_shift)
    smoothed = [min(g, m) for g, m in zip(limited, release)]

    # Cepstrum
    # The band-31 gain, halved, stands in for the missing Nyquist point.
    halved = [smoothed[0] >> 1] + smoothed[1:]
    nyquist = smoothed[BANDS - 1] >> 1
    a = [sum(halved[k] * COS[(2 * n * k) % 128] for k in range(BANDS))
         + nyquist * COS[(64 * n) % 128] for n in range(TAPS)]
    c = [sat((a[0] * 2841) >> 20, 16)]
    c += [sat((a[n] * 2841) >> 19, 16) for n in range(1, TAPS)]

    # Cepstral recursion
    h = [exp_q(c[0])]
    recursion = []
    for n in range(1, TAPS):
        acc = sum((k * c[k]) * h[n - k] for k in range(1, n + 1))
        v = sat(acc >> 12, 24)
        h.append(sat((v * RECIP[n]) >> 16, 20))
        recursion.append(acc)

    trace = {
        "limited": limited,
        "release": release,
        "smoothed": smoothed,
        "a": a,
        "c": c,
        "acc": recursion,
    }
    return h, new_history, trace


# ============================================================================
# Address map and registers
# ============================================================================
WEIGHT_BASE = 0x0000
WEIGHT_END = 0x17FF
STATE_BASE = 0x2000
STATE_END = 0x20FF
HISTORY_BASE = 0x2100
HISTORY_END = 0x21FF
REGISTER_BASE = 0x3000
REGISTER_END = 0x300B
WRITABLE_END = 0x3004

CONTROL = 0x3000
WARP = 0x3001
NORM = 0x3002
LIMIT = 0x3003
RELEASE = 0x3004
STATUS = 0x3008
PASS_MAX = 0x3009
RAMP_MAX = 0x300A
LATENCY_MAX = 0x300B

REGISTER_RESET = {
    CONTROL: 0x00000000,
    WARP:    0x0000005B,
    NORM:    0x00000004,
    LIMIT:   0x00B04000,
    RELEASE: 0x00000003,
}

REGISTER_MASK = {
    CONTROL: 0x00000001,
    WARP:    0x000000FF,
    NORM:    0x00000007,
    LIMIT:   0x00FFFFFF,
    RELEASE: 0x00000003,
}

STATUS_OVERRUN = 1 << 0
STATUS_BUSY = 1 << 1
STATUS_DROPPED = 1 << 2
STATUS_LONG = 1 << 6
OVERRUN_CAUSES = 0x3C


# ============================================================================
# Block at sample level
# ============================================================================
class Block:
    """The whole block, one call of sample() for every accepted sample.

    Words whose value depends on cycle timing (PASS_MAX, RAMP_MAX,
    LATENCY_MAX and the state SRAM's working storage other than rh) read as
    None once they are no longer known.
    """

    def __init__(self, lanes=16):
        self.lanes = lanes
        self.images = [[0] * MACRO_WORDS for _ in range(WEIGHT_MACROS)]
        self.weight_cache = None
        self.reset_core()

    def reset_core(self):
        self.registers = dict(REGISTER_RESET)
        self.sticky = 0
        self.delay_state = [0] * TAPS
        self.fir_taps = [65536] + [0] * (TAPS - 1)
        self.steps = [0] * TAPS
        self.ramp_counter = 0
        self.sample_count = 0
        self.hop_count = 0
        self.pending_targets = None
        self.state = [0] * 256
        self.history = [[0] * BANDS for _ in range(HISTORY_SLOTS)]
        self.last_hop = None

    def reset_audio(self):
        """An audio reset alone leaves every core value as it is (section 7.2)."""

    # Registers and memories
    def write_param(self, address, value):
        if address not in REGISTER_MASK:
            raise ValueError(f"register 0x{address:04X} is not writable")
        self.registers[address] = value & REGISTER_MASK[address]
        if address == CONTROL and value & 2:
            self.sticky = 0

    def load_weight_word(self, address, data):
        if not WEIGHT_BASE <= address <= WEIGHT_END:
            raise ValueError(f"weight address 0x{address:04X} outside the weight range")
        macro, offset = divmod(address, 1024)
        word, half = divmod(offset, 2)
        shift = 32 * half
        old = self.images[macro][word] & ~(MASK32 << shift)
        self.images[macro][word] = old | ((data & MASK32) << shift)
        self.weight_cache = None

    def drop_sample(self):
        """Record an input sample that arrived during a sample pass."""
        self.sticky |= STATUS_DROPPED

    def busy(self):
        return self.pending_targets is not None

    def read_word(self, address):
        if WEIGHT_BASE <= address <= WEIGHT_END:
            macro, offset = divmod(address, 1024)
            word, half = divmod(offset, 2)
            return (self.images[macro][word] >> (32 * half)) & MASK32
        if STATE_BASE <= address <= STATE_END:
            value = self.state[address - STATE_BASE]
            return None if value is None else value & MASK32
        if HISTORY_BASE <= address <= HISTORY_END:
            slot, band = divmod(address - HISTORY_BASE, BANDS)
            return self.history[slot][band] & 0xFFFF
        if address in self.registers:
            return self.registers[address]
        if address == STATUS:
            status = self.sticky
            if status & OVERRUN_CAUSES:
                status |= STATUS_OVERRUN
            if self.busy():
                status |= STATUS_BUSY
            return status
        if address in (PASS_MAX, RAMP_MAX, LATENCY_MAX):
            return None
        if REGISTER_BASE <= address <= REGISTER_END:
            return 0
        raise ValueError(f"address 0x{address:04X} is not readable")

    def weights(self):
        if self.weight_cache is None:
            stream = stream_from_images(self.images, self.lanes)
            self.weight_cache = unpack_weight_stream(stream, self.lanes)
        return self.weight_cache

    # Sample and hop
    def sample(self, x):
        if not -32768 <= x <= 32767:
            raise ValueError(f"sample {x} is not a signed 16-bit value")
        lam = signed(self.registers[WARP], 8)
        taps, self.delay_state = warp_pass(self.delay_state, x, lam)
        y = fir_output(self.fir_taps, taps)
        self.fir_taps, self.ramp_counter = ramp_step(self.fir_taps, self.steps, self.ramp_counter)

        # Tap load of the previous hop, after the first pass that follows it
        if self.pending_targets is not None:
            self.steps = tap_load(self.fir_taps, self.pending_targets)
            self.ramp_counter = RAMP_STEPS
            self.pending_targets = None

        if self.sample_count % HOP == HOP - 1 and self.registers[CONTROL] & 1:
            self.hop(taps)
        self.sample_count += 1
        return y

    def hop(self, taps):
        norm_shift = self.registers[NORM] & 7
        limit = self.registers[LIMIT]
        knee = signed(limit, 8)
        slope = (limit >> 8) & 0xFF
        floor = signed(limit >> 16, 8)
        release_shift = self.registers[RELEASE] & 3
        slot = self.hop_count % HISTORY_SLOTS

        means = self.state[96:128]
        features, means, logpower, c = band_analysis(taps[:BANDS], means, norm_shift)

        h = self.state[0:UNITS]
        h_new, gains, network_trace = network(features, h, self.weights())

        targets, self.history, coef_trace = coefficients(
            gains, self.history, slot, knee, slope, floor, release_shift)

        # State SRAM after the hop
        for address in range(128, 256):
            self.state[address] = None
        self.state[0:UNITS] = h_new
        self.state[64:96] = features
        self.state[96:128] = means
        self.state[192:192 + UNITS] = network_trace["rh"]

        self.hop_count += 1
        self.pending_targets = targets
        self.last_hop = {
            "slot": slot,
            "c": c,
            "logpower": logpower,
            "features": features,
            "gains": gains,
            "network": network_trace,
            "coefficients": coef_trace,
            "targets": targets,
        }


# ============================================================================
# Configuration port at packet level
# ============================================================================
PARAM_WRITE = 1
WEIGHT_LOAD = 2
READBACK = 3

OK = 0
UNKNOWN_TYPE = 1
SHORT = 2
BAD_ADDRESS = 4
BUSY = 5

ADDRESS_RANGES = {
    PARAM_WRITE: ((REGISTER_BASE, WRITABLE_END),),
    WEIGHT_LOAD: ((WEIGHT_BASE, WEIGHT_END),),
    READBACK: (
        (WEIGHT_BASE, WEIGHT_END),
        (STATE_BASE, STATE_END),
        (HISTORY_BASE, HISTORY_END),
        (REGISTER_BASE, REGISTER_END),
    ),
}


def header_word(kind, length, address):
    return (kind & 0xF) << 28 | (length & 0xFFF) << 16 | (address & 0xFFFF)


def status_word(kind, count, code):
    return (kind & 0xF) << 28 | (count & 0xFFF) << 16 | (code & 0xFF)


class ConfigPort:
    """Packet parser of interface section 3 in front of a Block.

    feed() returns the response words that the packet so far has caused,
    each as (first, data). Readback data the model cannot know is None.
    """

    def __init__(self, block):
        self.block = block
        self.mode = "discard"
        self.kind = 0
        self.remaining = 0
        self.address = 0

    def reset(self):
        """A core reset: the block is cleared and words up to the next header are dropped."""
        self.block.reset_core()
        self.mode = "discard"

    def feed(self, word, first):
        responses = []
        if first:
            if self.mode == "data":
                responses.append((1, status_word(self.kind, 0, SHORT)))
            responses += self.header(word)
        elif self.mode == "data":
            self.write(word)
            if self.remaining == 0:
                responses.append((1, status_word(self.kind, 0, OK)))
                self.mode = "complete"
        elif self.mode == "complete":
            # long packet, no response
            self.block.sticky |= STATUS_LONG
        return responses

    def header(self, word):
        kind = word >> 28
        length = (word >> 16) & 0xFFF
        address = word & 0xFFFF
        self.kind = kind

        # Header checks
        if kind not in ADDRESS_RANGES:
            return self.fail(UNKNOWN_TYPE)
        if length and not any(low <= address and address + length - 1 <= high
                              for low, high in ADDRESS_RANGES[kind]):
            return self.fail(BAD_ADDRESS)
        if kind == WEIGHT_LOAD and (self.block.registers[CONTROL] & 1 or self.block.busy()):
            return self.fail(BUSY)

        self.mode = "complete"
        if kind == READBACK:
            data = [(0, self.block.read_word(address + i)) for i in range(length)]
            return [(1, status_word(kind, length, OK))] + data
        if length == 0:
            return [(1, status_word(kind, 0, OK))]
        self.mode = "data"
        self.remaining = length
        self.address = address
        return []

    def fail(self, code):
        self.mode = "discard"
        return [(1, status_word(self.kind, 0, code))]

    def write(self, data):
        if self.kind == PARAM_WRITE:
            self.block.write_param(self.address, data)
        else:
            self.block.load_weight_word(self.address, data)
        self.address += 1
        self.remaining -= 1
