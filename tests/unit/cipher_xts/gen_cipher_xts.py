# ============================================================================
# gen_cipher_xts.py : jobs, round keys and expected sectors for cipher_xts
# ============================================================================
import argparse
import os
import random
import sys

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

# lane status codes
DONE = 0
PARITY = 2
DATA_ERROR = 4

# phases in run order
PHASES = [
    ("vectors",    4),
    ("throughput", 12),
    ("stress",     48),
    ("rekey",      3),
    ("inject",     2),
    ("reset",      3),
    ("recovery",   6),
]


# ----------------------------------------------------------------------------
# Key slots
# ----------------------------------------------------------------------------
class Slots:
    def __init__(self, rng):
        self.rng = rng
        self.entries = [[(rng.getrandbits(128), False) for _ in range(INDICES)] for _ in range(SLOTS)]
        self.keys = {}
        self.bad = {}

    def load(self, slot, key, bad_indices=()):
        keys1 = aes_keys.round_keys(key[:32])
        keys2 = aes_keys.round_keys(key[32:])
        aes_keys.check_schedule(key[:32])
        aes_keys.check_schedule(key[32:])
        for r in range(15):
            self.entries[slot][r] = (keys1[r], r in bad_indices)
            self.entries[slot][16 + r] = (keys2[r], 16 + r in bad_indices)
        self.keys[slot] = key
        self.bad[slot] = bool(bad_indices)

    def lines(self):
        for slot in range(SLOTS):
            for index in range(INDICES):
                value, bad = self.entries[slot][index]
                yield "%x%032x" % (int(bad), value)


# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------
class Job:
    def __init__(self, phase, slot, generation, volume, lba, tag, code, error_word, data_in, data_out):
        self.phase = phase
        self.slot = slot
        self.generation = generation
        self.volume = volume
        self.lba = lba
        self.tag = tag
        self.code = code
        self.error_word = error_word
        self.data_in = data_in
        self.data_out = data_out

    def line(self):
        value = ((self.tag << 120) | (self.slot << 112) | (self.generation << 96) | (self.volume << 80)
                 | (self.lba << 48) | (self.code << 44) | (self.error_word << 32) | (self.phase << 24))
        return "%032x" % value


def sector_words(data):
    return ["%032x" % int.from_bytes(data[16 * j:16 * j + 16], "big") for j in range(WORDS)]


def vector_sectors():
    # Blocks of one XTS data unit do not depend on the unit length, so the
    # standard's 512-byte units are the first 512 bytes of a 4096-byte sector.
    key = bytes.fromhex(published.XTS_KEY1 + published.XTS_KEY2)
    plain = bytes(range(256)) * 16
    cases = [(0xFF, published.XTS_VECTOR_10, None), (0xFFFF, published.XTS_VECTOR_11, None)]
    for number, unit, head, tail in published.XTS_ENDS:
        if unit <= formats.MASK32:
            cases.append((unit, None, (head, tail)))
    sectors = []
    for lba, full, ends in cases:
        cipher = bytearray(crypto.xts_encrypt(key, lba, plain))
        if full is not None:
            standard = bytes.fromhex(full)
            if cipher[:512] != standard:
                raise AssertionError("cryptography disagrees with IEEE Std 1619 at LBA %x" % lba)
            cipher[:512] = standard
        else:
            head, tail = (bytes.fromhex(x) for x in ends)
            if cipher[:32] != head or cipher[480:512] != tail:
                raise AssertionError("cryptography disagrees with IEEE Std 1619 at LBA %x" % lba)
            cipher[:32] = head
            cipher[480:512] = tail
        sectors.append((lba, plain, bytes(cipher)))
    return key, sectors


