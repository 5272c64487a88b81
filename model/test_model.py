#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-test of the reference model
# ============================================================================
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import meersburg_se_model as model
from meersburg_se_model import (
    Block, ConfigPort, header_word, status_word,
    PARAM_WRITE, WEIGHT_LOAD, READBACK,
    OK, UNKNOWN_TYPE, SHORT, BAD_ADDRESS, BUSY,
)

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def tie_margin(value):
    return abs(value - math.floor(value) - 0.5)


# ============================================================================
# Tables and activations
# ============================================================================
@test
def cos_table():
    assert model.cos_q(0) == 2047
    assert model.cos_q(32) == 0
    assert model.cos_q(64) == -2047
    assert model.cos_q(96) == 0
    for m in range(1, 128):
        assert model.cos_q(m) == model.cos_q(128 - m)
    for m in range(64):
        assert model.cos_q(m + 64) == -model.cos_q(m)


@test
def table_ties():
    # A table entry that lies within rounding error of .5 could differ
    # between floating-point libraries, so every entry must keep a margin.
    values = [2047 * math.cos(math.pi * m / 64) for m in range(1, 32)]
    values += [16 * math.log2(1 + i / 16) for i in range(1, 16)]
    values += [127 * math.tanh(m / 16) for m in range(1, 128)]
    values += [65536 * 2 ** (j / 16) for j in range(1, 16)]
    assert min(tie_margin(v) for v in values) > 1e-6


@test
def lf_table():
    assert model.LF == [0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15]


@test
def exp_and_recip_tables():
    assert model.EXP2[0] == 65536
    assert all(a < b for a, b in zip(model.EXP2, model.EXP2[1:]))
    assert model.EXP2[15] < 131072
    for n in range(1, 33):
        assert model.RECIP[n] == model.round_half_up(65536 / n)


@test
def activations():
    assert model.TANH[0] == 0
    assert model.TANH[127] == 127
    assert all(a <= b for a, b in zip(model.TANH, model.TANH[1:]))
    previous = -1
    for p in range(-300, 301):
        assert model.tanh_q(-p) == -model.tanh_q(p)
        assert -127 <= model.tanh_q(p) <= 127
        assert 0 <= model.sigm_q(p) <= 127
        assert model.sigm_q(p) >= previous
        previous = model.sigm_q(p)
    assert model.sigm_q(0) == 64
    assert model.sigm_q(-1000) == 0
    assert model.sigm_q(1000) == 127


# ============================================================================
# Sample path
# ============================================================================
@test
def impulse_passes_audio():
    block = Block()
    generator = random.Random(1)
    for x in [-32768, 32767, 0, 1, -1] + [generator.randint(-32768, 32767) for _ in range(200)]:
        assert block.sample(x) == x


@test
def zero_lambda_is_delay():
    generator = random.Random(2)
    state = [0] * 33
    previous = state
    for _ in range(100):
        x = generator.randint(-32768, 32767)
        taps, state = model.warp_pass(state, x, 0)
        assert taps[0] == x << 4
        for k in range(1, 33):
            assert taps[k] == previous[k - 1]
        previous = taps


def chain_impulse(lam, length):
    signal = [1.0] + [0.0] * (length - 1)
    for _ in range(32):
        output = []
        previous_in = 0.0
        previous_out = 0.0
        for value in signal:
            previous_out = lam * (previous_out - value) + previous_in
            previous_in = value
            output.append(previous_out)
        signal = output
    return signal


@test
def delay_line_headroom():
    # The input that drives t_32 hardest is the time-reversed sign of the
    # chain's impulse response, which gives 11.3 times full scale at 0.9.
    response = chain_impulse(115 / 128, 3000)
    state = [0] * 33
    peak = 0
    for value in reversed(response):
        taps, state = model.warp_pass(state, 32767 if value >= 0 else -32768, 115)
        peak = max(peak, max(abs(t) for t in taps))
    assert 11.2 < peak / (32768 << 4) < 11.4


@test
def delay_line_saturates():
    taps, _ = model.warp_pass([(1 << 23) - 1] + [-(1 << 23)] * 32, 32767, -128)
    assert taps[1] == (1 << 23) - 1
    taps, _ = model.warp_pass([-(1 << 23)] + [(1 << 23) - 1] * 32, -32768, -128)
    assert taps[1] == -(1 << 23)


