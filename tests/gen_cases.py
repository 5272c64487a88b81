#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : command scripts and expectations of the top testbench
# ============================================================================
#
# Each run NAME of tb/meersburg_se_tb.sv reads three files from tests/cases.
#
#   NAME.cmd.hex   32-bit words. Words 0 to 2 hold the watchdog time in
#                  microseconds, the count of response words and the count of
#                  sample slots. Commands follow, each an opcode in bits 31:24
#                  and an argument in bits 23:0, some with words of their own.
#   NAME.pcm.hex   one sample slot a line. Bit 32 marks a strobe that the
#                  design must drop, bits 31:16 hold the expected output and
#                  bits 15:0 the input sample.
#   NAME.rsp.hex   one response word a line: compare mask (32 bits), first
#                  flag (4 bits) and data (32 bits).
#
#   Opcode  Command          Argument and words
#   01      PACKET n         n request words, the first one a header
#   02      DATA n           n request words with cfg_req_first low
#   03      SAMPLES n        the next n slots of NAME.pcm.hex (bits 15:0), from
#                            the next free slot and s audio cycles apart (bits
#                            23:16, 0 for 64)
#   04      WAIT_SAMPLE      sample i (bits 23:8) plus p audio edges (7:0,
#                            signed)
#   05      WAIT_CYCLES n    n core cycles
#   06      WAIT_RESPONSES   until n response words have arrived
#   07      CORE_RESET       assert now, release in the audio cycle before
#                            the slot of sample j (bits 11:0); sample i (bits
#                            23:12) is the first slot it covers
#   08      AUDIO_RESET      the same for audio_rst_n
#   09      MODE m           bit 0 random cfg_rsp_ready, bit 1 request gaps,
#                            bit 2 cfg_rsp_ready held low
#   0A      FIGURES k        check and print the figures read at response k
#   0B      BEFORE i         fail unless the slot of sample i is 2 or more
#                            audio cycles away
#   0C      END              wait for every output and response, then stop
#   0D      AT_EDGE          the audio edge p edges (7:0, signed) after the
#                            slot of sample i (23:8), then the picoseconds of
#                            the next word
#   0E      RESET_ASSERT m   assert core_rst_n (bit 0) and audio_rst_n (bit 1)
#   0F      RESET_RELEASE m  release them
#   10      AT_OUTPUT n      the next rise of pcm_out_valid, then n ps
#   11      EQUAL k          fail unless response word k equals the word whose
#                            index is in the next word
#   12      LOAD_RACE k      response k answers a weight load sent at once
#                            after ENABLE was cleared, and k + 2 is STATUS read
#                            right after; the load must be refused exactly
#                            when the hop has started, and over the run both
#                            outcomes must occur
#   13      WAIT_TIME n      n picoseconds
#
# The model works at sample level. Every request that changes the design
# completes between two strobes and is followed by a BEFORE check on the next
# one. A WARP write that lands inside a pass counts as made after it. A sample
# whose strobe is followed by an audio reset within a few core cycles is taken
# by the model, and its output is lost. Every slot within the first eight
# audio edges after a reset's release must be marked dropped.

import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import meersburg_se_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"

PACKET = 0x01
DATA = 0x02
SAMPLES = 0x03
WAIT_SAMPLE = 0x04
WAIT_CYCLES = 0x05
WAIT_RESPONSES = 0x06
CORE_RESET = 0x07
AUDIO_RESET = 0x08
MODE = 0x09
FIGURES = 0x0A
BEFORE = 0x0B
END = 0x0C
AT_EDGE = 0x0D
RESET_ASSERT = 0x0E
RESET_RELEASE = 0x0F
AT_OUTPUT = 0x10
EQUAL = 0x11
LOAD_RACE = 0x12
WAIT_TIME = 0x13

CORE = 1
AUDIO = 2

SLOT_EDGES = 64
RELEASE_WINDOW = 8

SLOT_CYCLES = 3600
CORE_PERIOD_US = 0.00868
AUDIO_PERIOD_NS = 488.28
FULL_MASK = 0xFFFFFFFF
BUSY_MASK = FULL_MASK & ~model.STATUS_BUSY
CODE_MASK = FULL_MASK & ~0xFF

header = model.header_word


