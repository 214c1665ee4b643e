# ============================================================================
# gen_cipher_gcm.py : jobs, round keys, counters and expected sectors for cipher_gcm
# ============================================================================
import argparse
import os
import random
import sys

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(REPOSITORY, "refmodel"))
sys.path.insert(0, os.path.join(REPOSITORY, "tests", "unit", "common"))

import aes_keys                                   # noqa: E402
from khice import crypto, formats                 # noqa: E402
from tests import test_crypto as published        # noqa: E402

SLOTS = 128
INDICES = 32
WORDS = 256
NO_ERROR_WORD = 0xFFF
MASK64 = (1 << 64) - 1

# lane status codes
DONE = 0
TAG_FAIL = 1
PARITY = 2
EXHAUSTED = 3
DATA_ERROR = 4

# result checks, one bit each in the job line
CHECK_WORDS = 1
CHECK_NONCE = 2
CHECK_AUTH = 4

# window registers
GCM_SLOT = 0x00
COUNTER_HIGH = 0x04
COUNTER_LOW = 0x08
LIMIT_HIGH = 0x0C
LIMIT_LOW = 0x10
SLOT_STATUS = 0x14
WRITE = 1
READ = 2

# H and E(K, Y0) of The Galois/Counter Mode of Operation (GCM), McGrew and
# Viega, Appendix B, test case 14 (K = 0^256, IV = 0^96)
CASE14_H = 0xDC95C078A2408989AD48A21492842087
CASE14_EK_Y0 = 0x530F8AFBC74536B9A963B4F1C4CB738B
CASE14 = next(case for case in published.GCM_CASES if case[0] == 14)
CASE14_C = int(CASE14[5], 16)
CASE14_T = int(CASE14[6], 16)

# phases in run order, with encrypt and decrypt job counts
PHASES = [
    ("vectors",    2,  2),
    ("limits",     12, 6),
    ("raise",      4,  2),
    ("race",       8,  0),
    ("throughput", 12, 12),
    ("stress",     48, 48),
    ("reset",      3,  3),
    ("restart",    2,  2),
    ("recovery",   8,  8),
    ("short",      3,  3),
    ("short_restart", 2, 2),
]

# window stages, each run at its own point of the sequence
STAGES = ["setup", "limits_check", "raise", "raise_check",
          "race_pre_0", "race_fire_0", "race_pre_1", "race_fire_1", "race_pre_2", "race_fire_2",
          "race_pre_3", "race_fire_3", "race_pre_4", "race_fire_4", "race_check",
          "stress_loads", "stress_check", "restart_probe", "reset_check", "reload", "recovery_check",
          "short_probe", "short_check"]


# ----------------------------------------------------------------------------
# Independent GHASH for the published case
# ----------------------------------------------------------------------------
def gf_multiply(x, y):
    # bit 127 of the integer is the first bit of the block
    product = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            product ^= v
        v = (v >> 1) ^ (0xE1 << 120) if v & 1 else v >> 1
    return product


def ghash(h, blocks):
    y = 0
    for block in blocks:
        y = gf_multiply(y ^ block, h)
    return y