def build(rng):
    slots = Slots(rng)

    # vector, good and parity slots
    free = list(range(SLOTS))
    rng.shuffle(free)
    vector_slot = free.pop()
    vector_key, vectors = vector_sectors()
    slots.load(vector_slot, vector_key)

    good = [free.pop() for _ in range(10)]
    for slot in good:
        slots.load(slot, bytes(rng.getrandbits(8) for _ in range(64)))

    bad_k1 = free.pop()
    slots.load(bad_k1, bytes(rng.getrandbits(8) for _ in range(64)), bad_indices=(rng.randrange(15),))
    bad_k2 = free.pop()
    slots.load(bad_k2, bytes(rng.getrandbits(8) for _ in range(64)), bad_indices=(16 + rng.randrange(15),))
    half_key = free.pop()
    slots.load(half_key, bytes(rng.getrandbits(8) for _ in range(64)), bad_indices=tuple(range(16, 31)))
    bad_slots = [bad_k1, bad_k2, half_key]

    lanes = {"enc": [], "dec": []}
    tag_base = {"enc": rng.randrange(256), "dec": rng.randrange(256)}
    before_rekey = None
    rekey_slot = good[0]
    for phase, (name, count) in enumerate(PHASES):
        if name == "rekey":
            # new key while lanes idle
            before_rekey = list(slots.lines())
            slots.load(rekey_slot, bytes(rng.getrandbits(8) for _ in range(64)))
        for lane, encrypt in (("enc", True), ("dec", False)):
            jobs = lanes[lane]
            for n in range(count):
                code = DONE
                error_word = NO_ERROR_WORD
                if name == "vectors":
                    slot = vector_slot
                    lba, plain, cipher = vectors[n % len(vectors)]
                else:
                    slot = rekey_slot if name == "rekey" or (name == "throughput" and n == 0) else rng.choice(good)
                    lba = rng.choice([0, formats.MASK32, rng.getrandbits(32), rng.getrandbits(32)])
                    plain = bytes(rng.getrandbits(8) for _ in range(4096))
                    if name == "inject" and n == 0:
                        code = PARITY
                    elif name in ("stress", "recovery") and rng.random() < 0.15:
                        slot = rng.choice(bad_slots)
                        code = PARITY
                    elif encrypt and name in ("stress", "recovery") and rng.random() < 0.12:
                        error_word = rng.choice([0, WORDS - 1, rng.randrange(WORDS)])
                        code = DATA_ERROR
                    cipher = crypto.xts_encrypt(slots.keys[slot], lba, plain)
                tag = (tag_base[lane] + 37 * len(jobs)) & 0xFF
                generation = rng.getrandbits(16)
                volume = rng.randrange(formats.VOLUMES)
                source, result = (plain, cipher) if encrypt else (cipher, plain)
                jobs.append(Job(phase, slot, generation, volume, lba, tag, code, error_word,
                                sector_words(source), sector_words(result)))

    # every error kind present
    stress = [n for n, (name, _) in enumerate(PHASES) if name == "stress"][0]
    for lane, jobs in lanes.items():
        codes = {(job.code, job.slot) for job in jobs}
        for slot in bad_slots:
            if (PARITY, slot) not in codes:
                job = next(j for j in jobs if j.phase == stress and j.code == DONE)
                job.slot = slot
                job.code = PARITY
        if lane == "enc" and DATA_ERROR not in {job.code for job in jobs}:
            job = next(j for j in jobs if j.phase == stress and j.code == DONE)
            job.code = DATA_ERROR
            job.error_word = WORDS - 1
    slots.before_rekey = before_rekey
    return slots, lanes


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1619)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    slots, lanes = build(rng)
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)

    write_lines(os.path.join(out, "round_keys.hex"), slots.before_rekey)
    write_lines(os.path.join(out, "round_keys_rekey.hex"), slots.lines())
    for lane, jobs in lanes.items():
        write_lines(os.path.join(out, lane + "_jobs.hex"), (job.line() for job in jobs))
        write_lines(os.path.join(out, lane + "_in.hex"), (w for job in jobs for w in job.data_in))
        write_lines(os.path.join(out, lane + "_out.hex"), (w for job in jobs for w in job.data_out))

    first = 0
    plan = ["// generated by tests/unit/cipher_xts/gen_cipher_xts.py --seed %d" % args.seed,
            'localparam DATA_DIR = "%s";' % out,
            "localparam JOBS = %d;" % len(lanes["enc"])]
    for name, count in PHASES:
        plan.append("localparam %s_FIRST = %d;" % (name.upper(), first))
        plan.append("localparam %s_COUNT = %d;" % (name.upper(), count))
        first += count
    write_lines(os.path.join(out, "plan.vh"), plan)


if __name__ == "__main__":
    main()