@test
def ramp_lands_below_target():
    generator = random.Random(3)
    for _ in range(200):
        b = [generator.randint(-(1 << 19), (1 << 19) - 1) for _ in range(33)]
        targets = [generator.randint(-(1 << 19), (1 << 19) - 1) for _ in range(33)]
        steps = model.tap_load(b, targets)
        assert all(-(1 << 16) <= d < (1 << 16) for d in steps)
        taps, counter = b, 16
        while counter:
            taps, counter = model.ramp_step(taps, steps, counter)
            for start, tap, target in zip(b, taps, targets):
                if target >= start:
                    assert tap <= target
        for tap, target in zip(taps, targets):
            assert target - 16 < tap <= target
        assert model.ramp_step(taps, steps, 0) == (taps, 0)


# ============================================================================
# Band analysis
# ============================================================================
@test
def dct_of_constant():
    for value in (1, -5, 1000, -(1 << 23), (1 << 23) - 1):
        features, means, logpower, c = model.band_analysis([value] * 32, [0] * 32, 0)
        assert c[0] == 32 * 2047 * value
        assert c[1:] == [0] * 31
        assert logpower[1:] == [0] * 31
        assert means[0] == 16 * logpower[0]


@test
def log_power_values():
    assert model.log_power(0) == 0
    assert model.log_power(1) == 0
    assert model.log_power(-2) == 32
    assert model.log_power(3) == 32 + 2 * model.LF[8]
    assert model.log_power(1 << 40) == 32 * 40
    for a in (5, 77, 123456, 987654321):
        assert abs(model.log_power(a) - 32 * math.log2(a)) <= 2


@test
def feature_normalization():
    taps = [1 << 20] * 32
    means = [0] * 32
    for _ in range(60):
        features, means, logpower, _ = model.band_analysis(taps, means, 2)
    assert means[0] in range(16 * logpower[0] - 3, 16 * logpower[0] + 1)
    assert features[0] == -1 or features[0] == 0
    features, _, _, _ = model.band_analysis(taps, [0] * 32, 0)
    assert features[0] == 127


# ============================================================================
# Network and weight stream
# ============================================================================
@test
def network_of_zero_weights():
    weights = {"bias": [0] * 224, "weight": [[0] * model.row_inputs(r) for r in range(224)]}
    h_new, gains, trace = model.network([50] * 32, [20] * 64, weights)
    assert trace["z"] == [64] * 64
    assert trace["r"] == [64] * 64
    assert trace["rh"] == [10] * 64
    assert h_new == [10] * 64
    assert gains == [0] * 32


@test
def network_bias_only():
    weights = {"bias": [0] * 224, "weight": [[0] * model.row_inputs(r) for r in range(224)]}
    weights["bias"][192 + 5] = -32
    weights["bias"][128] = 127
    h_new, gains, trace = model.network([0] * 32, [0] * 64, weights)
    assert gains[5] == -16
    assert trace["n"][0] == model.TANH[63]
    assert trace["n"][0] == 127
    assert h_new[0] == 127 + ((64 * -127) >> 7) == 63


@test
def stream_layout():
    weights = model.random_weights(4, 127)
    assert model.stream_length(16) == 1294
    stream = model.pack_weight_stream(weights, 16)
    assert len(stream) == 1294
    assert stream[0] & 0xFF == weights["bias"][0] & 0xFF
    assert (stream[1] >> 8 * 15) & 0xFF == weights["weight"][15][0] & 0xFF
    assert stream[97] & 0xFF == weights["bias"][16] & 0xFF
    assert (stream[12 * 97 + 65 + 3]) & 0xFF == weights["weight"][208][2] & 0xFF
    images = model.macro_images(stream, 16)
    assert images[5][1294 - 1024 - 1] == stream[-1] >> 64
    assert images[4][0] == stream[1024] & model.MASK64
    assert all(word == 0 for word in images[4][270:])
    for lanes in (8, 16, 24):
        stream = model.pack_weight_stream(weights, lanes)
        images = model.macro_images(stream, lanes)
        assert model.stream_from_images(images, lanes) == stream
        assert model.unpack_weight_stream(stream, lanes) == weights


@test
def padding_lanes_are_zero():
    weights = model.random_weights(5, 127)
    stream = model.pack_weight_stream(weights, 24)
    assert model.stream_length(24) == 6 * 97 + 3 * 97 + 2 * 65
    last_zr_group = stream[5 * 97:6 * 97]
    assert all(word >> (8 * 8) == 0 for word in last_zr_group)