# ============================================================================
# Script builder
# ============================================================================
class Script:
    def __init__(self, name):
        self.name = name
        self.block = model.Block()
        self.port = model.ConfigPort(self.block)
        self.commands = []
        self.slots = []
        self.responses = []
        self.processed = 0
        self.cycles = 2000

    def emit(self, opcode, argument=0, words=()):
        assert 0 <= argument < 1 << 24
        self.commands.append(opcode << 24 | argument)
        self.commands.extend(word & 0xFFFFFFFF for word in words)

    # samples
    def stream(self, values, dropped=(), spacing=0, overrun=()):
        """Queue slots, each stream from a fresh 64-cycle slot."""
        first = len(self.slots)
        for offset, value in enumerate(values):
            index = first + offset
            self.slots.append({"input": value, "dropped": index in dropped or index in overrun,
                               "overrun": index in overrun, "output": None,
                               "stream": first, "edge": offset * (spacing or SLOT_EDGES)})
        self.emit(SAMPLES, spacing << 16 | len(values))
        self.cycles += len(values) * SLOT_CYCLES
        return first

    def check_window(self, index, edges):
        """Refuse a slot not marked dropped at the first eight audio edges
        after a release in the audio cycle that starts edges after the slot
        of sample index. Other streams lie 64 or more edges from this one,
        and the release must stay close enough that none of their slots can
        fall in the window."""
        stream = self.slots[index]["stream"]
        release = self.slots[index]["edge"] + edges
        own = [number for number, slot in enumerate(self.slots) if slot["stream"] == stream]
        assert -SLOT_EDGES <= release < self.slots[own[-1]]["edge"] + SLOT_EDGES - RELEASE_WINDOW, \
            f"{self.name}: a release {edges} edges after the slot of sample {index} is too far from its stream"
        for number in own:
            if 0 < self.slots[number]["edge"] - release <= RELEASE_WINDOW:
                assert self.slots[number]["dropped"], \
                    f"{self.name}: sample {number} lies in the window after a release, but is not marked dropped"

    def advance(self, index):
        while self.processed <= index:
            slot = self.slots[self.processed]
            if slot["overrun"]:
                self.block.drop_sample()
            elif not slot["dropped"]:
                slot["output"] = self.block.sample(slot["input"])
            self.processed += 1

    def next_accepted(self):
        for index in range(self.processed, len(self.slots)):
            if not self.slots[index]["dropped"]:
                return index
        return None

    def wait_sample(self, index, phase=8):
        assert -128 <= phase < 128
        self.advance(index if phase >= 0 else index - 1)
        self.emit(WAIT_SAMPLE, index << 8 | phase & 0xFF)

    def at_edge(self, index, edges, offset_ns):
        assert -128 <= edges < 128 and offset_ns >= 0
        self.advance(index if edges >= 0 else index - 1)
        self.emit(AT_EDGE, index << 8 | edges & 0xFF, [round(offset_ns * 1000)])

    def wait_cycles(self, count):
        self.emit(WAIT_CYCLES, count)
        self.cycles += count

    def wait_responses(self):
        self.emit(WAIT_RESPONSES, len(self.responses))

    # requests
    def feed(self, words, first):
        for position, word in enumerate(words):
            is_header = first and position == 0
            answer = self.port.feed(word, is_header)
            addresses = [None] * len(answer)
            length = word >> 16 & 0xFFF
            if is_header and word >> 28 == model.READBACK and length and len(answer) > length:
                if answer[-length - 1][1] == model.status_word(model.READBACK, length, model.OK):
                    addresses[-length:] = [(word & 0xFFFF) + index for index in range(length)]
            self.add_responses(answer, addresses)
        self.cycles += 3 * len(words)

    def add_responses(self, answer, addresses):
        for (first, data), address in zip(answer, addresses):
            mask = FULL_MASK
            if data is None:
                mask, data = 0, 0
            elif address == model.STATUS:
                mask = BUSY_MASK
            self.responses.append([mask, first, data])
            self.cycles += 2

    def packet(self, words, before="next"):
        """One packet. Writes made while samples are queued must land before
        the next one, or before the sample named by before."""
        self.feed(words, True)
        self.emit(PACKET, len(words), words)
        kind = words[0] >> 28
        writes = kind in (model.PARAM_WRITE, model.WEIGHT_LOAD)
        if before == "next":
            before = self.next_accepted() if writes else None
        if before is not None:
            self.wait_responses()
            self.emit(BEFORE, before)

    def data(self, words):
        self.feed(words, False)
        self.emit(DATA, len(words), words)

    def expect_zero_figures(self, count=3):
        """The figure words of the last readback are known to be zero."""
        for entry in self.responses[-count:]:
            entry[0], entry[2] = FULL_MASK, 0

    # resets
    def reset(self, opcode, first, last):
        self.advance(first - 1)
        assert all(self.slots[index]["dropped"] for index in range(first, last + 1))
        self.check_window(last, -1)
        self.emit(opcode, first << 12 | last)
        if opcode == CORE_RESET:
            self.port.reset()
        else:
            self.block.reset_audio()
        self.processed = last + 1

    def core_reset(self, first, last):
        self.reset(CORE_RESET, first, last)

    def audio_reset(self, first, last):
        self.reset(AUDIO_RESET, first, last)

    def timed_reset(self, kinds, index, edges, offset_ns, output=False):
        """Assert resets offset_ns after an audio edge, or after the next
        rise of pcm_out_valid when output is set."""
        if output:
            self.emit(AT_OUTPUT, round(offset_ns * 1000))
        else:
            self.at_edge(index, edges, offset_ns)
        self.emit(RESET_ASSERT, kinds)
        if kinds & CORE:
            self.port.reset()
        elif kinds & AUDIO:
            self.block.reset_audio()

    def timed_release(self, kinds, index, edges, offset_ns):
        """Release resets offset_ns after an audio edge. Every slot strobed
        while they were asserted must be marked dropped."""
        last = index if edges >= 0 else index - 1
        assert all(self.slots[slot]["dropped"] for slot in range(self.processed, last + 1))
        self.check_window(index, edges + int(offset_ns // AUDIO_PERIOD_NS))
        self.at_edge(index, edges, offset_ns)
        self.emit(RESET_RELEASE, kinds)

    def core_reset_pulse(self, index, position, length_ns, release_ns):
        """A core reset of length_ns, released release_ns after the audio
        edge that comes position edges before the slot of sample index."""
        before = max(0, math.ceil((length_ns - release_ns) / AUDIO_PERIOD_NS))
        self.check_window(index, -position)
        self.timed_reset(CORE, index, -position - before, before * AUDIO_PERIOD_NS + release_ns - length_ns)
        self.emit(WAIT_TIME, round(length_ns * 1000))
        self.emit(RESET_RELEASE, CORE)

    # common sequences
    def load_weights(self, weights, before=None):
        images = model.macro_images(model.pack_weight_stream(weights))
        pairs = model.weight_load_words(images)
        for macro in range(model.WEIGHT_MACROS):
            chunk = pairs[1024 * macro:1024 * (macro + 1)]
            self.packet([header(model.WEIGHT_LOAD, len(chunk), chunk[0][0])] + [data for _, data in chunk], before)

    def set_parameters(self, warp, norm, limit, release, enable=True):
        self.packet([header(model.PARAM_WRITE, 4, model.WARP), warp, norm, limit, release])
        self.packet([header(model.PARAM_WRITE, 1, model.CONTROL), int(enable)])
        self.wait_responses()

    def write(self, address, *values):
        self.packet([header(model.PARAM_WRITE, len(values), address), *values])

    def read(self, address, length):
        self.packet([header(model.READBACK, length, address)])

    def read_memories(self):
        self.read(model.STATE_BASE, 256)
        self.read(model.HISTORY_BASE, 256)

    def figures(self):
        index = len(self.responses)
        self.read(model.STATUS, 4)
        self.emit(FIGURES, index)
        return index

    def load_race(self, address, count):
        """Clear ENABLE and send at once a weight load of the words already
        held, then read STATUS. Either answer leaves the weights as they are."""
        words = [self.block.read_word(address + n) for n in range(count)]
        for packet in ([header(model.PARAM_WRITE, 1, model.CONTROL), 0],
                       [header(model.WEIGHT_LOAD, count, address)] + words):
            self.feed(packet, True)
            self.emit(PACKET, len(packet), packet)
        self.responses[-1][0] = CODE_MASK
        index = len(self.responses) - 1
        self.read(model.STATUS, 1)
        self.emit(LOAD_RACE, index)
        self.wait_responses()
        if self.processed < len(self.slots):
            self.emit(BEFORE, self.processed)

    # output
    def finish(self):
        self.advance(len(self.slots) - 1)
        self.emit(END)
        watchdog_us = int(1.5 * self.cycles * CORE_PERIOD_US) + 500
        head = [watchdog_us, len(self.responses), len(self.slots)]
        note = f"// Generated by tests/gen_cases.py for run {self.name}; do not edit.\n"
        CASES.mkdir(parents=True, exist_ok=True)
        (CASES / f"{self.name}.cmd.hex").write_text(note + "".join(f"{word:08X}\n" for word in head + self.commands))
        (CASES / f"{self.name}.pcm.hex").write_text(note + "".join(
            f"{int(slot['dropped']):X}{(slot['output'] or 0) & 0xFFFF:04X}"
            f"{slot['input'] & 0xFFFF:04X}\n" for slot in self.slots))
        (CASES / f"{self.name}.rsp.hex").write_text(note + "".join(
            f"{mask:08X}{first:01X}{data:08X}\n" for mask, first, data in self.responses))
        outputs = [slot["output"] for slot in self.slots if not slot["dropped"]]
        changed = sum(slot["output"] != slot["input"] for slot in self.slots if not slot["dropped"])
        clipped = sum(abs(value) >= 32767 for value in outputs)
        print(f"{self.name:13s} {len(self.slots):4d} slots  {len(outputs):4d} outputs  {changed:4d} filtered  "
              f"{clipped:3d} at full scale  {len(self.responses):5d} response words  {len(self.commands):6d} command words  "
              f"watchdog {watchdog_us} us")


# ============================================================================
# Test signals
# ============================================================================
def tone_and_noise(count, seed, amplitude=6000, frequency=1000, noise=1500):
    generator = random.Random(seed)
    values = []
    for n in range(count):
        value = amplitude * math.sin(2 * math.pi * frequency * n / 32000) + generator.gauss(0, noise)
        values.append(model.clamp(round(value), -32768, 32767))
    return values


def square(count, period, start=0):
    return [32767 if (start + n) % period < period // 2 else -32768 for n in range(count)]


def worst_case(count, warp, tap):
    """Full-scale input that drives one tap furthest from a cleared state."""
    state = [0] * model.TAPS
    response = []
    for n in range(count):
        taps, state = model.warp_pass(state, 32767 if n == 0 else 0, warp)
        response.append(taps[tap])
    return [32767 if response[count - 1 - n] >= 0 else -32768 for n in range(count)]


def limit_word(knee, slope, floor):
    return (floor & 0xFF) << 16 | (slope & 0xFF) << 8 | (knee & 0xFF)


def switched_gains(loud, quiet):
    """Weights that drive every band to the top of the limiter (+1) or to
    the floor (-1), following the pattern loud when the features' sum is
    positive and quiet when it is negative. The biases set h'_0 to h'_31 to
    about 124, and h'_32 to h'_63 follow the sign of the features' sum."""
    bias = [-128] * 64 + [0] * 64 + [127] * 32 + [0] * 32 + [0] * 32
    weight = [[0] * model.row_inputs(row) for row in range(160)]
    weight += [[127] * 32 + [0] * 64 for _ in range(32)]
    for band in range(32):
        common = 127 * (loud[band] + quiet[band]) // 2
        switched = 127 * (loud[band] - quiet[band]) // 2
        weight.append([common] * 32 + [switched] * 32)
    return {"bias": bias, "weight": weight}


def constant_gains(gains):
    """Weights whose GRU rows are zero, so the hidden state stays zero and
    every hop gives the same log-gains, half the output biases."""
    bias = [0] * 192 + [2 * gain for gain in gains]
    weight = [[0] * model.row_inputs(row) for row in range(model.ROWS)]
    return {"bias": bias, "weight": weight}


# ============================================================================
# Runs
# ============================================================================
def workload():
    script = Script("workload")
    script.load_weights(model.random_weights(101))
    script.set_parameters(0x5B, 4, limit_word(0, 0x40, -80), 3)
    script.stream(tone_and_noise(56, 102))

    # figures with the stream done and no hop in flight
    script.wait_sample(55)
    script.figures()
    script.read_memories()

    script.write(model.CONTROL, 3)
    script.read(model.STATUS, 4)
    script.expect_zero_figures()
    script.finish()


def core_reset():
    script = Script("core_reset")
    script.load_weights(model.random_weights(201))
    script.set_parameters(0x60, 3, limit_word(8, 0x60, -64), 2)
    # A hop of silence after the second reset gives all-zero taps and bands.
    signal = tone_and_noise(57, 202, amplitude=9000) + [0] * 16 + tone_and_noise(4, 203, amplitude=9000)
    script.stream(signal, dropped={21, 22, 55, 56})

    # after 21 samples, in mid-packet
    script.wait_sample(20)
    script.feed([header(model.PARAM_WRITE, 4, model.WARP), 0x7F, 0x01], True)
    script.emit(PACKET, 3, [header(model.PARAM_WRITE, 4, model.WARP), 0x7F, 0x01])
    script.wait_cycles(40)
    script.core_reset(21, 22)

    # The rest of the cut packet looks like a write of ENABLE, but the parser
    # must drop it because no header has arrived since the reset.
    script.data([header(model.PARAM_WRITE, 1, model.CONTROL), 1])
    script.read_memories()
    script.read(model.CONTROL, 12)
    script.expect_zero_figures()
    script.set_parameters(0x60, 3, limit_word(8, 0x60, -64), 2)

    # after 32 more samples, with the hop's work running
    script.wait_sample(54)
    script.core_reset(55, 56)
    script.read_memories()
    script.read(model.CONTROL, 12)
    script.expect_zero_figures()
    script.set_parameters(0x48, 5, limit_word(-4, 0x80, -96), 1)

    script.wait_sample(76)
    script.read_memories()
    script.finish()


def audio_reset():
    script = Script("audio_reset")
    script.load_weights(model.random_weights(301))
    script.set_parameters(0x5B, 4, limit_word(0, 0x40, -80), 3)
    signal = tone_and_noise(77, 302, amplitude=7000, frequency=1500)
    script.stream(signal, dropped={32, 33, 55, 56})

    # after 32 samples, with the hop's work running
    script.wait_sample(31)
    script.audio_reset(32, 33)
    script.read(model.CONTROL, 5)

    # after 21 more samples
    script.wait_sample(54)
    script.audio_reset(55, 56)
    script.read_memories()

    script.wait_sample(76)
    script.read_memories()
    script.finish()


def packets():
    script = Script("packets")
    weight_write = model.WEIGHT_LOAD
    param_write = model.PARAM_WRITE
    readback = model.READBACK

    # words ahead of the first header are dropped
    script.data([header(param_write, 1, model.WARP), 0x11])

    # registers after reset
    script.read(model.CONTROL, 12)
    script.expect_zero_figures()
    script.read(model.STATE_BASE, 4)
    script.read(model.HISTORY_BASE + 252, 4)

    # register fields
    script.write(model.CONTROL, 0, 0xFFFFFFFF, 0xFFFFFFF8, 0xFF123456, 0xFFFFFFFE)
    script.read(model.CONTROL, 8)
    script.write(model.CONTROL, 2)
    script.read(model.CONTROL, 1)

    # weights of known value where later packets look
    script.packet([header(weight_write, 16, 0x0100)] + [0xA5000000 + n for n in range(16)])
    script.packet([header(weight_write, 16, 0x17F0)] + [0x5A000000 + n for n in range(16)])
    script.read(0x0100, 16)
    script.read(0x17F0, 16)

    # length zero, back to back
    script.packet([header(param_write, 0, model.NORM)])
    script.packet([header(weight_write, 0, 0x0000)])
    script.packet([header(readback, 0, model.CONTROL)])
    script.write(model.WARP, 0x40)
    script.read(model.WARP, 1)

    # unknown types
    script.packet([header(0, 2, model.WARP), 0x12, 0x34])
    script.packet([header(4, 1, model.WARP), 0x56])
    script.packet([header(15, 0, 0)])
    script.read(model.WARP, 1)

    # short packets
    script.packet([header(param_write, 3, model.WARP), 0x22])
    script.read(model.WARP, 3)
    script.packet([header(weight_write, 4, 0x0104), 0x11111111, 0x22222222])
    script.read(0x0100, 8)
    script.packet([header(param_write, 2, model.NORM), 0x1])
    script.packet([header(param_write, 1, 0x3005), 0x99])
    script.read(model.NORM, 1)

    # long packets, answered once, with LONG set
    script.read(model.STATUS, 1)
    script.packet([header(param_write, 1, model.NORM), 0x5, 0x6, 0x7])
    script.packet([header(weight_write, 1, 0x0108), 0x33333333, 0x44444444])
    script.packet([header(readback, 1, model.NORM), 0x0])
    script.read(0x0108, 2)
    script.read(model.STATUS, 1)
    script.write(model.CONTROL, 2)

    # bad addresses, with data words that must be dropped and leave LONG clear
    script.packet([header(param_write, 1, 0x3005), 0x1])
    script.packet([header(param_write, 2, model.RELEASE), 0x0, 0x0])
    script.packet([header(param_write, 1, 0x0000), 0x1])
    script.packet([header(param_write, 1, 0x2FFF), 0x1])
    script.packet([header(weight_write, 1, 0x1800), 0x1])
    script.packet([header(weight_write, 2, 0x17FF), 0x66666666, 0x77777777])
    script.packet([header(weight_write, 1, model.STATE_BASE), 0x1])
    script.packet([header(readback, 1, 0x1800)])
    script.packet([header(readback, 2, model.STATE_END)])
    script.packet([header(readback, 2, model.HISTORY_END)])
    script.packet([header(readback, 2, model.LATENCY_MAX)])
    script.packet([header(readback, 1, 0x3FFF)])
    script.packet([header(readback, 1, 0x8000)])
    script.read(model.RELEASE, 1)
    script.read(0x17FE, 2)
    script.read(model.STATUS, 1)

    # A write of four words and a fifth unmarked one, with the controller
    # waiting for each response before its next packet. The fifth word must
    # not be answered, or the controller would take that answer for the
    # next packet's.
    for words in ([header(param_write, 4, model.WARP), 0x33, 5, limit_word(12, 0x80, -60), 2, 0x44],
                  [header(readback, 1, model.STATUS)],
                  [header(readback, 4, model.WARP)],
                  [header(param_write, 1, model.CONTROL), 2],
                  [header(readback, 1, model.STATUS)],
                  [header(param_write, 0, model.NORM), 0x7, 0x7],
                  [header(readback, 2, model.WARP)],
                  [header(readback, 1, model.STATUS)]):
        script.packet(words)
        script.wait_responses()
    script.write(model.CONTROL, 2)

    # busy while enabled
    script.write(model.CONTROL, 1)
    script.packet([header(weight_write, 2, 0x0100), 0x88888888, 0x99999999])
    script.read(0x0100, 2)
    script.read(model.STATUS, 1)
    script.write(model.CONTROL, 0)
    script.packet([header(weight_write, 2, 0x0100), 0x88888888, 0x99999999])
    script.read(0x0100, 2)

    # a short packet cut by a bad header
    script.packet([header(weight_write, 3, 0x010C), 0xBBBBBBBB])
    script.packet([header(readback, 1, 0x2200)])
    script.read(0x010C, 4)
    script.read(model.CONTROL, 8)

    # With cfg_rsp_ready held low, a SHORT status fills the response queue
    # and the next header must wait in the header check.
    script.wait_responses()
    script.emit(MODE, 4)
    script.read(model.WARP, 1)
    script.packet([header(param_write, 2, model.NORM), 0x3])
    script.read(model.RELEASE, 1)
    script.wait_cycles(40)
    script.emit(MODE, 0)
    script.read(model.NORM, 1)
    script.finish()


def backpressure():
    script = Script("backpressure")
    script.emit(MODE, 3)
    script.load_weights(model.random_weights(501))
    for macro in range(model.WEIGHT_MACROS):
        script.read(1024 * macro, 1024)
    script.read_memories()
    script.read(model.CONTROL, 12)
    script.expect_zero_figures()

    # The readbacks above take about 50,000 cycles. The idle time below takes
    # the engine's cycle counter past its saturation at 65,535 before the
    # first sample.
    script.wait_cycles(20000)

    # readback during hop work
    script.set_parameters(0x5B, 4, limit_word(0, 0x40, -80), 3)
    script.stream(tone_and_noise(52, 502))
    script.wait_sample(15)
    script.read(model.CONTROL, 8)
    script.read(0x0400, 256)
    script.read_memories()

    script.wait_sample(19)
    script.read(0x1400, 1024)

    # figures of the hop at sample 31, with no readback
    script.wait_sample(28)
    script.write(model.CONTROL, 3)
    script.wait_sample(33)
    alone = script.figures()
    script.write(model.CONTROL, 3)

    # All of weight0 read back from just before the network pass of the hop
    # at sample 47, with cfg_rsp_ready low for most of the hop. The pass must
    # take as long as the one above.
    script.wait_sample(47, 9)
    script.emit(MODE, 4)
    script.read(0x0000, 1024)
    script.wait_cycles(3000)
    script.emit(MODE, 0)
    script.wait_cycles(40)
    script.emit(MODE, 4)
    script.wait_cycles(3000)
    script.emit(MODE, 3)
    script.wait_sample(50)
    shared = script.figures()
    script.emit(EQUAL, alone + 2, [shared + 2])
    script.finish()


def weights():
    script = Script("weights")
    first = model.random_weights(601)
    second = model.random_weights(602, scale=48)
    script.load_weights(first)
    script.set_parameters(0x5B, 4, limit_word(0, 0x40, -80), 3)
    script.stream(tone_and_noise(40, 603))

    # refused while enabled, then while busy with ENABLE clear
    script.wait_sample(15, 6)
    script.packet([header(model.WEIGHT_LOAD, 8, 0x0000)] + [0xDEAD0000 + n for n in range(8)])
    script.write(model.CONTROL, 0)
    script.packet([header(model.WEIGHT_LOAD, 4, 0x0010)] + [0xBEEF0000 + n for n in range(4)])
    script.read(0x0000, 24)
    script.read(0x0800, 8)
    script.read_memories()

    # accepted once idle, between samples that the disabled engine ignores
    script.wait_sample(18)
    script.load_weights(second, before=30)
    script.read(0x0000, 24)
    script.read(0x1400, 8)
    script.wait_sample(28)
    script.write(model.CONTROL, 1)

    # ENABLE cleared at about cycle 1,000 of the hop at sample 31, during its
    # network pass, and a load after it
    script.wait_sample(31, 18)
    script.write(model.CONTROL, 0)
    script.packet([header(model.WEIGHT_LOAD, 8, 0x0400)] + [0xFEED0000 + n for n in range(8)])
    script.read(0x0400, 8)

    # ENABLE set while no hop runs, and a load before the next hop
    script.wait_sample(36)
    script.write(model.CONTROL, 1)
    script.packet([header(model.WEIGHT_LOAD, 4, 0x1000)] + [0xCAFE0000 + n for n in range(4)])
    script.read(0x1000, 4)
    script.write(model.CONTROL, 0)

    script.wait_sample(39)
    script.read_memories()
    script.finish()


def parameters():
    script = Script("parameters")
    script.load_weights(model.random_weights(701))
    script.set_parameters(0x5B, 4, limit_word(0, 0x40, -80), 3)
    script.stream(tone_and_noise(90, 702, amplitude=8000, frequency=700))

    # WARP written while a pass runs takes effect at the next pass
    def warp_in_pass(index, warp):
        script.wait_sample(index, 0)
        script.wait_cycles(6)
        script.write(model.WARP, warp)
        script.wait_sample(index, 8)
        script.read(model.WARP, 1)

    warp_in_pass(5, 0x20)

    # hop parameters just before a hop's last sample
    script.wait_sample(14)
    script.write(model.NORM, 2, limit_word(16, 0xC0, -40), 1)
    warp_in_pass(20, 0x70)

    # and during the hop's work, together with ENABLE cleared
    script.wait_sample(31)
    script.write(model.NORM, 6, limit_word(-8, 0x20, -110), 0)
    script.write(model.CONTROL, 0)
    warp_in_pass(40, 0xC0)

    # enabled again for the hop at sample 63, whose coefficient unit runs
    # to about cycle 3,900 at release shift 3
    script.wait_sample(50)
    script.write(model.RELEASE, 3)
    script.write(model.CONTROL, 1)
    warp_in_pass(55, 0x5B)

    # NORM, LIMIT and RELEASE written at about cycle 1,000 of that hop and
    # again while its coefficient unit works after the next sample. Both take
    # effect at sample 79.
    script.wait_sample(63, 18)
    script.write(model.NORM, 1, limit_word(40, 0xF0, -20), 0)
    script.wait_sample(64, 1)
    script.write(model.NORM, 7, limit_word(-30, 0x10, -100), 2)

    # a knee below the floor for the hop at sample 79
    script.wait_sample(66)
    script.write(model.LIMIT, limit_word(-40, 0x40, -20))

    script.wait_sample(71)
    script.read_memories()

    script.wait_sample(81)
    script.read(model.HISTORY_BASE, 256)

    script.wait_sample(89)
    script.read(model.CONTROL, 5)
    script.finish()


def saturation():
    script = Script("saturation")
    script.load_weights(model.random_weights(801, scale=96))
    script.set_parameters(0x7F, 4, limit_word(24, 0xFF, -127), 0)
    signal = worst_case(32, 127, 32) + square(8, 2) + square(8, 8) + square(16, 4, start=1)
    script.stream(signal)

    # the most negative coefficient for the last hop
    script.wait_sample(47)
    script.write(model.WARP, 0x80)

    script.wait_sample(63)
    script.read_memories()

    # The hop's tap load waits for sample 64, and the engine must then be
    # idle before new weights are taken.
    script.write(model.CONTROL, 0)
    script.stream(square(2, 2))
    script.wait_sample(65)
    script.load_weights(switched_gains([-1] * 3 + [1] * 29, [1, -1] * 16))

    # In the loud hop, gains of -128 in bands 0 to 2 and 127 above drive h_1
    # to -2^19. NORM 0 makes the means equal that hop's log-powers, and at
    # WARP 0 the delay line empties after 32 zeros, so the features fall to
    # -128. Gains that alternate between 127 and -128 then drive c_32 past
    # the 16-bit range.
    script.set_parameters(0x00, 0, limit_word(127, 0xFF, -128), 0)
    script.stream(square(14, 4) + [0] * 32 + square(2, 2))
    script.wait_sample(79)
    script.write(model.NORM, 7)

    script.wait_sample(113)
    script.read_memories()

    # A coefficient that changes on every sample is not bounded by the fixed
    # coefficient's worst case. Alternating between -1 and 127/128 with this
    # full-scale pattern saturates the delay line within about ten samples.
    first = script.stream([-32768, 32767, 32767, -32768] * 4)
    for index in range(first, first + 16):
        script.wait_sample(index - 1)
        script.write(model.WARP, 0x80 if index % 2 == first % 2 else 0x7F)

    script.wait_sample(first + 15)
    script.read_memories()
    script.finish()


def overrun():
    # The run's own +period_ns=18 puts the second strobe of a pair about 27
    # core cycles into the first one's pass. The engine stays disabled,
    # because at that clock a hop's work would not fit the sample schedule.
    script = Script("overrun")
    script.write(model.WARP, 0x70)
    for pair in range(4):
        index = len(script.slots)
        script.stream(tone_and_noise(2, 900 + pair), spacing=1, overrun={index + 1})
    script.wait_sample(len(script.slots) - 1)
    script.read(model.STATUS, 1)

    script.write(model.CONTROL, 2)
    script.read(model.STATUS, 1)
    script.stream(tone_and_noise(3, 910))
    script.wait_sample(len(script.slots) - 1)
    script.read(model.STATUS, 1)
    script.finish()


def crossings():
    script = Script("crossings")
    script.load_weights(model.random_weights(1001))
    script.set_parameters(0x5B, 4, limit_word(0, 0x40, -80), 3)
    period = CORE_PERIOD_US * 1000

    # Audio resets 4.3 to 6.6 core cycles after a strobe's reference edge,
    # inside the cycle in which the core takes the sample or the one after.
    # The core sees the reset through the audio end's readiness two or three
    # cycles later, so the sample must be taken and its pass must run, and
    # only its output is lost. Each is released 54 audio cycles before the
    # next slot. They come after the first hop's taps have left the unit
    # impulse, so that every later output depends on the delay line.
    first = script.stream(tone_and_noise(40, 1002, amplitude=9000, frequency=1200))
    for offset, index in enumerate(range(first + 18, first + 29, 2)):
        script.timed_reset(AUDIO, index, 0, (4.3 + 0.46 * offset) * period)
        script.timed_release(AUDIO, index + 1, -54, 37.1 + 61 * offset)

    # Audio resets with no sample in flight, after an odd and an even count,
    # at odd points of the core cycle
    for offset, index in enumerate((first + 32, first + 35)):
        script.timed_reset(AUDIO, index, 30, 3.1 + 2.9 * offset)
        script.timed_release(AUDIO, index + 1, -20, 101.3)

    # Strobes at the first eight audio edges after an audio reset ends are
    # dropped, and the ninth is taken. The dropped ones must not set DROPPED.
    script.timed_reset(AUDIO, first + 39, 12, 200.0)
    window = script.stream([(-1) ** n * 1111 * (n + 1) for n in range(9)],
                           dropped=set(range(len(script.slots), len(script.slots) + 8)), spacing=1)
    script.timed_release(AUDIO, window, -1, 333.3)
    script.stream(tone_and_noise(2, 1003, amplitude=9000, frequency=1200))
    script.wait_sample(window + 8, 1)
    script.read(model.STATUS, 1)

    # Core resets while pcm_out_valid is high, before and after the falling
    # audio edge, with the same window after the release
    for offset_ns in (81.7, 402.9):
        index = len(script.slots) - 1
        script.wait_sample(index, 1)
        script.timed_reset(CORE, index, 0, offset_ns, output=True)
        window = script.stream([4000 + (-1) ** n * (n // 2) for n in range(9)],
                               dropped=set(range(len(script.slots), len(script.slots) + 8)), spacing=1)
        script.timed_release(CORE, window, -1, 123.4)
        script.wait_sample(window + 8, 1)
        script.read(model.STATUS, 1)
        script.set_parameters(0x5B, 4, limit_word(0, 0x40, -80), 3)
        script.stream(tone_and_noise(3, 1004 + len(script.slots), amplitude=9000))

    # A core reset during a pass, released so that a strobe falls at the
    # eighth audio edge after the release and another at the ninth
    index = len(script.slots) - 1
    script.timed_reset(CORE, index, 0, 20.5 * period)
    window = script.stream([5000, -5000], dropped={len(script.slots)}, spacing=1)
    script.timed_release(CORE, window, -8, 17.7)
    script.wait_sample(window + 1, 1)
    script.set_parameters(0x5B, 4, limit_word(0, 0x40, -80), 3)
    script.stream(tone_and_noise(3, 1005, amplitude=9000))

    # a core reset with the ports quiet
    index = len(script.slots) - 1
    script.timed_reset(CORE, index, 17, 250.1)
    script.timed_release(CORE, index, 40, 60.6)

    # Core resets 0.85 to 4.35 audio cycles after a strobe's reference edge,
    # after its pass has ended. The output may show only up to the fourth
    # audio edge after the assertion, so it must be lost when the reset
    # comes in the reference edge's own cycle.
    first = script.stream(tone_and_noise(9, 1006, amplitude=9000), spacing=16)
    for offset, index in enumerate(range(first, first + 8)):
        delay_ns = (0.85 + 0.5 * offset) * AUDIO_PERIOD_NS
        script.timed_reset(CORE, index, int(delay_ns // AUDIO_PERIOD_NS), delay_ns % AUDIO_PERIOD_NS)
        script.timed_release(CORE, index + 1, -10, 211.9)

    # Core resets from 4 core cycles to 2.05 audio cycles, each released so
    # that one strobe falls at edge 1 to 9 after the release. Those at edges
    # 1 to 8 are dropped, also after the short resets, and must not set
    # DROPPED, and the one at edge 9 is taken.
    cases = [(length, position) for length in (2.05 * AUDIO_PERIOD_NS, 4 * period, 0.6 * AUDIO_PERIOD_NS,
                                               1.3 * AUDIO_PERIOD_NS, 1.95 * AUDIO_PERIOD_NS)
             for position in range(1, 10)]
    start = len(script.slots)
    script.stream([(-1) ** n * (1000 + 678 * n) for n in range(len(cases))], spacing=24,
                  dropped={start + n for n, (_, position) in enumerate(cases) if position <= RELEASE_WINDOW})
    for n, (length, position) in enumerate(cases):
        script.core_reset_pulse(start + n, position, length, 11.3 + (97.1 * n) % 460)
        script.wait_sample(start + n, 1)
        script.read(model.STATUS, 1)
        script.wait_responses()

    # Silence with the engine off, so that a sample taken or not leaves the
    # same state. Audio resets from 0.4 to 7.6 core cycles after the edge
    # cover every cycle of the crossing, and only the absence of a false or
    # repeated sample is judged.
    first = script.stream([0] * 10)
    for offset, index in enumerate(range(first, first + 9)):
        script.timed_reset(AUDIO, index, 0, (0.4 + 0.9 * offset) * period)
        script.timed_release(AUDIO, index + 1, -50, 11.0)
    script.wait_sample(first + 9)
    script.read(model.CONTROL, 9)
    script.finish()


def sampling_point(offsets):
    """ENABLE cleared in a window of core cycles around the sampling point of
    successive hops, each followed at once by a weight load."""
    script = Script("sampling_point")
    gains = [round(24 * math.cos(math.pi * band / 16)) - 8 for band in range(32)]
    script.load_weights(constant_gains(gains))
    script.set_parameters(0x5B, 4, limit_word(0, 0x40, -80), 0)

    # The first hop sets the taps, and its ramp ends before the hop at sample
    # 31 loads. Every hop after it has the same targets and loads zero steps,
    # so a hop that does not run changes no output.
    script.stream(tone_and_noise(16 * (len(offsets) + 1) + 2, 1101))
    for number, cycles in enumerate(offsets):
        hop_end = 16 * (number + 2) - 1
        script.wait_sample(hop_end, 0)
        script.wait_cycles(cycles)
        script.load_race(0x0000, 4)
        script.wait_sample(hop_end + 2)
        script.write(model.CONTROL, 1)

    script.wait_sample(len(script.slots) - 1)
    script.read(0x0000, 16)
    script.read(model.CONTROL, 9)
    script.finish()


# Core cycles from the first falling core edge after the reference edge of
# the hop's last sample to the CONTROL header. The write takes effect at the
# sampling point from 36 on at 5a79ada, and from 33 on before the crossings
# grew two flops.
SAMPLING_POINT_OFFSETS = tuple(range(33, 39))

RUNS = (workload, core_reset, audio_reset, packets, backpressure, weights, parameters, saturation, overrun,
        crossings, lambda: sampling_point(SAMPLING_POINT_OFFSETS))

if __name__ == "__main__":
    for run in RUNS:
        run()
