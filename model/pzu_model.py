MASK_64 = (1 << 64) - 1
MASK_128 = (1 << 128) - 1

LINE_ADDRESS_BITS = 46
PAGE_BITS = 40
LINES_PER_PAGE = 64
MAC_BITS = 56

XTS_REDUCTION = 0x87
HASH_REDUCTION = 0x1B
MASK_SELECT = 1 << 127


# GF(2^8) AND THE S-BOX

def gf256_multiply(a, b):
    product = 0
    for _ in range(8):
        if b & 1:
            product ^= a
        carry = a & 0x80
        a = (a << 1) & 0xFF
        if carry:
            a ^= 0x1B
        b >>= 1
    return product


def gf256_inverse(a):
    if a == 0:
        return 0
    result = 1
    for _ in range(254):
        result = gf256_multiply(result, a)
    return result


def _rotate_byte(value, count):
    return ((value << count) | (value >> (8 - count))) & 0xFF


# Inverse in GF(2^8), then the affine transform of FIPS-197, section 5.1.1.
def _build_sbox():
    table = []
    for value in range(256):
        inverse = gf256_inverse(value)
        affine = inverse
        for count in range(1, 5):
            affine ^= _rotate_byte(inverse, count)
        table.append(affine ^ 0x63)
    return tuple(table)


SBOX = _build_sbox()


# AES-128

def _rcon_sequence():
    values = []
    value = 1
    for _ in range(10):
        values.append(value)
        value = gf256_multiply(value, 2)
    return tuple(values)


RCON = _rcon_sequence()


