# ============================================================================
# test_crypto.py : published XTS and GCM vectors, sector wrappers
# ============================================================================
import struct
import unittest

from cryptography.hazmat.primitives.ciphers.aead import AESGCM

from khice import crypto, formats

# ----------------------------------------------------------------------------
# IEEE Std 1619, Annex B, XTS-AES-256 vectors 10 to 14
# ----------------------------------------------------------------------------
XTS_KEY1 = "2718281828459045235360287471352662497757247093699959574966967627"
XTS_KEY2 = "3141592653589793238462643383279502884197169399375105820974944592"
XTS_PLAIN = bytes(range(256)) * 2

XTS_VECTOR_10 = (
    "1c3b3a102f770386e4836c99e370cf9bea00803f5e482357a4ae12d414a3e63b"
    "5d31e276f8fe4a8d66b317f9ac683f44680a86ac35adfc3345befecb4bb188fd"
    "5776926c49a3095eb108fd1098baec70aaa66999a72a82f27d848b21d4a741b0"
    "c5cd4d5fff9dac89aeba122961d03a757123e9870f8acf1000020887891429ca"
    "2a3e7a7d7df7b10355165c8b9a6d0a7de8b062c4500dc4cd120c0f7418dae3d0"
    "b5781c34803fa75421c790dfe1de1834f280d7667b327f6c8cd7557e12ac3a0f"
    "93ec05c52e0493ef31a12d3d9260f79a289d6a379bc70c50841473d1a8cc81ec"
    "583e9645e07b8d9670655ba5bbcfecc6dc3966380ad8fecb17b6ba02469a020a"
    "84e18e8f84252070c13e9f1f289be54fbc481457778f616015e1327a02b140f1"
    "505eb309326d68378f8374595c849d84f4c333ec4423885143cb47bd71c5edae"
    "9be69a2ffeceb1bec9de244fbe15992b11b77c040f12bd8f6a975a44a0f90c29"
    "a9abc3d4d893927284c58754cce294529f8614dcd2aba991925fedc4ae74ffac"
    "6e333b93eb4aff0479da9a410e4450e0dd7ae4c6e2910900575da401fc07059f"
    "645e8b7e9bfdef33943054ff84011493c27b3429eaedb4ed5376441a77ed4385"
    "1ad77f16f541dfd269d50d6a5f14fb0aab1cbb4c1550be97f7ab4066193c4caa"
    "773dad38014bd2092fa755c824bb5e54c4f36ffda9fcea70b9c6e693e148c151")

XTS_VECTOR_11 = (
    "77a31251618a15e6b92d1d66dffe7b50b50bad552305ba0217a610688eff7e11"
    "e1d0225438e093242d6db274fde801d4cae06f2092c728b2478559df58e837c2"
    "469ee4a4fa794e4bbc7f39bc026e3cb72c33b0888f25b4acf56a2a9804f1ce6d"
    "3d6e1dc6ca181d4b546179d55544aa7760c40d06741539c7e3cd9d2f6650b201"
    "3fd0eeb8c2b8e3d8d240ccae2d4c98320a7442e1c8d75a42d6e6cfa4c2eca179"
    "8d158c7aecdf82490f24bb9b38e108bcda12c3faf9a21141c3613b58367f922a"
    "aa26cd22f23d708dae699ad7cb40a8ad0b6e2784973dcb605684c08b8d6998c6"
    "9aac049921871ebb65301a4619ca80ecb485a31d744223ce8ddc2394828d6a80"
    "470c092f5ba413c3378fa6054255c6f9df4495862bbb3287681f931b687c888a"
    "bf844dfc8fc28331e579928cd12bd2390ae123cf03818d14dedde5c0c24c8ab0"
    "18bfca75ca096f2d531f3d1619e785f1ada437cab92e980558b3dce1474afb75"
    "bfedbf8ff54cb2618e0244c9ac0d3c66fb51598cd2db11f9be39791abe447c63"
    "094f7c453b7ff87cb5bb36b7c79efb0872d17058b83b15ab0866ad8a58656c5a"
    "7e20dbdf308b2461d97c0ec0024a2715055249cf3b478ddd4740de654f75ca68"
    "6e0d7345c69ed50cdc2a8b332b1f8824108ac937eb050585608ee734097fc090"
    "54fbff89eeaeea791f4a7ab1f9868294a4f9e27b42af8100cb9d59cef9645803")

# vector, data unit sequence number, first 32 and last 32 bytes of the ciphertext
XTS_ENDS = [
    (12, 0xFFFFFF,
     "e387aaa58ba483afa7e8eb469778317ecf4cf573aa9d4eac23f2cdf914e4e200",
     "ed242c8900dd1fa965bc950dfce09b132263a1eef52dd6888c309f5a7d712826"),
    (13, 0xFFFFFFFF,
     "bf53d2dade78e822a4d949a9bc6766b01b06a8ef70d26748c6a7fc36d80ae4c5",
     "f6516139420fcff3b7361d86322c4bd84c82f335abb152c4a93411373aaa8220"),
    (14, 0xFFFFFFFFFF,
     "64497e5a831e4a932c09be3e5393376daa599548b816031d224bbf50a818ed23",
     "6975be5e0b4efce51cd3e70c25a1fbbbd609d273ad5b0d59631c531f6a0a57b9"),
]