def words_of(data):
    return [int.from_bytes(data[16 * j:16 * j + 16], "big") for j in range(len(data) // 16)]


def published_sector():
    """Zero-key sector with nonce 0, built from the paper's H and E(K, Y0)."""
    keys = aes_keys.round_keys(bytes(32))
    if int.from_bytes(aes_keys.encrypt_block(keys, bytes(16)), "big") != CASE14_H:
        raise AssertionError("AES of the zero block disagrees with H of GCM test case 14")
    y0 = bytes(15) + b"\x01"
    if int.from_bytes(aes_keys.encrypt_block(keys, y0), "big") != CASE14_EK_Y0:
        raise AssertionError("AES of Y0 disagrees with E(K, Y0) of GCM test case 14")

    # test case 14 itself through this GHASH
    if ghash(CASE14_H, [CASE14_C, 128]) ^ CASE14_EK_Y0 != CASE14_T:
        raise AssertionError("GHASH disagrees with the tag of GCM test case 14")

    # full sector: counter blocks 2 to 257, zero AAD of one block
    stream = [int.from_bytes(aes_keys.encrypt_block(keys, bytes(12) + (i + 2).to_bytes(4, "big")), "big")
              for i in range(WORDS)]
    if stream[0] != CASE14_C:
        raise AssertionError("first keystream block disagrees with C of GCM test case 14")
    lengths = (128 << 64) | (8 * 4096)
    tag = ghash(CASE14_H, [0] + stream + [lengths]) ^ CASE14_EK_Y0
    cipher = b"".join(w.to_bytes(16, "big") for w in stream)

    nonce = crypto.gcm_nonce(0, 0, 0)
    aad = crypto.gcm_aad(0, 0, 0, 0)
    if nonce != bytes(12) or aad != bytes(16):
        raise AssertionError("slot 0, generation 0, counter 0 does not give the zero nonce")
    data, auth = crypto.gcm_encrypt(bytes(32), nonce, aad, bytes(4096))
    if data != cipher or int.from_bytes(auth, "big") != tag:
        raise AssertionError("reference GCM disagrees with the sector built from GCM test case 14")
    return cipher, tag.to_bytes(16, "big")


# ----------------------------------------------------------------------------
# Key slots and write counters
# ----------------------------------------------------------------------------
class Slots:
    def __init__(self, rng):
        self.rng = rng
        self.entries = [[(rng.getrandbits(128), 0) for _ in range(INDICES)] for _ in range(SLOTS)]
        self.keys = {}
        self.bad = set()
        self.counter = {}
        self.limit = {}

    def load_key(self, slot, key, bad_indices=(), silent_indices=()):
        aes_keys.check_schedule(key)
        for r, value in enumerate(aes_keys.round_keys(key)):
            flags = (2 if r in silent_indices else 0) | (1 if r in bad_indices else 0)
            self.entries[slot][r] = (value, flags)
        self.keys[slot] = key
        if bad_indices or silent_indices:
            self.bad.add(slot)

    def lines(self):
        # flag bit 0 sets rk_rsp_parity_error, bit 1 drops rk_rsp_valid
        for slot in range(SLOTS):
            for index in range(INDICES):
                value, flags = self.entries[slot][index]
                yield "%x%032x" % (int(flags), value)

    def reset(self):
        self.counter = {}
        self.limit = {}

    def take(self, slot):
        """Counter value for an encrypt job, or None when the lane refuses it."""
        counter = self.counter.get(slot)
        if counter is None or counter >= self.limit.get(slot, 0):
            return None
        self.counter[slot] = counter + 1
        return counter


class Window:
    def __init__(self):
        self.ops = []
        self.stage = 0
        self.limit_high_held = False

    def write(self, address, data):
        self.ops.append((WRITE, self.stage, address, data & 0xFFFFFFFF, 0xFFFFFFFF))

    def read(self, address, data, mask=0xFFFFFFFF):
        self.ops.append((READ, self.stage, address, data & mask, mask))

    def load(self, slots, slot, counter=None, limit=None):
        self.write(GCM_SLOT, slot)
        if limit is not None:
            self.write(LIMIT_HIGH, limit >> 32)
            self.write(LIMIT_LOW, limit)
            slots.limit[slot] = limit
            self.limit_high_held = False
        if counter is not None:
            self.write(COUNTER_HIGH, counter >> 32)
            self.write(COUNTER_LOW, counter)
            slots.counter[slot] = counter

    def check(self, slots, slot):
        self.write(GCM_SLOT, slot)
        self.read(GCM_SLOT, slot)
        counter = slots.counter.get(slot)
        if counter is None:
            self.read(SLOT_STATUS, 0)
        else:
            self.read(SLOT_STATUS, 1)
            self.read(COUNTER_HIGH, counter >> 32)
            self.read(COUNTER_LOW, counter)
        # A read of LIMIT_HIGH with a held high half may return either value.
        limit = slots.limit.get(slot, 0)
        self.read(LIMIT_HIGH, limit >> 32, 0 if self.limit_high_held else 0xFFFFFFFF)
        self.read(LIMIT_LOW, limit)

    def line(self, op):
        kind, stage, address, data, mask = op
        return "%02x%04x%02x%08x%08x" % (kind, stage, address, data, mask)


# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------
class Job:
    def __init__(self, phase, slot, generation, volume, lba, tag):
        self.phase = phase
        self.slot = slot
        self.generation = generation
        self.volume = volume
        self.lba = lba
        self.tag = tag
        self.code = DONE
        self.error_word = NO_ERROR_WORD
        self.nonce = bytes(12)
        self.given_auth = bytes(16)
        self.auth = bytes(16)
        self.checks = 0
        self.data_in = bytes(4096)
        self.data_out = bytes(4096)
        self.note = ""

    def line(self):
        value = ((int.from_bytes(self.given_auth, "big") << 384) | (int.from_bytes(self.auth, "big") << 256)
                 | (int.from_bytes(self.nonce, "big") << 160) | (self.tag << 152) | (self.slot << 144)
                 | (self.generation << 128) | (self.volume << 112) | (self.lba << 80) | (self.code << 76)
                 | (self.error_word << 64) | (self.phase << 56) | (self.checks << 48))
        return "%0128x" % value


def sector_words(data):
    return ["%032x" % w for w in words_of(data)]


def keystream_decrypt(key, nonce, data):
    decryptor = Cipher(algorithms.AES(key), modes.CTR(nonce + b"\x00\x00\x00\x02")).decryptor()
    return decryptor.update(data) + decryptor.finalize()


def encrypt_job(slots, job, plain, error_word=NO_ERROR_WORD):
    job.data_in = plain
    job.error_word = error_word
    counter = slots.take(job.slot)
    if counter is None:
        # refused: zero words, zero nonce and tag, counter unchanged
        job.code = EXHAUSTED
        job.checks = CHECK_WORDS | CHECK_NONCE | CHECK_AUTH
        job.data_out = bytes(4096)
        return
    job.nonce = crypto.gcm_nonce(job.slot, job.generation, counter)
    job.note = "counter %x" % counter
    if job.slot in slots.bad:
        job.code = PARITY
        job.checks = CHECK_NONCE
    elif error_word != NO_ERROR_WORD:
        job.code = DATA_ERROR
        job.checks = CHECK_NONCE
    else:
        aad = crypto.gcm_aad(job.volume, job.slot, job.generation, job.lba)
        job.data_out, job.auth = crypto.gcm_encrypt(slots.keys[job.slot], job.nonce, aad, plain)
        job.checks = CHECK_WORDS | CHECK_NONCE | CHECK_AUTH


def decrypt_job(slots, job, cipher, nonce, given_auth):
    job.data_in = cipher
    job.nonce = nonce
    job.given_auth = given_auth
    if job.slot in slots.bad:
        # round-key parity is checked ahead of the tag
        job.code = PARITY
        job.checks = CHECK_NONCE
        return
    key = slots.keys[job.slot]
    plain = keystream_decrypt(key, nonce, cipher)
    aad = crypto.gcm_aad(job.volume, job.slot, job.generation, job.lba)
    again, computed = crypto.gcm_encrypt(key, nonce, aad, plain)
    if again != cipher:
        raise AssertionError("counter-mode keystream disagrees with the reference GCM")
    job.auth = computed
    if computed == given_auth:
        if crypto.gcm_decrypt(key, nonce, aad, cipher, given_auth) != plain:
            raise AssertionError("reference GCM refuses a tag that it computed")
        job.code = DONE
        job.data_out = plain
        job.checks = CHECK_WORDS | CHECK_NONCE | CHECK_AUTH
    else:
        if crypto.gcm_decrypt(key, nonce, aad, cipher, given_auth) is not None:
            raise AssertionError("reference GCM passes a tag that differs from its own")
        job.code = TAG_FAIL
        job.checks = CHECK_NONCE | CHECK_AUTH


def random_bytes(rng, count):
    return rng.getrandbits(8 * count).to_bytes(count, "big")


def random_volume(rng):
    # The shell sends volumes 0 to 63, but the AAD holds all 16 bits.
    return rng.randrange(formats.VOLUMES) if rng.random() < 0.8 else rng.getrandbits(16)


def random_lba(rng):
    return rng.choice([0, formats.MASK32, rng.getrandbits(32), rng.getrandbits(32)])


# ----------------------------------------------------------------------------
# Test plan
# ----------------------------------------------------------------------------
def build(rng):
    slots = Slots(rng)
    window = Window()
    free = list(range(1, SLOTS))
    rng.shuffle(free)

    # key slots
    slots.load_key(0, bytes(32))
    vector_slot = free.pop()
    slots.load_key(vector_slot, bytes.fromhex(published.GCM_KEY))
    good = [free.pop() for _ in range(8)]
    for slot in good:
        slots.load_key(slot, random_bytes(rng, 32))
    tight = free.pop()
    carry = free.pop()
    top = free.pop()
    sign = free.pop()
    unloaded = free.pop()
    for slot in (tight, carry, top, sign, unloaded):
        slots.load_key(slot, random_bytes(rng, 32))
    parity_first = free.pop()
    slots.load_key(parity_first, random_bytes(rng, 32), bad_indices=(0,))
    parity_last = free.pop()
    slots.load_key(parity_last, random_bytes(rng, 32), bad_indices=(14,))
    parity_any = free.pop()
    slots.load_key(parity_any, random_bytes(rng, 32), bad_indices=(rng.randrange(1, 14),))
    race = free.pop()
    slots.load_key(race, random_bytes(rng, 32))
    silent = free.pop()
    slots.load_key(silent, random_bytes(rng, 32), silent_indices=(rng.randrange(15),))
    parity_slots = [parity_first, parity_last, parity_any]
    counted = good + [0, vector_slot, tight, carry, top, sign, unloaded, race, silent] + parity_slots

    # setup counters and limits
    window.stage = STAGES.index("setup")
    for slot in counted:
        window.check(slots, slot)
    window.load(slots, 0, counter=0, limit=2)
    window.load(slots, vector_slot, counter=rng.randrange(MASK64 - 16), limit=MASK64)
    for slot in good:
        counter = rng.choice([rng.getrandbits(32), rng.getrandbits(63), rng.randrange(MASK64 - 4096)])
        window.load(slots, slot, counter=counter, limit=counter + 4096)
    base = rng.getrandbits(48)
    window.load(slots, tight, limit=base + 5, counter=base)
    window.load(slots, carry, counter=0xFFFFFFFE, limit=0x1_00000001)
    window.load(slots, top, counter=MASK64 - 2, limit=MASK64)
    window.load(slots, sign, counter=0x7FFFFFFF_FFFFFFFF, limit=0x80000000_00000001)
    window.load(slots, parity_first, counter=rng.getrandbits(40), limit=MASK64)
    window.load(slots, parity_last, counter=rng.getrandbits(40), limit=MASK64)
    window.load(slots, parity_any, counter=3, limit=4)
    window.load(slots, silent, counter=rng.randrange(MASK64 - 100), limit=MASK64)
    window.load(slots, race, counter=rng.getrandbits(63), limit=MASK64)

    # COUNTER_HIGH reads the live counter, and a held LIMIT_HIGH loads nothing
    window.write(GCM_SLOT, carry)
    window.write(COUNTER_HIGH, 0x12345678)
    window.read(COUNTER_HIGH, 0)
    window.write(COUNTER_LOW, 0xFFFFFFFE)
    window.read(COUNTER_HIGH, 0x12345678)
    window.write(COUNTER_HIGH, 0)
    window.write(COUNTER_LOW, 0xFFFFFFFE)
    window.write(LIMIT_HIGH, 0xFFFFFFFF)
    window.limit_high_held = True
    for slot in counted:
        window.check(slots, slot)

    lanes = {"enc": [], "dec": []}
    tag_base = {"enc": rng.randrange(256), "dec": rng.randrange(256)}
    zero_cipher, zero_tag = published_sector()
    plain15 = bytes.fromhex(published.GCM_PLAIN)
    cipher15 = bytes.fromhex(published.GCM_CIPHER)

    def new_job(lane, phase, slot, generation=None, volume=None, lba=None):
        jobs = lanes[lane]
        job = Job(phase, slot, rng.getrandbits(16) if generation is None else generation,
                  random_volume(rng) if volume is None else volume,
                  random_lba(rng) if lba is None else lba, (tag_base[lane] + 37 * len(jobs)) & 0xFF)
        jobs.append(job)
        return job

    def good_decrypt(phase, slot=None, fault=None):
        slot = rng.choice(good) if slot is None else slot
        job = new_job("dec", phase, slot)
        key = slots.keys[slot]
        nonce = crypto.gcm_nonce(slot, job.generation, rng.getrandbits(64))
        plain = random_bytes(rng, 4096)
        aad = crypto.gcm_aad(job.volume, slot, job.generation, job.lba)
        cipher, auth = crypto.gcm_encrypt(key, nonce, aad, plain)
        if fault == "data":
            bit = rng.randrange(8 * 4096)
            cipher = bytearray(cipher)
            cipher[bit // 8] ^= 0x80 >> (bit % 8)
            cipher = bytes(cipher)
        elif fault == "tag":
            bit = rng.randrange(128)
            auth = (int.from_bytes(auth, "big") ^ (1 << bit)).to_bytes(16, "big")
        elif fault == "nonce":
            nonce = (int.from_bytes(nonce, "big") ^ (1 << rng.randrange(96))).to_bytes(12, "big")
        elif fault == "lba":
            job.lba ^= 1 << rng.randrange(32)
        elif fault == "generation":
            job.generation ^= 1 << rng.randrange(16)
        elif fault == "volume":
            job.volume ^= 1 << rng.randrange(16)
        decrypt_job(slots, job, cipher, nonce, auth)
        job.note = fault or ""
        return job

    def vector_jobs(phase):
        # zero key, zero nonce and AAD, then the same sector decrypted
        encrypt_job(slots, new_job("enc", phase, 0, 0, 0, 0), bytes(4096))
        if lanes["enc"][-1].data_out != zero_cipher or lanes["enc"][-1].auth != zero_tag:
            raise AssertionError("zero-key sector differs from the published build")
        encrypt_job(slots, new_job("enc", phase, vector_slot), random_bytes(rng, 4096))
        decrypt_job(slots, new_job("dec", phase, 0, 0, 0, 0), zero_cipher, bytes(12), zero_tag)

        # GCM test case 15 key and IV, whose ciphertext opens the sector
        job = new_job("dec", phase, vector_slot)
        nonce = bytes.fromhex(published.GCM_IV)
        tail = random_bytes(rng, 4096 - len(cipher15))
        plain = plain15 + keystream_decrypt(slots.keys[vector_slot], nonce, bytes(len(cipher15)) + tail)[len(cipher15):]
        aad = crypto.gcm_aad(job.volume, job.slot, job.generation, job.lba)
        cipher, auth = crypto.gcm_encrypt(slots.keys[vector_slot], nonce, aad, plain)
        if cipher[:len(cipher15)] != cipher15:
            raise AssertionError("reference GCM disagrees with GCM test case 15")
        decrypt_job(slots, job, cipher, nonce, auth)

    def race_jobs(phase):
        # Each load is split so that only its low half is timed against an
        # acceptance. Races 0 to 2 load after the acceptance (0, 1 and 3
        # cycles), race 3 while the third of three jobs waits for job_ready,
        # and race 4 lowers the limit to the counter in the acceptance cycle.
        loads = [rng.getrandbits(63) for _ in range(4)]
        for group in range(3):
            encrypt_job(slots, new_job("enc", phase, race), random_bytes(rng, 4096))
            window.stage = STAGES.index("race_pre_%d" % group)
            window.write(GCM_SLOT, race)
            window.write(COUNTER_HIGH, loads[group] >> 32)
            window.stage = STAGES.index("race_fire_%d" % group)
            window.write(COUNTER_LOW, loads[group])
            slots.counter[race] = loads[group]
        encrypt_job(slots, new_job("enc", phase, race), random_bytes(rng, 4096))
        encrypt_job(slots, new_job("enc", phase, race), random_bytes(rng, 4096))
        window.stage = STAGES.index("race_pre_3")
        window.write(GCM_SLOT, race)
        window.write(COUNTER_HIGH, loads[3] >> 32)
        window.stage = STAGES.index("race_fire_3")
        window.write(COUNTER_LOW, loads[3])
        slots.counter[race] = loads[3]
        encrypt_job(slots, new_job("enc", phase, race), random_bytes(rng, 4096))
        taken = slots.counter[race]
        encrypt_job(slots, new_job("enc", phase, race), random_bytes(rng, 4096))
        window.stage = STAGES.index("race_pre_4")
        window.write(GCM_SLOT, race)
        window.write(LIMIT_HIGH, taken >> 32)
        window.stage = STAGES.index("race_fire_4")
        window.write(LIMIT_LOW, taken)
        slots.limit[race] = taken
        encrypt_job(slots, new_job("enc", phase, race), random_bytes(rng, 4096))
        check_all("race_check")

    def encrypt_plan(name, count):
        if name in ("restart", "short_restart"):
            return [(probe, NO_ERROR_WORD), (rng.choice(good), NO_ERROR_WORD)]
        if name == "limits":
            return [(slot, NO_ERROR_WORD) for slot in [carry] * 4 + [top] * 3 + [sign] * 3 + [unloaded, tight]]
        if name == "raise":
            return [(slot, NO_ERROR_WORD) for slot in (carry, carry, carry, tight)]

        # Fixed stress positions exhaust the tight slot and put the counter
        # check ahead of parity and data errors.
        forced = {3: (parity_any, NO_ERROR_WORD), 7: (tight, NO_ERROR_WORD), 9: (parity_any, NO_ERROR_WORD),
                  12: (parity_first, 77), 16: (silent, NO_ERROR_WORD), 20: (tight, NO_ERROR_WORD),
                  24: (None, 0), 27: (None, WORDS - 1), 30: (tight, NO_ERROR_WORD), 33: (parity_any, 0),
                  37: (silent, 200), 40: (tight, 5), 44: (tight, NO_ERROR_WORD)}
        plan = []
        for n in range(count):
            slot = rng.choice(good)
            error_word = NO_ERROR_WORD
            draw = rng.random()
            if name == "stress" and n in forced:
                slot = forced[n][0] if forced[n][0] is not None else slot
                error_word = forced[n][1]
            elif name not in ("stress", "recovery"):
                pass
            elif draw < 0.12:
                slot = rng.choice(parity_slots if name == "stress" else [parity_first])
            elif draw < 0.22:
                error_word = rng.choice([0, WORDS - 1, rng.randrange(WORDS)])
            elif draw < 0.30:
                slot = tight
            elif draw < 0.34 and name == "stress":
                # parity wins over a data error
                slot = parity_first
                error_word = rng.randrange(WORDS)
            plan.append((slot, error_word))
        return plan

    def decrypt_jobs(name, phase, count):
        forced = {2: (None, "data"), 6: (None, "tag"), 10: (None, "nonce"), 14: (None, "lba"),
                  18: (None, "generation"), 22: (None, "volume"), 26: (parity_last, "tag"), 30: (silent, None)}
        for n in range(count):
            draw = rng.random()
            if name == "stress" and n in forced:
                good_decrypt(phase, *forced[n])
            elif name not in ("stress", "recovery"):
                good_decrypt(phase)
            elif draw < 0.24:
                good_decrypt(phase, fault=rng.choice(["data", "tag", "nonce", "lba", "generation", "volume"]))
            elif draw < 0.34:
                # parity is checked ahead of the tag
                good_decrypt(phase, slot=rng.choice(parity_slots + [silent]), fault=rng.choice([None, "tag"]))
            else:
                good_decrypt(phase)

    def check_all(stage):
        window.stage = STAGES.index(stage)
        for slot in counted:
            window.check(slots, slot)

    probe = None
    for phase, (name, enc_count, dec_count) in enumerate(PHASES):
        if name == "raise":
            window.stage = STAGES.index("raise")
            window.load(slots, carry, limit=0x1_00000003)
            window.load(slots, tight, limit=slots.limit[tight] + 1)
        if name in ("restart", "short_restart"):
            # Every counter is invalid and every limit zero after a reset.
            # The first job and a window read in the first cycle go to the
            # highest slot that was valid.
            probe = max(slots.counter)
            slots.reset()
            window.stage = STAGES.index("restart_probe" if name == "restart" else "short_probe")
            window.check(slots, probe)
        if name == "stress":
            # Loads of slots that the phase does not use run beside its
            # counter updates.
            window.stage = STAGES.index("stress_loads")
            for _ in range(40):
                slot = rng.choice([carry, top, sign, unloaded])
                counter = rng.getrandbits(64)
                window.load(slots, slot, counter=counter, limit=rng.choice([counter, rng.getrandbits(64)]))
                window.check(slots, slot)

        if name == "vectors":
            vector_jobs(phase)
        elif name == "race":
            race_jobs(phase)
        else:
            for slot, error_word in encrypt_plan(name, enc_count):
                encrypt_job(slots, new_job("enc", phase, slot), random_bytes(rng, 4096), error_word)
            decrypt_jobs(name, phase, dec_count)

        if name == "limits":
            check_all("limits_check")
        elif name == "raise":
            check_all("raise_check")
        elif name == "stress":
            check_all("stress_check")
        elif name == "restart":
            check_all("reset_check")
            window.stage = STAGES.index("reload")
            for slot in good:
                counter = rng.randrange(MASK64 - 4096)
                window.load(slots, slot, counter=counter, limit=counter + 4096)
            window.load(slots, parity_first, counter=rng.getrandbits(40), limit=MASK64)
            window.load(slots, tight, counter=100, limit=102)
            for slot in counted:
                window.check(slots, slot)
        elif name == "recovery":
            check_all("recovery_check")
        elif name == "short_restart":
            check_all("short_check")

        count = sum(1 for job in lanes["enc"] if job.phase == phase), sum(1 for job in lanes["dec"] if job.phase == phase)
        if count != (enc_count, dec_count):
            raise AssertionError("phase %s has %d and %d jobs, not %d and %d" % ((name,) + count + (enc_count, dec_count)))

    check_plan(lanes, slots, parity_slots, silent, unloaded)
    return slots, window, lanes


def check_plan(lanes, slots, parity_slots, silent, unloaded):
    """Every error case and precedence named below must be in the plan."""
    enc = lanes["enc"]
    dec = lanes["dec"]
    wanted = {
        "refused on an unloaded slot": any(j.code == EXHAUSTED and j.slot == unloaded for j in enc),
        "refused with a data error": any(j.code == EXHAUSTED and j.error_word != NO_ERROR_WORD for j in enc),
        "refused on a parity slot": any(j.code == EXHAUSTED and j.slot in parity_slots for j in enc),
        "encrypt parity with a data error": any(j.code == PARITY and j.error_word != NO_ERROR_WORD for j in enc),
        "encrypt missing round key": any(j.code == PARITY and j.slot == silent for j in enc),
        "data error on word 0": any(j.code == DATA_ERROR and j.error_word == 0 for j in enc),
        "data error on word 255": any(j.code == DATA_ERROR and j.error_word == WORDS - 1 for j in enc),
        "decrypt parity with a bad tag": any(j.code == PARITY and j.note == "tag" for j in dec),
        "decrypt missing round key": any(j.code == PARITY and j.slot == silent for j in dec),
    }
    for fault in ("data", "tag", "nonce", "lba", "generation", "volume"):
        wanted["tag failure from " + fault] = any(j.code == TAG_FAIL and j.note == fault for j in dec)
    missing = [name for name, present in wanted.items() if not present]
    if missing:
        raise AssertionError("test plan lacks: " + ", ".join(missing))


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="cipher_gcm testbench data")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=38)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    slots, window, lanes = build(rng)
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)

    write_lines(os.path.join(out, "round_keys.hex"), slots.lines())
    write_lines(os.path.join(out, "window.hex"), (window.line(op) for op in window.ops))
    for lane, jobs in lanes.items():
        write_lines(os.path.join(out, lane + "_jobs.hex"), (job.line() for job in jobs))
        write_lines(os.path.join(out, lane + "_in.hex"), (w for job in jobs for w in sector_words(job.data_in)))
        write_lines(os.path.join(out, lane + "_out.hex"), (w for job in jobs for w in sector_words(job.data_out)))
        with open(os.path.join(out, lane + "_jobs.txt"), "w") as handle:
            for n, job in enumerate(jobs):
                error = "" if job.error_word == NO_ERROR_WORD else "error word %d " % job.error_word
                handle.write("%3d %-13s slot %3d gen %04x vol %04x lba %08x code %d %s%s\n"
                             % (n, PHASES[job.phase][0], job.slot, job.generation, job.volume, job.lba,
                                job.code, error, job.note))

    plan = ["// generated by tests/unit/cipher_gcm/gen_cipher_gcm.py --seed %d" % args.seed,
            'localparam DATA_DIR = "%s";' % out,
            "localparam ENC_JOBS = %d;" % len(lanes["enc"]),
            "localparam DEC_JOBS = %d;" % len(lanes["dec"]),
            "localparam WINDOW_OPS = %d;" % len(window.ops)]
    firsts = {"ENC": 0, "DEC": 0}
    for name, enc_count, dec_count in PHASES:
        for lane, count in (("ENC", enc_count), ("DEC", dec_count)):
            plan.append("localparam %s_%s_FIRST = %d;" % (lane, name.upper(), firsts[lane]))
            plan.append("localparam %s_%s_COUNT = %d;" % (lane, name.upper(), count))
            firsts[lane] += count
    for stage, name in enumerate(STAGES):
        plan.append("localparam STAGE_%s = %d;" % (name.upper(), stage))
    write_lines(os.path.join(out, "plan.vh"), plan)


if __name__ == "__main__":
    main()
