# Ecru-PGV reference model

MASK32 = 0xFFFFFFFF
MASK16 = 0xFFFF
HALF = 1 << 31
REACH = (1 << 24) - 1
ROTATIONS = (7, 13, 19, 5, 11, 23)


def rotl(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def content_word(seed, index):
    keys = (seed & MASK32, (seed >> 32) & MASK32)
    word = index & 0x3FFFFFFF
    for round_index, amount in enumerate(ROTATIONS):
        word ^= keys[round_index & 1]
        word = (word + rotl(word, amount)) & MASK32
    return word


def content_byte(seed, sequence):
    sequence &= MASK32
    return (content_word(seed, sequence >> 2) >> (8 * (sequence & 3))) & 0xFF


def content_bytes(seed, sequence, length):
    return bytes(content_byte(seed, sequence + offset) for offset in range(length))


# Checksum

def fold(total):
    while total > MASK16:
        total = (total & MASK16) + (total >> 16)
    return total


def checksum(data):
    total = 0
    for index in range(0, len(data), 2):
        high = data[index]
        low = data[index + 1] if index + 1 < len(data) else 0
        total += (high << 8) | low
    return fold(total)


def swap16(value):
    return ((value & 0xFF) << 8) | (value >> 8)


# Modular order

def before(x, y):
    return ((x - y) & MASK32) >= HALF


def at_or_before(x, y):
    return not before(y, x)


def seq_min(x, y):
    return x if before(x, y) else y


def seq_max(x, y):
    return y if before(x, y) else x


# TX beats

def tx_beat_count(sequence, length):
    return max(1, -(-((sequence & 15) + length) // 16))


def tx_beats(seed, sequence, length):
    sequence &= MASK32
    start_lane = sequence & 15
    base = sequence - start_lane
    count = tx_beat_count(sequence, length)
    beats = []
    total = 0
    for beat_index in range(count):
        lanes = []
        keep = 0
        for lane in range(16):
            offset = 16 * beat_index + lane - start_lane
            if 0 <= offset < length:
                lanes.append(content_byte(seed, base + 16 * beat_index + lane))
                keep |= 1 << lane
            else:
                lanes.append(0)

        # fold lane pairs 2j (high) and 2j+1 as the TX folder does
        for lane in range(0, 16, 2):
            total += (lanes[lane] << 8) | lanes[lane + 1]

        beats.append({
            "data": int.from_bytes(bytes(lanes), "little"),
            "keep": keep,
            "first": beat_index == 0,
            "last": beat_index == count - 1,
            "csum": 0,
        })

    # swap for an odd start, because lane pairs then straddle the payload's pairs
    csum = fold(total)
    if sequence & 1:
        csum = swap16(csum)
    beats[-1]["csum"] = csum
    return beats


# Window state

class Window:
    __slots__ = ("edge", "a1", "b1", "a2", "b2")

    def __init__(self, edge=0, a1=0, b1=0, a2=0, b2=0):
        self.edge = edge & MASK32
        self.a1, self.b1 = (a1 & MASK32, b1 & MASK32) if a1 != b1 else (0, 0)
        self.a2, self.b2 = (a2 & MASK32, b2 & MASK32) if a2 != b2 else (0, 0)

    def fields(self):
        return (self.edge, self.a1, self.b1, self.a2, self.b2)

    def copy(self):
        return Window(*self.fields())

    def r1_empty(self):
        return self.a1 == self.b1

    def r2_empty(self):
        return self.a2 == self.b2

    def __eq__(self, other):
        return isinstance(other, Window) and self.fields() == other.fields()

    def __repr__(self):
        return "Window(E=%#x, R1=[%#x, %#x), R2=[%#x, %#x))" % self.fields()


def window_valid(window):
    edge, a1, b1, a2, b2 = window.fields()
    limit = (edge + REACH) & MASK32

    def range_ok(start, end):
        return before(edge, start) and before(start, end) and at_or_before(end, limit)

    if window.r1_empty():
        return window.r2_empty() and a1 == b1 == 0 and a2 == b2 == 0
    if not range_ok(a1, b1):
        return False
    if window.r2_empty():
        return a2 == b2 == 0
    return range_ok(a2, b2) and before(b1, a2)


def pack_window(window):
    edge, a1, b1, a2, b2 = window.fields()
    mask24 = (1 << 24) - 1
    return (edge | (a1 & mask24) << 32 | (b1 & mask24) << 56
            | (a2 & mask24) << 80 | (b2 & mask24) << 104)


def expand(edge, stored):
    high = (edge >> 24) + (1 if stored < (edge & 0xFFFFFF) else 0)
    return ((high & 0xFF) << 24) | stored


def unpack_window(word):
    mask24 = (1 << 24) - 1
    edge = word & MASK32
    ends = [expand(edge, (word >> shift) & mask24) for shift in (32, 56, 80, 104)]
    return Window(edge, *ends)


# Classification

def classify(window, sequence, length):
    edge = window.edge
    start = sequence & MASK32
    end = (start + length) & MASK32

    if not before(start, edge):
        behind = 0
    elif before(end, edge) or end == edge:
        behind = length
    else:
        behind = (edge - start) & MASK16

    def over(range_start, range_end):
        if range_start == range_end or not before(start, range_end) or not before(range_start, end):
            return 0
        return (seq_min(end, range_end) - seq_max(start, range_start)) & MASK16

    retx = behind + over(window.a1, window.b1) + over(window.a2, window.b2)
    return length - retx, retx


# Update

def update_branch(window, sequence, length):
    edge, a1, b1, a2, b2 = window.fields()
    start = sequence & MASK32
    end = (start + length) & MASK32
    r1_full = not window.r1_empty()
    r2_full = not window.r2_empty()

    if length == 0:
        return "empty", window.copy(), False

    if at_or_before(start, edge) and before(edge, end):
        if r2_full and at_or_before(a2, end):
            return "edge_joins_r2", Window(seq_max(end, b2)), False
        if r1_full and at_or_before(a1, end):
            return "edge_joins_r1", Window(seq_max(end, b1), a2, b2), False
        return "edge", Window(end, a1, b1, a2, b2), False

    if before(edge, start):
        if before((edge + REACH) & MASK32, end):
            return "beyond_reach", window.copy(), True
        touch1 = r1_full and at_or_before(start, b1) and at_or_before(a1, end)
        touch2 = r2_full and at_or_before(start, b2) and at_or_before(a2, end)
        if touch1 and touch2:
            return "bridge", Window(edge, seq_min(start, a1), seq_max(end, b2)), False
        if touch1:
            return "merge_r1", Window(edge, seq_min(start, a1), seq_max(end, b1), a2, b2), False
        if touch2:
            return "merge_r2", Window(edge, a1, b1, seq_min(start, a2), seq_max(end, b2)), False
        if not r1_full:
            return "new_r1", Window(edge, start, end), False
        if before(end, a1):
            return "below_r1", Window(edge, start, end, a1, b1), r2_full
        if not r2_full:
            return "new_r2", Window(edge, a1, b1, start, end), False
        if before(end, a2):
            return "replace_r2", Window(edge, a1, b1, start, end), True
        return "beyond_r2", window.copy(), True

    return "behind", window.copy(), False


def update(window, sequence, length):
    _, after, lost = update_branch(window, sequence, length)
    return after, lost


# RX verdict

STATUS_RX_ERROR = 1
STATUS_LENGTH = 2
STATUS_NOT_RECORDED = 4


def rx_beat_count(length):
    return max(1, -(-length // 16))


def rx_verdict(seed, window, sequence, length, payload, rx_error=False, beats=None):
    if beats is None:
        beats = rx_beat_count(length)
    status = (STATUS_RX_ERROR if rx_error else 0)
    if beats != rx_beat_count(length):
        status |= STATUS_LENGTH

    verdict = {"new": 0, "retx": 0, "status": status, "mismatch": False,
               "offset": 0, "csum": 0}
    if status:
        return verdict, window.copy()

    received = bytes(payload[:length])
    expected = content_bytes(seed, sequence, length)
    for offset in range(length):
        if received[offset] != expected[offset]:
            verdict["mismatch"] = True
            verdict["offset"] = offset
            break

    verdict["new"], verdict["retx"] = classify(window, sequence, length)
    verdict["csum"] = checksum(received)
    after, lost = update(window, sequence, length)
    if lost:
        verdict["status"] |= STATUS_NOT_RECORDED
    return verdict, after


def rx_packed_beats(payload, length):
    data = bytes(payload) + bytes(16 * rx_beat_count(length) - len(payload))
    return [int.from_bytes(data[16 * index:16 * index + 16], "little")
            for index in range(rx_beat_count(length))]


# Statistics

FLAG_MISMATCH = 1
FLAG_RX_ERROR = 2
FLAG_LENGTH = 4
FLAG_NOT_RECORDED = 8


def stat_record(connection, verdict):
    status = verdict["status"]
    flags = ((FLAG_MISMATCH if verdict["mismatch"] else 0)
             | (FLAG_RX_ERROR if status & STATUS_RX_ERROR else 0)
             | (FLAG_LENGTH if status & STATUS_LENGTH else 0)
             | (FLAG_NOT_RECORDED if status & STATUS_NOT_RECORDED else 0))
    return {"conn": connection, "new": verdict["new"], "retx": verdict["retx"], "flags": flags}


COUNTER_FIELDS = (
    # name, low bit, width, saturates
    ("new", 0, 48, False),
    ("retx", 48, 32, False),
    ("segments", 80, 24, False),
    ("mismatch", 104, 8, True),
    ("dead", 112, 8, True),
    ("not_recorded", 120, 8, True),
)


def counter_field(counter, name):
    for field, low, width, _ in COUNTER_FIELDS:
        if field == name:
            return (counter >> low) & ((1 << width) - 1)
    raise KeyError(name)


def counter_update(counter, record):
    flags = record["flags"]
    increments = {
        "new": record["new"],
        "retx": record["retx"],
        "segments": 1,
        "mismatch": 1 if flags & FLAG_MISMATCH else 0,
        "dead": 1 if flags & (FLAG_RX_ERROR | FLAG_LENGTH) else 0,
        "not_recorded": 1 if flags & FLAG_NOT_RECORDED else 0,
    }
    result = 0
    for name, low, width, saturates in COUNTER_FIELDS:
        limit = (1 << width) - 1
        value = counter_field(counter, name) + increments[name]
        value = min(value, limit) if saturates else value & limit
        result |= value << low
    return result


# Block

class Port:
    def __init__(self):
        self.seeds = [0] * 256
        self.windows = [Window() for _ in range(256)]

    def tx(self, connection, sequence, length):
        return tx_beats(self.seeds[connection], sequence, length)

    def rx(self, connection, sequence, length, payload, rx_error=False, beats=None):
        verdict, after = rx_verdict(self.seeds[connection], self.windows[connection],
                                    sequence, length, payload, rx_error, beats)
        self.windows[connection] = after
        return verdict


class Block:
    def __init__(self):
        self.core_reset()
        self.core_ready = True

    def core_reset(self):
        self.ports = [Port() for _ in range(4)]
        self.counters = [[0] * 256 for _ in range(4)]
        self.core_ready = False

    def clear_done(self):
        self.core_ready = True

    def rx(self, port, connection, sequence, length, payload, rx_error=False, beats=None):
        verdict = self.ports[port].rx(connection, sequence, length, payload, rx_error, beats)
        record = stat_record(connection, verdict)
        self.counters[port][connection] = counter_update(self.counters[port][connection], record)
        return verdict, record

    def seed_write(self, port, connection, seed):
        self.ports[port].seeds[connection] = seed & ((1 << 64) - 1)

    def window_write(self, port, connection, edge):
        self.ports[port].windows[connection] = Window(edge)

    def read_and_clear(self, port, connection):
        value = self.counters[port][connection]
        self.counters[port][connection] = 0
        return value


# AHB register map

OKAY = 0
ERROR = 1
ID_VALUE = 0x50475631


def decode(address):
    if address & 3:
        return None
    if address == 0x0000:
        return ("id",)
    if address == 0x0004:
        return ("status",)
    if address == 0x0010:
        return ("seed_low",)
    if 0x2000 <= address < 0x4000:
        offset = address - 0x2000
        return ("seed_high" if offset & 4 else "seed_low_alias", offset >> 11, (offset >> 3) & 0xFF)
    if 0x4000 <= address < 0x5000:
        offset = address - 0x4000
        return ("window", offset >> 10, (offset >> 2) & 0xFF)
    if 0x8000 <= address < 0xC000:
        offset = address - 0x8000
        return ("stats", offset >> 12, (offset >> 4) & 0xFF, (offset >> 2) & 3)
    if 0xC000 <= address < 0x10000:
        offset = address - 0xC000
        return ("stats_clear", offset >> 12, (offset >> 4) & 0xFF, (offset >> 2) & 3)
    return None


ACCESS = {
    "id": "ro", "status": "ro", "seed_low": "rw", "seed_low_alias": "wo",
    "seed_high": "wo", "window": "wo", "stats": "ro", "stats_clear": "ro",
}


class AhbSlave:
    def __init__(self, block):
        self.block = block
        self.fabric_reset()

    def fabric_reset(self):
        self.seed_low = 0
        self.holding = 0
        self.clear_holding = 0

    def needs_core(self, register, write):
        kind = register[0]
        return (kind in ("seed_high", "window") and write) or (kind in ("stats", "stats_clear") and register[3] == 0)

    def transfer(self, address, write, data=0, size=2, trans=2):
        if not trans & 2:
            return OKAY, 0
        register = decode(address & MASK16)
        if size != 2 or register is None:
            return ERROR, 0
        access = ACCESS[register[0]]
        if (write and access == "ro") or (not write and access == "wo"):
            return ERROR, 0
        if self.needs_core(register, write) and not self.block.core_ready:
            return ERROR, 0

        data &= MASK32
        kind = register[0]
        if kind == "id":
            return OKAY, ID_VALUE
        if kind == "status":
            return OKAY, 1 if self.block.core_ready else 0
        if kind in ("seed_low", "seed_low_alias"):
            if write:
                self.seed_low = data
                return OKAY, 0
            return OKAY, self.seed_low
        if kind == "seed_high":
            self.block.seed_write(register[1], register[2], data << 32 | self.seed_low)
            return OKAY, 0
        if kind == "window":
            self.block.window_write(register[1], register[2], data)
            return OKAY, 0

        port, connection, word = register[1:]
        if kind == "stats_clear":
            if word == 0:
                self.clear_holding = self.block.read_and_clear(port, connection)
            return OKAY, (self.clear_holding >> (32 * word)) & MASK32
        if word == 0:
            self.holding = self.block.counters[port][connection]
        return OKAY, (self.holding >> (32 * word)) & MASK32
