# ============================================================================
# test_formats.py : pattern, metadata and block CRC formats
# ============================================================================
import struct
import unittest
import zlib

from khice import formats


def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


class Pattern(unittest.TestCase):
    def test_xorshift32_first_step(self):
        # seed 1: 1 ^ 1<<13 = 0x2001, >>17 changes nothing, ^ <<5 gives 0x42021
        self.assertEqual(formats.xorshift32(1), 0x42021)

    def test_xorshift32_stays_32_bit(self):
        x = 0xFFFFFFFF
        for _ in range(1000):
            x = formats.xorshift32(x)
            self.assertTrue(0 < x <= 0xFFFFFFFF)

    def test_pattern_words_and_byte_order(self):
        seed = 0x12345678
        data = formats.pattern(seed)
        self.assertEqual(len(data), formats.SECTOR_BYTES)
        x1 = formats.xorshift32(seed)
        x2 = formats.xorshift32(x1)
        self.assertEqual(data[:8], struct.pack(">II", x1, x2))
        self.assertEqual(formats.bytes_to_words(data)[1023], formats.pattern_words(seed)[1023])

    def test_seed_zero_refused(self):
        with self.assertRaises(ValueError):
            formats.pattern(0)


class Metadata(unittest.TestCase):
    def test_layout(self):
        meta = formats.encode_metadata(0x45, 0xBEEF, 0x0021, 0xA1B2C3D4, bytes(range(12)), bytes(range(16, 32)))
        self.assertEqual(len(meta), 64)
        self.assertEqual(meta[0], 0x01)
        self.assertEqual(meta[1], 0x45)
        self.assertEqual(meta[2:4], b"\xbe\xef")
        self.assertEqual(meta[4:6], b"\x00\x21")
        self.assertEqual(meta[6:8], bytes(2))
        self.assertEqual(meta[8:12], b"\xa1\xb2\xc3\xd4")
        self.assertEqual(meta[12:16], bytes(4))
        self.assertEqual(meta[16:28], bytes(range(12)))
        self.assertEqual(meta[28:44], bytes(range(16, 32)))
        self.assertEqual(meta[44:60], bytes(16))
        self.assertEqual(meta[60:64], struct.pack(">I", bitwise_crc32(meta[:60])))

    def test_round_trip(self):
        meta = formats.encode_metadata(3, 7, 1, 0x40)
        decoded = formats.decode_metadata(meta)
        self.assertTrue(decoded.valid and decoded.reserved_ok)
        self.assertEqual((decoded.version, decoded.slot, decoded.generation, decoded.volume, decoded.lba),
                         (1, 3, 7, 1, 0x40))

    def test_bad_crc_and_version(self):
        meta = bytearray(formats.encode_metadata(3, 7, 1, 0x40))
        meta[9] ^= 0x10
        self.assertFalse(formats.decode_metadata(bytes(meta)).valid)
        meta = bytearray(formats.encode_metadata(3, 7, 1, 0x40))
        meta[0] = 2
        meta[60:] = struct.pack(">I", zlib.crc32(bytes(meta[:60])))
        decoded = formats.decode_metadata(bytes(meta))
        self.assertTrue(decoded.crc_ok)
        self.assertFalse(decoded.valid)

    def test_unwritten(self):
        self.assertTrue(formats.is_unwritten(bytes(64)))
        self.assertFalse(formats.is_unwritten(formats.encode_metadata(0, 0, 0, 0)))


class BlockCrc(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(bitwise_crc32(b"123456789"), 0xCBF43926)

    def test_word_byte_order(self):
        words = [(0xB5100000 if i == 0 else (i * 0x01020304) & 0xFFFFFFFF) for i in range(31)]
        data = b"".join(struct.pack(">I", word) for word in words)
        self.assertEqual(formats.block_crc(words), bitwise_crc32(data))
        little = b"".join(struct.pack("<I", word) for word in words)
        self.assertNotEqual(formats.block_crc(words), bitwise_crc32(little))

    def test_seal_and_check(self):
        block = formats.seal_block([0xB5000000] + [0] * 30)
        self.assertTrue(formats.block_crc_ok(block))
        block[17] ^= 1 << 9
        self.assertFalse(formats.block_crc_ok(block))
        with self.assertRaises(ValueError):
            formats.block_crc([0] * 32)


if __name__ == "__main__":
    unittest.main()
