# ============================================================================
# crypto.py : AES-256-XTS and AES-256-GCM for engine sectors
# ============================================================================
import functools
import struct

from cryptography.exceptions import InvalidTag
from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

from . import formats


# ----------------------------------------------------------------------------
# Variant X
# ----------------------------------------------------------------------------
def xts_tweak(lba):
    return lba.to_bytes(16, "little")


@functools.lru_cache(maxsize=8192)
def xts_encrypt(key, lba, plain):
    if len(key) != 64:
        raise ValueError("XTS key is K1 then K2, 64 bytes")
    encryptor = Cipher(algorithms.AES(key), modes.XTS(xts_tweak(lba))).encryptor()
    return encryptor.update(plain) + encryptor.finalize()


@functools.lru_cache(maxsize=8192)
def xts_decrypt(key, lba, data):
    if len(key) != 64:
        raise ValueError("XTS key is K1 then K2, 64 bytes")
    decryptor = Cipher(algorithms.AES(key), modes.XTS(xts_tweak(lba))).decryptor()
    return decryptor.update(data) + decryptor.finalize()


def x_sector(key, slot, generation, volume, lba, plain):
    meta = formats.encode_metadata(slot, generation, volume, lba)
    return meta, xts_encrypt(key, lba, plain)


# ----------------------------------------------------------------------------
# Variant G
# ----------------------------------------------------------------------------
def gcm_fixed_field(slot, generation):
    return bytes([slot & 0x7F, 0]) + struct.pack(">H", generation & 0xFFFF)


def gcm_nonce(slot, generation, counter):
    return gcm_fixed_field(slot, generation) + struct.pack(">Q", counter)


def gcm_counter(nonce):
    return struct.unpack(">Q", nonce[4:12])[0]


def gcm_aad(volume, slot, generation, lba):
    return (struct.pack(">H", volume & 0xFFFF) + bytes([slot & 0x7F, 0])
            + struct.pack(">HHI", generation & 0xFFFF, 0, lba & formats.MASK32) + bytes(4))


def gcm_encrypt(key, nonce, aad, plain):
    if len(key) != 32:
        raise ValueError("GCM key is 32 bytes")
    sealed = AESGCM(key).encrypt(nonce, plain, aad)
    return sealed[:-16], sealed[-16:]


@functools.lru_cache(maxsize=8192)
def gcm_decrypt(key, nonce, aad, data, tag):
    if len(key) != 32:
        raise ValueError("GCM key is 32 bytes")
    try:
        return AESGCM(key).decrypt(nonce, data + tag, aad)
    except InvalidTag:
        return None


def g_sector(key, slot, generation, volume, lba, counter, plain):
    nonce = gcm_nonce(slot, generation, counter)
    data, tag = gcm_encrypt(key, nonce, gcm_aad(volume, slot, generation, lba), plain)
    return formats.encode_metadata(slot, generation, volume, lba, nonce, tag), data
