#!/usr/bin/env python3
"""Writes the bench programs and expected results under tests/cases/ from the reference model."""

import os
import random
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fdu_model as fm  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
HEADER = "// Made by tests/gen_cases.py from model/fdu_model.py; do not edit"

# Top program opcodes
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_DENS = 0x04
OP_DENS_WAIT = 0x06
OP_DENS_PENDING = 0x07
OP_RING = 0x08
OP_DRAIN = 0x0B
OP_WAIT_CLK = 0x0E
OP_CORE_RESET = 0x10
OP_CFG_RESET = 0x11
OP_RESET_WAIT = 0x12
OP_DRAIN_IDLE = 0x13
OP_FIGURE = 0x14
OP_REG_WAIT = 0x15
OP_CFG_SWEEP = 0x16
OP_CASE = 0x17
OP_CFG_HOLD = 0x18
OP_CFG_FIRST_EDGE = 0x19
OP_CORE_HOLD = 0x1A

# Command flags
BACKGROUND = 1
AFTER_CORE_RESET = 2
AFTER_CFG_RESET = 4

# Reset triggers
TRIGGER_NOW = 0
TRIGGER_DENS = 1
TRIGGER_RING = 2
TRIGGER_DRAIN = 3
TRIGGER_REQUEST = 4

# Tile program opcodes
TILE_END = 0x00
TILE_CYCLE = 0x01
TILE_IDLE = 0x02
TILE_RANDOM = 0x03

# Register access time in the model, about twelve cfg_clk cycles
ACCESS_CYCLES = 48


