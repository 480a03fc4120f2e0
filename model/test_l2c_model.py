#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_l2c_model.py  --  Self-test of the reference model
# ----------------------------------------------------------------------------

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import l2c_model as m  # noqa: E402
from gen_compress_cases import DEFAULT_OUTPUT, from_words  # noqa: E402

BASE = 0x1234_5678_9ABC_DEF0


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def small(value):
    """A line that compresses (B8D1 around a base)."""
    return from_words([BASE + value] + [BASE + value + j for j in range(1, 8)])


def large(value):
    """A line that stays uncompressed."""
    return random.Random(value).randbytes(m.LINE_BYTES)


def addr(tag, set_index, subline):
    return m.line_address(tag, set_index, subline)


def read_hex_vectors(path):
    rows = []
    for text in Path(path).read_text().splitlines():
        if text.startswith("//") or not text.strip():
            continue
        line, code, image = text.split()
        rows.append((bytes.fromhex(line)[::-1], int(code, 16), bytes.fromhex(image)[::-1]))
    return rows


def vector_ok(line, code, image):
    """A vector agrees with the model: same code, same image, and the image expands to the line."""
    result = m.compress(line)
    if result.code != code:
        return False
    if code == m.CODE_RAW:
        return True
    return result.image == image and m.decompress(code, image) == line


# ----------------------------------------------------------------------------
# Compression
# ----------------------------------------------------------------------------

def test_every_encoding_and_sizes():
    top = (1 << 64) - 1
    assert m.compress(bytes(64)).code == m.CODE_ZERO
    assert m.compress(from_words([top] * 8)).code == m.CODE_REP8
    assert m.compress(from_words([BASE] + [BASE - 128] * 7)).code == m.CODE_B8D1
    assert m.compress(from_words([BASE] + [BASE + 128] * 7)).code == m.CODE_B8D2
    assert m.compress(from_words([BASE] + [BASE + 32768] * 7)).code == m.CODE_RAW
    assert m.compress(from_words([0xFFFF_FF00_FFFF_FF00] + [0xFFFF_FF01_0000_0010] * 7)).code == m.CODE_B4D1
    assert all(m.IMAGE_SIZE[c] <= m.HALF_BYTES for c in m.CODE_ORDER)


def test_code_order_prefers_smaller_image():
    # This line fits B4D1 and B8D2, and B4D1 (22 bytes) wins over B8D2 (25 bytes)
    line = from_words([0xFFFF_FF00_FFFF_FF00] + [0xFFFF_FF01_0000_0010] * 7)
    assert m._base_delta(line, 8, 16) is not None
    assert m.compress(line).code == m.CODE_B4D1


def test_b8d1_image_layout():
    words = [BASE, BASE + 1, BASE - 1, 5, BASE, BASE + 127, (1 << 64) - 128, BASE - 128]
    image = m.compress(from_words(words)).image
    assert image[0:8] == BASE.to_bytes(8, "little")
    assert list(image[8:16]) == [0x00, 0x01, 0xFF, 0x05, 0x00, 0x7F, 0x80, 0x80]
    assert image[16] == 0b1011_0111
    assert image[17:] == bytes(15)


def test_b4d1_and_b8d2_image_layout():
    image = m.compress(from_words([0xFFFF_FF00_FFFF_FF00] + [0xFFFF_FF01_0000_0010] * 7)).image
    assert image[0:4] == (0xFFFF_FF00).to_bytes(4, "little")
    assert list(image[4:8]) == [0x00, 0x00, 0x10, 0x01]
    assert int.from_bytes(image[20:22], "little") == 0b1010_1010_1010_1011
    assert image[22:] == bytes(10)

    image = m.compress(from_words([BASE] + [BASE - 32768] * 7)).image
    assert image[8:10] == bytes(2)
    assert image[10:12] == (0x8000).to_bytes(2, "little")
    assert image[24] == 0xFF
    assert image[25:] == bytes(7)


def test_round_trip_random():
    generator = random.Random(7)
    for _ in range(300):
        base = generator.getrandbits(64)
        spread = generator.choice([1, 100, 30000, 1 << 40])
        line = from_words([base + generator.randint(-spread, spread) for _ in range(8)])
        result = m.compress(line)
        if result.compressed:
            assert m.decompress(result.code, result.image) == line


def test_vector_file_matches_model():
    rows = read_hex_vectors(DEFAULT_OUTPUT)
    assert len(rows) > 20
    assert all(vector_ok(*row) for row in rows)


