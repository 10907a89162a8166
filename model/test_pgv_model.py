# Reference model tests

import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_vectors  # noqa: E402
import pgv_model as model  # noqa: E402

MASK32 = model.MASK32
REACH = model.REACH
EXAMPLE_SEED = 0x0123456789ABCDEF
CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# Content function

def test_content_examples():
    assert model.content_word(EXAMPLE_SEED, 0) == 0x28E04055
    assert model.content_word(EXAMPLE_SEED, 1) == 0x125D6CEC
    assert model.content_word(EXAMPLE_SEED, 0x3FFFFFFF) == 0x28366202


def test_content_bytes_little_endian_and_wrap():
    word = model.content_word(EXAMPLE_SEED, 0x3FFFFFFF)
    tail = model.content_bytes(EXAMPLE_SEED, 0xFFFFFFFC, 8)
    assert tail[:4] == word.to_bytes(4, "little")
    assert tail[4:] == model.content_word(EXAMPLE_SEED, 0).to_bytes(4, "little")
    assert model.content_byte(EXAMPLE_SEED, 0x1_0000_0005) == model.content_byte(EXAMPLE_SEED, 5)


def test_content_depends_on_both_key_halves():
    low_only = EXAMPLE_SEED & MASK32
    high_only = EXAMPLE_SEED & ~MASK32
    words = {model.content_word(seed, 7) for seed in (0, low_only, high_only, EXAMPLE_SEED)}
    assert len(words) == 4


# Checksum

def reference_sum(data):
    words = [(data[index] << 8) | (data[index + 1] if index + 1 < len(data) else 0)
             for index in range(0, len(data), 2)]
    total = sum(words)
    return 0 if total == 0 else (total - 1) % 0xFFFF + 1


@pytest.mark.parametrize("data, expected", [
    (b"", 0x0000),
    (bytes(9), 0x0000),
    (b"\x12", 0x1200),
    (b"\x01\x02\x03", 0x0402),
    (b"\xff\xff", 0xFFFF),
    (b"\xff\xff\x00\x01", 0x0001),
    (b"\x80\x00\x7f\xff", 0xFFFF),
    (b"\xff\xff" * 3, 0xFFFF),
    (b"\xff\xfe\x00\x02", 0x0001),
    (b"\xff\xff\xff\xff\x00\x01", 0x0001),
])
def test_checksum_fold_cases(data, expected):
    assert model.checksum(data) == expected


def test_checksum_matches_modular_sum():
    rng = random.Random(11)
    for _ in range(2000):
        data = bytes(rng.choice([0, 0xFF, rng.randrange(256)]) for _ in range(rng.randrange(0, 80)))
        assert model.checksum(data) == reference_sum(data), data.hex()


def test_tx_and_rx_checksums_agree_at_every_alignment():
    rng = random.Random(12)
    for start_lane in range(16):
        for length in list(range(0, 40)) + [1459, 1460]:
            seed = rng.getrandbits(64)
            sequence = rng.getrandbits(28) << 4 | start_lane
            payload = model.content_bytes(seed, sequence, length)
            txp_csum = model.tx_beats(seed, sequence, length)[-1]["csum"]
            verdict, _ = model.rx_verdict(seed, model.Window(sequence), sequence, length, payload)
            assert txp_csum == verdict["csum"] == model.checksum(payload), (start_lane, length)


# TX beats