def f32(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def fp_bits(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def empty_record():
    return fm.make_record(0, 0, 0, 0, 0, fm.CODE_EMPTY)


# Flits

class Flit:
    def __init__(self, valid=1, first=0, last=0, group=0, data=0, idle=0, mark=0):
        self.valid = valid
        self.first = first
        self.last = last
        self.group = group
        self.data = data
        self.idle = idle
        self.mark = mark

    def fields(self):
        return (self.valid, self.first, self.last, self.group, self.data)

    def word(self):
        return (self.data | self.group << 128 | self.last << 136 | self.first << 137
                | self.valid << 138 | self.mark << 139 | self.idle << 144)


def idle_flit(cycles=0):
    return Flit(valid=0, idle=cycles)


def block(group, records, idle_after=0):
    if len(records) % 2:
        records = records + [empty_record()]
    flits = []
    count = len(records) // 2
    for n in range(count):
        data = records[2 * n] | records[2 * n + 1] << 64
        flits.append(Flit(1, int(n == 0), int(n == count - 1), group, data))
    flits[-1].idle = idle_after
    return flits


# Top scenario

class Scenario:
    """Builds one bench run and its expected results while stepping the model."""

    def __init__(self, name, lanes, **timing):
        self.name = name
        self.lanes = lanes
        self.model = fm.FduTop(lanes, **timing)
        self.program = []
        self.ring_words = []
        self.dens_words = []
        self.sum_words = []
        self.armed = {}
        self.pending_dens = []
        self.pending_access = []

    # op 127:120, flags 119:112, a 111:96, b 95:64, c 63:32, d 31:0
    def command(self, op, flags=0, a=0, b=0, c=0, d=0):
        self.program.append(op << 120 | flags << 112 | (a & 0xFFFF) << 96 | (b & 0xFFFFFFFF) << 64
                            | (c & 0xFFFFFFFF) << 32 | (d & 0xFFFFFFFF))

    def case(self, number):
        self.command(OP_CASE, a=number)

    # Resets

    def arm_core_reset(self, trigger, count, length=8):
        self.command(OP_CORE_RESET, a=length, b=trigger, c=count)
        self.armed["core"] = (trigger, count)
        if trigger == TRIGGER_NOW:
            self.model.idle(count)
            self.fire(TRIGGER_NOW, count)

    def arm_cfg_reset(self, trigger, count, length=4):
        self.command(OP_CFG_RESET, a=length, b=trigger, c=count)
        self.armed["cfg"] = (trigger, count)
        if trigger == TRIGGER_NOW:
            self.fire(TRIGGER_NOW, count)

    def fire(self, trigger, position):
        fired = [k for k, (t, c) in self.armed.items() if t == trigger and c == position]
        for kind in fired:
            del self.armed[kind]
            if kind == "core":
                self.model.core_reset()
            self.after_reset(AFTER_CORE_RESET if kind == "core" else AFTER_CFG_RESET)
        return fired

    def after_reset(self, kind):
        for item in [i for i in self.pending_access if i[0] == kind]:
            self.pending_access.remove(item)
            _, write, address, data, expect = item
            value = self.register_op(write, address, data)
            assert write or value == expect, "%s: model reads %x at %x after the reset, the case expects %x" % (
                self.name, value, address, expect)
        self.run_pending_dens(kind)

    def reset_wait(self):
        assert not self.armed, "%s: a reset was armed but never fired: %s" % (self.name, self.armed)
        self.command(OP_RESET_WAIT)
        self.model.idle(16)
        self.run_pending_dens(0)

    # Register port

    def register_op(self, write, address, data):
        crossing = [k for k, (t, _) in self.armed.items() if t == TRIGGER_REQUEST]
        if crossing:
            for kind in crossing:
                del self.armed[kind]
                if kind == "core":
                    self.model.core_reset()
            self.model.set_flag(fm.FLAG_REPLAY)
            for kind in crossing:
                self.after_reset(AFTER_CORE_RESET if kind == "core" else AFTER_CFG_RESET)
            self.model.idle(ACCESS_CYCLES)
            return 0
        value = 0
        if write:
            self.model.register_write(address, data)
        else:
            value = self.model.register_read(address)
        self.model.idle(ACCESS_CYCLES)
        return value

    def access(self, write, address, data=0, flags=0, expect=None):
        after = flags & (AFTER_CORE_RESET | AFTER_CFG_RESET)
        waiting = after and ("core" if after == AFTER_CORE_RESET else "cfg") in self.armed
        if waiting:
            assert write or expect is not None
            self.pending_access.append((after, write, address, data, expect))
            value = expect
        else:
            value = self.register_op(write, address, data)
            assert write or expect is None or value == expect, \
                "%s: model reads %x at %x, the case expects %x" % (self.name, value, address, expect)
        if write:
            self.command(OP_WRITE, flags, a=address, b=data)
        else:
            self.command(OP_READ, flags, a=address, b=value, c=0xFFFFFFFF)
        return value

    def write(self, address, data, flags=0):
        self.access(True, address, data, flags)

    def read(self, address, flags=0, expect=None):
        return self.access(False, address, 0, flags, expect)

    def reg_wait(self):
        self.command(OP_REG_WAIT)
        assert not self.pending_access, "%s: register access left waiting" % self.name

    def read_all(self, skip=()):
        for address in (fm.REG_GROUP, fm.REG_BLOCKS, fm.REG_STATUS, fm.REG_FLAGS, fm.REG_DENS_COUNT,
                        fm.REG_BLOCKS_SEEN, fm.REG_BLOCKS_DROPPED, fm.REG_RECORDS, fm.REG_CTRL, 0x09, 0xFF):
            if address not in skip:
                self.read(address)

    def start(self):
        self.write(fm.REG_CTRL, 1)

    def task(self, group, blocks):
        self.write(fm.REG_GROUP, group)
        self.write(fm.REG_BLOCKS, blocks)

    # Density port

    def density(self, words, gap=0, flags=0):
        first = len(self.dens_words)
        for address, data in words:
            self.dens_words.append(data | address << 64)
        self.command(OP_DENS, flags, a=len(words), b=first, c=gap)
        if flags & AFTER_CORE_RESET and "core" in self.armed:
            self.pending_dens.append((AFTER_CORE_RESET, list(words)))
            return
        if flags & BACKGROUND and not self.model.dens_ready():
            self.pending_dens.append((0, list(words)))
            return
        for position, (address, data) in enumerate(words):
            self.fire(TRIGGER_DENS, position)
            assert self.model.density_word(address, data), "%s: density port busy" % self.name
            self.model.tick()

    def run_pending_dens(self, kind):
        for item in [i for i in self.pending_dens if i[0] == kind]:
            if self.model.dens_ready():
                self.pending_dens.remove(item)
                for address, data in item[1]:
                    assert self.model.density_word(address, data)
                    self.model.tick()

    def dens_wait(self):
        self.command(OP_DENS_WAIT)
        self.run_pending_dens(0)
        assert not self.pending_dens, "%s: background density words never taken" % self.name

    def dens_pending(self):
        assert self.pending_dens
        self.command(OP_DENS_PENDING)

    def load_density(self, values, gap=0):
        """values holds 300 FP32 bit patterns in triangle order."""
        words = [(w, values[2 * w] | values[2 * w + 1] << 32) for w in range(fm.DENS_WORDS)]
        self.density(words, gap)

    # Ring

    def ring(self, flits):
        first = len(self.ring_words)
        position = 0
        for flit in flits:
            self.ring_words.append(flit.word())
            for cycle in range(1 + flit.idle):
                self.fire(TRIGGER_RING, position)
                self.model.tick(flit.fields() if cycle == 0 else None)
                position += 1
        self.command(OP_RING, b=len(flits), c=first)
        return position

    # Drain

    def settle(self, margin=128):
        cycles = self.model.settle()
        self.command(OP_WAIT_CLK, b=cycles + margin)
        self.model.idle(margin)

    def drain(self, count=fm.ELEMENTS, stall=0):
        self.model.settle()
        assert self.model.drain_valid(), "%s: no drain in the model" % self.name
        first = len(self.sum_words)
        for position in range(count):
            if self.fire(TRIGGER_DRAIN, position):
                break
            word, last = self.model.drain_take()
            self.sum_words.append(word | int(last) << 64)
            self.model.tick()
        self.command(OP_DRAIN, b=count, c=first, d=stall)
        self.run_pending_dens(0)
        return [w & ((1 << 64) - 1) for w in self.sum_words[first:]]

    def drain_idle(self):
        self.command(OP_DRAIN_IDLE)

    def figure(self, records):
        self.command(OP_FIGURE, b=records)

    def wait(self, cycles):
        self.command(OP_WAIT_CLK, b=cycles)
        self.model.idle(cycles)

    def cfg_sweep(self, steps, base):
        self.command(OP_CFG_SWEEP, a=steps, b=base)
        self.model.core_reset()

    def cfg_hold(self, last_edge, group, blocks, new_group):
        self.command(OP_CFG_HOLD, a=last_edge, b=group, c=blocks, d=new_group)
        self.model.core_reset()

    def cfg_first_edge(self, phases, group, new_group):
        self.command(OP_CFG_FIRST_EDGE, a=phases, b=group, d=new_group)
        self.model.core_reset()

    def core_hold(self, last_edge, rounds, group):
        self.command(OP_CORE_HOLD, a=last_edge, b=rounds, c=group)
        self.model.core_reset()

    def finish(self):
        self.command(OP_END)
        assert not self.armed and not self.pending_dens and not self.pending_access, self.name


# Stimulus helpers

def random_value(rng, low=-6, high=2):
    magnitude = rng.uniform(1.0, 2.0) * 2.0 ** rng.randint(low, high)
    return f32(-magnitude if rng.random() < 0.5 else magnitude)


def random_density(rng, zero_share=0.05):
    values = []
    for _ in range(fm.ELEMENTS):
        values.append(0 if rng.random() < zero_share else random_value(rng, -4, 1))
    return values


def random_record(rng, discard_share=0.0, empty_share=0.0):
    roll = rng.random()
    if roll < empty_share:
        return fm.make_record(rng.getrandbits(32), rng.randrange(32), rng.randrange(32),
                              rng.randrange(32), rng.randrange(32), fm.CODE_EMPTY, rng.getrandbits(9))
    i, j, k, l = (rng.randrange(fm.BASIS) for _ in range(4))
    code = rng.randrange(4)
    spare = rng.getrandbits(9)
    if roll < empty_share + discard_share:
        if rng.random() < 0.5:
            code = rng.choice((4, 5, 6))
        else:
            which = rng.randrange(4)
            indices = [i, j, k, l]
            indices[which] = rng.randrange(fm.BASIS, 32)
            i, j, k, l = indices
    return fm.make_record(random_value(rng), i, j, k, l, code, spare)


def noise_flits(rng, groups, count):
    flits = []
    for _ in range(count):
        flits.append(Flit(1, rng.getrandbits(1), rng.getrandbits(1), rng.choice(groups), rng.getrandbits(128)))
    return flits


def full_block(rng, group, flits=256):
    return block(group, [random_record(rng) for _ in range(2 * flits)])


def density_with(entries, default=0):
    values = [default] * fm.ELEMENTS
    for (r, c), value in entries.items():
        values[fm.triangle(r, c)] = value
    return values


def random_words(rng, addresses):
    return [(w, random_value(rng) | random_value(rng) << 32) for w in addresses]


def one_task(s, group, records, density, expect_flags=None, blocks=1):
    s.load_density(density)
    s.task(group, blocks)
    s.start()
    s.ring(block(group, records, idle_after=4))
    sums = s.drain()
    s.read(fm.REG_FLAGS, expect=expect_flags)
    s.read(fm.REG_RECORDS)
    return [fm.to_signed(word, 64) for word in sums]


# Runs

def run_workload(s, rng):
    """Sixteen full blocks, paced so that each filled buffer waits for the other to finish issuing."""
    group = 0x2A
    noise_groups = [0x11, 0x3C, 0xA5]
    blocks = 16
    period = 1000 if s.lanes == 3 else 1500

    s.case(1)
    s.load_density(random_density(rng))
    s.task(group, blocks)
    s.start()
    flits = []
    for n in range(blocks):
        body = full_block(rng, group)
        if n == 0:
            body[-1].mark = 1
        gap = noise_flits(rng, noise_groups, 40)
        gap[-1].idle = period - 256 - 40
        flits += body + gap
    s.ring(flits)
    s.drain()
    s.figure(s.model.records)
    s.drain_idle()
    s.read(fm.REG_RECORDS, expect=blocks * 512)
    s.read(fm.REG_BLOCKS_DROPPED, expect=0)
    s.read_all()

    ready = [cycle for kind, cycle, _ in s.model.events if kind == "ready"]
    starts = [cycle for kind, cycle, _ in s.model.events if kind == "issue_start"]
    ends = [cycle for kind, cycle, _ in s.model.events if kind == "issue_end"]
    for n in range(1, blocks):
        assert ready[n] < ends[n - 1] and starts[n] == ends[n - 1] + 1, "workload block %d did not wait" % n


def run_arith(s, rng):
    group = 0x07
    one = f32(1.0)
    lsb = 2.0 ** -36
    denormal = fp_bits(0, 0, 0x400000)

    # Diagonal weight: (10|00) = 1 with D(0,0) = D(1,0) = 1
    s.case(2)
    sums = one_task(s, group, [fm.make_record(one, 1, 0, 0, 0, 2)],
                    density_with({(0, 0): one, (1, 0): one}), expect_flags=0)
    assert sums[fm.triangle(1, 0)] == 1 << 36 and sums[fm.triangle(0, 0)] == 2 << 36

    # Ties at 2^-36, sticky bits, denormals and tiny products
    s.case(3)
    values = [1.5 * lsb, 2.5 * lsb, 0.5 * lsb, 3.5 * lsb, -1.5 * lsb, -2.5 * lsb, -0.5 * lsb,
              0.5 * lsb * (1 + 2 ** -23), 0.5 * lsb * (1 - 2 ** -24), 0.75 * lsb, 2.0 ** -120, 1.25]
    records = []
    for n, value in enumerate(values):
        records.append(fm.make_record(f32(value), n, 23 - n, 23, 22, 1))
    records.append(fm.make_record(denormal, 3, 4, 23, 22, 1))
    records.append(fm.make_record(fp_bits(1, 0, 1), 5, 6, 23, 22, 1))
    records.append(fm.make_record(f32(-0.0), 7, 8, 23, 22, 1))
    records.append(fm.make_record(one, 9, 10, 21, 20, 1))
    records.append(fm.make_record(fp_bits(0, 1, 0), 11, 13, 23, 22, 3))
    records.append(fm.make_record(f32(3.0 * 2 ** -38), 14, 15, 19, 18, 0))
    density = density_with({(23, 22): one, (21, 20): denormal, (19, 18): f32(0.75)})
    one_task(s, group, records, density, expect_flags=0)

    # NaN and overflow in one task, then a clean task right after it
    s.case(4)
    nan = fp_bits(0, 255, 1)
    quiet_nan = fp_bits(1, 255, 0x400000)
    inf = fp_bits(0, 255, 0)
    ninf = fp_bits(1, 255, 0)
    records = [
        fm.make_record(nan, 1, 2, 23, 22, 0),
        fm.make_record(quiet_nan, 3, 4, 23, 22, 0),
        fm.make_record(inf, 5, 6, 20, 20, 1),
        fm.make_record(inf, 7, 8, 21, 20, 0),
        fm.make_record(ninf, 9, 10, 23, 22, 2),
        fm.make_record(one, 11, 12, 19, 18, 0),
    ]
    density = density_with({(23, 22): one, (21, 20): denormal, (19, 18): nan,
                            (12, 11): one, (2, 1): one})
    one_task(s, group, records, density, expect_flags=(1 << fm.FLAG_NAN) | (1 << fm.FLAG_OVERFLOW))
    s.case(5)
    one_task(s, group, [random_record(rng) for _ in range(24)], random_density(rng), expect_flags=0)

    # Addend saturation
    s.case(6)
    records = [fm.make_record(f32(2.0 ** 40), 2, 1, 23, 22, 3)]
    one_task(s, group, records, density_with({(23, 22): f32(2.0 ** 30)}), expect_flags=1 << fm.FLAG_OVERFLOW)

    # -2^55 exactly is in range and does not flag
    s.case(7)
    records = [fm.make_record(f32(2.0 ** 20), 3, 2, 23, 22, 0)]
    sums = one_task(s, group, records, density_with({(23, 22): f32(-1.0)}), expect_flags=0)
    assert sums[fm.triangle(3, 2)] == fm.ACC_MIN

    # Merge saturation: (5,5|2,2) with v = 2^18 and D(5,2) = 1 sends three -2^18 updates in one cycle
    s.case(8)
    records = [fm.make_record(f32(2.0 ** 18), 5, 5, 2, 2, 3)]
    sums = one_task(s, group, records, density_with({(5, 2): one}), expect_flags=1 << fm.FLAG_OVERFLOW)
    assert sums[fm.triangle(5, 2)] == fm.ACC_MIN
    s.case(9)
    records = [fm.make_record(f32(-(2.0 ** 18)), 7, 7, 3, 3, 3)]
    sums = one_task(s, group, records, density_with({(7, 3): one}), expect_flags=1 << fm.FLAG_OVERFLOW)
    assert sums[fm.triangle(7, 3)] == fm.ACC_MAX
    s.case(10)
    records = [fm.make_record(f32(2.0 ** 16), 5, 5, 2, 2, 3), fm.make_record(f32(2.0 ** 16), 6, 6, 2, 2, 3)]
    one_task(s, group, records, density_with({(5, 2): one, (6, 2): one}), expect_flags=0)

    # Accumulator saturation over consecutive records, then back off the rail
    s.case(11)
    records = [fm.make_record(f32(2.0 ** 16), 9, 4, 23, 23, 3) for _ in range(5)]
    records += [fm.make_record(f32(-(2.0 ** 10)), 9, 4, 23, 23, 3)]
    one_task(s, group, records, density_with({(23, 23): one}), expect_flags=1 << fm.FLAG_OVERFLOW)

    # Same-cycle and back-to-back updates to one entry, and a lane moving from tile 3 to tile 5
    s.case(12)
    records = [fm.make_record(random_value(rng), 3, 3, 3, 3, 0) for _ in range(4)]
    records += [fm.make_record(random_value(rng), 4, 4, 4, 4, 0) for _ in range(3)]
    records += [fm.make_record(random_value(rng), 3, 0, 1, 5, 3), fm.make_record(random_value(rng), 0, 1, 3, 2, 1),
                fm.make_record(random_value(rng), 5, 0, 4, 4, 2)]
    records += [fm.make_record(random_value(rng), 18, 20, 18, 20, 2) for _ in range(3)]
    one_task(s, group, records, random_density(rng, 0.0), expect_flags=0)
    log = s.model.issue_log[-30:]
    assert any(b[0] == a[0] + 1 and a[2][0].owner == 3 and b[2][0].owner == 5 for a, b in zip(log, log[1:]))

    s.read_all()
    run_special(s, rng)


def run_errors(s, rng):
    group = 0x33
    other = 0x44
    density = random_density(rng)

    # Start with too few density words
    s.case(20)
    s.task(group, 2)
    s.density(random_words(rng, range(100)))
    s.start()
    s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_START_DENSITY)
    s.read(fm.REG_DENS_COUNT, expect=100)
    s.read(fm.REG_STATUS, expect=0)

    # Density addresses out of range are taken but not counted, and the count stops at 255
    s.case(21)
    s.density([(150, 0x1234), (151, 0x5678), (255, 0x9ABC)])
    s.read(fm.REG_DENS_COUNT, expect=100)
    s.read(fm.REG_FLAGS, expect=(1 << fm.FLAG_START_DENSITY) | (1 << fm.FLAG_DENS_RANGE))
    s.density(random_words(rng, range(100, 149)))
    s.start()
    s.read(fm.REG_STATUS, expect=0)
    s.read(fm.REG_DENS_COUNT, expect=149)
    s.load_density(density)
    s.read(fm.REG_DENS_COUNT, expect=255)

    # Stray flit before a block, start while running, block beyond the count
    s.case(22)
    s.start()
    s.read(fm.REG_FLAGS, expect=0)
    s.read(fm.REG_STATUS, expect=1)
    s.read(fm.REG_DENS_COUNT, expect=0)
    s.ring([Flit(1, 0, 0, group, rng.getrandbits(128), idle=10)])
    s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_STRAY)
    s.start()
    s.read(fm.REG_FLAGS, expect=(1 << fm.FLAG_STRAY) | (1 << fm.FLAG_START_BUSY))
    flits = block(group, [random_record(rng) for _ in range(8)], idle_after=30)
    flits += noise_flits(rng, [other], 5)
    flits += block(group, [random_record(rng) for _ in range(6)], idle_after=30)
    flits += block(group, [random_record(rng) for _ in range(6)], idle_after=30)
    s.ring(flits)
    s.drain()
    s.read(fm.REG_BLOCKS_SEEN, expect=2)
    s.read(fm.REG_RECORDS, expect=14)

    # Drop: three full blocks back to back, the third finds both buffers busy
    s.case(24)
    s.load_density(density)
    s.task(group, 4)
    s.start()
    s.read(fm.REG_FLAGS, expect=0)
    flits = full_block(rng, group) + full_block(rng, group) + full_block(rng, group)
    flits[-1].idle = 1500 if s.lanes == 3 else 2200
    flits += full_block(rng, group, 64)
    s.ring(flits)
    s.drain()
    s.read(fm.REG_BLOCKS_DROPPED, expect=1)
    s.read(fm.REG_BLOCKS_SEEN, expect=4)
    s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_DROP)
    s.read(fm.REG_RECORDS, expect=2 * 512 + 128)

    # Long block, then a first flit while a block is open
    s.case(25)
    s.load_density(density)
    s.task(group, 3)
    s.start()
    longer = full_block(rng, group, 260)
    open_block = block(group, [random_record(rng) for _ in range(10)])
    open_block[-1].last = 0
    closing = block(group, [random_record(rng) for _ in range(12)], idle_after=20)
    s.ring(longer + [idle_flit(20)] + open_block + noise_flits(rng, [other], 3) + closing)
    s.drain()
    s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_LONG)
    s.read(fm.REG_BLOCKS_SEEN, expect=3)
    s.read(fm.REG_RECORDS, expect=12)

    # Exactly 256 flits is not long
    s.case(26)
    s.load_density(density)
    s.task(group, 1)
    s.start()
    s.ring(full_block(rng, group, 256))
    s.drain()
    s.read(fm.REG_FLAGS, expect=0)

    # Bad records, and empty records with any other fields
    s.case(27)
    s.load_density(density)
    s.start()
    good = [random_record(rng) for _ in range(4)]
    bad = []
    for which in range(4):
        indices = [1, 2, 3, 4]
        indices[which] = 24 + which * 2 + (which == 3)
        bad.append(fm.make_record(random_value(rng), *indices, 1))
    bad += [fm.make_record(random_value(rng), 1, 2, 3, 4, code) for code in (4, 5, 6)]
    empties = [fm.make_record(random_value(rng), 31, 30, 29, 28, fm.CODE_EMPTY, 0x1FF),
               fm.make_record(fp_bits(0, 255, 1), 1, 2, 3, 4, fm.CODE_EMPTY)]
    s.ring(block(group, good[:2] + bad + empties + good[2:]))
    s.drain()
    s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_RECORD)
    s.read(fm.REG_RECORDS, expect=4)
    s.load_density(density)
    s.start()
    s.ring(block(group, empties * 3 + good))
    s.drain()
    s.read(fm.REG_FLAGS, expect=0)
    s.read(fm.REG_RECORDS, expect=4)

    # NaN and overflow from the arithmetic
    s.case(28)
    s.load_density(density)
    s.start()
    s.ring(block(group, [fm.make_record(fp_bits(0, 255, 5), 1, 2, 3, 4, 0)]))
    s.drain()
    s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_NAN)
    s.load_density(density)
    s.start()
    s.ring(block(group, [fm.make_record(fp_bits(0, 254, 0), 1, 2, 3, 4, 0)]))
    s.drain()
    s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_OVERFLOW)

    # A task with no blocks drains zeros
    s.case(29)
    s.load_density(density)
    s.task(group, 0)
    s.start()
    sums = s.drain()
    assert not any(sums)
    s.read(fm.REG_STATUS, expect=4)
    s.read(fm.REG_FLAGS, expect=0)

    # Block for the group while no task runs
    s.case(23)
    s.ring(block(group, [random_record(rng) for _ in range(4)], idle_after=20))
    s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_STRAY)
    s.read(fm.REG_STATUS, expect=4)
    s.read(fm.REG_BLOCKS_SEEN, expect=0)

    # Start during the drain
    s.case(30)
    s.load_density(density)
    s.task(group, 1)
    s.start()
    s.ring(block(group, [random_record(rng) for _ in range(6)]))
    s.drain(100)
    s.start()
    s.read(fm.REG_STATUS, expect=2)
    s.drain(200)
    s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_START_BUSY)
    s.read(fm.REG_STATUS, expect=4)

    # Replay: a core reset while a read is crossing
    s.case(31)
    s.arm_core_reset(TRIGGER_REQUEST, 1)
    s.read(fm.REG_GROUP, expect=0)
    s.reset_wait()
    s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_REPLAY)
    s.read_all()