def test_bad_input_fails():
    # One flipped image bit must be caught by the vector check, and codes 5 and 6 refused
    line, code, image = next(row for row in read_hex_vectors(DEFAULT_OUTPUT) if row[1] == m.CODE_B8D1)
    corrupted = bytes([image[0] ^ 0x01]) + image[1:]
    assert not vector_ok(line, code, corrupted)
    for bad_code in (5, 6):
        try:
            m.decompress(bad_code, bytes(32))
        except ValueError:
            continue
        raise AssertionError(f"code {bad_code} was accepted")


# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

def test_plru_tree():
    bits = 0
    assert m.plru_choose(bits, 0xFF) == 0
    bits = m.plru_touch(bits, 0)
    assert bits == 0b000_1011
    assert m.plru_choose(bits, 0xFF) == 4
    assert m.plru_choose(bits, 0x0F) == 2
    assert m.plru_choose(bits, 0x01) == 0
    assert m.plru_choose(bits, 0x00) is None


def test_empty_enabled_way_first_then_plru():
    bank = m.Bank()
    for way in range(8):
        bank.fill(addr(way + 1, 3, 0), m.STATE_E, large(way))
    assert [bank.find(addr(t + 1, 3, 0)) for t in range(8)] == list(range(8))
    bank.victims.clear()
    bank.request(m.OP_READ, addr(1, 3, 0))
    expected = m.plru_choose(bank.plru[3], 0xFF)
    bank.fill(addr(20, 3, 0), m.STATE_S, large(20))
    assert bank.find(addr(20, 3, 0)) == expected
    assert bank.victims[0].addr == addr(expected + 1, 3, 0)


# ----------------------------------------------------------------------------
# Pairing and split
# ----------------------------------------------------------------------------

def test_pairing_on_fill():
    bank = m.Bank()
    bank.fill(addr(5, 9, 0), m.STATE_E, small(0))
    bank.fill(addr(5, 9, 1), m.STATE_S, small(1))
    assert bank.find(addr(5, 9, 0)) == bank.find(addr(5, 9, 1)) == 0
    assert bank.request(m.OP_READ, addr(5, 9, 1)).data == small(1)


def test_split_on_growing_write():
    bank = m.Bank()
    bank.fill(addr(5, 9, 0), m.STATE_E, small(0))
    bank.fill(addr(5, 9, 1), m.STATE_M, small(1))
    bank.fill(addr(6, 9, 0), m.STATE_M, large(6))
    response = bank.request(m.OP_WRITE, addr(5, 9, 0), large(1), (1 << 64) - 1)
    assert response.hit and response.state == m.STATE_E
    assert bank.find(addr(5, 9, 0)) == 0
    assert bank.find(addr(5, 9, 1)) == 2
    assert bank.state_of(addr(5, 9, 1)) == m.STATE_M
    assert bank.request(m.OP_READ, addr(5, 9, 1)).data == small(1)
    assert bank.request(m.OP_READ, addr(5, 9, 0)).data == large(1)
    assert bank.victims == []


def test_split_on_fill_in_place_keeps_dirty_partner():
    bank = m.Bank()
    for way in range(8):
        bank.fill(addr(30 + way, 2, 0), m.STATE_S, large(way))
    bank.apb_write(m.REG_WAY_DISABLE, 0xFC)
    bank.flush()
    bank.victims.clear()
    bank.fill(addr(5, 2, 0), m.STATE_S, small(0))
    bank.fill(addr(5, 2, 1), m.STATE_M, small(1))
    way = bank.find(addr(5, 2, 0))
    bank.victims.clear()
    bank.fill(addr(5, 2, 0), m.STATE_M, large(9))
    assert bank.find(addr(5, 2, 0)) == way
    assert bank.find(addr(5, 2, 1)) == way ^ 1
    assert bank.request(m.OP_READ, addr(5, 2, 1)).data == small(1)
    assert [v.addr for v in bank.victims] == [addr(30 + (way ^ 1), 2, 0)]


def test_split_without_other_enabled_way_evicts_partner():
    bank = m.Bank()
    bank.apb_write(m.REG_WAY_DISABLE, 0xFE)
    bank.fill(addr(5, 1, 0), m.STATE_E, small(0))
    bank.fill(addr(5, 1, 1), m.STATE_M, small(1))
    bank.request(m.OP_WRITE, addr(5, 1, 0), large(2), (1 << 64) - 1)
    assert bank.find(addr(5, 1, 1)) is None
    assert bank.victims == [m.Victim(addr(5, 1, 1), True, small(1))]


# ----------------------------------------------------------------------------
# MESI per operation
# ----------------------------------------------------------------------------

