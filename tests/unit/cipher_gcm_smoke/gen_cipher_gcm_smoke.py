#!/usr/bin/env python3
# ============================================================================
# gen_cipher_gcm_smoke.py : jobs and expected results for the smoke bench
# ============================================================================
# Expected words, nonces and tags come from the reference model's AES-GCM
# (refmodel/khice/crypto.py).

import argparse
import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "refmodel"))
sys.path.insert(0, str(ROOT / "tests" / "unit" / "common"))

from khice import crypto  # noqa: E402
import aes_keys  # noqa: E402

JOBS = 16
WORDS = 256

# ----------------------------------------------------------------------------
# Slots and counters
# ----------------------------------------------------------------------------
# Slot 3 starts just below a 32-bit carry, slot 9 is at its limit, so its job
# is refused, and slot 12 is never loaded, so its job is refused as well.
COUNTERS = {
    3:  (0x0000_0001_FFFF_FFFE, 0x0000_0002_0000_0100),
    5:  (0x1234_5678_0000_0000, 0xFFFF_FFFF_FFFF_FFFF),
    9:  (0x0000_0000_0000_0040, 0x0000_0000_0000_0040),
}
ENC_SLOTS = [3, 5, 3, 3, 9, 5, 3, 5, 3, 3, 5, 12, 3, 5, 3, 5]
DEC_SLOTS = [5, 3, 5, 7, 3, 5, 7, 3, 5, 3, 7, 5, 3, 5, 7, 3]
DEC_BAD_TAG = {6}
GENERATION = {3: 0x0101, 5: 0x0A0B, 7: 0x7777, 9: 0x0909, 12: 0x0C0C}


def words_of(data):
    return [int.from_bytes(data[16 * j:16 * j + 16], "big") for j in range(len(data) // 16)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    keys = {slot: bytes(rng.getrandbits(8) for _ in range(32)) for slot in GENERATION}
    with open(out / "round_keys.hex", "w") as f:
        for slot in range(128):
            table = aes_keys.round_keys(keys[slot]) if slot in keys else [0] * 15
            for index in range(16):
                f.write("%032x\n" % (table[index] if index < 15 else 0))

    # Register writes: slot, counter high and low, limit high and low
    with open(out / "creg.hex", "w") as f:
        for slot, (counter, limit) in COUNTERS.items():
            for address, value in ((0x00, slot), (0x04, counter >> 32), (0x08, counter & 0xFFFFFFFF),
                                   (0x0C, limit >> 32), (0x10, limit & 0xFFFFFFFF)):
                f.write("%02x%08x\n" % (address, value))

    # Encrypt lane
    counters = {slot: value for slot, (value, _) in COUNTERS.items()}
    with open(out / "enc_jobs.hex", "w") as jobs, open(out / "enc_in.hex", "w") as words_in, \
            open(out / "enc_exp.hex", "w") as words_out, open(out / "enc_sts.hex", "w") as status:
        for number, slot in enumerate(ENC_SLOTS):
            generation = GENERATION[slot]
            volume = rng.getrandbits(6)
            lba = rng.getrandbits(32)
            plain = bytes(rng.getrandbits(8) for _ in range(16 * WORDS))
            jobs.write("%02x%04x%04x%08x%02x\n" % (slot, generation, volume, lba, number))
            for word in words_of(plain):
                words_in.write("%032x\n" % word)
            if slot in COUNTERS and counters[slot] < COUNTERS[slot][1]:
                nonce = crypto.gcm_nonce(slot, generation, counters[slot])
                counters[slot] += 1
                data, tag = crypto.gcm_encrypt(keys[slot], nonce, crypto.gcm_aad(volume, slot, generation, lba), plain)
                code, nonce_value, auth = 0, int.from_bytes(nonce, "big"), int.from_bytes(tag, "big")
            else:
                data, code, nonce_value, auth = bytes(16 * WORDS), 3, 0, 0
            for word in words_of(data):
                words_out.write("%032x\n" % word)
            status.write("%02x%02x%024x%032x\n" % (number, code, nonce_value, auth))

    # Decrypt lane
    with open(out / "dec_jobs.hex", "w") as jobs, open(out / "dec_in.hex", "w") as words_in, \
            open(out / "dec_exp.hex", "w") as words_out, open(out / "dec_sts.hex", "w") as status:
        for number, slot in enumerate(DEC_SLOTS):
            generation = GENERATION[slot]
            volume = rng.getrandbits(6)
            lba = rng.getrandbits(32)
            plain = bytes(rng.getrandbits(8) for _ in range(16 * WORDS))
            nonce = crypto.gcm_nonce(slot, generation, rng.getrandbits(64))
            data, tag = crypto.gcm_encrypt(keys[slot], nonce, crypto.gcm_aad(volume, slot, generation, lba), plain)
            sent = int.from_bytes(tag, "big") ^ (1 << rng.randrange(128) if number in DEC_BAD_TAG else 0)
            jobs.write("%02x%04x%04x%08x%02x%024x%032x\n" % (slot, generation, volume, lba, 0x80 | number,
                                                           int.from_bytes(nonce, "big"), sent))
            for word in words_of(data):
                words_in.write("%032x\n" % word)
            for word in words_of(plain):
                words_out.write("%032x\n" % word)
            status.write("%02x%02x%024x%032x\n" % (0x80 | number, 1 if number in DEC_BAD_TAG else 0,
                                                   int.from_bytes(nonce, "big"), int.from_bytes(tag, "big")))


if __name__ == "__main__":
    main()