def run_overlap(s, rng):
    group = 0x5D
    other = 0x12
    density = random_density(rng)

    # Density with valid gaps, a read while the task waits for blocks
    s.case(40)
    s.load_density(density, gap=96)
    s.task(group, 3)
    s.start()
    s.ring(block(group, [random_record(rng) for _ in range(40)], idle_after=60))
    s.settle()
    s.read(fm.REG_STATUS, expect=1)
    s.read(fm.REG_BLOCKS_SEEN, expect=1)
    s.read(fm.REG_RECORDS, expect=40)

    # GROUP and BLOCKS written during a task take effect at the next start
    s.case(41)
    s.write(fm.REG_GROUP, 0x3FF)
    s.write(fm.REG_BLOCKS, 0x12345)
    s.read(fm.REG_GROUP, expect=0xFF)
    s.read(fm.REG_BLOCKS, expect=0x2345)
    s.ring(block(group, [random_record(rng) for _ in range(20)]) + noise_flits(rng, [other, 0xFF], 6)
           + block(group, [random_record(rng) for _ in range(30)], idle_after=40))

    # A density word during the task waits until the drain ends
    s.case(42)
    s.density(random_words(rng, [17]), flags=BACKGROUND)
    s.dens_pending()
    s.drain(150, stall=128)
    s.dens_pending()

    # Early block for the next task and a start while the drain is stalled
    s.case(43)
    s.ring(block(group, [random_record(rng) for _ in range(8)], idle_after=10))
    s.start()
    s.read(fm.REG_STATUS, expect=2)
    s.dens_pending()
    s.drain(150, stall=200)
    s.dens_wait()
    s.read(fm.REG_DENS_COUNT, expect=1)
    s.read(fm.REG_FLAGS, expect=(1 << fm.FLAG_STRAY) | (1 << fm.FLAG_START_BUSY))
    s.read(fm.REG_STATUS, expect=4)
    s.drain_idle()

    # The next task takes the new GROUP and BLOCKS and the replaced density word
    s.case(44)
    s.write(fm.REG_BLOCKS, 2)
    s.load_density(density, gap=200)
    s.read(fm.REG_DENS_COUNT, expect=151)
    s.start()
    s.read(fm.REG_STATUS, expect=1)
    s.ring(block(0xFF, [random_record(rng) for _ in range(30)]) + block(group, [random_record(rng) for _ in range(10)])
           + block(0xFF, [random_record(rng) for _ in range(64)], idle_after=30))
    s.drain(stall=160)
    s.read(fm.REG_FLAGS, expect=0)
    s.read(fm.REG_RECORDS, expect=94)
    s.read_all()
    run_queue(s, rng)