def test_mesi_per_operation():
    bank = m.Bank()
    a = addr(7, 4, 0)
    assert bank.request(m.OP_READ, a) == m.Response(False, m.STATE_I)
    bank.fill(a, m.STATE_S, small(3))
    assert bank.request(m.OP_WRITE, a, large(1), 1) == m.Response(False, m.STATE_S)
    bank.fill(a, m.STATE_E, small(3))
    assert bank.request(m.OP_WRITE, a, bytes([0xAA] * 64), 0x1) == m.Response(True, m.STATE_E)
    written = bytes([0xAA]) + small(3)[1:]
    assert bank.request(m.OP_DOWNGRADE, a) == m.Response(True, m.STATE_M, written)
    assert bank.request(m.OP_DOWNGRADE, a) == m.Response(True, m.STATE_S, None)
    assert bank.request(m.OP_INVALIDATE, a) == m.Response(True, m.STATE_S, None)
    assert bank.request(m.OP_INVALIDATE, a) == m.Response(False, m.STATE_I)
    bank.fill(a, m.STATE_I, small(4))
    assert bank.state_of(a) == m.STATE_S


def test_victim_carries_dirty_flag_and_line():
    bank = m.Bank()
    bank.apb_write(m.REG_WAY_DISABLE, 0xFE)
    bank.fill(addr(1, 0, 0), m.STATE_M, small(1))
    bank.fill(addr(1, 0, 1), m.STATE_E, small(2))
    bank.fill(addr(2, 0, 0), m.STATE_S, large(3))
    assert bank.victims == [m.Victim(addr(1, 0, 0), True, small(1)),
                            m.Victim(addr(1, 0, 1), False, small(2))]


# ----------------------------------------------------------------------------
# Registers, WAY_DISABLE and flush
# ----------------------------------------------------------------------------

def test_registers():
    bank = m.Bank(comp_lanes=4)
    assert bank.apb_read(m.REG_ID) == (0x0440_4008, False)
    assert bank.apb_read(m.REG_CTRL) == (0, False)
    assert bank.apb_read(0x010) == (0, True)
    assert bank.apb_read(0x021) == (0, True)
    assert bank.apb_write(m.REG_ID, 1) is True
    assert bank.apb_write(m.REG_STATUS, 1) is True


def test_hit_counters_and_snapshot():
    bank = m.Bank()
    a = addr(3, 5, 0)
    bank.fill(a, m.STATE_E, small(0))
    bank.hit_counters[0] = m.MASK32
    bank.request(m.OP_READ, a)
    bank.request(m.OP_WRITE, a, small(1), (1 << 64) - 1)
    bank.request(m.OP_INVALIDATE, addr(9, 9, 0))
    assert bank.hit_counters[0] == 1
    assert bank.apb_write(m.REG_CTRL, 1) is False
    assert bank.apb_read(m.REG_HIT_COUNT0) == (1, False)
    assert bank.hit_counters == [0] * 8


def test_way_disable_and_flush():
    bank = m.Bank()
    bank.fill(addr(1, 0, 0), m.STATE_M, large(1))
    bank.fill(addr(2, 63, 0), m.STATE_S, large(2))
    assert bank.apb_write(m.REG_WAY_DISABLE, 0xFF) is True
    assert bank.apb_write(m.REG_WAY_DISABLE, 0x01) is False
    assert bank.apb_read(m.REG_STATUS) == (2, False)
    assert bank.apb_write(m.REG_WAY_DISABLE, 0x03) is True
    assert bank.request(m.OP_READ, addr(2, 63, 0)).hit
    bank.flush_step()
    assert bank.victims == [m.Victim(addr(1, 0, 0), True, large(1))]
    bank.flush()
    assert bank.victims[-1].addr == addr(2, 63, 0)
    assert bank.apb_read(m.REG_STATUS) == (0, False)
    bank.fill(addr(4, 0, 0), m.STATE_S, large(4))
    assert bank.find(addr(4, 0, 0)) == 1


def test_way_disable_during_init_only_records():
    bank = m.Bank()
    bank.init_busy = True
    assert bank.apb_write(m.REG_WAY_DISABLE, 0x0F) is False
    assert bank.apb_read(m.REG_STATUS) == (1, False)
    assert bank.apb_read(m.REG_WAY_DISABLE) == (0x0F, False)


# ----------------------------------------------------------------------------
# Runner without pytest
# ----------------------------------------------------------------------------

if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except Exception as error:
                failed += 1
                print(f"FAIL {name}: {error!r}")
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)