def key_expansion(key_bytes):
    """FIPS-197, section 5.2. Returns the 44 words w[0..43] as 4-byte lists."""
    if len(key_bytes) != 16:
        raise ValueError("AES-128 key must be 16 bytes")
    words = [list(key_bytes[4 * i:4 * i + 4]) for i in range(4)]
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= RCON[i // 4 - 1]
        words.append([a ^ b for a, b in zip(words[i - 4], temp)])
    return words


def _round_key(words, round_index):
    key = []
    for word in words[4 * round_index:4 * round_index + 4]:
        key.extend(word)
    return key


def _sub_bytes(state):
    return [SBOX[b] for b in state]


def _shift_rows(state):
    # state[r + 4c] is row r, column c
    return [state[r + 4 * ((c + r) % 4)] for c in range(4) for r in range(4)]


def _mix_columns(state):
    result = []
    for c in range(4):
        s0, s1, s2, s3 = state[4 * c:4 * c + 4]
        result.append(gf256_multiply(s0, 2) ^ gf256_multiply(s1, 3) ^ s2 ^ s3)
        result.append(s0 ^ gf256_multiply(s1, 2) ^ gf256_multiply(s2, 3) ^ s3)
        result.append(s0 ^ s1 ^ gf256_multiply(s2, 2) ^ gf256_multiply(s3, 3))
        result.append(gf256_multiply(s0, 3) ^ s1 ^ s2 ^ gf256_multiply(s3, 2))
    return result


def _add_round_key(state, key):
    return [a ^ b for a, b in zip(state, key)]


def aes128_encrypt_bytes(key_bytes, block_bytes):
    if len(block_bytes) != 16:
        raise ValueError("AES block must be 16 bytes")
    words = key_expansion(key_bytes)
    state = _add_round_key(list(block_bytes), _round_key(words, 0))
    for round_index in range(1, 10):
        state = _sub_bytes(state)
        state = _shift_rows(state)
        state = _mix_columns(state)
        state = _add_round_key(state, _round_key(words, round_index))
    state = _sub_bytes(state)
    state = _shift_rows(state)
    state = _add_round_key(state, _round_key(words, 10))
    return bytes(state)


# A vector's byte k is bits 8k+7..8k, so the FIPS-197 byte string in0..in15
# is the vector read little-endian.
def to_bytes_128(value):
    return (value & MASK_128).to_bytes(16, "little")


def from_bytes_128(data):
    return int.from_bytes(data, "little")


def aes128_encrypt(key, block):
    """AES-128 on 128-bit vectors (byte 0 in bits 7:0)."""
    return from_bytes_128(aes128_encrypt_bytes(to_bytes_128(key), to_bytes_128(block)))


# XTS

# IEEE Std 1619-2007, section 5.2, with byte 0 least significant.
def multiply_alpha(value):
    carry = value >> 127
    value = (value << 1) & MASK_128
    if carry:
        value ^= XTS_REDUCTION
    return value


def tweak_input(line_address):
    if not 0 <= line_address < (1 << LINE_ADDRESS_BITS):
        raise ValueError("line address is 46 bits")
    return line_address


def mask_input(line_address):
    return tweak_input(line_address) | MASK_SELECT


def tweaks(k2, line_address):
    """T0..T3 of one line."""
    values = [aes128_encrypt(k2, tweak_input(line_address))]
    for _ in range(3):
        values.append(multiply_alpha(values[-1]))
    return values


def mask(k2, line_address):
    return aes128_encrypt(k2, mask_input(line_address))


def xts_block(k1, tweak, plaintext=0):
    return aes128_encrypt(k1, plaintext ^ tweak) ^ tweak


def xts_encrypt_bytes(k1, k2, sequence_number, plaintext):
    """XTS-AES-128 of whole blocks, keys and data as byte strings."""
    if len(plaintext) % 16:
        raise ValueError("whole blocks only")
    tweak = aes128_encrypt(from_bytes_128(k2), sequence_number)
    key = from_bytes_128(k1)
    result = b""
    for offset in range(0, len(plaintext), 16):
        block = from_bytes_128(plaintext[offset:offset + 16])
        result += to_bytes_128(xts_block(key, tweak, block))
        tweak = multiply_alpha(tweak)
    return result


# GF(2^64) HASH

def gf64_multiply(a, b):
    product = 0
    for bit in range(64):
        if (b >> bit) & 1:
            product ^= a
        carry = a >> 63
        a = (a << 1) & MASK_64
        if carry:
            a ^= HASH_REDUCTION
    return product


def gf64_power(value, exponent):
    result = 1
    for _ in range(exponent):
        result = gf64_multiply(result, value)
    return result


def data_words(data):
    return [(data >> (64 * i)) & MASK_64 for i in range(8)]


def line_hash(h, line_address, words):
    """Horner form: acc = L*H, then acc = (acc ^ c_i) * H for each word."""
    accumulator = gf64_multiply(line_address & MASK_64, h)
    for word in words:
        accumulator = gf64_multiply(accumulator ^ word, h)
    return accumulator


def line_hash_direct(h, line_address, words):
    """Sum of powers: L*H^9 + c0*H^8 + ... + c7*H."""
    count = len(words)
    total = gf64_multiply(line_address & MASK_64, gf64_power(h, count + 1))
    for index, word in enumerate(words):
        total ^= gf64_multiply(word, gf64_power(h, count - index))
    return total


# LINE FUNCTION

def line_address(page, index):
    if not 0 <= page < (1 << PAGE_BITS):
        raise ValueError("page number is 40 bits")
    if not 0 <= index < LINES_PER_PAGE:
        raise ValueError("line index is 0..63")
    return (page << 6) | index


def line_blocks(k1, k2, address):
    return [xts_block(k1, tweak) for tweak in tweaks(k2, address)]


def line_data(k1, k2, address):
    data = 0
    for j, block in enumerate(line_blocks(k1, k2, address)):
        data |= block << (128 * j)
    return data


def line_mac(k2, h, address, data):
    digest = line_hash(h, address, data_words(data))
    return (digest ^ (mask(k2, address) & MASK_64)) & ((1 << MAC_BITS) - 1)


def line_at_address(k1, k2, h, address):
    data = line_data(k1, k2, address)
    return data, line_mac(k2, h, address, data)


def line(k1, k2, h, page, index):
    """wr_data[511:0] and wr_mac[55:0] of line index of page."""
    return line_at_address(k1, k2, h, line_address(page, index))


def keys_from_words(words):
    """K1, K2, H from the five 64-bit install words."""
    if len(words) != 5:
        raise ValueError("five key words")
    k1 = (words[1] << 64) | words[0]
    k2 = (words[3] << 64) | words[2]
    return k1, k2, words[4]


# KEYS AND PAGES BY KEY ID

KEY_ID_BITS = 7
KEY_WORDS = 5
INSTALLED_WORD = 4

ID_PREFIX = 0x505A
ID_VERSION = 0x01

ERROR_INSTALL_PENDING = 1 << 0
ERROR_BAD_WORD = 1 << 1
ERROR_NOT_INSTALLED = 1 << 2


def key_count(key_id_bits=KEY_ID_BITS):
    if key_id_bits not in (7, 8):
        raise ValueError("key IDs are 7 or 8 bits")
    return 1 << key_id_bits


def id_register(key_id_bits=KEY_ID_BITS, engines=3):
    """ID register: prefix, version, key ID width less 7, engines."""
    key_count(key_id_bits)
    if not 1 <= engines <= 3:
        raise ValueError("1 to 3 engines")
    return (ID_PREFIX << 16) | (ID_VERSION << 8) | ((key_id_bits - 7) << 4) | engines


class KeyStore:
    """Install words and installed bits of every key ID."""

    def __init__(self, key_id_bits=KEY_ID_BITS):
        self.key_id_bits = key_id_bits
        self.count = key_count(key_id_bits)
        self.words = [[0] * KEY_WORDS for _ in range(self.count)]
        self.installed_bits = [False] * self.count

    def check_key_id(self, key_id):
        if not 0 <= key_id < self.count:
            raise ValueError(f"key ID {key_id} is outside 0..{self.count - 1}")

    def install(self, key_id, word, data):
        """Returns False for word indexes 5 to 7, which are not written."""
        self.check_key_id(key_id)
        if not 0 <= word < 8:
            raise ValueError("word index is 3 bits")
        if word >= KEY_WORDS:
            return False
        self.words[key_id][word] = data & MASK_64
        if word == INSTALLED_WORD:
            self.installed_bits[key_id] = True
        return True

    def install_keys(self, key_id, k1, k2, h):
        for word, data in enumerate(install_words(k1, k2, h)):
            self.install(key_id, word, data)

    def keys(self, key_id):
        self.check_key_id(key_id)
        return keys_from_words(self.words[key_id])

    def installed(self, key_id):
        self.check_key_id(key_id)
        return self.installed_bits[key_id]

    # a core reset clears the installed bits, and the key words stay
    def reset(self):
        self.installed_bits = [False] * self.count


def install_words(k1, k2, h):
    return [k1 & MASK_64, k1 >> 64, k2 & MASK_64, k2 >> 64, h]


class PageTable:
    """Pages in the table in request order, with the busy answer of retire queries."""

    def __init__(self, key_id_bits=KEY_ID_BITS):
        self.count = key_count(key_id_bits)
        self.pages = []

    def request(self, page, key_id):
        if not 0 <= key_id < self.count:
            raise ValueError(f"key ID {key_id} is outside 0..{self.count - 1}")
        line_address(page, 0)
        self.pages.append((page, key_id))

    def finish(self):
        """The oldest page's last line is written."""
        return self.pages.pop(0)

    def busy(self, key_id):
        return any(key == key_id for _, key in self.pages)

    def reset(self):
        self.pages = []


class Unit:
    """Key store, page table and ERROR bits, one transfer at a time."""

    def __init__(self, key_id_bits=KEY_ID_BITS):
        self.store = KeyStore(key_id_bits)
        self.table = PageTable(key_id_bits)
        self.error = 0

    def install(self, key_id, word, data):
        if word >= KEY_WORDS:
            self.error |= ERROR_BAD_WORD
        elif self.table.busy(key_id):
            self.error |= ERROR_INSTALL_PENDING
        self.store.install(key_id, word, data)

    def request(self, page, key_id):
        if not self.store.installed(key_id):
            self.error |= ERROR_NOT_INSTALLED
        self.table.request(page, key_id)

    def finish(self):
        return self.table.finish()

    def line(self, page, key_id, index):
        """Data and MAC of one line, from the words that the key store holds now."""
        k1, k2, h = self.store.keys(key_id)
        return line(k1, k2, h, page, index)

    def retire_query(self, key_id, busy_in=False):
        return busy_in or self.table.busy(key_id)

    def clear_error(self, bits):
        self.error &= ~bits

    def reset(self):
        self.store.reset()
        self.table.reset()
        self.error = 0