def run_reset_core(s, rng):
    group = 0x21
    other = 0x66
    density = random_density(rng)

    # rst_n in the middle of a block that is being copied; a density word and a read in the first cycle after
    s.case(50)
    s.load_density(density)
    s.task(group, 2)
    s.start()
    s.arm_core_reset(TRIGGER_RING, 70)
    s.density(random_words(rng, range(5)), flags=AFTER_CORE_RESET | BACKGROUND)
    s.read(fm.REG_STATUS, flags=AFTER_CORE_RESET | BACKGROUND, expect=0)
    s.ring(full_block(rng, group, 120) + noise_flits(rng, [other], 8) + [idle_flit(20)])
    s.reset_wait()
    s.dens_wait()
    s.reg_wait()
    s.read_all(skip=(fm.REG_DENS_COUNT,))
    s.read(fm.REG_DENS_COUNT, expect=5)
    s.drain_idle()

    # The ring forwards every flit while rst_n pulses under a passing block
    s.case(51)
    s.arm_core_reset(TRIGGER_RING, 30, length=12)
    s.ring(full_block(rng, other, 64) + [idle_flit(8)])
    s.reset_wait()
    s.read_all()

    # rst_n during a density transfer: the host offers the word again after the reset
    s.case(52)
    s.arm_core_reset(TRIGGER_DENS, 60)
    s.load_density(density)
    s.reset_wait()
    s.read(fm.REG_DENS_COUNT, expect=90)
    s.read(fm.REG_FLAGS, expect=0)
    s.load_density(density)
    s.task(group, 1)
    s.start()
    s.ring(block(group, [random_record(rng) for _ in range(30)]))
    s.drain()

    # rst_n during the drain, a read in the first cycle after
    s.case(53)
    s.load_density(density)
    s.start()
    s.ring(block(group, [random_record(rng) for _ in range(30)]))
    s.arm_core_reset(TRIGGER_DRAIN, 123)
    s.read(fm.REG_FLAGS, flags=AFTER_CORE_RESET | BACKGROUND, expect=0)
    s.drain(stall=64)
    s.reset_wait()
    s.reg_wait()
    s.drain_idle()
    s.read_all()

    # rst_n while a start is crossing the register port
    s.case(54)
    s.load_density(density)
    s.task(group, 1)
    s.arm_core_reset(TRIGGER_REQUEST, 1)
    s.start()
    s.reset_wait()
    s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_REPLAY)
    s.read(fm.REG_STATUS, expect=0)
    s.read(fm.REG_DENS_COUNT, expect=0)
    s.ring(block(group, [random_record(rng) for _ in range(4)], idle_after=20))
    s.wait(200)
    s.drain_idle()
    s.read(fm.REG_STATUS, expect=0)
    s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_REPLAY)

    # rst_n during a register write, a density word in the first cycle after
    s.case(55)
    s.arm_core_reset(TRIGGER_REQUEST, 2, length=10)
    s.density(random_words(rng, range(140, 150)), flags=AFTER_CORE_RESET | BACKGROUND)
    s.write(fm.REG_BLOCKS, 0x77)
    s.reset_wait()
    s.dens_wait()
    s.read(fm.REG_BLOCKS, expect=0)
    s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_REPLAY)
    s.read(fm.REG_DENS_COUNT, expect=10)

    # A normal task afterwards
    s.case(56)
    s.load_density(density)
    s.task(group, 2)
    s.start()
    s.read(fm.REG_FLAGS, expect=0)
    s.ring(block(group, [random_record(rng) for _ in range(50)])
           + block(group, [random_record(rng) for _ in range(50)]))
    s.drain()
    s.read_all()


def run_reset_cfg(s, rng):
    group = 0x4E
    density = random_density(rng)

    # cfg_rst_n while a read is crossing
    s.case(60)
    s.task(group, 1)
    for delay in (1, 4, 8, 11):
        s.arm_cfg_reset(TRIGGER_REQUEST, delay)
        s.read(fm.REG_GROUP, expect=0)
        s.reset_wait()
        s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_REPLAY)
        s.read(fm.REG_GROUP, expect=group)

    # A write in the first cfg cycle after cfg_rst_n
    s.case(61)
    s.arm_cfg_reset(TRIGGER_NOW, 3)
    s.write(fm.REG_BLOCKS, 3, flags=AFTER_CFG_RESET)
    s.reset_wait()
    s.read(fm.REG_BLOCKS, expect=3)
    s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_REPLAY)

    # cfg_rst_n alone in the middle of a task leaves the task alone
    s.case(62)
    s.wait(40)
    s.write(fm.REG_BLOCKS, 3)
    s.load_density(density)
    s.start()
    s.read(fm.REG_FLAGS, expect=0)
    s.arm_cfg_reset(TRIGGER_RING, 100, length=6)
    s.ring(block(group, [random_record(rng) for _ in range(200)], idle_after=700)
           + block(group, [random_record(rng) for _ in range(20)], idle_after=40)
           + block(group, [random_record(rng) for _ in range(20)], idle_after=40))
    s.reset_wait()
    s.drain()
    s.read_all()

    # A core reset clears the replay flag
    s.case(63)
    s.arm_cfg_reset(TRIGGER_REQUEST, 2)
    s.read(fm.REG_BLOCKS, expect=0)
    s.reset_wait()
    s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_REPLAY)
    s.arm_core_reset(TRIGGER_NOW, 4)
    s.reset_wait()
    s.read_all()


def run_cfg_sweep(s, rng):
    s.case(70)
    s.cfg_sweep(56, 0x80)
    s.read_all()
    s.load_density(random_density(rng))
    s.task(0x0C, 1)
    s.start()
    s.ring(block(0x0C, [random_record(rng) for _ in range(16)]))
    s.drain()
    s.read_all()


def run_cfg_edges(s, rng):
    s.case(71)
    s.cfg_hold(10, 0x5A, 0x1234, 0x66)
    s.case(72)
    s.cfg_first_edge(4, 0x5A, 0x66)
    s.case(73)
    s.core_hold(8, 4, 0x5A)
    s.read_all()
    s.load_density(random_density(rng))
    s.task(0x5A, 1)
    s.start()
    s.ring(block(0x5A, [random_record(rng) for _ in range(16)]))
    s.drain()
    s.read_all()


def run_reset_min(s, rng):
    group = 0x19
    density = random_density(rng)
    for round_number in range(3):
        s.case(80 + round_number)
        for kinds in (("core",), ("cfg",), ("core", "cfg")):
            s.load_density(density)
            s.task(group, 2)
            s.start()
            start = rng.randrange(10, 160)
            if "core" in kinds:
                s.arm_core_reset(TRIGGER_RING, start)
            if "cfg" in kinds:
                s.arm_cfg_reset(TRIGGER_RING, start + (rng.randrange(8) if len(kinds) > 1 else 0))
            after = AFTER_CFG_RESET if "cfg" in kinds else AFTER_CORE_RESET
            s.read(fm.REG_GROUP, flags=after | BACKGROUND, expect=0 if "core" in kinds else group)
            s.ring(block(group, [random_record(rng) for _ in range(300)])
                   + block(group, [random_record(rng) for _ in range(40)], idle_after=30))
            s.reset_wait()
            s.reg_wait()
            if "core" in kinds:
                s.read_all()
            else:
                s.drain()
                s.read_all()


def run_random(s, rng):
    groups = rng.sample(range(1, 256), 3)
    others = [g for g in range(1, 256) if g not in groups]
    for task in range(3):
        group = groups[task]
        s.case(90 + task)
        s.load_density(random_density(rng), gap=rng.choice((0, 40, 160)))
        count = rng.randrange(2, 6)
        s.task(group, count)
        s.start()
        flits = []
        for n in range(count + 1):
            length = rng.choice((1, 2, rng.randrange(1, 257), 256))
            records = [random_record(rng, 0.05, 0.05) for _ in range(2 * length)]
            flits += block(group, records)
            if rng.random() < 0.5:
                flits += noise_flits(rng, rng.sample(others, 2), rng.randrange(1, 6))
            flits[-1].idle += rng.choice((0, 3, 400, 1200))
        s.ring(flits)
        s.drain(stall=rng.choice((0, 64, 200)))
        s.read_all()