@test
def weight_words_round_trip():
    weights = model.random_weights(6, 64)
    images = model.macro_images(model.pack_weight_stream(weights))
    words = model.weight_load_words(images)
    assert len(words) == 6144
    assert words[-1][0] == 0x17FF
    block = Block()
    for address, data in words:
        block.load_weight_word(address, data)
    assert block.images == images
    assert block.weights() == weights
    assert block.read_word(2049) == images[2][0] >> 32


# ============================================================================
# Coefficient unit
# ============================================================================
EMPTY_HISTORY = [[0] * 32 for _ in range(8)]


@test
def zero_gain_is_impulse():
    targets, history, trace = model.coefficients([0] * 32, EMPTY_HISTORY, 0, 0, 64, -80, 3)
    assert targets == [65536] + [0] * 32
    assert trace["c"] == [0] * 33


@test
def half_amplitude():
    targets, history, trace = model.coefficients([-16] * 32, EMPTY_HISTORY, 3, 0, 64, -80, 3)
    assert targets[0] == 32768
    assert history[3] == [-16] * 32
    assert trace["smoothed"] == [-16] * 32


@test
def limiting_and_release():
    gains = [100, -200, 4, -3] + [0] * 28
    targets, history, trace = model.coefficients(gains, EMPTY_HISTORY, 0, 0, 64, -80, 0)
    assert trace["limited"][:4] == [25, -80, 1, -3]
    history = [[0] * 32 for _ in range(8)]
    history[7] = [40] * 32
    targets, history, trace = model.coefficients([40] * 32, history, 0, 8, 128, -80, 1)
    assert trace["limited"][0] == 24
    assert trace["release"][0] == 32
    assert trace["smoothed"][0] == 24
    history[0] = [-40] * 32
    targets, history, trace = model.coefficients([120] * 32, history, 1, 127, 0, -80, 1)
    assert trace["limited"][0] == 120
    assert trace["release"][0] == 40
    assert trace["smoothed"][0] == 40


@test
def gain_of_constant_floor():
    targets, _, trace = model.coefficients([-128] * 32, EMPTY_HISTORY, 0, 0, 64, -128, 0)
    assert trace["c"][0] == -22717
    assert targets[0] == 65536 >> 8


# ============================================================================
# Block
# ============================================================================
def bias_only_block(output_bias):
    block = Block()
    weights = {"bias": [0] * 224, "weight": [[0] * model.row_inputs(r) for r in range(224)]}
    weights["bias"][192:224] = [output_bias] * 32
    for address, data in model.weight_load_words(model.macro_images(model.pack_weight_stream(weights))):
        block.load_weight_word(address, data)
    return block


@test
def hop_timing():
    block = bias_only_block(-32)
    block.write_param(model.WARP, 0)
    block.write_param(model.CONTROL, 1)
    outputs = [block.sample(1000) for _ in range(32)]
    assert outputs[:18] == [1000] * 18
    assert outputs[18] != 1000
    assert block.hop_count == 2
    assert block.busy()
    assert block.ramp_counter == 1

    # Ramp of the first hop ends, second tap load follows
    block.sample(1000)
    assert not block.busy()
    assert block.ramp_counter == 16
    targets = model.coefficients([-16] * 32, EMPTY_HISTORY, 0, 0, 64, -80, 3)[0]
    unit = [65536] + [0] * 32
    assert block.fir_taps == [b + 16 * ((h - b) >> 4) for b, h in zip(unit, targets)]
    assert block.read_word(0x2100) == (-16) & 0xFFFF
    assert block.read_word(0x2100 + 32) == (-16) & 0xFFFF
    assert block.read_word(0x2100 + 64) == 0