def test_tx_beats_layout():
    rng = random.Random(13)
    for _ in range(300):
        seed = rng.getrandbits(64)
        sequence = rng.choice([rng.getrandbits(32), 0xFFFFFFF0 + rng.randrange(16)])
        length = rng.choice([0, 1, 15, 16, 17, rng.randrange(0, 1461)])
        beats = model.tx_beats(seed, sequence, length)
        assert len(beats) == max(1, -(-((sequence % 16) + length) // 16))
        stream = bytearray()
        for index, beat in enumerate(beats):
            assert beat["first"] == (index == 0)
            assert beat["last"] == (index == len(beats) - 1)
            if not beat["last"]:
                assert beat["csum"] == 0
            lanes = beat["data"].to_bytes(16, "little")
            for lane in range(16):
                if beat["keep"] >> lane & 1:
                    stream.append(lanes[lane])
                    position = (sequence + len(stream) - 1) & MASK32
                    assert position & 15 == lane
                else:
                    assert lanes[lane] == 0
        assert bytes(stream) == model.content_bytes(seed, sequence, length)


def test_tx_zero_length_descriptor():
    for start_lane in range(16):
        beats = model.tx_beats(EXAMPLE_SEED, 0x1000 + start_lane, 0)
        assert beats == [{"data": 0, "keep": 0, "first": True, "last": True, "csum": 0}]


# RX verdict

def test_rx_dead_segments_leave_window():
    window = model.Window(100, 200, 300)
    payload = model.content_bytes(EXAMPLE_SEED, 100, 40)
    cases = [(True, None, model.STATUS_RX_ERROR), (False, 2, model.STATUS_LENGTH),
             (False, 4, model.STATUS_LENGTH), (True, 1, model.STATUS_RX_ERROR | model.STATUS_LENGTH)]
    for rx_error, beats, status in cases:
        verdict, after = model.rx_verdict(EXAMPLE_SEED, window, 100, 40, payload, rx_error, beats)
        assert verdict == {"new": 0, "retx": 0, "status": status, "mismatch": False,
                           "offset": 0, "csum": 0}
        assert after == window
    verdict, after = model.rx_verdict(EXAMPLE_SEED, window, 100, 40, payload, False, 3)
    assert verdict["status"] == 0 and after == model.Window(140, 200, 300)


def test_rx_mismatch_offset_every_position():
    sequence, length = 0x7FFFFFF9, 37
    payload = model.content_bytes(EXAMPLE_SEED, sequence, length)
    clean, _ = model.rx_verdict(EXAMPLE_SEED, model.Window(sequence), sequence, length, payload)
    assert not clean["mismatch"] and clean["offset"] == 0 and clean["new"] == length
    for position in range(length):
        corrupt = bytearray(payload)
        corrupt[position] ^= 1 << (position % 8)
        corrupt[-1] ^= 0x80 if position < length - 1 else 0
        verdict, _ = model.rx_verdict(EXAMPLE_SEED, model.Window(sequence), sequence, length, corrupt)
        assert verdict["mismatch"] and verdict["offset"] == position
        assert verdict["csum"] == model.checksum(bytes(corrupt))


def test_rx_ignores_bytes_past_length():
    payload = bytearray(model.content_bytes(EXAMPLE_SEED, 5, 32))
    payload[20:] = b"\xa5" * 12
    verdict, _ = model.rx_verdict(EXAMPLE_SEED, model.Window(5), 5, 20, payload)
    assert not verdict["mismatch"]
    assert verdict["csum"] == model.checksum(bytes(payload[:20]))
    beats = model.rx_packed_beats(payload[:20], 20)
    assert len(beats) == 2 and beats[1] >> 32 == 0


def test_rx_zero_length_segment():
    window = model.Window(0x1234, 0x2000, 0x2100)
    verdict, after = model.rx_verdict(EXAMPLE_SEED, window, 0x1234, 0, b"", beats=1)
    assert verdict == {"new": 0, "retx": 0, "status": 0, "mismatch": False, "offset": 0, "csum": 0}
    assert after == window
    verdict, _ = model.rx_verdict(EXAMPLE_SEED, window, 0x1234, 0, b"", beats=2)
    assert verdict["status"] == model.STATUS_LENGTH


# Window tracker

@pytest.mark.parametrize("fields", [
    (100, 100, 200, 0, 0),
    (100, 99, 200, 0, 0),
    (100, 101, 101 + REACH, 0, 0),
    (100, 0, 0, 300, 400),
    (100, 200, 300, 300, 400),
    (100, 300, 400, 200, 250),
    (100, 200, 300, 400, 101 + REACH),
    (0xFFFFFFF0, 0xFFFFFFF8, 0xFFFFFFF0 + REACH + 1, 0, 0),
])
def test_window_valid_rejects(fields):
    assert not model.window_valid(model.Window(*fields))


@pytest.mark.parametrize("fields", [
    (100, 0, 0, 0, 0),
    (100, 101, 100 + REACH, 0, 0),
    (100, 200, 300, 301, 100 + REACH),
    (0xFFFFFFF0, 0xFFFFFFF8, 0xFFFFFFEF + REACH, 0, 0),
])
def test_window_valid_accepts(fields):
    assert model.window_valid(model.Window(*fields))


class IntervalSet:
    def __init__(self, spans=()):
        self.spans = []
        for low, high in spans:
            self.add(low, high)

    def add(self, low, high):
        if low >= high:
            return
        merged = []
        for span_low, span_high in self.spans:
            if span_high < low or high < span_low:
                merged.append((span_low, span_high))
            else:
                low, high = min(low, span_low), max(high, span_high)
        merged.append((low, high))
        self.spans = sorted(merged)

    def union(self, other):
        result = IntervalSet(self.spans)
        for low, high in other.spans:
            result.add(low, high)
        return result

    def minus(self, other):
        result = []
        for low, high in self.spans:
            pieces = [(low, high)]
            for cut_low, cut_high in other.spans:
                pieces = [piece for piece_low, piece_high in pieces
                          for piece in ((piece_low, min(piece_high, cut_low)),
                                        (max(piece_low, cut_high), piece_high))
                          if piece[0] < piece[1]]
            result.extend(pieces)
        return IntervalSet(result)

    def size(self):
        return sum(high - low for low, high in self.spans)

    def __bool__(self):
        return bool(self.spans)


# Track the window beside the bytes held, as stream offsets from the starting edge
class Tracker:
    def __init__(self, start):
        self.start = start
        self.window = model.Window(start)
        self.edge_offset = 0
        self.have = IntervalSet()
        self.lost_events = 0

    def offset(self, sequence):
        return self.edge_offset + ((sequence - self.window.edge + (1 << 31)) & MASK32) - (1 << 31)

    def tracked(self, window, edge_offset):
        spans = [(-1 << 40, edge_offset)]
        for low, high in ((window.a1, window.b1), (window.a2, window.b2)):
            if low != high:
                base = edge_offset + ((low - window.edge) & MASK32)
                spans.append((base, base + ((high - low) & MASK32)))
        return IntervalSet(spans)

    def segment(self, offset, length):
        window = self.window
        sequence = (self.start + offset) & MASK32
        assert self.offset(sequence) == offset
        new, retx = model.classify(window, sequence, length)
        branch, after, lost = model.update_branch(window, sequence, length)
        assert model.window_valid(after), (window, sequence, length, after)
        assert model.unpack_window(model.pack_window(after)) == after

        # count retransmitted bytes byte by byte from the state before
        before_set = self.tracked(window, self.edge_offset)
        segment_set = IntervalSet([(offset, offset + length)])
        assert retx == length - segment_set.minus(before_set).size(), (window, sequence, length)
        assert new == length - retx

        # bytes below the edge or in a range must be exactly the bytes held
        edge_offset = self.edge_offset + ((after.edge - window.edge) & MASK32)
        after_set = self.tracked(after, edge_offset)
        held = self.have.union(segment_set)
        assert not after_set.minus(held).minus(IntervalSet([(-1 << 40, 0)])), "state invents data"
        dropped = held.minus(after_set)
        assert bool(dropped) == lost, (branch, window, sequence, length, after)
        self.lost_events += lost
        self.window, self.edge_offset = after, edge_offset
        self.have = held.minus(dropped)
        return branch


def run_random_traffic(rng, start, steps, spread, lengths):
    tracker = Tracker(start)
    branches = set()
    sent = 0
    for _ in range(steps):
        choice = rng.random()
        length = rng.choice(lengths)
        if choice < 0.45:
            offset = sent
            sent += length
        elif choice < 0.6:
            offset = sent + rng.randrange(0, spread)
        elif choice < 0.8:
            offset = max(0, tracker.edge_offset - rng.randrange(0, 4 * max(lengths)))
        else:
            offset = tracker.edge_offset + rng.randrange(0, spread)
        sent = max(sent, min(sent + spread, offset + length))
        if sent - tracker.edge_offset > REACH + spread:
            offset = tracker.edge_offset
            length = rng.choice(lengths) or 1
        branches.add(tracker.segment(offset, length))
    return tracker, branches


ALL_BRANCHES = {"empty", "behind", "edge", "edge_joins_r1", "edge_joins_r2", "beyond_reach",
                "bridge", "merge_r1", "merge_r2", "new_r1", "below_r1", "new_r2", "replace_r2",
                "beyond_r2"}


def test_window_invariants_random_small():
    rng = random.Random(21)
    seen = set()
    for trial in range(40):
        start = rng.choice([rng.getrandbits(32), 0xFFFFFF00, 0x7FFFFF00])
        _, branches = run_random_traffic(rng, start, 400, 64, [0, 1, 2, 3, 5, 8])
        seen |= branches
    assert seen >= ALL_BRANCHES - {"beyond_reach"}


def test_window_invariants_random_large():
    rng = random.Random(22)
    seen = set()
    for trial in range(6):
        start = rng.choice([rng.getrandbits(32), 0xFFFF0000])
        _, branches = run_random_traffic(rng, start, 1500, 1 << 24, [0, 1, 536, 1460, 1460, 9000])
        seen |= branches
    assert "beyond_reach" in seen


def test_lost_segment_then_in_order_keeps_16_mib():
    start = 0xFFFFF000
    tracker = Tracker(start)
    offset = 1460
    while offset + 1460 <= REACH:
        assert tracker.segment(offset, 1460) in ("new_r1", "merge_r1")
        offset += 1460
    window = tracker.window
    assert window.fields() == (start, (start + 1460) & MASK32, (start + offset) & MASK32, 0, 0)
    assert tracker.lost_events == 0

    # fill up to the reach exactly, then step over it
    tail = REACH - offset
    assert tracker.segment(offset, tail) == "merge_r1"
    assert tracker.window.b1 == (start + REACH) & MASK32
    assert tracker.segment(REACH, 1) == "beyond_reach"
    assert tracker.lost_events == 1

    # the retransmitted segment closes the gap
    new, retx = model.classify(tracker.window, start, 1460)
    assert (new, retx) == (1460, 0)
    assert tracker.segment(0, 1460) == "edge_joins_r1"
    assert tracker.window == model.Window(start + REACH)


def test_range_reach_limit():
    edge = 0x10
    window = model.Window(edge)
    exact, lost = model.update(window, edge + REACH - 100, 100)
    assert not lost and exact == model.Window(edge, edge + REACH - 100, edge + REACH)
    over, lost = model.update(window, edge + REACH - 99, 100)
    assert lost and over == window
    assert model.classify(window, edge + REACH - 99, 100) == (100, 0)


def test_range_replacement_and_overflow():
    window = model.Window(1000, 2000, 2100, 3000, 3100)
    after, lost = model.update(window, 1500, 100)
    assert lost and after == model.Window(1000, 1500, 1600, 2000, 2100)
    after, lost = model.update(window, 2500, 100)
    assert lost and after == model.Window(1000, 2000, 2100, 2500, 2600)
    after, lost = model.update(window, 4000, 100)
    assert lost and after == window
    after, lost = model.update(window, 2100, 900)
    assert not lost and after == model.Window(1000, 2000, 3100)
    after, lost = model.update(window, 1000, 1000)
    assert not lost and after == model.Window(2100, 3000, 3100)
    after, lost = model.update(window, 990, 2050)
    assert not lost and after == model.Window(3100)


def test_window_sequence_wrap():
    edge = 0xFFFFFFF0
    window = model.Window(edge, 0xFFFFFFF8, 0x8, 0x20, 0x30)
    assert model.window_valid(window)
    assert model.unpack_window(model.pack_window(window)) == window
    assert model.classify(window, 0xFFFFFFE0, 0x60) == (0x60 - 0x10 - 0x10 - 0x10, 0x30)
    after, lost = model.update(window, edge, 0x18)
    assert not lost and after == model.Window(0x8, 0x20, 0x30)
    after, lost = model.update(after, 0x8, 0x18)
    assert not lost and after == model.Window(0x30)


def test_window_pack_layout():
    window = model.Window(0x89ABCDEF, 0x89ABCDF0 + 0x000102, 0x89ABCDF0 + 0x040506,
                          0x89ABCDF0 + 0x070809, 0x89ABCDF0 + 0x0A0B0C)
    word = model.pack_window(window)
    assert word & MASK32 == 0x89ABCDEF
    assert word >> 32 & 0xFFFFFF == window.a1 & 0xFFFFFF
    assert word >> 56 & 0xFF == window.b1 & 0xFF
    assert word >> 64 & 0xFFFF == window.b1 >> 8 & 0xFFFF
    assert word >> 104 == window.b2 & 0xFFFFFF
    assert model.pack_window(model.Window(5)) == 5


def test_window_vectors_branches_and_invariants():
    rng = random.Random(23)
    gen_vectors.window_entries(rng)


# Statistics

def record(new=0, retx=0, flags=0):
    return {"conn": 0, "new": new, "retx": retx, "flags": flags}


def test_counter_wrap():
    counter = ((1 << 48) - 10) | ((1 << 32) - 3) << 48 | ((1 << 24) - 1) << 80
    counter = model.counter_update(counter, record(new=20, retx=5))
    assert model.counter_field(counter, "new") == 10
    assert model.counter_field(counter, "retx") == 2
    assert model.counter_field(counter, "segments") == 0
    counter = model.counter_update((1 << 47) - 1, record(new=1))
    assert model.counter_field(counter, "new") == 1 << 47


def test_counter_layout():
    every_flag = model.FLAG_MISMATCH | model.FLAG_LENGTH | model.FLAG_NOT_RECORDED
    counter = model.counter_update(0, record(new=5, retx=7, flags=every_flag))
    assert counter == 5 | 7 << 48 | 1 << 80 | 1 << 104 | 1 << 112 | 1 << 120


def test_counter_saturation():
    counter = 0
    for _ in range(300):
        counter = model.counter_update(counter, record(flags=model.FLAG_MISMATCH | model.FLAG_RX_ERROR
                                                       | model.FLAG_LENGTH | model.FLAG_NOT_RECORDED))
    assert model.counter_field(counter, "mismatch") == 255
    assert model.counter_field(counter, "dead") == 255
    assert model.counter_field(counter, "not_recorded") == 255
    assert model.counter_field(counter, "segments") == 300
    counter = model.counter_update(0, record(flags=model.FLAG_RX_ERROR | model.FLAG_LENGTH))
    assert model.counter_field(counter, "dead") == 1


def test_block_records_and_counters():
    block = model.Block()
    block.seed_write(2, 9, EXAMPLE_SEED)
    block.window_write(2, 9, 1000)
    payload = model.content_bytes(EXAMPLE_SEED, 1000, 50)
    verdict, stat = block.rx(2, 9, 1000, 50, payload)
    assert stat == {"conn": 9, "new": 50, "retx": 0, "flags": 0}
    second = model.content_bytes(EXAMPLE_SEED, 1020, 50)
    verdict, stat = block.rx(2, 9, 1020, 50, second[:30] + bytes(byte ^ 0xFF for byte in second[30:]))
    assert verdict["mismatch"] and verdict["offset"] == 30
    assert stat == {"conn": 9, "new": 20, "retx": 30, "flags": model.FLAG_MISMATCH}
    verdict, stat = block.rx(2, 9, 1100, 10, bytes(10), rx_error=True)
    assert stat["flags"] == model.FLAG_RX_ERROR and verdict["new"] == 0
    far = (1065 + REACH) & MASK32
    verdict, stat = block.rx(2, 9, far, 10, model.content_bytes(EXAMPLE_SEED, far, 10))
    assert verdict["status"] == model.STATUS_NOT_RECORDED and not verdict["mismatch"]
    counter = block.counters[2][9]
    assert [model.counter_field(counter, name) for name, *_ in model.COUNTER_FIELDS] == \
        [80, 30, 4, 1, 1, 1]


# AHB register map

def test_ahb_map_and_errors():
    block = model.Block()
    ahb = model.AhbSlave(block)
    assert ahb.transfer(0x0000, False) == (model.OKAY, 0x50475631)
    assert ahb.transfer(0x0004, False) == (model.OKAY, 1)
    assert ahb.transfer(0x0010, True, 0x11223344) == (model.OKAY, 0)
    assert ahb.transfer(0x0010, False) == (model.OKAY, 0x11223344)
    error = (model.ERROR, 0)
    for address, write in [(0x0000, True), (0x0004, True), (0x2000, False), (0x2004, False),
                           (0x4000, False), (0x8000, True), (0x0008, False), (0x000C, True),
                           (0x0014, False), (0x1000, False), (0x5000, True), (0x7FFC, False),
                           (0xC000, True), (0xFFFC, True), (0x0002, False), (0x2006, True)]:
        assert ahb.transfer(address, write, 1) == error, hex(address)
    assert ahb.transfer(0x0000, False, size=1) == error
    assert ahb.transfer(0x0000, False, size=3) == error
    assert ahb.transfer(0x0001, False, trans=0) == (model.OKAY, 0)
    assert ahb.transfer(0x0001, False, trans=1) == (model.OKAY, 0)


def test_ahb_seed_window_and_decode():
    block = model.Block()
    ahb = model.AhbSlave(block)
    port, connection = 3, 0xA5
    assert ahb.transfer(0x2000 + 0x800 * port + 8 * connection, True, 0x89ABCDEF)[0] == model.OKAY
    assert ahb.transfer(0x0010, False) == (model.OKAY, 0x89ABCDEF)
    assert ahb.transfer(0x2004 + 0x800 * port + 8 * connection, True, 0x01234567)[0] == model.OKAY
    assert block.ports[port].seeds[connection] == EXAMPLE_SEED
    assert sum(seed != 0 for each in block.ports for seed in each.seeds) == 1
    assert ahb.transfer(0x4000 + 0x400 * 1 + 4 * 0xFF, True, 0xDEADBEEF)[0] == model.OKAY
    assert block.ports[1].windows[0xFF] == model.Window(0xDEADBEEF)
    ahb.fabric_reset()
    assert ahb.transfer(0x0010, False) == (model.OKAY, 0)


def test_ahb_stats_holding_register():
    block = model.Block()
    ahb = model.AhbSlave(block)
    port, connection = 1, 77
    counter = 0x0F0E0D0C_0B0A0908_07060504_03020100
    block.counters[port][connection] = counter
    base = 0x8000 + 0x1000 * port + 16 * connection
    assert ahb.transfer(base, False) == (model.OKAY, 0x03020100)
    block.counters[port][connection] = 0
    block.counters[port][connection + 1] = (1 << 128) - 1
    assert [ahb.transfer(base + 4 * word, False)[1] for word in (1, 2, 3)] == \
        [0x07060504, 0x0B0A0908, 0x0F0E0D0C]
    assert ahb.transfer(base + 16 + 8, False) == (model.OKAY, 0x0B0A0908)
    assert ahb.transfer(base + 16, False) == (model.OKAY, MASK32)
    assert ahb.transfer(base + 12, False) == (model.OKAY, MASK32)


def test_ahb_core_not_ready():
    block = model.Block()
    ahb = model.AhbSlave(block)
    block.counters[0][1] = 0x1234_00000000_00000000_00000000
    ahb.transfer(0x8010, False)
    block.core_reset()
    error = (model.ERROR, 0)
    assert ahb.transfer(0x0004, False) == (model.OKAY, 0)
    assert ahb.transfer(0x2004, True, 1) == error
    assert ahb.transfer(0x4000, True, 1) == error
    assert ahb.transfer(0x8000, False) == error
    assert ahb.transfer(0x2000, True, 5) == (model.OKAY, 0)
    assert ahb.transfer(0x801C, False) == (model.OKAY, 0x1234)
    block.clear_done()
    assert ahb.transfer(0x0004, False) == (model.OKAY, 1)
    assert ahb.transfer(0x2004, True, 1) == (model.OKAY, 0)
    assert block.ports[0].seeds[0] == 1 << 32 | 5


def clear_address(port, connection, word=0):
    return 0xC000 + 0x1000 * port + 16 * connection + 4 * word


def test_ahb_clear_decode():
    assert model.decode(0xC000) == ("stats_clear", 0, 0, 0)
    assert model.decode(0xFFFC) == ("stats_clear", 3, 0xFF, 3)
    assert model.decode(clear_address(2, 0x5A, 1)) == ("stats_clear", 2, 0x5A, 1)
    assert model.decode(0xBFFC) == ("stats", 3, 0xFF, 3)
    assert model.decode(0xC002) is None


def test_ahb_stats_clear():
    block = model.Block()
    ahb = model.AhbSlave(block)
    port, connection = 2, 0x5A
    counter = 0x0F0E0D0C_0B0A0908_07060504_03020100
    other = 0x1F1E1D1C_1B1A1918_17161514_13121110
    block.counters[port][connection] = counter
    block.counters[port][connection + 1] = other
    assert ahb.transfer(clear_address(port, connection), False) == (model.OKAY, 0x03020100)
    assert block.counters[port][connection] == 0
    assert block.counters[port][connection + 1] == other

    # A plain read between word 0 and word 3 leaves the alias's holding register alone
    base = 0x8000 + 0x1000 * port + 16 * (connection + 1)
    assert ahb.transfer(base, False) == (model.OKAY, 0x13121110)
    assert [ahb.transfer(clear_address(port, connection, word), False)[1] for word in (1, 2, 3)] == \
        [0x07060504, 0x0B0A0908, 0x0F0E0D0C]
    assert [ahb.transfer(base + 4 * word, False)[1] for word in (1, 2, 3)] == [0x17161514, 0x1B1A1918, 0x1F1E1D1C]

    # Words 1 to 3 of the alias come from its last word 0, through any connection
    assert ahb.transfer(clear_address(0, 3, 2), False) == (model.OKAY, 0x0B0A0908)

    # A second clear returns only what arrived after the first
    assert ahb.transfer(clear_address(port, connection), False) == (model.OKAY, 0)
    assert ahb.transfer(clear_address(port, connection, 3), False) == (model.OKAY, 0)

    # A clear leaves the STATS holding register alone, and a fabric reset empties both
    block.counters[port][connection] = counter
    assert ahb.transfer(clear_address(port, connection), False) == (model.OKAY, 0x03020100)
    assert ahb.transfer(base + 12, False) == (model.OKAY, 0x1F1E1D1C)
    ahb.fabric_reset()
    assert ahb.transfer(base + 12, False) == (model.OKAY, 0)
    assert [ahb.transfer(clear_address(port, connection, word), False) for word in (1, 2, 3)] == [(model.OKAY, 0)] * 3


def test_ahb_stats_clear_errors_clear_nothing():
    block = model.Block()
    ahb = model.AhbSlave(block)
    counter = 0x0123_4567_89AB_CDEF_0011_2233_4455_6677
    block.counters[1][9] = counter
    error = (model.ERROR, 0)
    for word in range(4):
        assert ahb.transfer(clear_address(1, 9, word), True, 0) == error
    for size in (0, 1, 3, 4, 5, 6, 7):
        assert ahb.transfer(clear_address(1, 9), False, size=size) == error
    for offset in (1, 2, 3):
        assert ahb.transfer(clear_address(1, 9) + offset, False) == error
    assert ahb.transfer(clear_address(1, 9), False, trans=0) == (model.OKAY, 0)
    assert block.counters[1][9] == counter
    ahb.transfer(clear_address(1, 9), False)
    block.core_reset()
    block.counters[1][9] = counter
    assert ahb.transfer(clear_address(1, 9), False) == error
    assert ahb.transfer(clear_address(1, 9, 1), False) == (model.OKAY, 0x0011_2233)
    assert block.counters[1][9] == counter


def counter_sum(first, second):
    result = 0
    for name, low, width, _ in model.COUNTER_FIELDS:
        value = model.counter_field(first, name) + model.counter_field(second, name)
        result |= (value % (1 << width)) << low
    return result


def test_stats_clear_counts_every_record_once():
    rng = random.Random(13)
    block = model.Block()
    ahb = model.AhbSlave(block)
    total = 0
    returned = 0
    clears = 0
    for _ in range(1000):
        if rng.random() < 0.1:
            words = [ahb.transfer(clear_address(0, 4, word), False)[1] for word in range(4)]
            returned = counter_sum(returned, sum(word << (32 * index) for index, word in enumerate(words)))
            clears += 1
        else:
            flags = rng.choice([0, 0, 0, model.FLAG_MISMATCH, model.FLAG_RX_ERROR, model.FLAG_NOT_RECORDED])
            entry = record(rng.randrange(1 << 16), rng.randrange(1 << 16), flags)
            total = model.counter_update(total, entry)
            block.counters[0][4] = model.counter_update(block.counters[0][4], entry)

    # No saturating field reaches its limit here, so the fields add up
    assert clears > 50 and all(model.counter_field(total, name) < 255 for name in ("mismatch", "dead", "not_recorded"))
    assert model.counter_field(returned, "segments") > 0
    assert counter_sum(returned, block.counters[0][4]) == total


# Vector files

@pytest.mark.parametrize("name, digits, count", [
    ("content_vectors.hex", 32, 256),
    ("csum_vectors.hex", 64, 128),
    ("window_vectors.hex", 128, 512),
])
def test_vector_files_current(tmp_path, name, digits, count):
    gen_vectors.generate(tmp_path)
    committed = (CASES / name).read_text()
    assert committed == (tmp_path / name).read_text(), name + " is stale, rerun model/gen_vectors.py"
    lines = committed.splitlines()
    assert lines[0].startswith("// Generated by model/gen_vectors.py")
    entries = [line for line in lines if not line.startswith("//")]
    assert len(entries) == count
    assert all(len(entry) == digits and int(entry, 16) >= 0 for entry in entries)


def test_vector_fields_decode():
    content = [int(line, 16) for line in (CASES / "content_vectors.hex").read_text().splitlines()
               if not line.startswith("//")]
    for entry in content:
        assert model.content_word(entry >> 64, entry >> 32 & MASK32) == entry & MASK32
    csum = [int(line, 16) for line in (CASES / "csum_vectors.hex").read_text().splitlines()
            if not line.startswith("//")]
    assert {entry >> 160 & 3 for entry in csum} == {0, 1, 2, 3}
    assert any((entry >> 160 & MASK32) + (entry >> 144 & 0xFFFF) > 1 << 32 for entry in csum)
    for entry in csum:
        seed, sequence, length = entry >> 192, entry >> 160 & MASK32, entry >> 144 & 0xFFFF
        assert entry & ((1 << 128) - 1) == 0 and length <= 1460
        assert model.checksum(model.content_bytes(seed, sequence, length)) == entry >> 128 & 0xFFFF
    window = [int(line, 16) for line in (CASES / "window_vectors.hex").read_text().splitlines()
              if not line.startswith("//")]
    for entry in window:
        fields = [entry >> (512 - 32 * (index + 1)) & MASK32 for index in range(6)]
        length = entry >> 304 & 0xFFFF
        state = model.Window(*fields[:5])
        assert model.window_valid(state)
        after, lost = model.update(state, fields[5], length)
        after_fields = [entry >> (288 - 32 * (index + 1)) & MASK32 for index in range(5)]
        assert list(after.fields()) == after_fields
        assert model.classify(state, fields[5], length) == (entry >> 112 & 0xFFFF, entry >> 96 & 0xFFFF)
        assert entry >> 64 & MASK32 == (1 if lost else 0)
        assert entry & ((1 << 64) - 1) == 0 and entry >> 288 & 0xFFFF == 0