# Special operands over the tiles and lanes

def lane_updates(record, lanes):
    """(tile, lane, density element) of each update of a valid record, in issue order."""
    updates = fm.record_updates(record)
    placed = []
    for slot in fm.issue_slots(lanes):
        for lane, number in enumerate(slot):
            target, element, _, _ = updates[number]
            tile, _ = fm.owner_entry(*fm.triangle_pair(target))
            placed.append((tile, lane, element))
    return placed


def covering(rng, lanes, make, hits, limit=5000):
    """Records from make() until hits() has named every tile and lane at least once."""
    wanted = {(tile, lane) for tile in range(fm.TILES) for lane in range(lanes)}
    records = []
    for _ in range(limit):
        record = make()
        if record is None:
            continue
        new = hits(record) & wanted
        if new:
            wanted -= new
            records.append(record)
        if not wanted:
            return records
    raise SystemExit("special operands leave tiles and lanes uncovered: %s" % sorted(wanted))


def nan_bits(rng):
    return fp_bits(rng.getrandbits(1), 255, rng.randrange(1, 1 << 23))


def infinity_bits(rng):
    return fp_bits(rng.getrandbits(1), 255, 0)


def zero_bits(rng):
    return fp_bits(rng.getrandbits(1), 0, rng.choice((0, rng.randrange(1, 1 << 23))))


def large_bits(rng):
    return fp_bits(rng.getrandbits(1), rng.randrange(247, 255), rng.getrandbits(23))


def is_nan(bits):
    return (bits >> 23) & 0xFF == 255 and bits & 0x7FFFFF != 0


def is_infinity(bits):
    return (bits >> 23) & 0xFF == 255 and bits & 0x7FFFFF == 0


def is_zero(bits):
    return (bits >> 23) & 0xFF == 0


def special_task(s, rng, group, density, records, expect_flags):
    rng.shuffle(records)
    s.load_density(density)
    s.start()
    s.ring(block(group, records, idle_after=4))
    s.drain()
    s.read(fm.REG_FLAGS, expect=expect_flags)
    s.read(fm.REG_RECORDS, expect=len(records))


def run_special(s, rng):
    group = 0x3D
    lanes = s.lanes
    nan_flag = 1 << fm.FLAG_NAN
    ovf_flag = 1 << fm.FLAG_OVERFLOW
    s.task(group, 1)

    def record_with(value, code=None):
        i, j, k, l = (rng.randrange(fm.BASIS) for _ in range(4))
        return fm.make_record(value, i, j, k, l, rng.randrange(4) if code is None else code)

    # NaN values against finite non-zero factors
    s.case(100)
    density = random_density(rng)
    finite = [not is_zero(d) for d in density]
    records = covering(rng, lanes, lambda: record_with(nan_bits(rng)),
                       lambda r: {(t, n) for t, n, e in lane_updates(r, lanes) if finite[e]})
    records += [random_record(rng) for _ in range(40)]
    special_task(s, rng, group, density, records, nan_flag)

    # NaN factors against finite values
    s.case(101)
    density = random_density(rng)
    for element in rng.sample(range(fm.ELEMENTS), 16):
        density[element] = nan_bits(rng)
    records = covering(rng, lanes, lambda: record_with(random_value(rng)),
                       lambda r: {(t, n) for t, n, e in lane_updates(r, lanes) if is_nan(density[e])})
    records += [random_record(rng) for _ in range(40)]
    special_task(s, rng, group, density, records, nan_flag)

    # Infinity times zero or a denormal, both ways round
    s.case(102)
    density = [zero_bits(rng) for _ in range(fm.ELEMENTS)]
    for element in rng.sample(range(fm.ELEMENTS), 16):
        density[element] = infinity_bits(rng)

    def infinite_value():
        record = record_with(infinity_bits(rng))
        if any(is_infinity(density[e]) for _, _, e in lane_updates(record, lanes)):
            return None
        return record

    records = covering(rng, lanes, infinite_value, lambda r: {(t, n) for t, n, _ in lane_updates(r, lanes)})
    records += covering(rng, lanes, lambda: record_with(zero_bits(rng)),
                        lambda r: {(t, n) for t, n, e in lane_updates(r, lanes) if is_infinity(density[e])})
    while len(records) < 100:
        record = random_record(rng)
        if not any(is_infinity(density[e]) for _, _, e in lane_updates(record, lanes)):
            records.append(record)
    special_task(s, rng, group, density, records, nan_flag)

    # Infinity times a finite number saturates
    s.case(103)
    density = random_density(rng, 0.0)
    for element in rng.sample(range(fm.ELEMENTS), 10):
        density[element] = infinity_bits(rng)
    records = covering(rng, lanes, lambda: record_with(infinity_bits(rng)),
                       lambda r: {(t, n) for t, n, _ in lane_updates(r, lanes)})
    records += covering(rng, lanes, lambda: record_with(random_value(rng)),
                        lambda r: {(t, n) for t, n, e in lane_updates(r, lanes) if is_infinity(density[e])})
    records += [random_record(rng) for _ in range(20)]
    special_task(s, rng, group, density, records, ovf_flag)

    # Zero and denormal operands against the largest finite partners, where any
    # stray significand bit of a zero would reach the sum
    s.case(104)
    density = [large_bits(rng) if rng.random() < 0.3 else zero_bits(rng) for _ in range(fm.ELEMENTS)]
    large = [not is_zero(d) for d in density]

    def large_value():
        record = record_with(large_bits(rng), code=3)
        if any(large[e] for _, _, e in lane_updates(record, lanes)):
            return None
        return record

    records = covering(rng, lanes, lambda: record_with(zero_bits(rng), code=3),
                       lambda r: {(t, n) for t, n, e in lane_updates(r, lanes) if large[e]})
    records += covering(rng, lanes, large_value, lambda r: {(t, n) for t, n, _ in lane_updates(r, lanes)})
    special_task(s, rng, group, density, records, 0)

    # One NaN on one tile and one overflow on another, so that each tile's flag
    # path alone must carry the flag to FLAGS
    for tile in range(fm.TILES):
        s.case(110 + tile)
        nan_place = (tile, tile % lanes)
        ovf_place = ((tile + 5) % fm.TILES, (tile + 1) % lanes)
        density = random_density(rng, 0.0)
        while True:
            nan_record = record_with(random_value(rng))
            ovf_record = record_with(f32(2.0 ** 10))
            nan_updates = lane_updates(nan_record, lanes)
            ovf_updates = lane_updates(ovf_record, lanes)
            nan_elements = [e for t, n, e in nan_updates if (t, n) == nan_place]
            ovf_elements = [e for t, n, e in ovf_updates if (t, n) == ovf_place]
            if not nan_elements or not ovf_elements or nan_elements[0] == ovf_elements[0]:
                continue
            nan_element, ovf_element = nan_elements[0], ovf_elements[0]
            uses = [e for _, _, e in nan_updates + ovf_updates]
            if uses.count(nan_element) == 1 and uses.count(ovf_element) == 1:
                break
        density[nan_element] = nan_bits(rng)
        density[ovf_element] = fp_bits(0, 247, rng.getrandbits(23))
        fillers = []
        while len(fillers) < 12:
            record = random_record(rng)
            if all(e not in (nan_element, ovf_element) for _, _, e in lane_updates(record, lanes)):
                fillers.append(record)
        special_task(s, rng, group, density, [nan_record, ovf_record] + fillers, nan_flag | ovf_flag)

    s.read_all()


# Issue queue

def run_queue(s, rng):
    """Two blocks that complete before issue opens after a start.

    We cannot see from the ports in which cycle the start acts, so the blocks come
    as a train of one-flit and five-flit blocks that runs while the start crosses
    the register port. The two blocks counted are one of each in either order,
    which gives the same sums. Twelve offsets between the write and the train move
    the start along the train, so that in some tasks both blocks wait in the issue
    queue and the five-flit one issues from its second slot.
    """
    group = 0x6B
    density = random_density(rng)
    short = [random_record(rng) for _ in range(2)]
    longer = [random_record(rng) for _ in range(10)]
    s.task(group, 2)
    for offset in range(12):
        s.case(130 + offset)
        s.load_density(density)
        s.write(fm.REG_CTRL, 1, flags=BACKGROUND)
        train = [idle_flit(offset)]
        for _ in range(24):
            train += block(group, short) + block(group, longer)
        s.ring(train + [idle_flit(20)])
        s.drain()
        s.read(fm.REG_FLAGS, expect=1 << fm.FLAG_STRAY)
        s.read(fm.REG_RECORDS, expect=12)
        s.read(fm.REG_BLOCKS_SEEN, expect=2)
    s.read_all()


RUNS = {
    "workload": run_workload,
    "arith": run_arith,
    "errors": run_errors,
    "overlap": run_overlap,
    "reset_core": run_reset_core,
    "reset_cfg": run_reset_cfg,
    "cfg_sweep": run_cfg_sweep,
    "cfg_edges": run_cfg_edges,
    "reset_min": run_reset_min,
    "random_a": run_random,
    "random_b": run_random,
}

