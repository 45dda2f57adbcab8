"""Bit-exact reference model of the Carballo-FDU at the top and tile ports."""

from collections import deque

# Sizes
TILES = 12
ENTRIES = 25
BASIS = 24
ELEMENTS = 300
DENS_WORDS = 150
BLOCK_FLITS = 256
ACC_WIDTH = 56
FRAC_BITS = 36
ACC_MAX = (1 << (ACC_WIDTH - 1)) - 1
ACC_MIN = -(1 << (ACC_WIDTH - 1))

# Registers
REG_CTRL = 0x00
REG_GROUP = 0x01
REG_BLOCKS = 0x02
REG_STATUS = 0x03
REG_FLAGS = 0x04
REG_DENS_COUNT = 0x05
REG_BLOCKS_SEEN = 0x06
REG_BLOCKS_DROPPED = 0x07
REG_RECORDS = 0x08

# Flag bits
FLAG_NAN = 0
FLAG_OVERFLOW = 1
FLAG_DROP = 2
FLAG_STRAY = 3
FLAG_LONG = 4
FLAG_RECORD = 5
FLAG_START_BUSY = 6
FLAG_START_DENSITY = 7
FLAG_DENS_RANGE = 8
FLAG_REPLAY = 9

CODE_EMPTY = 7

# Update kinds in issue order: (name, target pair, density pair, negative, exponent offset)
UPDATES = (
    ("coulomb1", ("i", "j"), ("k", "l"), False, -1),
    ("coulomb2", ("k", "l"), ("i", "j"), False, -1),
    ("exchange1", ("i", "k"), ("j", "l"), True, -3),
    ("exchange2", ("i", "l"), ("j", "k"), True, -3),
    ("exchange3", ("j", "k"), ("i", "l"), True, -3),
    ("exchange4", ("j", "l"), ("i", "k"), True, -3),
)

# Nominal latencies in clk cycles. Only relative timing of ring traffic and issue
# matters at the ports, and cases keep a margin that covers other choices.
COPY_DELAY = 2
ISSUE_DELAY = 1
PIPE_DELAY = 9


def triangle(r, c):
    if r < c:
        r, c = c, r
    return r * (r + 1) // 2 + c


def triangle_pair(index):
    r = 0
    while (r + 1) * (r + 2) // 2 <= index:
        r += 1
    return r, index - r * (r + 1) // 2


def owner_entry(r, c):
    if r < c:
        r, c = c, r
    if r <= 11:
        return r, c
    return 23 - r, 24 - r + c


def element_of(tile, entry):
    if entry <= tile:
        return triangle(tile, entry)
    r = 23 - tile
    return triangle(r, entry - 24 + r)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value):
    if value > ACC_MAX:
        return ACC_MAX, True
    if value < ACC_MIN:
        return ACC_MIN, True
    return value, False


# Arithmetic

def fp32_fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def scale_code(negative, exponent):
    return (8 if negative else 0) | (exponent & 7)


def scale_fields(scale):
    return bool(scale & 8), to_signed(scale & 7, 3)


def addend(value, factor, negative, exponent):
    """One update as a 56-bit addend. Returns (addend, nan, overflow)."""
    value_sign, value_exp, value_frac = fp32_fields(value)
    factor_sign, factor_exp, factor_frac = fp32_fields(factor)
    value_nan = value_exp == 255 and value_frac != 0
    factor_nan = factor_exp == 255 and factor_frac != 0
    value_inf = value_exp == 255 and value_frac == 0
    factor_inf = factor_exp == 255 and factor_frac == 0
    value_zero = value_exp == 0
    factor_zero = factor_exp == 0

    if value_nan or factor_nan:
        return 0, True, False
    if (value_inf and factor_zero) or (factor_inf and value_zero):
        return 0, True, False

    sign = value_sign ^ factor_sign ^ int(negative)
    if value_inf or factor_inf:
        return (ACC_MIN if sign else ACC_MAX), False, True
    if value_zero or factor_zero:
        return 0, False, False

    product = ((1 << 23) | value_frac) * ((1 << 23) | factor_frac)
    shift = value_exp + factor_exp + exponent - 264
    if shift >= 0:
        magnitude = product << shift
    else:
        drop = -shift
        magnitude = product >> drop
        remainder = product - (magnitude << drop)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and magnitude & 1):
            magnitude += 1

    limit = -ACC_MIN if sign else ACC_MAX
    overflow = magnitude > limit
    if overflow:
        magnitude = limit
    return (-magnitude if sign else magnitude), False, overflow


# Records

