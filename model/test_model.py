import random
from pathlib import Path

import pytest

import gen_vectors
import pzu_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def vector(hex_bytes):
    return model.from_bytes_128(bytes.fromhex(hex_bytes))


# AES-128, FIPS-197

def test_fips197_appendix_c1():
    key = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
    plaintext = bytes.fromhex("00112233445566778899aabbccddeeff")
    ciphertext = model.aes128_encrypt_bytes(key, plaintext)
    assert ciphertext.hex() == "69c4e0d86a7b0430d8cdb78070b4c55a"


def test_fips197_appendix_b():
    key = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
    plaintext = bytes.fromhex("3243f6a8885a308d313198a2e0370734")
    ciphertext = model.aes128_encrypt_bytes(key, plaintext)
    assert ciphertext.hex() == "3925841d02dc09fbdc118597196a0b32"


def test_fips197_appendix_a1_key_expansion():
    words = model.key_expansion(bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c"))
    assert len(words) == 44
    assert bytes(words[4]).hex() == "a0fafe17"
    assert bytes(words[5]).hex() == "88542cb1"
    assert bytes(words[6]).hex() == "23a33939"
    assert bytes(words[7]).hex() == "2a6c7605"
    assert b"".join(bytes(w) for w in words[40:44]).hex() == "d014f9a8c9ee2589e13f0cc8b6630ca6"


def test_sbox_entries():
    assert model.SBOX[0x00] == 0x63
    assert model.SBOX[0x01] == 0x7C
    assert model.SBOX[0x53] == 0xED
    assert model.SBOX[0xFF] == 0x16
    assert sorted(model.SBOX) == list(range(256))


def test_vector_byte_order():
    # byte string 00 01 .. 0f is the vector 0f0e..0100
    key = 0x0F0E0D0C0B0A09080706050403020100
    plaintext = 0xFFEEDDCCBBAA99887766554433221100
    assert model.aes128_encrypt(key, plaintext) == vector("69c4e0d86a7b0430d8cdb78070b4c55a")


# XTS-AES-128, IEEE STD 1619-2007 ANNEX B

XTS_VECTORS = [
    pytest.param(
        "00" * 16, "00" * 16, 0, "00" * 32,
        "917cf69ebd68b2ec9b9fe9a3eadda692cd43d2f59598ed858c02c2652fbf922e",
        id="vector1",
    ),
    pytest.param(
        "11" * 16, "22" * 16, 0x3333333333, "44" * 32,
        "c454185e6a16936e39334038acef838bfb186fff7480adc4289382ecd6d394f0",
        id="vector2",
    ),
    pytest.param(
        "fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0", "22" * 16, 0x3333333333, "44" * 32,
        "af85336b597afc1a900b2eb21ec949d292df4c047e0b21532186a5971a227a89",
        id="vector3",
    ),
]


@pytest.mark.parametrize("key1, key2, sequence, plaintext, ciphertext", XTS_VECTORS)
def test_ieee1619_xts_aes128(key1, key2, sequence, plaintext, ciphertext):
    result = model.xts_encrypt_bytes(
        bytes.fromhex(key1), bytes.fromhex(key2), sequence, bytes.fromhex(plaintext))
    assert result.hex() == ciphertext


def test_zero_line_is_xts_vector1():
    data, _ = model.line(0, 0, 0, 0, 0)
    low = (data & ((1 << 256) - 1)).to_bytes(32, "little")
    assert low.hex() == "917cf69ebd68b2ec9b9fe9a3eadda692cd43d2f59598ed858c02c2652fbf922e"


def test_multiply_alpha_matches_byte_procedure():
    def by_bytes(value):
        source = model.to_bytes_128(value)
        result = bytearray(16)
        for k in range(16):
            result[k] = (2 * (source[k] % 128)) ^ (source[k - 1] // 128 if k else 135 * (source[15] // 128))
        return model.from_bytes_128(bytes(result))

    rng = random.Random(1)
    values = [0, 1, 1 << 127, model.MASK_128] + [rng.getrandbits(128) for _ in range(200)]
    for value in values:
        assert model.multiply_alpha(value) == by_bytes(value)
    assert model.multiply_alpha(1 << 127) == 0x87


def test_tweak_and_mask_inputs():
    address = model.line_address(0xFF_FFFF_FFFF, 63)
    assert address == (1 << 46) - 1
    assert model.tweak_input(address) == address
    assert model.mask_input(address) == address | (1 << 127)
    assert model.mask_input(0) == 1 << 127


def test_line_address_range():
    assert model.line_address(0xF0_0000_1234, 5) == (0xF0_0000_1234 << 6) | 5
    with pytest.raises(ValueError):
        model.line_address(1 << 40, 0)
    with pytest.raises(ValueError):
        model.line_address(0, 64)
    with pytest.raises(ValueError):
        model.tweak_input(1 << 46)


def test_high_page_bits_do_not_alias():
    keys = (vector("000102030405060708090a0b0c0d0e0f"), vector("2b7e151628aed2a6abf7158809cf4f3c"), 0x1234)
    high = model.line(*keys, 0xF0_0000_1234, 0)
    low = model.line(*keys, 0x00_0000_1234, 0)
    assert high[0] != low[0]
    assert high[1] != low[1]


def test_line_blocks_and_tweaks():
    rng = random.Random(2)
    k1, k2 = rng.getrandbits(128), rng.getrandbits(128)
    address = rng.getrandbits(46)
    t0 = model.aes128_encrypt(k2, address)
    expected = 0
    tweak = t0
    for j in range(4):
        expected |= (model.aes128_encrypt(k1, tweak) ^ tweak) << (128 * j)
        tweak = model.multiply_alpha(tweak)
    assert model.line_data(k1, k2, address) == expected


def test_keys_from_words():
    words = [0x1111, 0x2222, 0x3333, 0x4444, 0x5555]
    k1, k2, h = model.keys_from_words(words)
    assert k1 == (0x2222 << 64) | 0x1111
    assert k2 == (0x4444 << 64) | 0x3333
    assert h == 0x5555


# GF(2^64) HASH

def test_gf64_multiply_by_one():
    rng = random.Random(3)
    for _ in range(50):
        value = rng.getrandbits(64)
        assert model.gf64_multiply(value, 1) == value
        assert model.gf64_multiply(1, value) == value
        assert model.gf64_multiply(value, 0) == 0


def test_gf64_multiply_by_x():
    assert model.gf64_multiply(1 << 62, 2) == 1 << 63
    assert model.gf64_multiply(1 << 63, 2) == 0x1B
    assert model.gf64_multiply(1 << 63, 1 << 63) == model.gf64_multiply(0x1B, 1 << 62)
    rng = random.Random(4)
    for _ in range(50):
        value = rng.getrandbits(64)
        shifted = (value << 1) & model.MASK_64
        expected = shifted ^ (0x1B if value >> 63 else 0)
        assert model.gf64_multiply(value, 2) == expected


def test_gf64_reduction_of_x64():
    # x^64 = x^4 + x^3 + x + 1
    assert model.gf64_power(2, 64) == 0x1B
    assert model.gf64_multiply(1 << 32, 1 << 32) == 0x1B
    # x^127 = x^63 + x^64 (x^3 + x^2 + 1) = x^63 + x^7 + x^5 + x^3 + x^2 + x + 1
    assert model.gf64_power(2, 127) == 0x80000000000000AF
    assert model.gf64_multiply(1 << 63, 1 << 63) == model.gf64_multiply(1 << 62, 0x1B)


def test_gf64_field_laws():
    rng = random.Random(5)
    for _ in range(50):
        a, b, c = (rng.getrandbits(64) for _ in range(3))
        assert model.gf64_multiply(a, b) == model.gf64_multiply(b, a)
        assert model.gf64_multiply(a, b ^ c) == model.gf64_multiply(a, b) ^ model.gf64_multiply(a, c)
        assert model.gf64_multiply(model.gf64_multiply(a, b), c) == model.gf64_multiply(a, model.gf64_multiply(b, c))


def test_horner_equals_sum_of_powers():
    rng = random.Random(6)
    for _ in range(20):
        h = rng.getrandbits(64)
        address = rng.getrandbits(46)
        words = [rng.getrandbits(64) for _ in range(8)]
        assert model.line_hash(h, address, words) == model.line_hash_direct(h, address, words)


def test_hash_with_unit_key():
    # H = 1 reduces the hash to the XOR of L and every word
    words = [0x0101 << i for i in range(8)]
    expected = 0x2A
    for word in words:
        expected ^= word
    assert model.line_hash(1, 0x2A, words) == expected


def test_mac_definition():
    rng = random.Random(7)
    k1, k2, h = rng.getrandbits(128), rng.getrandbits(128), rng.getrandbits(64)
    page, index = rng.getrandbits(40), 17
    data, mac = model.line(k1, k2, h, page, index)
    address = (page << 6) | index
    words = [(data >> (64 * i)) & model.MASK_64 for i in range(8)]
    digest = model.line_hash_direct(h, address, words)
    masked = digest ^ (model.aes128_encrypt(k2, address | (1 << 127)) & model.MASK_64)
    assert mac == masked & ((1 << 56) - 1)
    assert mac < 1 << 56


# VECTOR FILE

def test_vector_file_is_current(tmp_path):
    count = gen_vectors.write(tmp_path)
    assert count == 32
    for name in ("lines.memh", "lines.txt"):
        assert (tmp_path / name).read_text() == (CASES / name).read_text()


def test_vector_file_fields():
    lines = (CASES / "lines.memh").read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_vectors.py")
    records = [line for line in lines if not line.startswith("//")]
    assert len(records) == 32
    for text in records:
        assert len(text) == 240
        value = int(text, 16)
        data = value & ((1 << 512) - 1)
        mac = (value >> 512) & model.MASK_64
        address = (value >> 576) & model.MASK_64
        h = (value >> 640) & model.MASK_64
        k2 = (value >> 704) & model.MASK_128
        k1 = (value >> 832) & model.MASK_128
        assert address < 1 << 46
        assert (data, mac) == model.line(k1, k2, h, address >> 6, address & 63)


# KEY IDS AND THE ID REGISTER

def test_id_register():
    assert model.id_register() == 0x505A0103
    assert model.id_register(7, 3) == 0x505A0103
    assert model.id_register(8, 3) == 0x505A0113
    assert model.id_register(8, 1) == 0x505A0111
    with pytest.raises(ValueError):
        model.id_register(9, 3)
    with pytest.raises(ValueError):
        model.id_register(8, 0)


@pytest.mark.parametrize("bits, count", [(7, 128), (8, 256)])
def test_key_store_range(bits, count):
    store = model.KeyStore(bits)
    assert store.count == count
    for key_id in (0, count - 1):
        store.install(key_id, 4, 0x1234)
        assert store.installed(key_id)
    for key_id in (-1, count):
        with pytest.raises(ValueError):
            store.install(key_id, 0, 0)
        with pytest.raises(ValueError):
            store.keys(key_id)
    with pytest.raises(ValueError):
        model.PageTable(bits).request(0, count)


def test_key_store_words():
    store = model.KeyStore(8)
    k1, k2, h = (1 << 127) | 5, (3 << 64) | 7, 1 << 63
    store.install_keys(200, k1, k2, h)
    assert store.keys(200) == (k1, k2, h)
    assert store.words[200] == model.install_words(k1, k2, h)
    assert store.installed(200)


def test_key_store_bad_word():
    store = model.KeyStore(8)
    for word in (5, 6, 7):
        assert not store.install(130, word, model.MASK_64)
    assert store.words[130] == [0] * 5
    assert not store.installed(130)
    with pytest.raises(ValueError):
        store.install(130, 8, 0)


def test_key_store_installed_bit_needs_word_4():
    store = model.KeyStore(8)
    for word in range(4):
        store.install(129, word, word + 1)
    assert not store.installed(129)
    store.install(129, 4, 0)
    assert store.installed(129)


def test_key_store_reset_keeps_words():
    store = model.KeyStore(8)
    store.install_keys(255, 1, 2, 3)
    store.reset()
    assert not store.installed(255)
    assert store.keys(255) == (1, 2, 3)


@pytest.mark.parametrize("low", [0, 1, 64, 127])
def test_keys_k_and_k_plus_128_are_separate(low):
    store = model.KeyStore(8)
    store.install_keys(low, 0x11, 0x22, 0x33)
    assert store.installed(low)
    assert not store.installed(low + 128)
    assert store.keys(low + 128) == (0, 0, 0)
    store.install_keys(low + 128, 0x44, 0x55, 0x66)
    assert store.keys(low) == (0x11, 0x22, 0x33)
    assert store.keys(low + 128) == (0x44, 0x55, 0x66)
    store.install(low, 0, 0x77)
    assert store.keys(low + 128) == (0x44, 0x55, 0x66)


def test_page_table_busy_by_whole_key_id():
    table = model.PageTable(8)
    table.request(0x1234, 130)
    table.request(0x1234, 130)
    assert table.busy(130)
    assert not table.busy(2)
    assert table.finish() == (0x1234, 130)
    assert table.busy(130)
    table.finish()
    assert not table.busy(130)


def test_unit_errors_across_bit_7():
    unit = model.Unit(8)
    unit.store.install_keys(40, 1, 2, 3)
    unit.request(0x100, 40)
    assert unit.error == 0
    unit.request(0x101, 168)
    assert unit.error == model.ERROR_NOT_INSTALLED
    unit.clear_error(model.ERROR_NOT_INSTALLED)

    # pages under 40 and 168 are in the table, none under 41 or 169
    unit.install(169, 0, 9)
    unit.install(41, 3, 9)
    assert unit.error == 0
    assert unit.retire_query(168) and unit.retire_query(40)
    assert not unit.retire_query(169) and not unit.retire_query(41)
    assert unit.retire_query(41, busy_in=True)

    unit.finish()
    assert not unit.retire_query(40)
    assert unit.retire_query(168)
    unit.install(40, 2, 5)
    assert unit.error == 0
    unit.install(168, 2, 5)
    assert unit.error == model.ERROR_INSTALL_PENDING
    unit.install(168, 6, 5)
    assert unit.error == model.ERROR_INSTALL_PENDING | model.ERROR_BAD_WORD

    unit.reset()
    assert unit.error == 0
    assert not unit.retire_query(168)
    assert not unit.store.installed(40)


def test_unit_line_uses_its_key_id():
    unit = model.Unit(8)
    unit.store.install_keys(7, 0xA, 0xB, 0xC)
    unit.store.install_keys(135, 0xD, 0xE, 0xF)
    assert unit.line(0x55, 7, 3) == model.line(0xA, 0xB, 0xC, 0x55, 3)
    assert unit.line(0x55, 135, 3) == model.line(0xD, 0xE, 0xF, 0x55, 3)


def test_unit_at_128_keys_has_no_key_128():
    unit = model.Unit()
    with pytest.raises(ValueError):
        unit.install(128, 0, 0)
    with pytest.raises(ValueError):
        unit.request(0, 128)


# VECTOR FILE FOR 256 KEYS

def k256_records():
    lines = (CASES / "lines_k256.memh").read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_vectors.py")
    result = []
    for text in lines:
        if text.startswith("//"):
            continue
        assert len(text) == 256
        value = int(text, 16)
        result.append({
            "key_id": value >> 960,
            "k1": (value >> 832) & model.MASK_128,
            "k2": (value >> 704) & model.MASK_128,
            "h": (value >> 640) & model.MASK_64,
            "address": (value >> 576) & model.MASK_64,
            "mac": (value >> 512) & model.MASK_64,
            "data": value & ((1 << 512) - 1),
        })
    return result


def test_k256_vector_file_is_current(tmp_path):
    assert gen_vectors.write_k256(tmp_path) == 36
    for name in ("lines_k256.memh", "lines_k256.txt"):
        assert (tmp_path / name).read_text() == (CASES / name).read_text()


def test_k256_vector_file_fields():
    records = k256_records()
    assert len(records) == 36
    for record in records:
        assert record["key_id"] < 256
        assert record["address"] < 1 << 46
        page, index = record["address"] >> 6, record["address"] & 63
        assert (record["data"], record["mac"]) == model.line(record["k1"], record["k2"], record["h"], page, index)


def test_k256_vectors_cover_both_halves():
    records = k256_records()
    key_ids = {record["key_id"] for record in records}
    assert {0, 127, 128, 255} <= key_ids
    assert all((key_id ^ 128) in key_ids for key_id in key_ids)
    keys = {}
    for record in records:
        keys.setdefault(record["key_id"], set()).add((record["k1"], record["k2"], record["h"]))
    assert all(len(values) == 1 for values in keys.values())
    assert len({values.pop() for values in keys.values()}) == len(keys)


def test_k256_vectors_separate_each_pair():
    records = k256_records()
    by_line = {}
    for record in records:
        by_line.setdefault(record["address"], {})[record["key_id"]] = record
    differing_words = set()
    for entries in by_line.values():
        assert len(entries) == 2
        low, high = sorted(entries)
        assert high == low + 128
        first, second = entries[low], entries[high]
        assert (first["data"], first["mac"]) != (second["data"], second["mac"])
        assert first["mac"] != second["mac"]
        words = model.install_words(first["k1"], first["k2"], first["h"])
        other = model.install_words(second["k1"], second["k2"], second["h"])
        changed = [w for w in range(5) if words[w] != other[w]]
        if len(changed) == 1:
            differing_words.add(changed[0])
    # one pair for each key word that differs in that word alone
    assert differing_words == set(range(5))