@test
def block_matches_units():
    weights = model.random_weights(8, 32)
    block = Block()
    for address, data in model.weight_load_words(model.macro_images(model.pack_weight_stream(weights))):
        block.load_weight_word(address, data)
    block.write_param(model.CONTROL, 1)
    block.write_param(model.RELEASE, 1)
    generator = random.Random(9)
    state = [0] * 33
    means = [0] * 32
    h = [0] * 64
    history = [[0] * 32 for _ in range(8)]
    for n in range(16 * 10):
        x = generator.randint(-20000, 20000)
        taps, state = model.warp_pass(state, x, 0x5B)
        block.sample(x)
        if n % 16 == 15:
            features, means, _, _ = model.band_analysis(taps, means, 4)
            h, gains, trace = model.network(features, h, weights)
            targets, history, _ = model.coefficients(gains, history, (n // 16) % 8, 0, 64, -80, 1)
            assert block.last_hop["targets"] == targets
    assert [block.read_word(0x2000 + j) for j in range(64)] == [v & 0xFFFFFFFF for v in h]
    assert [block.read_word(0x2060 + k) for k in range(32)] == means
    assert [block.read_word(0x20C0 + j) for j in range(64)] == [v & 0xFFFFFFFF for v in trace["rh"]]
    assert block.read_word(0x2080) is None
    assert [block.read_word(0x2100 + 32 * 1 + k) for k in range(32)] == [v & 0xFFFF for v in history[1]]


@test
def disabled_engine_keeps_taps():
    block = bias_only_block(-32)
    block.write_param(model.CONTROL, 1)
    for _ in range(16):
        block.sample(500)
    assert block.busy()
    block.write_param(model.CONTROL, 0)
    for _ in range(40):
        block.sample(500)
    assert block.hop_count == 1
    assert not block.busy()
    assert block.ramp_counter == 0
    assert block.fir_taps[0] == 65536 + 16 * ((32768 - 65536) >> 4)


@test
def core_reset_clears():
    block = bias_only_block(-32)
    block.write_param(model.CONTROL, 1)
    block.write_param(model.NORM, 6)
    for x in range(40):
        block.sample(x * 100)
    assert block.read_word(0x2000 + 96) != 0
    block.reset_core()
    assert block.read_word(model.NORM) == 4
    assert block.read_word(model.CONTROL) == 0
    assert all(block.read_word(a) == 0 for a in range(0x2000, 0x2200))
    assert block.read_word(0x0000) == 0
    assert block.sample(1234) == 1234


# ============================================================================
# Configuration port
# ============================================================================
def status(kind, code, count=0):
    return (1, status_word(kind, count, code))


@test
def param_write_and_readback():
    port = ConfigPort(Block())
    assert port.feed(header_word(PARAM_WRITE, 2, 0x3001), 1) == []
    assert port.feed(0x12345680, 0) == []
    assert port.feed(7, 0) == [status(PARAM_WRITE, OK)]
    response = port.feed(header_word(READBACK, 4, 0x3000), 1)
    assert response == [status(READBACK, OK, 4), (0, 0), (0, 0x80), (0, 7), (0, 0x00B04000)]
    assert port.feed(header_word(PARAM_WRITE, 0, 0x3FFF), 1) == [status(PARAM_WRITE, OK)]
    response = port.feed(header_word(READBACK, 2, 0x3009), 1)
    assert response == [status(READBACK, OK, 2), (0, None), (0, None)]


@test
def packet_errors():
    port = ConfigPort(Block())

    # Words before the first header are dropped
    assert port.feed(header_word(PARAM_WRITE, 1, 0x3001), 0) == []

    assert port.feed(header_word(7, 3, 0x3000), 1) == [status(7, UNKNOWN_TYPE)]
    assert port.feed(1, 0) == []
    assert port.feed(header_word(0, 0, 0), 1) == [status(0, UNKNOWN_TYPE)]

    assert port.feed(header_word(PARAM_WRITE, 3, 0x3003), 1) == [status(PARAM_WRITE, BAD_ADDRESS)]
    assert port.feed(header_word(PARAM_WRITE, 1, 0x3008), 1) == [status(PARAM_WRITE, BAD_ADDRESS)]
    assert port.feed(header_word(READBACK, 2, 0x20FF), 1) == [status(READBACK, BAD_ADDRESS)]
    assert port.feed(header_word(WEIGHT_LOAD, 2, 0x17FF), 1) == [status(WEIGHT_LOAD, BAD_ADDRESS)]
    assert port.feed(5, 0) == []

    assert port.feed(header_word(PARAM_WRITE, 3, 0x3001), 1) == []
    assert port.feed(0x22, 0) == []
    response = port.feed(header_word(READBACK, 1, 0x3001), 1)
    assert response == [status(PARAM_WRITE, SHORT), status(READBACK, OK, 1), (0, 0x22)]

    assert port.feed(header_word(PARAM_WRITE, 1, 0x3002), 1) == []
    assert port.feed(3, 0) == [status(PARAM_WRITE, OK)]
    assert port.block.read_word(0x3002) == 3


@test
def long_packets():
    port = ConfigPort(Block())

    # Data words after an error status leave LONG clear
    assert port.feed(header_word(WEIGHT_LOAD, 1, 0x1800), 1) == [status(WEIGHT_LOAD, BAD_ADDRESS)]
    assert port.feed(1, 0) == []
    assert port.feed(header_word(9, 0, 0), 1) == [status(9, UNKNOWN_TYPE)]
    assert port.feed(2, 0) == []
    assert port.block.read_word(0x3008) == 0

    # One response per packet, the extra words only set LONG
    assert port.feed(header_word(PARAM_WRITE, 1, 0x3002), 1) == []
    assert port.feed(5, 0) == [status(PARAM_WRITE, OK)]
    assert port.feed(6, 0) == []
    assert port.feed(7, 0) == []
    assert port.block.read_word(0x3002) == 5
    response = port.feed(header_word(READBACK, 1, 0x3008), 1)
    assert response == [status(READBACK, OK, 1), (0, 0x40)]

    # Any data word after a READBACK runs long, so does one after length zero
    port.feed(header_word(PARAM_WRITE, 1, 0x3000), 1)
    assert port.feed(2, 0) == [status(PARAM_WRITE, OK)]
    assert port.block.read_word(0x3008) == 0
    assert port.feed(header_word(READBACK, 0, 0x3008), 1) == [status(READBACK, OK)]
    assert port.feed(8, 0) == []
    assert port.block.read_word(0x3008) == 0x40
    port.feed(header_word(PARAM_WRITE, 1, 0x3000), 1)
    port.feed(2, 0)
    response = port.feed(header_word(READBACK, 1, 0x3001), 1)
    assert response == [status(READBACK, OK, 1), (0, 0x5B)]
    assert port.feed(0x3000, 0) == []
    assert port.block.read_word(0x3008) == 0x40

    # LONG is not part of OVERRUN and is cleared by a core reset
    port.block.drop_sample()
    assert port.block.read_word(0x3008) == 0x45
    port.reset()
    assert port.feed(3, 0) == []
    assert port.block.read_word(0x3008) == 0


@test
def weight_load_busy():
    block = bias_only_block(-32)
    port = ConfigPort(block)
    before = block.read_word(0x0010)
    assert port.feed(header_word(PARAM_WRITE, 1, 0x3000), 1) == []
    assert port.feed(1, 0) == [status(PARAM_WRITE, OK)]
    assert port.feed(header_word(WEIGHT_LOAD, 1, 0x0010), 1) == [status(WEIGHT_LOAD, BUSY)]
    assert port.feed(0xDEADBEEF, 0) == []
    assert block.read_word(0x0010) == before

    # Engine disabled but the hop still running
    for _ in range(16):
        block.sample(0)
    port.feed(header_word(PARAM_WRITE, 1, 0x3000), 1)
    port.feed(0, 0)
    assert port.feed(header_word(READBACK, 1, 0x3008), 1) == [status(READBACK, OK, 1), (0, 2)]
    assert port.feed(header_word(WEIGHT_LOAD, 1, 0x0010), 1) == [status(WEIGHT_LOAD, BUSY)]
    block.sample(0)
    assert port.feed(header_word(WEIGHT_LOAD, 1, 0x0010), 1) == []
    assert port.feed(0xDEADBEEF, 0) == [status(WEIGHT_LOAD, OK)]
    response = port.feed(header_word(READBACK, 2, 0x0010), 1)
    assert response == [status(READBACK, OK, 2), (0, 0xDEADBEEF), (0, block.read_word(0x0011))]


@test
def status_and_clear():
    port = ConfigPort(Block())
    port.block.drop_sample()
    assert port.feed(header_word(READBACK, 1, 0x3008), 1) == [status(READBACK, OK, 1), (0, 5)]
    port.feed(header_word(PARAM_WRITE, 1, 0x3000), 1)
    assert port.feed(3, 0) == [status(PARAM_WRITE, OK)]
    assert port.feed(header_word(READBACK, 2, 0x3007), 1) == [status(READBACK, OK, 2), (0, 0), (0, 0)]
    assert port.block.read_word(0x3000) == 1


@test
def reset_cuts_packet():
    port = ConfigPort(Block())
    port.feed(header_word(WEIGHT_LOAD, 64, 0x0000), 1)
    for i in range(20):
        port.feed(i + 1, 0)
    assert port.block.read_word(19) == 20
    port.reset()
    assert port.feed(header_word(PARAM_WRITE, 1, 0x3000), 0) == []
    assert port.feed(1, 0) == []
    assert port.block.read_word(0x3000) == 0
    assert port.block.read_word(19) == 20
    assert port.feed(header_word(READBACK, 1, 0x2100), 1) == [status(READBACK, OK, 1), (0, 0)]


# ============================================================================
# Runner
# ============================================================================
def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except AssertionError as error:
            failed += 1
            line = error.__traceback__.tb_next.tb_lineno if error.__traceback__.tb_next else "?"
            print(f"FAIL {function.__name__} (line {line}) {error}")
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