def record_fields(record):
    return {
        "v": record & 0xFFFFFFFF,
        "i": (record >> 32) & 31,
        "j": (record >> 37) & 31,
        "k": (record >> 42) & 31,
        "l": (record >> 47) & 31,
        "code": (record >> 52) & 7,
    }


def make_record(v, i, j, k, l, code, spare=0):
    return (v & 0xFFFFFFFF) | (i << 32) | (j << 37) | (k << 42) | (l << 47) | (code << 52) | (spare << 55)


def record_kind(record):
    f = record_fields(record)
    if f["code"] == CODE_EMPTY:
        return "empty"
    if f["code"] > 3 or max(f["i"], f["j"], f["k"], f["l"]) >= BASIS:
        return "discard"
    return "valid"


def record_updates(record, diagonal_weight=True):
    """The six updates of a valid record as (target, density, negative, exponent)."""
    f = record_fields(record)
    updates = []
    for _, target_pair, density_pair, negative, offset in UPDATES:
        tr, tc = f[target_pair[0]], f[target_pair[1]]
        dr, dc = f[density_pair[0]], f[density_pair[1]]
        exponent = f["code"] + offset
        if diagonal_weight and tr == tc:
            exponent += 1
        updates.append((triangle(tr, tc), triangle(dr, dc), negative, exponent))
    return updates


def issue_slots(lanes):
    """Update numbers carried by each issue cycle of one record."""
    if lanes == 3:
        return [[0, 1, 2], [3, 4, 5]]
    if lanes == 2:
        return [[0, 1], [2, 3], [4, 5]]
    raise ValueError("LANES must be 2 or 3")


# Tile

class TileUpdate:
    __slots__ = ("valid", "owner", "entry", "scale", "factor")

    def __init__(self, valid=False, owner=0, entry=0, scale=0, factor=0):
        self.valid = valid
        self.owner = owner
        self.entry = entry
        self.scale = scale
        self.factor = factor


class Tile:
    """One tile: 25 accumulators, same-cycle merge and the two sticky flags."""

    def __init__(self, tile_id, lanes=3):
        self.tile_id = tile_id
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.acc = [0] * ENTRIES
        self.flag_nan = False
        self.flag_ovf = False

    def clear(self):
        self.reset()

    def cycle(self, value, lanes):
        merged = {}
        for lane in lanes:
            if not lane.valid or lane.owner != self.tile_id:
                continue
            negative, exponent = scale_fields(lane.scale)
            amount, nan, overflow = addend(value, lane.factor, negative, exponent)
            self.flag_nan |= nan
            self.flag_ovf |= overflow
            merged[lane.entry] = merged.get(lane.entry, 0) + amount
        for entry, amount in merged.items():
            self.acc[entry], overflow = saturate(self.acc[entry] + amount)
            self.flag_ovf |= overflow


# Top

class Buffer:
    def __init__(self):
        self.state = "free"
        self.flits = []
        self.ready_cycle = 0


