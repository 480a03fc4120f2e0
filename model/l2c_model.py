# ----------------------------------------------------------------------------
# l2c_model.py  --  Transaction-level reference model of the bank
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------

WAYS       = 8
SETS       = 64
LINE_BYTES = 64
HALF_BYTES = 32

STATE_I = 0
STATE_S = 1
STATE_E = 2
STATE_M = 3

OP_READ       = 0
OP_WRITE      = 1
OP_INVALIDATE = 2
OP_DOWNGRADE  = 3

CODE_ZERO = 0
CODE_REP8 = 1
CODE_B8D1 = 2
CODE_B8D2 = 3
CODE_B4D1 = 4
CODE_RAW  = 7

# Smallest image first, so B4D1 is tried ahead of B8D2
CODE_ORDER = (CODE_ZERO, CODE_REP8, CODE_B8D1, CODE_B4D1, CODE_B8D2)

IMAGE_SIZE = {
    CODE_ZERO: 0,
    CODE_REP8: 8,
    CODE_B8D1: 17,
    CODE_B4D1: 22,
    CODE_B8D2: 25,
    CODE_RAW:  64,
}

REG_ID          = 0x000
REG_CTRL        = 0x004
REG_STATUS      = 0x008
REG_WAY_DISABLE = 0x00C
REG_HIT_COUNT0  = 0x020

MASK32 = 0xFFFF_FFFF


# ----------------------------------------------------------------------------
# Address fields
# ----------------------------------------------------------------------------

def subline_of(addr):
    return addr & 1


def set_of(addr):
    return (addr >> 1) & (SETS - 1)


def tag_of(addr):
    return addr >> 7


def line_address(tag, set_index, subline):
    return (tag << 7) | (set_index << 1) | subline


# ----------------------------------------------------------------------------
# Compression
# ----------------------------------------------------------------------------

def fits_signed(value, bits, width):
    """True when value (taken modulo 2**width) equals its sign extension from bit bits-1."""
    value &= (1 << width) - 1
    half = 1 << (bits - 1)
    return value < half or value >= (1 << width) - half


def elements(line, size):
    return [int.from_bytes(line[i:i + size], "little") for i in range(0, LINE_BYTES, size)]


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _base_delta(line, size, delta_bits):
    """Deltas and mask for one base-delta encoding, or None when a value does not fit."""
    width = size * 8
    modulus = 1 << width
    values = elements(line, size)
    base = values[0]
    deltas = []
    mask = 0
    for j, value in enumerate(values):
        difference = (value - base) % modulus
        if fits_signed(difference, delta_bits, width):
            deltas.append(difference & ((1 << delta_bits) - 1))
            mask |= 1 << j
        elif fits_signed(value, delta_bits, width):
            deltas.append(value & ((1 << delta_bits) - 1))
        else:
            return None
    return base, deltas, mask


@dataclass(frozen=True)
class Compressed:
    compressed: bool
    code: int
    image: bytes


def compress(line):
    """First encoding in code order that fits. An uncompressed line gets code 7 and a zero image."""
    line = bytes(line)
    assert len(line) == LINE_BYTES
    image = bytearray(HALF_BYTES)
    words = elements(line, 8)

    if not any(line):
        return Compressed(True, CODE_ZERO, bytes(image))

    if all(word == words[0] for word in words):
        image[0:8] = line[0:8]
        return Compressed(True, CODE_REP8, bytes(image))

    result = _base_delta(line, 8, 8)
    if result is not None:
        base, deltas, mask = result
        image[0:8] = base.to_bytes(8, "little")
        for j, delta in enumerate(deltas):
            image[8 + j] = delta
        image[16] = mask
        return Compressed(True, CODE_B8D1, bytes(image))

    result = _base_delta(line, 4, 8)
    if result is not None:
        base, deltas, mask = result
        image[0:4] = base.to_bytes(4, "little")
        for j, delta in enumerate(deltas):
            image[4 + j] = delta
        image[20:22] = mask.to_bytes(2, "little")
        return Compressed(True, CODE_B4D1, bytes(image))

    result = _base_delta(line, 8, 16)
    if result is not None:
        base, deltas, mask = result
        image[0:8] = base.to_bytes(8, "little")
        for j, delta in enumerate(deltas):
            image[8 + 2 * j:10 + 2 * j] = delta.to_bytes(2, "little")
        image[24] = mask
        return Compressed(True, CODE_B8D2, bytes(image))

    return Compressed(False, CODE_RAW, bytes(image))


