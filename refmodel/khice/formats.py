# ============================================================================
# formats.py : sector, metadata, pattern and link block formats
# ============================================================================
import functools
import struct
import zlib

SECTOR_BYTES = 4096
SECTOR_WORDS = 1024
META_BYTES = 64
META_VERSION = 0x01
VOLUMES = 64
KEY_SLOTS = 128
STRIPE_SECTORS = 8
MAX_COUNT = 8
MAX_TAG = 31

# Host link data frames: 4 header and 1,024 data words from the host, 36 blocks on the link
HOST_FRAME_WORDS = 4 + SECTOR_WORDS
FRAME_BLOCKS = 36

# ----------------------------------------------------------------------------
# Completion status codes
# ----------------------------------------------------------------------------
OK = 0
TAG_FAIL = 1
KEY_ERROR = 2
UNWRITTEN = 3
LINK_LOST = 4
NONCE_EXHAUSTED = 5
MEDIA_ERROR = 6
INVALID = 7
TIMEOUT = 8

STATUS_NAMES = {
    OK:              "OK",
    TAG_FAIL:        "TAG_FAIL",
    KEY_ERROR:       "KEY_ERROR",
    UNWRITTEN:       "UNWRITTEN",
    LINK_LOST:       "LINK_LOST",
    NONCE_EXHAUSTED: "NONCE_EXHAUSTED",
    MEDIA_ERROR:     "MEDIA_ERROR",
    INVALID:         "INVALID",
    TIMEOUT:         "TIMEOUT",
}


def status_name(code):
    return STATUS_NAMES.get(code, "status %d" % code)


# ----------------------------------------------------------------------------
# Data pattern
# ----------------------------------------------------------------------------
MASK32 = 0xFFFFFFFF


def xorshift32(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def pattern_words(seed, count=SECTOR_WORDS):
    if not 0 < seed <= MASK32:
        raise ValueError("pattern seed must be a non-zero 32-bit value, got %#x" % seed)
    words = []
    x = seed
    for _ in range(count):
        x = xorshift32(x)
        words.append(x)
    return words


@functools.lru_cache(maxsize=4096)
def pattern(seed):
    return struct.pack(">%dI" % SECTOR_WORDS, *pattern_words(seed))


def words_to_bytes(words):
    return struct.pack(">%dI" % len(words), *words)


def bytes_to_words(data):
    return list(struct.unpack(">%dI" % (len(data) // 4), data))


# ----------------------------------------------------------------------------
# Sector metadata
# ----------------------------------------------------------------------------
class Metadata:
    __slots__ = ("version", "slot", "generation", "volume", "lba", "nonce", "tag", "crc", "crc_ok", "reserved_ok")

    def __init__(self, version, slot, generation, volume, lba, nonce, tag, crc, crc_ok, reserved_ok):
        self.version = version
        self.slot = slot
        self.generation = generation
        self.volume = volume
        self.lba = lba
        self.nonce = nonce
        self.tag = tag
        self.crc = crc
        self.crc_ok = crc_ok
        self.reserved_ok = reserved_ok

    @property
    def valid(self):
        return self.crc_ok and self.version == META_VERSION


def metadata_crc(meta60):
    return zlib.crc32(meta60) & MASK32


def encode_metadata(slot, generation, volume, lba, nonce=bytes(12), tag=bytes(16)):
    if len(nonce) != 12 or len(tag) != 16:
        raise ValueError("nonce is 12 bytes and tag 16 bytes")
    body = (bytes([META_VERSION, slot & 0x7F])
            + struct.pack(">HHH", generation & 0xFFFF, volume & 0xFFFF, 0)
            + struct.pack(">II", lba & MASK32, 0)
            + nonce + tag + bytes(16))
    return body + struct.pack(">I", metadata_crc(body))


def decode_metadata(meta):
    if len(meta) != META_BYTES:
        raise ValueError("metadata is %d bytes, not %d" % (len(meta), META_BYTES))
    generation, volume, reserved0 = struct.unpack(">HHH", meta[2:8])
    lba, reserved1 = struct.unpack(">II", meta[8:16])
    crc = struct.unpack(">I", meta[60:64])[0]
    reserved_ok = (reserved0 == 0 and reserved1 == 0 and meta[1] < 0x80
                   and meta[44:60] == bytes(16))
    return Metadata(meta[0], meta[1] & 0x7F, generation, volume, lba, meta[16:28], meta[28:44],
                    crc, crc == metadata_crc(meta[:60]), reserved_ok)


def is_unwritten(meta):
    return meta == bytes(META_BYTES)


# ----------------------------------------------------------------------------
# Link blocks
# ----------------------------------------------------------------------------
BLOCK_WORDS = 32
BLOCK_SYNC = 0xB5


def block_crc(words):
    if len(words) != BLOCK_WORDS - 1:
        raise ValueError("block CRC covers words 0..30")
    return zlib.crc32(words_to_bytes(words)) & MASK32


def seal_block(words):
    return list(words) + [block_crc(words)]


def block_crc_ok(block):
    return len(block) == BLOCK_WORDS and block[31] == block_crc(block[:31])