class FduTop:
    """Stepped one clk cycle at a time; register accesses, density words and drain takes go between cycles."""

    def __init__(self, lanes=3, copy_delay=COPY_DELAY, issue_delay=ISSUE_DELAY,
                 pipe_delay=PIPE_DELAY, diagonal_weight=True):
        self.lanes = lanes
        self.slots = issue_slots(lanes)
        self.copy_delay = copy_delay
        self.issue_delay = issue_delay
        self.pipe_delay = pipe_delay
        self.diagonal_weight = diagonal_weight
        self.density = [None] * ELEMENTS
        self.ring_pipe = deque([None] * 4)
        self.cycle = 0
        self.issue_log = []
        self.events = []
        self.core_reset()

    # Resets

    def core_reset(self):
        self.group = 0
        self.blocks = 0
        self.flags = 0
        self.dens_count = 0
        self.state = "idle"
        self.done = False
        self.task_group = 0
        self.task_blocks = 0
        self.blocks_seen = 0
        self.blocks_dropped = 0
        self.records = 0
        self.tiles = [Tile(t, self.lanes) for t in range(TILES)]
        self.buffers = [Buffer(), Buffer()]
        self.ready_queue = deque()
        self.issuing = None
        self.issue_position = 0
        self.copy_mode = "closed"
        self.copy_buffer = None
        self.copy_count = 0
        self.copy_pipe = deque([None] * self.copy_delay)
        self.last_issue = -1000
        self.drain_words = []
        self.drain_index = 0

    def set_flag(self, bit):
        self.flags |= 1 << bit

    # Register port

    def register_write(self, address, data):
        if address == REG_CTRL and data & 1:
            self.start()
        elif address == REG_GROUP:
            self.group = data & 0xFF
        elif address == REG_BLOCKS:
            self.blocks = data & 0xFFFF

    def register_read(self, address):
        if address == REG_GROUP:
            return self.group
        if address == REG_BLOCKS:
            return self.blocks
        if address == REG_STATUS:
            return int(self.state == "run") | int(self.state == "drain") << 1 | int(self.done) << 2
        if address == REG_FLAGS:
            return self.all_flags()
        if address == REG_DENS_COUNT:
            return self.dens_count
        if address == REG_BLOCKS_SEEN:
            return self.blocks_seen
        if address == REG_BLOCKS_DROPPED:
            return self.blocks_dropped
        if address == REG_RECORDS:
            return self.records & 0xFFFFFFFF
        return 0

    def all_flags(self):
        flags = self.flags
        if any(t.flag_nan for t in self.tiles):
            flags |= 1 << FLAG_NAN
        if any(t.flag_ovf for t in self.tiles):
            flags |= 1 << FLAG_OVERFLOW
        return flags

    def start(self):
        if self.state != "idle":
            self.set_flag(FLAG_START_BUSY)
            return False
        if self.dens_count < DENS_WORDS:
            self.set_flag(FLAG_START_DENSITY)
            return False
        self.task_group = self.group
        self.task_blocks = self.blocks
        self.flags = 0
        self.dens_count = 0
        self.done = False
        self.blocks_seen = 0
        self.blocks_dropped = 0
        self.records = 0
        for tile in self.tiles:
            tile.clear()
        self.state = "run"
        self.check_end()
        return True

    # Density port

    def dens_ready(self):
        return self.state == "idle"

    def density_word(self, address, data):
        """Offer one word. Returns True when it is taken."""
        if not self.dens_ready():
            return False
        if address >= DENS_WORDS:
            self.set_flag(FLAG_DENS_RANGE)
            return True
        self.density[2 * address] = data & 0xFFFFFFFF
        self.density[2 * address + 1] = (data >> 32) & 0xFFFFFFFF
        self.dens_count = min(self.dens_count + 1, 255)
        return True

    # Drain port

    def drain_valid(self):
        return self.state == "drain"

    def drain_take(self):
        word = self.drain_words[self.drain_index]
        self.drain_index += 1
        last = self.drain_index == ELEMENTS
        if last:
            self.state = "idle"
            self.done = True
        return word, last

    def sums(self):
        """The 300 sums in triangle order, as signed integers in units of 2^-36."""
        out = [0] * ELEMENTS
        for tile in self.tiles:
            for entry in range(ENTRIES):
                out[element_of(tile.tile_id, entry)] = tile.acc[entry]
        return out

    # Clock

    def tick(self, flit=None):
        """One clk edge with the ring_in fields sampled there. Returns ring_out after it."""
        self.ring_pipe.append(flit)
        ring_out = self.ring_pipe.popleft()

        self.issue_step()
        self.copy_pipe.append(flit)
        self.copy_step(self.copy_pipe.popleft())
        self.check_end()
        self.cycle += 1
        return ring_out

    def idle(self, cycles):
        for _ in range(cycles):
            self.tick(None)

    def settle(self, limit=100000):
        """Run until nothing moves inside. Returns the cycles taken."""
        for n in range(limit):
            if self.quiet():
                return n
            self.tick(None)
        raise RuntimeError("model did not settle")

    def quiet(self):
        if any(f is not None for f in self.copy_pipe):
            return False
        if self.state != "run":
            return True
        if self.issuing is not None or self.ready_queue:
            return False
        if self.cycle <= self.last_issue + self.pipe_delay:
            return False
        return self.blocks_seen < self.task_blocks or self.copy_mode == "copy"

    # Copy

    def free_buffer(self):
        for n, buffer in enumerate(self.buffers):
            if buffer.state == "free":
                return n
        return None

    def copy_step(self, flit):
        if flit is None:
            return
        valid, first, last, group, data = flit
        if not valid or group != self.task_group:
            return
        running = self.state == "run"

        if first:
            if self.copy_mode == "copy":
                self.buffers[self.copy_buffer].state = "free"
                self.buffers[self.copy_buffer].flits = []
                self.set_flag(FLAG_LONG)
            self.copy_mode = "closed"
            if not running or self.blocks_seen >= self.task_blocks:
                self.set_flag(FLAG_STRAY)
                self.copy_mode = "ignore"
            else:
                self.blocks_seen += 1
                buffer = self.free_buffer()
                if buffer is None:
                    self.events.append(("drop", self.cycle, None))
                    self.blocks_dropped += 1
                    self.set_flag(FLAG_DROP)
                    self.copy_mode = "ignore"
                else:
                    self.copy_mode = "copy"
                    self.copy_buffer = buffer
                    self.copy_count = 0
                    self.buffers[buffer].state = "fill"
                    self.buffers[buffer].flits = []
        elif self.copy_mode == "closed":
            self.set_flag(FLAG_STRAY)
            return

        if self.copy_mode == "copy":
            buffer = self.buffers[self.copy_buffer]
            self.copy_count += 1
            if self.copy_count > BLOCK_FLITS:
                buffer.state = "free"
                buffer.flits = []
                self.set_flag(FLAG_LONG)
                self.copy_mode = "ignore"
            else:
                buffer.flits.append(data)
                if last:
                    buffer.state = "ready"
                    buffer.ready_cycle = self.cycle
                    self.events.append(("ready", self.cycle, self.copy_buffer))
                    self.ready_queue.append(self.copy_buffer)
                    self.copy_mode = "closed"
                    return
        if last:
            self.copy_mode = "closed"

    # Issue

    def issue_step(self):
        if self.issuing is None:
            if not self.ready_queue:
                return
            head = self.ready_queue[0]
            if self.cycle < self.buffers[head].ready_cycle + self.issue_delay:
                return
            self.ready_queue.popleft()
            self.issuing = head
            self.issue_position = 0
            self.buffers[head].state = "issue"
            self.events.append(("issue_start", self.cycle, head))

        buffer = self.buffers[self.issuing]
        per_record = len(self.slots)
        flit_index, rest = divmod(self.issue_position, 2 * per_record)
        record_index, slot = divmod(rest, per_record)
        record = (buffer.flits[flit_index] >> (64 * record_index)) & ((1 << 64) - 1)
        self.issue_cycle(record, slot)
        self.last_issue = self.cycle

        self.issue_position += 1
        if self.issue_position == 2 * per_record * len(buffer.flits):
            buffer.state = "free"
            buffer.flits = []
            self.events.append(("issue_end", self.cycle, self.issuing))
            self.issuing = None

    def issue_cycle(self, record, slot):
        kind = record_kind(record)
        if kind == "empty":
            return
        if kind == "discard":
            if slot == 0:
                self.set_flag(FLAG_RECORD)
            return
        if slot == 0:
            self.records += 1
        updates = record_updates(record, self.diagonal_weight)
        value = record & 0xFFFFFFFF
        lanes = []
        for number in self.slots[slot]:
            target, dens_index, negative, exponent = updates[number]
            owner, entry = owner_entry(*triangle_pair(target))
            factor = self.density[dens_index]
            if factor is None:
                raise RuntimeError("density element %d used before it was loaded" % dens_index)
            lanes.append(TileUpdate(True, owner, entry, scale_code(negative, exponent), factor))
        while len(lanes) < self.lanes:
            lanes.append(TileUpdate())
        self.issue_log.append((self.cycle, value, lanes))
        for tile in self.tiles:
            tile.cycle(value, lanes)

    # Task end

    def check_end(self):
        if self.state != "run":
            return
        if self.blocks_seen < self.task_blocks or self.copy_mode == "copy":
            return
        if self.ready_queue or self.issuing is not None:
            return
        if self.cycle <= self.last_issue + self.pipe_delay:
            return
        self.state = "drain"
        self.drain_words = [s & ((1 << 64) - 1) for s in self.sums()]
        self.drain_index = 0