def _expand(base, deltas, mask, size, delta_bits):
    width = size * 8
    modulus = 1 << width
    out = bytearray()
    for j, delta in enumerate(deltas):
        value = ((base if (mask >> j) & 1 else 0) + sign_extend(delta, delta_bits)) % modulus
        out += value.to_bytes(size, "little")
    return bytes(out)


def decompress(code, image):
    """Line from a 32-byte image. Codes 5, 6 and 7 have no image and are refused."""
    image = bytes(image)
    assert len(image) == HALF_BYTES
    if code == CODE_ZERO:
        return bytes(LINE_BYTES)
    if code == CODE_REP8:
        return image[0:8] * 8
    if code == CODE_B8D1:
        base = int.from_bytes(image[0:8], "little")
        return _expand(base, list(image[8:16]), image[16], 8, 8)
    if code == CODE_B8D2:
        base = int.from_bytes(image[0:8], "little")
        deltas = [int.from_bytes(image[8 + 2 * j:10 + 2 * j], "little") for j in range(8)]
        return _expand(base, deltas, image[24], 8, 16)
    if code == CODE_B4D1:
        base = int.from_bytes(image[0:4], "little")
        mask = int.from_bytes(image[20:22], "little")
        return _expand(base, list(image[4:20]), mask, 4, 8)
    raise ValueError(f"code {code} has no compressed image")


# ----------------------------------------------------------------------------
# Tag entry
# ----------------------------------------------------------------------------

@dataclass
class Subline:
    state: int = STATE_I
    compressed: bool = False
    code: int = CODE_RAW


@dataclass
class Entry:
    tag: int = 0
    sub: list = field(default_factory=lambda: [Subline(), Subline()])

    def empty(self):
        return all(s.state == STATE_I for s in self.sub)

    def encode(self):
        """64-bit tag entry. An empty way, and the fields of an I sub-line, are written as zero."""
        if self.empty():
            return 0
        word = self.tag & ((1 << 23) - 1)
        for u, shift in ((0, 23), (1, 29)):
            s = self.sub[u]
            if s.state == STATE_I:
                continue
            word |= s.state << shift
            word |= int(s.compressed) << (shift + 2)
            word |= s.code << (shift + 3)
        return word


# ----------------------------------------------------------------------------
# Pseudo-LRU tree
# ----------------------------------------------------------------------------

# Seven node bits in heap order: bit 0 is the root, bits 1 and 2 the
# four-way nodes, bits 3 to 6 the two-way nodes. A bit of 0 points at the
# lower half as the LRU side.

def plru_choose(bits, eligible):
    """Way chosen by the tree among the eligible ways (a bit mask), or None."""
    if eligible == 0:
        return None
    node, low, size = 0, 0, WAYS
    while size > 1:
        half = size // 2
        lower = ((1 << half) - 1) << low
        upper = ((1 << half) - 1) << (low + half)
        go_upper = (bits >> node) & 1
        if go_upper and not eligible & upper:
            go_upper = 0
        elif not go_upper and not eligible & lower:
            go_upper = 1
        if go_upper:
            low += half
        node = 2 * node + 1 + go_upper
        size = half
    return low


def plru_touch(bits, way):
    """Every node on the path to way points away from it."""
    node, low, size = 0, 0, WAYS
    while size > 1:
        half = size // 2
        upper = way >= low + half
        if upper:
            bits &= ~(1 << node)
            low += half
        else:
            bits |= 1 << node
        node = 2 * node + 1 + int(upper)
        size = half
    return bits


# ----------------------------------------------------------------------------
# Bank
# ----------------------------------------------------------------------------

@dataclass
class Response:
    hit: bool
    state: int
    data: bytes | None = None


@dataclass
class Victim:
    addr: int
    dirty: bool
    data: bytes