# Latencies that a correct design may have; every expected result must hold for all of them
TIMING_VARIANTS = [
    {},
    {"copy_delay": 1, "issue_delay": 0, "pipe_delay": 6},
    {"copy_delay": 4, "issue_delay": 3, "pipe_delay": 13},
    {"copy_delay": 3, "issue_delay": 2, "pipe_delay": 11},
]


def build_top(name, lanes, timing=None, seed=None):
    rng = random.Random(sum(map(ord, name)) if seed is None else seed)
    s = Scenario(name, lanes, **(timing or {}))
    RUNS[name](s, rng)
    s.finish()
    return s


def expected_view(s):
    program = [word for word in s.program if word >> 120 != OP_WAIT_CLK]
    return program, s.sum_words, s.dens_words, s.ring_words


def robust_top(name, lanes):
    """The run built at nominal latencies, checked to give the same results at the others."""
    base_seed = sum(map(ord, name))
    for attempt in range(20 if name.startswith("random") else 1):
        seed = base_seed + 7919 * attempt
        reference = build_top(name, lanes, seed=seed)
        if all(expected_view(build_top(name, lanes, timing, seed)) == expected_view(reference)
               for timing in TIMING_VARIANTS[1:]):
            return reference
    raise SystemExit("%s at %d lanes depends on the design's latencies" % (name, lanes))


# Tile programs

class TileScenario:
    def __init__(self, name, lanes, tile_id):
        self.name = name
        self.lanes = lanes
        self.tile_id = tile_id
        self.tile = fm.Tile(tile_id, lanes)
        self.lines = []
        self.since_update = 100

    def line(self, value=0, lanes=(), clear=0, read=None, reset=0, check_flags=0, check_read=None):
        word = value & 0xFFFFFFFF
        for n, lane in enumerate(lanes):
            word |= (lane.factor & 0xFFFFFFFF) << (32 + 32 * n)
            word |= lane.owner << (128 + 4 * n)
            word |= lane.entry << (140 + 5 * n)
            word |= lane.scale << (155 + 4 * n)
            word |= int(lane.valid) << (167 + n)
        word |= clear << 170
        if read is not None:
            word |= 1 << 171 | read << 172
        word |= reset << 177
        if check_flags:
            word |= 1 << 178 | int(self.tile.flag_nan) << 179 | int(self.tile.flag_ovf) << 180
        if check_read is not None:
            word |= 1 << 181 | (check_read & ((1 << 56) - 1)) << 182
        word |= self.tile_id << 238
        word |= TILE_CYCLE << 248
        self.lines.append(word)
        self.since_update += 1

    def idle(self, cycles):
        if cycles > 0:
            self.lines.append(TILE_IDLE << 248 | self.tile_id << 238 | cycles)
            self.since_update += cycles

    def quiet(self, cycles):
        self.idle(cycles - self.since_update)

    def update(self, value, lanes):
        lanes = list(lanes) + [fm.TileUpdate() for _ in range(self.lanes - len(lanes))]
        self.tile.cycle(value, lanes)
        self.line(value, lanes)
        if any(lane.valid for lane in lanes):
            self.since_update = 0

    def random_updates(self, cycles, seed, specials=False):
        self.lines.append(TILE_RANDOM << 248 | self.tile_id << 238 | int(specials) << 48 | seed << 16 | cycles)
        state = seed
        for _ in range(cycles):
            state, value, lanes = random_cycle(state, self.tile_id, self.lanes, specials)
            self.tile.cycle(value, lanes)
        self.since_update = 0

    def read_all(self):
        """Read every entry, checking its sum two edges after the read and the previous sum one edge after."""
        self.quiet(7)
        shown = None
        for entry in range(fm.ENTRIES):
            self.line(read=entry, check_read=shown, check_flags=1)
            self.line(check_read=shown)
            shown = self.tile.acc[entry]
        self.line(check_read=shown, check_flags=1)
        self.line(check_read=shown)

    def timed_update(self, value, lanes):
        """Update, read its entry at edge 7, the first read that returns it, and check
        the sum and the flags just after edge 8."""
        self.quiet(8)
        self.update(value, lanes)
        self.idle(5)
        entry = lanes[0].entry
        self.line(read=entry)
        self.line()
        self.line(check_flags=1, check_read=self.tile.acc[entry])

    def clear(self):
        self.quiet(8)
        self.tile.clear()
        self.line(clear=1)
        self.idle(1)
        self.line(check_flags=1)
        self.idle(8)

    def reset(self, cycles=4):
        """Reset with a read on every reset cycle, which must leave acc_rd_data at 0."""
        self.quiet(8)
        self.tile.reset()
        for n in range(cycles):
            self.line(reset=1, read=(self.tile_id + n) % fm.ENTRIES)
        self.idle(2)
        self.line(check_flags=1, check_read=0)
        self.idle(6)

    def finish(self):
        self.read_all()
        self.lines.append(TILE_END << 248)


# Random segments that the tile bench expands itself. Both sides draw from the
# same xorshift stream, so only the seed is in the program.

def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def random_operand(r, specials):
    """Full-range significands with exponents 113 to 130, so that every product bit reaches the sum."""
    sign = r >> 31
    pick = (r >> 23) & 0xFF
    fraction = r & 0x7FFFFF
    if specials and pick < 6:
        # zero, denormal, infinity, NaN, then the largest and smallest exponents
        if pick in (0, 2):
            fraction = 0
        elif pick == 3:
            fraction |= 1
        return fp_bits(sign, (0, 0, 255, 255, 254, 1)[pick], fraction)
    return fp_bits(sign, 113 + pick % 18, fraction)


def random_cycle(state, tile_id, lanes, specials):
    updates = []
    for _ in range(lanes):
        state = xorshift(state)
        r = state
        owner = tile_id if (r >> 3) & 7 else (tile_id + 1 + ((r >> 6) & 7)) & 15
        scale = fm.scale_code(bool((r >> 24) & 1), ((r >> 25) % 7) - 3)
        state = xorshift(state)
        updates.append(fm.TileUpdate(r & 7 != 0, owner, (r >> 9) % 25, scale, random_operand(state, specials)))
    state = xorshift(state)
    return state, random_operand(state, specials), updates


# Product adder cases. Random operands seldom give the long propagate runs that
# the upper prefix levels of the lane's 48-bit adder need, so we keep operand
# pairs that, in a bit-level copy of the Booth rows, the compressor tree and the
# Kogge-Stone adder, make a stuck generate or propagate node change the product.

WORD48 = (1 << 48) - 1


def booth_rows(multiplier, multiplicand):
    padded = multiplier << 1
    digits = []
    for digit in range(13):
        high, middle, low = ((padded >> (2 * digit + shift)) & 1 for shift in (2, 1, 0))
        one = middle ^ low
        two = (high and not middle and not low) or (not high and middle and low)
        magnitude = (multiplicand if one else 0) | (multiplicand << 1 if two else 0)
        digits.append((high, magnitude ^ ((1 << 25) - 1 if high else 0)))
    rows = [digits[0][1] | digits[0][0] << 25 | digits[0][0] << 26 | (1 - digits[0][0]) << 27]
    for digit in range(1, 12):
        row = digits[digit - 1][0] << (2 * digit - 2) | digits[digit][1] << (2 * digit)
        row |= (1 - digits[digit][0]) << (2 * digit + 25) | 1 << (2 * digit + 26)
        rows.append(row & WORD48)
    rows.append(digits[11][0] << 22 | (digits[12][1] & 0xFFFFFF) << 24)
    return rows