# ----------------------------------------------------------------------------
# The Galois/Counter Mode of Operation (GCM), Appendix B, test cases 13 to 16
# ----------------------------------------------------------------------------
GCM_KEY = "feffe9928665731c6d6a8f9467308308" * 2
GCM_IV = "cafebabefacedbaddecaf888"
GCM_PLAIN = ("d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
             "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255")
GCM_AAD = "feedfacedeadbeeffeedfacedeadbeefabaddad2"
GCM_CIPHER = ("522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa"
              "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad")

# case, key, IV, plaintext, AAD, ciphertext, tag
GCM_CASES = [
    (13, "00" * 32, "00" * 12, "", "", "", "530f8afbc74536b9a963b4f1c4cb738b"),
    (14, "00" * 32, "00" * 12, "00" * 16, "", "cea7403d4d606b6e074ec5d3baf39d18",
     "d0d1c8a799996bf0265b98b5d48ab919"),
    (15, GCM_KEY, GCM_IV, GCM_PLAIN, "", GCM_CIPHER, "b094dac5d93471bdec1a502270e3cc6c"),
    (16, GCM_KEY, GCM_IV, GCM_PLAIN[:120], GCM_AAD, GCM_CIPHER[:120], "76fc6ece0f4e1768cddf8853bb2d551b"),
]


class PublishedVectors(unittest.TestCase):
    def test_xts_full_vectors(self):
        key = bytes.fromhex(XTS_KEY1 + XTS_KEY2)
        for number, unit, expected in ((10, 0xFF, XTS_VECTOR_10), (11, 0xFFFF, XTS_VECTOR_11)):
            with self.subTest(vector=number):
                self.assertEqual(len(expected), 1024)
                cipher = crypto.xts_encrypt(key, unit, XTS_PLAIN)
                self.assertEqual(cipher.hex(), expected)
                self.assertEqual(crypto.xts_decrypt(key, unit, cipher), XTS_PLAIN)

    def test_xts_vector_ends(self):
        key = bytes.fromhex(XTS_KEY1 + XTS_KEY2)
        for number, unit, head, tail in XTS_ENDS:
            with self.subTest(vector=number):
                cipher = crypto.xts_encrypt(key, unit, XTS_PLAIN)
                self.assertEqual(cipher[:32].hex(), head)
                self.assertEqual(cipher[-32:].hex(), tail)

    def test_gcm_cases(self):
        for number, key, iv, plain, aad, cipher, tag in GCM_CASES:
            with self.subTest(case=number):
                key, iv, plain, aad = (bytes.fromhex(x) for x in (key, iv, plain, aad))
                data, auth = crypto.gcm_encrypt(key, iv, aad, plain)
                self.assertEqual(data.hex(), cipher)
                self.assertEqual(auth.hex(), tag)
                self.assertEqual(crypto.gcm_decrypt(key, iv, aad, data, auth), plain)
                broken = bytes([auth[0] ^ 1]) + auth[1:]
                self.assertIsNone(crypto.gcm_decrypt(key, iv, aad, data, broken))


class SectorWrappers(unittest.TestCase):
    def test_xts_tweak_is_little_endian_lba(self):
        self.assertEqual(crypto.xts_tweak(0x0102), bytes([2, 1]) + bytes(14))

    def test_xts_sector_extends_vector_10(self):
        # XTS blocks of one data unit are independent of the unit length, so the first 512
        # bytes of a 4096-byte sector at LBA ff match vector 10.
        key = bytes.fromhex(XTS_KEY1 + XTS_KEY2)
        plain = bytes(range(256)) * 16
        meta, data = crypto.x_sector(key, 5, 0x1234, 7, 0xFF, plain)
        self.assertEqual(data[:512].hex(), XTS_VECTOR_10)
        self.assertEqual(meta, formats.encode_metadata(5, 0x1234, 7, 0xFF))
        self.assertEqual(meta[16:44], bytes(28))

    def test_key_word_order(self):
        words = formats.bytes_to_words(bytes.fromhex(XTS_KEY1 + XTS_KEY2))
        self.assertEqual(words[0], 0x27182818)
        self.assertEqual(words[8], 0x31415926)

    def test_gcm_nonce_and_aad_layout(self):
        nonce = crypto.gcm_nonce(0x45, 0xBEEF, 0x0102030405060708)
        self.assertEqual(nonce.hex(), "4500beef0102030405060708")
        self.assertEqual(crypto.gcm_counter(nonce), 0x0102030405060708)
        aad = crypto.gcm_aad(0x0021, 0x45, 0xBEEF, 0xA1B2C3D4)
        self.assertEqual(aad.hex(), "00214500beef0000a1b2c3d400000000")

    def test_gcm_sector(self):
        key = bytes(range(32))
        plain = formats.pattern(0x77)
        meta, data = crypto.g_sector(key, 9, 0x0102, 3, 0x40, 5, plain)
        decoded = formats.decode_metadata(meta)
        self.assertTrue(decoded.valid)
        self.assertEqual((decoded.slot, decoded.generation, decoded.volume, decoded.lba), (9, 0x0102, 3, 0x40))
        self.assertEqual(decoded.nonce, crypto.gcm_nonce(9, 0x0102, 5))
        aad = crypto.gcm_aad(3, 9, 0x0102, 0x40)
        self.assertEqual(AESGCM(key).decrypt(decoded.nonce, data + decoded.tag, aad), plain)
        self.assertEqual(struct.unpack(">I", meta[60:])[0], formats.metadata_crc(meta[:60]))


if __name__ == "__main__":
    unittest.main()