class Bank:
    def __init__(self, comp_lanes=8):
        self.comp_lanes = comp_lanes
        self.reset()

    def reset(self):
        self.tags = [[Entry() for _ in range(WAYS)] for _ in range(SETS)]
        self.frames = [[bytearray(LINE_BYTES) for _ in range(WAYS)] for _ in range(SETS)]
        self.plru = [0] * SETS
        self.hit_counters = [0] * WAYS
        self.hit_snapshot = [0] * WAYS
        self.way_disable = 0
        self.flush_steps = []
        self.init_busy = False
        self.victims = []

    # ------------------------------------------------------------------------
    # Lookup and frame access
    # ------------------------------------------------------------------------

    def enabled(self):
        return ~self.way_disable & 0xFF

    def find(self, addr):
        """Way holding the line, or None."""
        s, t, u = set_of(addr), tag_of(addr), subline_of(addr)
        for w, entry in enumerate(self.tags[s]):
            if entry.tag == t and entry.sub[u].state != STATE_I:
                return w
        return None

    def state_of(self, addr):
        w = self.find(addr)
        return STATE_I if w is None else self.tags[set_of(addr)][w].sub[subline_of(addr)].state

    def read_line(self, set_index, way, subline):
        entry = self.tags[set_index][way]
        frame = self.frames[set_index][way]
        info = entry.sub[subline]
        if info.compressed:
            half = frame[HALF_BYTES * subline:HALF_BYTES * (subline + 1)]
            return decompress(info.code, half)
        return bytes(frame)

    def store(self, set_index, way, subline, tag, state, line):
        """Store a line in a way, compressed in its half if it fits, else whole."""
        entry = self.tags[set_index][way]
        result = compress(line)
        entry.tag = tag
        if result.compressed:
            self.frames[set_index][way][HALF_BYTES * subline:HALF_BYTES * (subline + 1)] = result.image
            entry.sub[subline] = Subline(state, True, result.code)
        else:
            self.frames[set_index][way][:] = line
            entry.sub[subline] = Subline(state, False, CODE_RAW)
            entry.sub[subline ^ 1] = Subline()

    def store_image(self, set_index, way, subline, tag, info, image):
        entry = self.tags[set_index][way]
        entry.tag = tag
        entry.sub[subline] = Subline(info.state, True, info.code)
        self.frames[set_index][way][HALF_BYTES * subline:HALF_BYTES * (subline + 1)] = image

    def evict_way(self, set_index, way):
        """Every valid line of the way leaves as a victim, sub-line 0 first."""
        entry = self.tags[set_index][way]
        for u in (0, 1):
            if entry.sub[u].state != STATE_I:
                self.victims.append(Victim(line_address(entry.tag, set_index, u),
                                           entry.sub[u].state == STATE_M,
                                           self.read_line(set_index, way, u)))
        self.tags[set_index][way] = Entry()

    def allocation_way(self, set_index, eligible):
        """Lowest-numbered empty eligible way, else the pseudo-LRU way among them."""
        for w in range(WAYS):
            if (eligible >> w) & 1 and self.tags[set_index][w].empty():
                return w
        return plru_choose(self.plru[set_index], eligible)

    def split(self, set_index, way, subline, state, line):
        """Keep the grown line uncompressed in its way and move its partner out."""
        entry = self.tags[set_index][way]
        partner = subline ^ 1
        info = entry.sub[partner]
        image = bytes(self.frames[set_index][way][HALF_BYTES * partner:HALF_BYTES * (partner + 1)])
        target = self.allocation_way(set_index, self.enabled() & ~(1 << way))
        if target is None:
            self.victims.append(Victim(line_address(entry.tag, set_index, partner),
                                       info.state == STATE_M,
                                       decompress(info.code, image)))
        else:
            self.evict_way(set_index, target)
            self.store_image(set_index, target, partner, entry.tag, info, image)
            self.plru[set_index] = plru_touch(self.plru[set_index], target)
        self.frames[set_index][way][:] = line
        entry.sub[subline] = Subline(state, False, CODE_RAW)
        entry.sub[partner] = Subline()

    def update_in_place(self, set_index, way, subline, state, line):
        """New data for a present line: its half, the whole frame, or a split."""
        entry = self.tags[set_index][way]
        partner_valid = entry.sub[subline ^ 1].state != STATE_I
        if not compress(line).compressed and partner_valid:
            self.split(set_index, way, subline, state, line)
        else:
            self.store(set_index, way, subline, entry.tag, state, line)

    def count_hit(self, way):
        self.hit_counters[way] = (self.hit_counters[way] + 1) & MASK32

    # ------------------------------------------------------------------------
    # Requests
    # ------------------------------------------------------------------------

    def request(self, op, addr, wdata=None, be=0):
        s, u = set_of(addr), subline_of(addr)
        w = self.find(addr)
        old = STATE_I if w is None else self.tags[s][w].sub[u].state

        if op == OP_READ:
            if w is None:
                return Response(False, STATE_I)
            self.plru[s] = plru_touch(self.plru[s], w)
            self.count_hit(w)
            return Response(True, old, self.read_line(s, w, u))

        if op == OP_WRITE:
            if old not in (STATE_E, STATE_M):
                return Response(False, old)
            merged = bytearray(self.read_line(s, w, u))
            for i in range(LINE_BYTES):
                if (be >> i) & 1:
                    merged[i] = wdata[i]
            self.plru[s] = plru_touch(self.plru[s], w)
            self.count_hit(w)
            self.update_in_place(s, w, u, STATE_M, bytes(merged))
            return Response(True, old)

        if op in (OP_INVALIDATE, OP_DOWNGRADE):
            if w is None:
                return Response(False, STATE_I)
            data = self.read_line(s, w, u) if old == STATE_M else None
            entry = self.tags[s][w]
            if op == OP_INVALIDATE:
                entry.sub[u] = Subline()
            else:
                entry.sub[u].state = STATE_S
            return Response(True, old, data)

        raise ValueError(f"operation {op}")

    # ------------------------------------------------------------------------
    # Fills
    # ------------------------------------------------------------------------

    def fill(self, addr, state, line):
        s, t, u = set_of(addr), tag_of(addr), subline_of(addr)
        state = STATE_S if state == STATE_I else state
        line = bytes(line)
        w = self.find(addr)

        # The split target is chosen from the tree after this fill's own update
        if w is not None:
            self.plru[s] = plru_touch(self.plru[s], w)
            self.update_in_place(s, w, u, state, line)
            return

        if compress(line).compressed:
            partner = self.find(addr ^ 1)
            if partner is not None and (self.enabled() >> partner) & 1:
                info = self.tags[s][partner].sub[u ^ 1]
                if info.compressed:
                    self.store(s, partner, u, t, state, line)
                    self.plru[s] = plru_touch(self.plru[s], partner)
                    return

        v = self.allocation_way(s, self.enabled())
        self.evict_way(s, v)
        self.store(s, v, u, t, state, line)
        self.plru[s] = plru_touch(self.plru[s], v)

    # ------------------------------------------------------------------------
    # Flush walk
    # ------------------------------------------------------------------------

    def flush_busy(self):
        return bool(self.flush_steps)

    def flush_step(self):
        s, w = self.flush_steps.pop(0)
        if not self.tags[s][w].empty():
            self.evict_way(s, w)

    def flush(self):
        while self.flush_steps:
            self.flush_step()

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def id_value(self):
        return WAYS | (SETS << 8) | (LINE_BYTES << 16) | (self.comp_lanes << 24)

    def apb_read(self, offset):
        """(prdata, pslverr)"""
        if offset == REG_ID:
            return self.id_value(), False
        if offset == REG_CTRL:
            return 0, False
        if offset == REG_STATUS:
            return int(self.init_busy) | (int(self.flush_busy()) << 1), False
        if offset == REG_WAY_DISABLE:
            return self.way_disable, False
        if REG_HIT_COUNT0 <= offset < REG_HIT_COUNT0 + 4 * WAYS and offset % 4 == 0:
            return self.hit_snapshot[(offset - REG_HIT_COUNT0) // 4], False
        return 0, True

    def apb_write(self, offset, value):
        """pslverr; a refused write changes nothing"""
        if offset == REG_CTRL:
            if value & 1:
                self.hit_snapshot = list(self.hit_counters)
                self.hit_counters = [0] * WAYS
            return False
        if offset == REG_WAY_DISABLE:
            mask = value & 0xFF
            if self.flush_busy() or mask == 0xFF:
                return True
            newly = mask & ~self.way_disable
            self.way_disable = mask
            if not self.init_busy:
                self.flush_steps = [(s, w) for s in range(SETS) for w in range(WAYS) if (newly >> w) & 1]
            return False
        return True
