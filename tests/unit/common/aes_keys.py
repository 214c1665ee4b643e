# ============================================================================
# aes_keys.py : FIPS 197 AES-256 key expansion for unit testbenches
# ============================================================================
from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

MASK128 = (1 << 128) - 1

# ----------------------------------------------------------------------------
# S-box from the field inverse and the affine map
# ----------------------------------------------------------------------------
def _multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = ((a << 1) ^ 0x11B) if a & 0x80 else (a << 1)
        b >>= 1
    return product


def _build_sbox():
    table = []
    for x in range(256):
        inverse = 0
        if x:
            inverse = next(y for y in range(1, 256) if _multiply(x, y) == 1)
        value = 0x63
        for shift in range(5):
            value ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        table.append(value)
    return table


SBOX = _build_sbox()


# ----------------------------------------------------------------------------
# Key schedule
# ----------------------------------------------------------------------------
def _sub_word(word):
    return int.from_bytes(bytes(SBOX[b] for b in word.to_bytes(4, "big")), "big")


def _rot_word(word):
    return ((word << 8) | (word >> 24)) & 0xFFFFFFFF


def expand_words(key):
    if len(key) != 32:
        raise ValueError("AES-256 key is 32 bytes, got %d" % len(key))
    words = [int.from_bytes(key[4 * i:4 * i + 4], "big") for i in range(8)]
    rcon = 1
    for i in range(8, 60):
        temp = words[i - 1]
        if i % 8 == 0:
            temp = _sub_word(_rot_word(temp)) ^ (rcon << 24)
            rcon = _multiply(rcon, 2)
        elif i % 8 == 4:
            temp = _sub_word(temp)
        words.append(words[i - 8] ^ temp)
    return words


def round_keys(key):
    words = expand_words(key)
    return [(words[4 * r] << 96) | (words[4 * r + 1] << 64) | (words[4 * r + 2] << 32) | words[4 * r + 3]
            for r in range(15)]


def byte_parity(value):
    parity = 0
    for k in range(16):
        byte = (value >> (8 * k)) & 0xFF
        parity |= (bin(byte).count("1") & 1) << k
    return parity


# ----------------------------------------------------------------------------
# Cross-check against the cryptography package
# ----------------------------------------------------------------------------
def _shift_rows(state):
    return [state[(i + 4 * (i % 4)) % 16] for i in range(16)]


def _mix_column(column):
    a0, a1, a2, a3 = column
    return [_multiply(a0, 2) ^ _multiply(a1, 3) ^ a2 ^ a3,
            a0 ^ _multiply(a1, 2) ^ _multiply(a2, 3) ^ a3,
            a0 ^ a1 ^ _multiply(a2, 2) ^ _multiply(a3, 3),
            _multiply(a0, 3) ^ a1 ^ a2 ^ _multiply(a3, 2)]


def encrypt_block(keys, block):
    state = list((int.from_bytes(block, "big") ^ keys[0]).to_bytes(16, "big"))
    for r in range(1, 15):
        state = _shift_rows([SBOX[b] for b in state])
        if r != 14:
            state = sum((_mix_column(state[4 * c:4 * c + 4]) for c in range(4)), [])
        state = list((int.from_bytes(bytes(state), "big") ^ keys[r]).to_bytes(16, "big"))
    return bytes(state)


def check_schedule(key, block=bytes(range(16))):
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    expected = encryptor.update(block) + encryptor.finalize()
    if encrypt_block(round_keys(key), block) != expected:
        raise AssertionError("key schedule disagrees with the cryptography package")


# FIPS 197, Appendix A.3: key and last expanded word
FIPS_KEY = bytes.fromhex("603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4")
FIPS_LAST_WORD = 0x706C631E

if expand_words(FIPS_KEY)[59] != FIPS_LAST_WORD:
    raise AssertionError("key schedule disagrees with FIPS 197, Appendix A.3")
check_schedule(FIPS_KEY)
