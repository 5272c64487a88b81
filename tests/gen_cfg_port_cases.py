#!/usr/bin/env python3
# ============================================================================
# gen_cfg_port_cases.py : request and response vectors for cfg_port
# ============================================================================
"""Write tests/cases/cfg_port.vec for the cfg_port unit bench.

Every expected response and weight load comes from the packet model in
model/meersburg_se_model.py. The bench supplies what the model leaves to
cycle timing: engine_busy, sample_dropped and the three measured figures
are applied by the bench at quiet points, and the generator keeps the
matching STATUS bits and maxima.

Commands of the vector file, one a line:

  W first data            request word
  E first data            expected response word
  L address data          expected weight load
  K gap ready delay       request gap and rsp_ready percentages, ack delay
  Q                       wait until every expectation is met
  B busy                  engine_busy level
  D                       sample_dropped pulse
  F kind value            figure pulse, kind P (pass), R (ramp) or T (latency)
  I memory address data   stand-in preset, memory S (state) or H (history)
  O enable warp norm knee slope floor release
                          expected parameter outputs
  X cycles                reset when every expectation is met and the
                          request stream has been idle this many cycles
  Z cycles                reset that many cycles after the last request
                          word, dropping expectations not yet met
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import meersburg_se_model as model  # noqa: E402

PASS_LIMIT = 3600
RAMP_LIMIT = 7200
LATENCY_LIMIT = 44

STATUS_PASS_LATE = 1 << 3
STATUS_RAMP_LATE = 1 << 4
STATUS_LATENCY_LATE = 1 << 5


# ============================================================================
# Block as seen from the configuration port
# ============================================================================
class UnitBlock(model.Block):
    """Block whose busy flag and figures are set by the bench."""

    def __init__(self):
        self.loads = []
        super().__init__()

    def reset_core(self):
        super().reset_core()
        self.engine_busy = False
        self.maxima = {model.PASS_MAX: 0, model.RAMP_MAX: 0, model.LATENCY_MAX: 0}

    def busy(self):
        return self.engine_busy

    def write_param(self, address, value):
        super().write_param(address, value)
        if address == model.CONTROL and value & 2:
            self.maxima = dict.fromkeys(self.maxima, 0)

    def load_weight_word(self, address, data):
        super().load_weight_word(address, data)
        self.loads.append((address, data))

    def read_word(self, address):
        if address in self.maxima:
            return self.maxima[address]
        return super().read_word(address)

    def figure(self, address, value, limit, bit):
        self.maxima[address] = max(self.maxima[address], value)
        if value > limit:
            self.sticky |= bit


# ============================================================================
# Vector writer
# ============================================================================
class Vectors:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.block = UnitBlock()
        self.port = model.ConfigPort(self.block)
        self.lines = []
        self.responses = 0
        self.packets = 0

    def emit(self, line):
        self.lines.append(line)

    def word(self, data, first):
        data &= model.MASK32
        self.emit(f"W {int(first)} {data:08X}")
        for first_out, value in self.port.feed(data, first):
            if value is None:
                raise ValueError("response word unknown to the model")
            self.emit(f"E {first_out} {value:08X}")
            self.responses += 1
        for address, value in self.block.loads:
            self.emit(f"L {address:04X} {value:08X}")
        self.block.loads.clear()

    def packet(self, kind, length, address, data=None):
        """Header plus data words (a list shorter or longer than length cuts or extends it)."""
        self.packets += 1
        self.word(model.header_word(kind, length, address), True)
        if data is None:
            data = [] if kind == model.READBACK else self.random_words(length)
        for value in data:
            self.word(value, False)

    def random_words(self, count):
        return [self.rng.getrandbits(32) for _ in range(count)]

    def knobs(self, gap, ready, delay):
        self.emit(f"K {gap} {ready} {delay}")

    def quiet(self):
        self.emit("Q")

    def busy(self, level):
        self.emit(f"B {int(level)}")
        self.block.engine_busy = bool(level)

    def drop(self):
        self.emit("D")
        self.block.drop_sample()

    def figure(self, kind, value):
        self.emit(f"F {kind} {value}")
        if kind == "P":
            self.block.figure(model.PASS_MAX, value, PASS_LIMIT, STATUS_PASS_LATE)
        elif kind == "R":
            self.block.figure(model.RAMP_MAX, value, RAMP_LIMIT, STATUS_RAMP_LATE)
        else:
            self.block.figure(model.LATENCY_MAX, value, LATENCY_LIMIT, STATUS_LATENCY_LATE)

    def preset(self, memory, address, value):
        if memory == "S":
            value &= model.MASK32
            self.block.state[address] = value
        else:
            value &= 0xFFFF
            slot, band = divmod(address, model.BANDS)
            self.block.history[slot][band] = value
        self.emit(f"I {memory} {address:02X} {value:08X}")

    def outputs(self):
        registers = self.block.registers
        limit = registers[model.LIMIT]
        fields = (
            registers[model.CONTROL] & 1,
            registers[model.WARP],
            registers[model.NORM],
            limit & 0xFF,
            (limit >> 8) & 0xFF,
            (limit >> 16) & 0xFF,
            registers[model.RELEASE],
        )
        self.emit("O " + " ".join(f"{value:02X}" for value in fields))

    def reset(self, cycles):
        self.emit(f"X {cycles}")
        self.port.reset()

    def reset_cut(self, cycles):
        self.emit(f"Z {cycles}")
        self.port.reset()

    def section(self, title):
        self.emit(f"# {title}")


# ============================================================================
# Cases
# ============================================================================
def registers_readback(vectors):
    vectors.packet(model.READBACK, 12, model.REGISTER_BASE)


def clear_status(vectors):
    vectors.packet(model.PARAM_WRITE, 1, model.CONTROL, [0x00000002])
    vectors.packet(model.READBACK, 1, model.STATUS)


def reset_values(vectors):
    vectors.section("words before the first header are dropped, reset values")
    vectors.word(0x12345678, False)
    vectors.word(model.header_word(model.PARAM_WRITE, 1, model.WARP), False)
    registers_readback(vectors)
    vectors.quiet()
    vectors.outputs()


def parameter_writes(vectors):
    vectors.section("parameter writes with unlisted bits set")
    vectors.packet(model.PARAM_WRITE, 4, model.WARP,
                   [0xFFFFFF80, 0xFFFFFFFA, 0xA5C3E7F1, 0xFFFFFFFE])
    registers_readback(vectors)
    vectors.packet(model.PARAM_WRITE, 1, model.RELEASE, [0x00000001])
    vectors.packet(model.PARAM_WRITE, 2, model.NORM, [0x00000003, 0x00D2207F])
    vectors.packet(model.PARAM_WRITE, 1, model.CONTROL, [0xFFFFFFFC])
    registers_readback(vectors)
    vectors.quiet()
    vectors.outputs()


def weight_loads(vectors):
    vectors.section("weight loads and readback")
    vectors.packet(model.WEIGHT_LOAD, 40, 0x0000)
    vectors.packet(model.WEIGHT_LOAD, 16, 0x17F0)
    vectors.packet(model.WEIGHT_LOAD, 100, 0x0801)
    vectors.packet(model.READBACK, 48, 0x0000)
    vectors.packet(model.READBACK, 16, 0x17F0)
    vectors.packet(model.READBACK, 120, 0x07F8)


def memory_readback(vectors):
    vectors.section("state and history readback")
    vectors.quiet()
    for address in range(256):
        vectors.preset("S", address, vectors.rng.getrandbits(32))
        vectors.preset("H", address, vectors.rng.getrandbits(16))
    vectors.packet(model.READBACK, 256, model.STATE_BASE)
    vectors.packet(model.READBACK, 256, model.HISTORY_BASE)
    vectors.packet(model.READBACK, 1, model.STATE_END)
    vectors.packet(model.READBACK, 1, model.HISTORY_END)
    vectors.packet(model.READBACK, 9, model.HISTORY_BASE + 0x40)


def header_errors(vectors):
    vectors.section("unknown types, discarded without further responses")
    for kind in (0, 4, 7, 15):
        vectors.packet(kind, 3, 0x3000, vectors.random_words(3))
    vectors.packet(0, 0, 0x0000)

    vectors.section("bad addresses")
    cases = [
        (model.PARAM_WRITE, 1, 0x3005),
        (model.PARAM_WRITE, 2, 0x3004),
        (model.PARAM_WRITE, 1, 0x2FFF),
        (model.PARAM_WRITE, 1, 0x3008),
        (model.PARAM_WRITE, 1, 0x0000),
        (model.WEIGHT_LOAD, 2, 0x17FF),
        (model.WEIGHT_LOAD, 1, 0x1800),
        (model.WEIGHT_LOAD, 0xFFF, 0x1000),
        (model.WEIGHT_LOAD, 1, 0x3000),
        (model.READBACK, 2, model.STATE_END),
        (model.READBACK, 2, model.HISTORY_END),
        (model.READBACK, 2, 0x300B),
        (model.READBACK, 1, 0x300C),
        (model.READBACK, 1, 0x1800),
        (model.READBACK, 1, 0x1FFF),
        (model.READBACK, 1, 0x2200),
        (model.READBACK, 2, 0xFFFF),
        (model.READBACK, 0xFFF, 0xF800),
        (model.READBACK, 1, 0x4000),
    ]
    for kind, length, address in cases:
        data = None if kind == model.READBACK else vectors.random_words(min(length, 3))
        vectors.packet(kind, length, address, data)

    vectors.section("zero length packets at any address")
    vectors.packet(model.PARAM_WRITE, 0, 0x3006, [])
    vectors.packet(model.WEIGHT_LOAD, 0, 0x1800, [])
    vectors.packet(model.READBACK, 0, 0x4000)
    vectors.packet(model.READBACK, 0, 0x3000)


def busy_refusals(vectors):
    vectors.section("weight load refused while enabled")
    vectors.packet(model.PARAM_WRITE, 1, model.CONTROL, [1])
    vectors.packet(model.WEIGHT_LOAD, 4, 0x0000)
    vectors.packet(model.WEIGHT_LOAD, 0, 0x0000, [])
    vectors.packet(model.READBACK, 4, 0x0000)
    vectors.packet(model.PARAM_WRITE, 1, model.CONTROL, [0])
    vectors.packet(model.WEIGHT_LOAD, 2, 0x0002)

    vectors.section("weight load refused while the engine is busy")
    vectors.quiet()
    vectors.busy(1)
    vectors.packet(model.WEIGHT_LOAD, 3, 0x0100)
    vectors.packet(model.READBACK, 1, model.STATUS)
    vectors.packet(model.WEIGHT_LOAD, 5, 0x2000)
    vectors.packet(model.READBACK, 8, 0x00FE)
    vectors.quiet()
    vectors.busy(0)
    vectors.packet(model.WEIGHT_LOAD, 3, 0x0100)
    vectors.packet(model.READBACK, 8, 0x00FE)
    vectors.packet(model.READBACK, 1, model.STATUS)


def short_and_long(vectors):
    vectors.section("short packets keep the words already taken")
    vectors.packet(model.PARAM_WRITE, 3, model.NORM, [0x00000006])
    vectors.packet(model.WEIGHT_LOAD, 10, 0x0200, vectors.random_words(4))
    vectors.packet(model.WEIGHT_LOAD, 5, 0x0300, [])
    vectors.packet(model.PARAM_WRITE, 2, model.WARP, [0x00000011])
    registers_readback(vectors)
    vectors.packet(model.READBACK, 12, 0x0200)

    vectors.section("long packets answer once and set LONG")
    clear_status(vectors)
    vectors.packet(model.PARAM_WRITE, 1, model.WARP, vectors.random_words(4))
    vectors.packet(model.READBACK, 1, model.STATUS)
    clear_status(vectors)
    vectors.packet(model.WEIGHT_LOAD, 2, 0x0400, vectors.random_words(3))
    vectors.packet(model.READBACK, 2, model.WARP, vectors.random_words(2))
    vectors.packet(model.READBACK, 2, 0x0400, vectors.random_words(1))
    vectors.packet(model.PARAM_WRITE, 0, model.WARP, vectors.random_words(2))
    vectors.packet(model.READBACK, 0, model.WARP, vectors.random_words(1))
    vectors.packet(model.WEIGHT_LOAD, 0, 0x0000, vectors.random_words(5))
    vectors.packet(model.READBACK, 12, model.REGISTER_BASE, vectors.random_words(1))
    vectors.packet(model.READBACK, 1, model.STATUS)

    vectors.section("a clear that runs long leaves LONG set")
    vectors.packet(model.PARAM_WRITE, 1, model.CONTROL, [0x00000002, 0x00000002])
    vectors.packet(model.READBACK, 1, model.STATUS)

    vectors.section("exact packets and words after an error status leave LONG clear")
    clear_status(vectors)
    vectors.packet(model.PARAM_WRITE, 1, 0x3005, vectors.random_words(3))
    vectors.packet(model.WEIGHT_LOAD, 1, 0x1800, vectors.random_words(2))
    vectors.packet(9, 0, 0x0000, vectors.random_words(2))
    vectors.packet(model.PARAM_WRITE, 2, model.NORM, [0x00000005, 0x00B04000])
    vectors.packet(model.READBACK, 1, model.STATUS)

    vectors.section("LONG cleared by a core reset")
    vectors.packet(model.READBACK, 1, model.WARP, vectors.random_words(2))
    vectors.packet(model.READBACK, 1, model.STATUS)
    vectors.reset(5)
    vectors.packet(model.READBACK, 1, model.STATUS)


def status_figures(vectors):
    vectors.section("status, maxima and clear")
    vectors.packet(model.PARAM_WRITE, 1, model.CONTROL, [0x00000002])
    vectors.quiet()
    for kind, value in (("P", 3000), ("P", 3600), ("R", 7200), ("T", 44), ("T", 38)):
        vectors.figure(kind, value)
    vectors.packet(model.READBACK, 4, model.STATUS)
    vectors.quiet()
    vectors.figure("P", 3601)
    vectors.packet(model.READBACK, 4, model.STATUS)
    vectors.quiet()
    vectors.figure("R", 7201)
    vectors.figure("R", 6000)
    vectors.figure("T", 45)
    vectors.figure("P", 65535)
    vectors.figure("T", 255)
    vectors.drop()
    vectors.busy(1)
    vectors.packet(model.READBACK, 4, model.STATUS)
    vectors.quiet()
    vectors.busy(0)

    vectors.section("clear together with enable")
    vectors.packet(model.PARAM_WRITE, 1, model.CONTROL, [0x00000003])
    vectors.packet(model.READBACK, 12, model.REGISTER_BASE)
    vectors.quiet()
    vectors.outputs()
    vectors.drop()
    vectors.packet(model.READBACK, 1, model.STATUS)
    vectors.packet(model.PARAM_WRITE, 1, model.CONTROL, [0x00000002])
    vectors.packet(model.READBACK, 1, model.STATUS)
    vectors.packet(model.READBACK, 1, model.CONTROL)


def reset_cases(vectors):
    vectors.section("reset in mid-packet, then the rest of the packet")
    data = vectors.random_words(64)
    vectors.packet(model.WEIGHT_LOAD, 64, 0x1000, data[:20])
    vectors.reset(8)
    for value in data[20:]:
        vectors.word(value, False)
    vectors.packet(model.READBACK, 24, 0x1000)
    registers_readback(vectors)
    vectors.quiet()
    vectors.outputs()

    vectors.section("reset in mid-write with a header word in the data")
    vectors.packet(model.PARAM_WRITE, 4, model.WARP, [0x00000022])
    vectors.reset(3)
    vectors.word(model.header_word(model.PARAM_WRITE, 1, model.CONTROL), False)
    vectors.word(0x00000001, False)
    registers_readback(vectors)

    vectors.section("reset during a long readback")
    vectors.quiet()
    for address in range(0, 256, 3):
        vectors.preset("S", address, vectors.rng.getrandbits(32))
    vectors.knobs(0, 30, 12)
    vectors.packet(model.READBACK, 256, model.STATE_BASE)
    vectors.reset_cut(200)
    vectors.knobs(10, 80, 4)
    vectors.packet(model.READBACK, 16, model.STATE_BASE)
    vectors.packet(model.READBACK, 8, model.HISTORY_BASE)


def back_to_back(vectors):
    vectors.section("back-to-back packets")
    vectors.knobs(0, 100, 0)
    vectors.packet(model.WEIGHT_LOAD, 200, 0x0C00)
    vectors.packet(model.PARAM_WRITE, 5, model.CONTROL, [0, 0x70, 5, 0x00C82010, 2])
    for _ in range(6):
        registers_readback(vectors)
        vectors.packet(model.PARAM_WRITE, 1, model.WARP)
        vectors.packet(model.READBACK, 1, model.WARP)
    vectors.packet(model.READBACK, 200, 0x0C00)
    vectors.packet(model.READBACK, 0, 0x0000)
    vectors.packet(model.PARAM_WRITE, 0, model.CONTROL)
    vectors.packet(model.WEIGHT_LOAD, 1, 0x0C00)
    vectors.packet(model.READBACK, 1, 0x0C00)


def random_packets(vectors, count):
    vectors.section("random packets")
    rng = vectors.rng
    for index in range(count):
        if index % 40 == 0:
            vectors.knobs(rng.choice((0, 0, 10, 50)), rng.choice((100, 70, 30, 5)),
                          rng.choice((0, 3, 20, 60)))
        if index % 150 == 149:
            vectors.quiet()
            vectors.busy(rng.random() < 0.3)
        kind = rng.choice((1, 1, 2, 2, 3, 3, 3, 0, 9))
        if kind == model.PARAM_WRITE:
            address = rng.choice((0x3000, 0x3001, 0x3002, 0x3003, 0x3004, 0x3005))
            length = rng.randint(0, 0x3005 - address + 1)
            if rng.random() < 0.1:
                address = 0x3000
            words = [rng.getrandbits(32) & ~1 if rng.random() < 0.8 else rng.getrandbits(32)
                     for _ in range(length)]
        elif kind == model.WEIGHT_LOAD:
            address = rng.choice((rng.randrange(0x1800), rng.randrange(0x17C0, 0x1800)))
            length = rng.randint(0, 24)
            words = vectors.random_words(length)
        elif kind == model.READBACK:
            base = rng.choice((0x0000, 0x0800, 0x17E0, 0x2000, 0x2100, 0x3000))
            address = base + rng.randrange(16)
            length = rng.randint(0, 24)
            words = []
        else:
            address = rng.getrandbits(16)
            length = rng.randint(0, 4)
            words = vectors.random_words(length)
        cut = rng.random()
        if cut < 0.08 and words:
            words = words[:rng.randrange(len(words))]
        elif cut < 0.16:
            words = words + vectors.random_words(rng.randint(1, 3))
        vectors.packet(kind, length, address, words)
        if rng.random() < 0.02:
            vectors.reset(rng.randint(1, 10))
    vectors.quiet()
    vectors.busy(0)
    vectors.packet(model.PARAM_WRITE, 1, model.CONTROL, [0])
    registers_readback(vectors)


def build(seed, count):
    vectors = Vectors(seed)
    vectors.knobs(20, 60, 6)
    reset_values(vectors)
    parameter_writes(vectors)
    vectors.knobs(30, 40, 10)
    weight_loads(vectors)
    memory_readback(vectors)
    vectors.knobs(5, 90, 2)
    header_errors(vectors)
    busy_refusals(vectors)
    vectors.knobs(0, 25, 30)
    short_and_long(vectors)
    status_figures(vectors)
    vectors.knobs(15, 50, 5)
    reset_cases(vectors)
    back_to_back(vectors)
    random_packets(vectors, count)
    vectors.quiet()
    vectors.outputs()
    return vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--packets", type=int, default=600)
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases" / "cfg_port.vec")
    arguments = parser.parse_args()

    vectors = build(arguments.seed, arguments.packets)
    header = [
        "# Generated by tests/gen_cfg_port_cases.py, do not edit",
        f"# seed {arguments.seed}, {vectors.packets} packets, {vectors.responses} response words",
    ]
    arguments.output.write_text("\n".join(header + vectors.lines) + "\n")
    print(f"{arguments.output.name}: {vectors.packets} packets, {vectors.responses} response words")


if __name__ == "__main__":
    main()