# Direct Fock sum

def permutations(i, j, k, l):
    return {(i, j, k, l), (j, i, k, l), (i, j, l, k), (j, i, l, k),
            (k, l, i, j), (l, k, i, j), (k, l, j, i), (l, k, j, i)}


def degeneracy_code(i, j, k, l):
    return {1: 0, 2: 1, 4: 2, 8: 3}[len(permutations(i, j, k, l))]


def full_fock(integrals, density, basis=BASIS):
    """F(a,b) = sum D(c,d)(2(ab|cd) - (ac|bd)) over the full matrices, in double precision.

    integrals is a list of ((i, j, k, l), value) with each unique integral once, density
    maps a triangle index to a float. Returns the lower triangle in triangle order.
    """
    import numpy as np

    eri = np.zeros((basis,) * 4)
    for (i, j, k, l), value in integrals:
        for p in permutations(i, j, k, l):
            eri[p] = value
    d = np.zeros((basis, basis))
    for r in range(basis):
        for c in range(r + 1):
            d[r, c] = d[c, r] = density[triangle(r, c)]
    coulomb = np.einsum("abcd,cd->ab", eri, d)
    exchange = np.einsum("acbd,cd->ab", eri, d)
    fock = 2.0 * coulomb - exchange
    return [fock[r, c] for r in range(basis) for c in range(r + 1)]