def adder_inputs(multiplier, multiplicand):
    rows = booth_rows(multiplier, multiplicand)
    while len(rows) > 2:
        reduced = []
        for group in range(len(rows) // 3):
            a, b, c = rows[3 * group:3 * group + 3]
            reduced += [a ^ b ^ c, ((a & b | a & c | b & c) << 1) & WORD48]
        rows = reduced + rows[3 * (len(rows) // 3):]
    return rows


def prefix_sum(a, b, fault=None):
    """Kogge-Stone sum of a and b with one node of one prefix level stuck.

    A fault names the level, the bit and which uses of the node see the stuck
    value. Synthesis may factor the generate and propagate terms apart, so the
    branches are faulted one at a time too, and a chain fault reaches only the
    shifted operand of the next level.
    """
    kind, fault_level, fault_bit = fault or (None, -1, 0)
    mask = 1 << fault_bit
    generate, propagate = a & b, a ^ b
    half = propagate
    chain = None
    for level in range(6):
        distance = 1 << level
        low = (1 << distance) - 1
        own_generate = shifted_generate = generate
        for_generate = own_propagate = shifted_propagate = propagate
        if chain is not None:
            shifted_propagate, chain = chain, None
        if level == fault_level:
            if kind == "generate_high":
                own_generate |= mask
                shifted_generate |= mask
            elif kind == "generate_low":
                own_generate &= ~mask
                shifted_generate &= ~mask
            elif kind == "propagate_high":
                for_generate |= mask
                own_propagate |= mask
                shifted_propagate |= mask
            elif kind == "propagate_low":
                for_generate &= ~mask
                own_propagate &= ~mask
                shifted_propagate &= ~mask
            elif kind == "propagate_high_generate":
                for_generate |= mask
            elif kind == "propagate_high_shifted":
                shifted_propagate |= mask
            elif kind == "propagate_high_chain":
                chain = (own_propagate | mask) & ((shifted_propagate << distance) | low) & WORD48
        generate = (own_generate | (for_generate & (shifted_generate << distance))) & WORD48
        propagate = own_propagate & ((shifted_propagate << distance) | low) & WORD48
    return (half ^ (generate << 1)) & WORD48


def prefix_levels(a, b):
    generate, propagate = a & b, a ^ b
    levels = [(generate, propagate)]
    for level in range(6):
        distance = 1 << level
        generate = (generate | (propagate & (generate << distance))) & WORD48
        propagate = propagate & ((propagate << distance) | ((1 << distance) - 1)) & WORD48
        levels.append((generate, propagate))
    return levels


def active_bits(levels, kind, level):
    """Bits whose stuck node differs from its value, with the branch not masked at once."""
    generate, propagate = levels[level]
    distance = 1 << level
    if kind == "generate_high":
        return ~generate & WORD48
    if kind == "generate_low":
        return generate
    if kind == "propagate_low":
        return propagate
    if kind == "propagate_high_generate":
        return ~propagate & ~generate & (generate << distance) & WORD48
    if kind == "propagate_high_shifted":
        return ~propagate & (propagate >> distance)
    if kind == "propagate_high_chain":
        if level == 5:
            return 0
        return ~propagate & (propagate << distance) & (levels[level + 1][1] >> (2 * distance)) & WORD48
    return ~propagate & WORD48


PREFIX_FAULTS = ("generate_high", "generate_low", "propagate_high", "propagate_low", "propagate_high_generate",
                 "propagate_high_shifted", "propagate_high_chain")
HARD_PRODUCTS = []


def longest_run(bits):
    run = 0
    while bits:
        bits &= bits << 1
        run += 1
    return run


def hard_products(random_pairs=5000):
    """Operand pairs that together show every stuck prefix node that some pair can show.

    Random pairs find most, and significands made of one run of ones, which give
    long propagate runs, find the rest.
    """
    if HARD_PRODUCTS:
        return HARD_PRODUCTS
    left = {(kind, level): WORD48 for kind in PREFIX_FAULTS for level in range(6)}
    rng = random.Random(48)
    runs = [1 << 23 | ((1 << length) - 1) << start for start in range(23) for length in range(1, 24 - start)]
    runs = (runs + [1 << 23 | 1 << bit for bit in range(23)])[::2]
    pairs = [(1 << 23 | rng.getrandbits(23), 1 << 23 | rng.getrandbits(23)) for _ in range(random_pairs)]
    pairs += [(multiplier, multiplicand) for multiplier in runs for multiplicand in runs]
    for n, (multiplier, multiplicand) in enumerate(pairs):
        a, b = adder_inputs(multiplier, multiplicand)
        if n >= 2000 and longest_run(a ^ b) < 8:
            continue
        good = prefix_sum(a, b)
        assert good == (multiplier * multiplicand) & WORD48
        levels = prefix_levels(a, b)
        found = False
        for (kind, level), bits in left.items():
            candidates = bits & active_bits(levels, kind, level)
            for bit in range(48):
                if (candidates >> bit) & 1 and prefix_sum(a, b, (kind, level, bit)) != good:
                    left[(kind, level)] &= ~(1 << bit)
                    found = True
        if found:
            HARD_PRODUCTS.append((multiplier, multiplicand))
    return HARD_PRODUCTS


def own_lane(t, entry, factor, negative=False, exponent=0, owner=None):
    return fm.TileUpdate(True, t.tile_id if owner is None else owner, entry,
                         fm.scale_code(negative, exponent), factor)


def tile_random(t, rng, cycles, own_share=0.8, hot=None):
    for _ in range(cycles):
        lanes = []
        for _ in range(t.lanes):
            owner = t.tile_id if rng.random() < own_share else rng.choice([n for n in range(16) if n != t.tile_id])
            entry = rng.choice(hot) if hot else rng.randrange(fm.ENTRIES)
            lanes.append(fm.TileUpdate(rng.random() < 0.85, owner, entry,
                                       fm.scale_code(rng.random() < 0.5, rng.randrange(-3, 4)),
                                       random_value(rng, -4, 1)))
        t.update(random_value(rng), lanes)
        if rng.random() < 0.1:
            t.idle(rng.randrange(1, 5))


def tile_run_random(t, rng):
    t.reset()
    tile_random(t, rng, 400)
    t.read_all()
    tile_random(t, rng, 300, hot=[0, 1, t.tile_id, 24])
    t.read_all()

    # Long runs of full-range products for the multipliers and adders, cleared
    # before the sums drift onto a rail
    for _ in range(6):
        t.clear()
        t.random_updates(2000, rng.getrandbits(32) | 1)
        t.read_all()

    # Zeros, denormals, infinities, NaNs and the largest exponents mixed in, in
    # short runs so that each starts with clear flags and sums
    for _ in range(8):
        t.clear()
        t.random_updates(250, rng.getrandbits(32) | 1, specials=True)
        t.read_all()


def on_lane(t, lane, update, filler=None):
    """update on the given lane, the other lanes idle or carrying filler."""
    lanes = [filler if filler is not None else fm.TileUpdate() for _ in range(t.lanes)]
    lanes[lane] = update
    return lanes


def tile_run_corners(t, rng):
    t.reset()
    one = f32(1.0)
    lsb = 2.0 ** -36
    nan = fp_bits(0, 255, 1)
    inf = fp_bits(0, 255, 0)
    ninf = fp_bits(1, 255, 0)
    denormal = fp_bits(0, 0, 0x7FFFFF)

    # Rounding ties, sticky bits and tiny products on every lane
    for lane in range(t.lanes):
        for n, value in enumerate([1.5 * lsb, 2.5 * lsb, -1.5 * lsb, -2.5 * lsb, 0.5 * lsb, -0.5 * lsb,
                                   0.5 * lsb * (1 + 2 ** -23), 3.5 * lsb]):
            t.update(f32(value), on_lane(t, lane, own_lane(t, n + 8 * lane, one)))
        t.read_all()
        t.clear()

    # Zero and denormal operands on every lane, with a normal partner
    for lane in range(t.lanes):
        t.update(denormal, on_lane(t, lane, own_lane(t, 0, f32(3.0), exponent=3)))
        t.update(fp_bits(1, 0, 5), on_lane(t, lane, own_lane(t, 1, f32(-2.0), exponent=3)))
        t.update(one, on_lane(t, lane, own_lane(t, 2, fp_bits(1, 0, 3), exponent=3)))
        t.update(f32(2.0 ** 40), on_lane(t, lane, own_lane(t, 3, 0, exponent=3)))
        t.update(f32(2.0 ** -130), on_lane(t, lane, own_lane(t, 4, one, exponent=3)))
        t.update(f32(1.25), on_lane(t, lane, own_lane(t, 5 + lane, f32(0.75))))
    t.read_all()

    # Zero and denormal operands against the largest finite partners on every lane,
    # where a stray significand bit of the zero would reach the sum
    for lane in range(t.lanes):
        t.update(fp_bits(0, 0, 0), on_lane(t, lane, own_lane(t, 8, fp_bits(0, 254, 0x123456), exponent=3)))
        t.update(fp_bits(1, 0, 0x7FFFFF), on_lane(t, lane, own_lane(t, 9, fp_bits(1, 253, 0x7FFFFF), exponent=2)))
        t.update(fp_bits(0, 254, 0x2AAAAA), on_lane(t, lane, own_lane(t, 10, fp_bits(0, 0, 0), exponent=3)))
        t.update(fp_bits(1, 250, 0x7FFFFF), on_lane(t, lane, own_lane(t, 11, fp_bits(0, 0, 0x400000), True, 1)))
    t.read_all()

    # Operand pairs for the upper levels of the product adder, on every lane
    t.clear()
    for n, (multiplier, multiplicand) in enumerate(hard_products()):
        factor = fp_bits(0, 133, multiplicand & 0x7FFFFF)
        t.update(fp_bits(n & 1, 127, multiplier & 0x7FFFFF),
                 [own_lane(t, (n + 7 * lane) % fm.ENTRIES, factor, lane == 1) for lane in range(t.lanes)])
    t.read_all()

    # Walking carries through each lane's accumulator adder. An entry is built up
    # to 2^k - 1 LSB from runs of at most 24 ones, then takes one more LSB, so
    # that the carry runs from bit 0 to bit k and stops there.
    one_lsb = f32(lsb)
    for lane in range(t.lanes):
        for k in range(1, 56):
            entry = (k - 1) % fm.ENTRIES
            if entry == 0:
                t.clear()
            for low in range(0, k, 24):
                run = min(24, k - low)
                piece = f32(((1 << run) - 1) * 2.0 ** (low - 36))
                t.update(piece, on_lane(t, (lane + low // 24) % t.lanes, own_lane(t, entry, one)))
            t.update(one_lsb, on_lane(t, lane, own_lane(t, entry, one)))
            if entry == fm.ENTRIES - 1 or k == 55:
                t.read_all()

    # Walking carries through the merge adders, from two lanes on one entry
    for low, high in ((0, 1), (0, 2), (1, 2))[:3 if t.lanes == 3 else 1]:
        t.clear()
        for shift in range(0, 32):
            lanes = [fm.TileUpdate() for _ in range(t.lanes)]
            lanes[low] = own_lane(t, shift % fm.ENTRIES, f32(((1 << 24) - 1) * 2.0 ** (shift - 36)))
            lanes[high] = own_lane(t, shift % fm.ENTRIES, f32(2.0 ** (shift - 36)))
            t.update(one, lanes)
        t.read_all()

    # Exponent range and signs
    for exponent in range(-3, 4):
        t.update(f32(0.75), [own_lane(t, 14 + exponent, f32(-1.25), exponent % 2 == 0, exponent)])
    t.read_all()

    # NaN, infinity times zero or a denormal, infinity times a number, on every lane
    for lane in range(t.lanes):
        t.clear()
        t.timed_update(nan, on_lane(t, lane, own_lane(t, 2, one)))
        t.clear()
        t.timed_update(one, on_lane(t, lane, own_lane(t, 3, nan)))
        t.clear()
        t.timed_update(inf, on_lane(t, lane, own_lane(t, 4, 0)))
        t.clear()
        t.timed_update(one, on_lane(t, lane, own_lane(t, 4, ninf)))
        t.timed_update(0, on_lane(t, lane, own_lane(t, 5, inf)))
        t.clear()
        t.timed_update(ninf, on_lane(t, lane, own_lane(t, 5, fp_bits(0, 0, 9))))
        t.clear()
        t.timed_update(ninf, on_lane(t, lane, own_lane(t, 6, f32(-3.0))))
        t.clear()
        t.timed_update(f32(5.0), on_lane(t, lane, own_lane(t, 7, inf, True)))
        t.clear()
        t.timed_update(f32(2.0 ** 40), on_lane(t, lane, own_lane(t, 8, f32(2.0 ** 20), exponent=3)))
        t.read_all()

    # -2^55 exactly, and the largest positive addend below the rail
    t.clear()
    for lane in range(t.lanes):
        t.timed_update(f32(2.0 ** 19), on_lane(t, lane, own_lane(t, 10 + lane, one, True)))
        t.timed_update(f32(2.0 ** 19 - 2.0 ** -4), on_lane(t, lane, own_lane(t, 15 + lane, one)))
    t.read_all()

    # Negative addends just beyond 2^55 in magnitude with low bits set saturate and
    # flag, while bits 54:48 alone look like the in-range -2^55
    near = []
    for multiplier in range(0xC00000, 0xC00100):
        multiplicand = -(-(1 << 47) // multiplier)
        if 0 < multiplier * multiplicand - (1 << 47) < 1 << 40:
            near.append((multiplier, multiplicand))
    for lane in range(t.lanes):
        multiplier, multiplicand = near[lane]
        t.clear()
        t.timed_update(fp_bits(0, 136, multiplier & 0x7FFFFF),
                       on_lane(t, lane, own_lane(t, 9 + lane, fp_bits(1, 136, multiplicand & 0x7FFFFF))))
        t.read_all()

    # Merge of same-sign addends, and of mixed signs
    big = f32(2.0 ** 18)
    t.clear()
    t.timed_update(big, [own_lane(t, 12, one, True) for _ in range(t.lanes)])
    t.read_all()
    t.clear()
    t.timed_update(big, [own_lane(t, 13, one) for _ in range(t.lanes)])
    t.clear()
    t.timed_update(big, [own_lane(t, 14, one), own_lane(t, 14, one, True)] + [own_lane(t, 15, one)] * (t.lanes - 2))
    t.read_all()

    # Accumulator saturation from in-range addends, both rails, then back off the rail
    for negative in (False, True):
        t.clear()
        for lane in range(t.lanes):
            for _ in range(3):
                t.update(f32(2.0 ** 17), on_lane(t, lane, own_lane(t, 20 + lane, one, negative, 1)))
            t.update(f32(2.0 ** 17), on_lane(t, lane, own_lane(t, 20 + lane, one, not negative, 0)))
        t.read_all()
    t.clear()
    t.update(f32(2.0 ** 17), [own_lane(t, 23, one, True, 1) for _ in range(t.lanes)])
    t.update(f32(2.0 ** 17), [own_lane(t, 23, one, True, 1) for _ in range(t.lanes)])
    t.read_all()

    # Limit plus a merged sum whose lowest set bit walks from 0 to 56, on every
    # lane and both rails. Two lanes push an entry past a rail to +-1.5 * 2^55,
    # the lane under test adds +-2^k LSB, and 1.5 * 2^54 brings the entry back
    # into range, so a borrow that runs past bit k of the limited sum shows in
    # the read. Bit 56 takes -2^55 from the next lane as well and crosses to
    # the other rail.
    rail = f32(1.5 * 2.0 ** 17)
    cases = []
    for lane in range(t.lanes):
        for negative in (False, True):
            for k in range(57):
                for sign in (False, True):
                    if k == 55 and not sign or k == 56 and (not sign or lane == t.lanes - 1):
                        continue
                    cases.append((lane, negative, k, sign))
    for first in range(0, len(cases), fm.ENTRIES):
        t.clear()
        batch = list(enumerate(cases[first:first + fm.ENTRIES]))
        for entry, (lane, negative, k, sign) in batch:
            partner = (lane + 1) % t.lanes
            t.update(rail, [own_lane(t, entry, one, negative, 1) if n in (lane, partner) else fm.TileUpdate()
                            for n in range(t.lanes)])
        for entry, (lane, negative, k, sign) in batch:
            addend = own_lane(t, entry, one, sign)
            if k == 56:
                lanes = on_lane(t, lane, addend)
                lanes[lane + 1] = addend
                t.update(f32(2.0 ** 19), lanes)
            else:
                t.update(f32(2.0 ** (k - 36)), on_lane(t, lane, addend))
        for entry, (lane, negative, k, sign) in batch:
            t.update(rail, on_lane(t, lane, own_lane(t, entry, one, t.tile.acc[entry] > 0, 1)))
            assert fm.ACC_MIN < t.tile.acc[entry] < fm.ACC_MAX, "limited sum case %d left on a rail" % entry
        t.read_all()

    # Back-to-back and same-cycle updates to one entry, with another owner on lane 1
    t.clear()
    for n in range(30):
        lanes = [own_lane(t, 21, random_value(rng), bool(n & 1), owner=(t.tile_id + 1) % 16 if k == 1 else None)
                 for k in range(t.lanes)]
        t.update(random_value(rng), lanes)
    t.read_all()

    # Wide random operands for the adders
    t.clear()
    for _ in range(200):
        lanes = [own_lane(t, rng.randrange(fm.ENTRIES), random_value(rng, -20, 12), rng.random() < 0.5,
                          rng.randrange(-3, 4)) for _ in range(t.lanes)]
        t.update(random_value(rng, -20, 12), lanes)
    t.read_all()


def tile_run_clear_reset(t, rng):
    t.reset()
    tile_random(t, rng, 60)
    t.timed_update(fp_bits(0, 255, 7), [own_lane(t, 0, f32(1.0))])
    t.timed_update(f32(2.0 ** 40), [own_lane(t, 1, f32(2.0 ** 40))])
    t.read_all()
    t.clear()
    t.read_all()
    tile_random(t, rng, 60)
    t.timed_update(fp_bits(0, 255, 7), [own_lane(t, 0, f32(1.0))])
    t.reset(3)
    t.read_all()
    tile_random(t, rng, 80)
    t.reset(1)
    t.read_all()


WORKLOAD_LOG = {}


def tile_run_workload(t, rng):
    """Updates in the order that the top issues them in its workload run."""
    if t.lanes not in WORKLOAD_LOG:
        WORKLOAD_LOG[t.lanes] = build_top("workload", t.lanes).model.issue_log[:1500]
    t.reset()
    for _, value, lanes in WORKLOAD_LOG[t.lanes]:
        t.update(value, lanes)
    t.read_all()


TILE_RUNS = {
    "random_t0": (tile_run_random, 0),
    "random_t7": (tile_run_random, 7),
    "random_t11": (tile_run_random, 11),
    "corners_t4": (tile_run_corners, 4),
    "corners_t11": (tile_run_corners, 11),
    "clear_reset_t6": (tile_run_clear_reset, 6),
    "workload_t2": (tile_run_workload, 2),
    "workload_t9": (tile_run_workload, 9),
}


def build_tile(name, lanes):
    function, tile_id = TILE_RUNS[name]
    t = TileScenario(name, lanes, tile_id)
    function(t, random.Random(sum(map(ord, name))))
    t.finish()
    return t


# Output

def write_hex(path, words, digits):
    with open(path, "w") as out:
        out.write(HEADER + "\n")
        for word in words:
            out.write("%0*x\n" % (digits, word))


def write_top(name, lanes, s):
    folder = os.path.join(CASES, "lanes%d" % lanes)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, name + ".prog"), s.program, 32)
    write_hex(os.path.join(folder, name + ".ring"), s.ring_words or [0], 40)
    write_hex(os.path.join(folder, name + ".dens"), s.dens_words or [0], 18)
    write_hex(os.path.join(folder, name + ".sums"), s.sum_words or [0], 17)


def write_tile(name, lanes, t):
    folder = os.path.join(CASES, "lanes%d" % lanes)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "tile_" + name + ".prog"), t.lines, 64)


def main():
    only = sys.argv[1:]
    for lanes in (3, 2):
        for name in RUNS:
            if only and name not in only:
                continue
            s = robust_top(name, lanes)
            write_top(name, lanes, s)
            print("top  lanes=%d %-12s %5d commands %6d flits %4d words %5d sums %7d model cycles" % (
                lanes, name, len(s.program), len(s.ring_words), len(s.dens_words), len(s.sum_words),
                s.model.cycle))
        for name in TILE_RUNS:
            if only and name not in only:
                continue
            t = build_tile(name, lanes)
            write_tile(name, lanes, t)
            print("tile lanes=%d %-14s %5d lines" % (lanes, name, len(t.lines)))


if __name__ == "__main__":
    main()
