# ============================================================================
# scenarios.py : writes the top-level testbench cases
# ============================================================================
import argparse
import os
import random
import sys

from . import crypto
from . import formats
from . import scenario as sc
from .engine import (Engine, Observer, COUNT_HOST_PROTOCOL, FRAME_NS, REG_HOST_READ_LIMIT, REG_HOST_TIMEOUTS, REG_HOST_WRITE_LIMIT,
                     RECORD_BASE, RECORD_STRIDE, RECORD_VALID, SWEEP_DONE, SWEEP_HALTED,
                     sweep_address, REG_DEBUG_INJECT, REG_ID, REG_IRQ_ENABLE, REG_KEY_COMMAND,
                     REG_KEY_GENERATION, REG_KEY_MASK, REG_KEY_SLOT_INFO, REG_KEY_STATUS, REG_KEY_WORD,
                     REG_LINK_STATE, REG_STATUS, REG_SWEEP_CONTROL, REG_SWEEP_END, REG_SWEEP_FAILED_LBA,
                     REG_SWEEP_STATUS, REG_SWEEP_VOLUME, REG_COUNTERS, COUNTER_PROTOCOL, REG_GCM_SLOT,
                     COUNTER_COUNT, REG_COUNTER_HIGH, REG_GCM_COUNTER_HIGH,
                     REG_GCM_COUNTER_LOW, REG_GCM_LIMIT_HIGH, REG_GCM_LIMIT_LOW, REG_VOLUME_NEW_KEY, REG_VOLUME_OLD_KEY,
                     REG_VOLUME_SELECT, REG_VOLUME_SIZE, REG_VOLUME_WATERMARK, FULL, INJECT_DOUBLE,
                     INJECT_PARITY, SWEEP_HALT, SWEEP_RESUME, SWEEP_RUNNING, SWEEP_START, ST_ECC_UNCORRECTABLE,
                     ST_HOST_LINK_LOST, ST_KEY_PARITY, ST_MEDIA_LINK_LOST, ST_REFUSED_BOUND,
                     ST_REFUSED_MASK, ST_SRAM_RESTARTED, ST_SWEEP_HALTED, ST_WRITE_DROPPED,
                     REG_MEDIA_READ_LIMIT, REG_MEDIA_WRITE_LIMIT, REG_MEDIA_TIMEOUTS, REG_SWEEP_READ_LIMIT,
                     REG_SWEEP_MEDIA_LIMIT, REG_SWEEP_TIMEOUTS, COUNT_MEDIA_PROTOCOL,
                     SWEEP_FAILED, SWEEP_REFUSED)

GENERATOR = "python3 -m khice.scenarios"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DEFAULT_OUT = os.path.join(REPOSITORY, "tests", "cases")

# Rough traffic time, used only to place T lines; no outcome depends on it.
SECTOR_NS = 7700
QSPI_WRITE_NS = 320
QSPI_READ_NS = 480
SETTLE_NS = 5000


class GeneratorError(Exception):
    pass


# ----------------------------------------------------------------------------
# Keys and volumes used by the cases
# ----------------------------------------------------------------------------
class Key:
    def __init__(self, slot, generation, seed, variant="x"):
        self.slot = slot
        self.generation = generation
        self.bytes = formats.pattern(seed)[:64 if variant == "x" else 32]

    @property
    def words(self):
        return formats.bytes_to_words(self.bytes)


KEY_A = Key(1, 0x0011, 0x4B455941)
KEY_B = Key(2, 0x0022, 0x4B455942)
KEY_C = Key(3, 0x0033, 0x4B455943)
KEY_D = Key(1, 0x0012, 0x4B455944)
GCM_KEY_A = Key(1, 0x0011, 0x4B455941, "g")
GCM_KEY_B = Key(2, 0x0022, 0x4B455942, "g")
GCM_COUNTER_BASE = 0x1000
GCM_RESERVATION = 0x1000

VALID = 1 << 31
EXPAND = 1 << 28
LONG_KEY = 1 << 8
CLEAR_STAGING = 2 << 28


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, title, release=False, variant="x"):
        self.name = name
        self.title = title
        self.release = release
        self.variant = variant
        self.events = []
        self.media = {}
        self.clock = 0
        self.host_in = 0
        self.host_out = 0
        self.media_busy = 0
        self.watermarks = {}
        self.records = []
        self.sram = {}

    # events
    def add(self, event):
        self.events.append(event)
        return event

    def write(self, address, data):
        self.clock += QSPI_WRITE_NS
        self.add(sc.RegWrite(address, data))

    def read(self, address, mask=FULL):
        self.clock += QSPI_READ_NS
        self.add(sc.RegRead(address, 0, mask))

    def cut(self, address, data, nibbles):
        self.clock += QSPI_WRITE_NS
        self.add(sc.RegCut(address, data, nibbles))

    def at(self, time):
        time = int(time)
        if time > self.clock:
            self.clock = time
            self.add(sc.Wait(time))

    def after(self, delay):
        self.at(self.clock + delay)

    def command(self, tag, write, volume, lba, count, seed=0):
        if write and not seed:
            raise GeneratorError("%s: a write needs a pattern seed" % self.name)
        self.add(sc.Command(tag, write, volume, lba, count, seed))
        sectors = count if count <= formats.MAX_COUNT else 0
        if write:
            self.host_in = max(self.host_in, self.clock) + sectors * SECTOR_NS
            self.media_busy = max(self.media_busy, self.host_in)
        else:
            self.host_out = max(self.host_out, self.clock) + sectors * SECTOR_NS
            self.media_busy = max(self.media_busy, self.clock) + sectors * SECTOR_NS // 2

    def drain(self):
        self.add(sc.Drain())
        self.clock = max(self.clock, self.host_in, self.host_out, self.media_busy) + 2000

    def reset(self, domain, duration):
        self.add(sc.Reset(domain, duration))
        self.clock += duration

    def link_loss(self, link, duration):
        self.add(sc.LinkLoss(link, duration))
        self.clock += duration

    def error(self, link, mode, count):
        self.add(sc.BlockError(link, mode, count))

    def drift(self, link, ppm):
        self.add(sc.Drift(link, ppm))

    def latency(self, lba, delay):
        self.add(sc.Latency(lba, delay))

    # host set-up
    def load_key(self, key):
        for word, value in enumerate(key.words):
            self.write(REG_KEY_WORD + 4 * word, value)
        self.write(REG_KEY_GENERATION, key.generation)
        self.write(REG_KEY_COMMAND, EXPAND | (LONG_KEY if len(key.bytes) == 64 else 0) | key.slot)

    def nonce_counter(self, slot, counter, limit):
        self.write(REG_GCM_SLOT, slot)
        self.write(REG_GCM_COUNTER_HIGH, counter >> 32)
        self.write(REG_GCM_COUNTER_LOW, counter & FULL)
        self.write(REG_GCM_LIMIT_HIGH, limit >> 32)
        self.write(REG_GCM_LIMIT_LOW, limit & FULL)

    def volume(self, volume, old, new, size, watermark=0):
        self.write(REG_VOLUME_SELECT, volume)
        self.write(REG_VOLUME_OLD_KEY, VALID | old.slot if old else 0)
        self.write(REG_VOLUME_NEW_KEY, VALID | new.slot if new else 0)
        self.write(REG_VOLUME_SIZE, size)
        self.write(REG_VOLUME_WATERMARK, watermark)
        self.watermarks[volume] = watermark

    def standard_setup(self, size=0x40, watermark=0):
        old, new = (KEY_A, KEY_B) if self.variant == "x" else (GCM_KEY_A, GCM_KEY_B)
        for key in (old, new):
            self.load_key(key)
        self.volume(0, old, new, size, watermark)
        if self.variant == "g":
            for key in (old, new):
                self.nonce_counter(key.slot, GCM_COUNTER_BASE, GCM_COUNTER_BASE + GCM_RESERVATION)
        self.settle()

    def settle(self):
        # These reads also give the key store the time an expansion needs at any QSPI clock rate.
        self.read(REG_ID)
        self.read(REG_KEY_MASK)
        self.read(REG_KEY_STATUS, 0x2)
        self.after(SETTLE_NS)

    def sweep(self, volume, end, control=SWEEP_START, context=0):
        self.write(sweep_address(REG_SWEEP_VOLUME, context), volume)
        self.write(sweep_address(REG_SWEEP_END, context), end)
        self.write(sweep_address(REG_SWEEP_CONTROL, context), control)
        sectors = max(0, end - self.watermarks.get(volume, 0))
        self.media_busy = max(self.media_busy, self.clock) + sectors * SECTOR_NS

    def select_volume(self, volume):
        self.write(REG_VOLUME_SELECT, volume)

    # initial media image
    def written(self, volume, lbas, key, seed_base):
        for lba in lbas:
            plain = formats.pattern(seed_base + lba)
            if self.variant == "x":
                self.media[(volume, lba)] = crypto.x_sector(key.bytes, key.slot, key.generation, volume, lba, plain)
            else:
                # Counters below GCM_COUNTER_BASE stand for writes made before the scenario.
                counter = len(self.media)
                self.media[(volume, lba)] = crypto.g_sector(key.bytes, key.slot, key.generation, volume, lba,
                                                            counter, plain)

    # reading back a range in commands of up to eight sectors
    def read_back(self, volume, first, last, tag=0x18):
        lba = first
        while lba <= last:
            count = min(formats.MAX_COUNT, last - lba + 1)
            self.command(tag, False, volume, lba, count)
            tag += 1
            lba += count


class Recorder(Observer):
    """Fills each R line with the model's value, refusing bits the model cannot vouch for."""

    def __init__(self, case):
        self.case = case

    def register(self, engine, event, value, known):
        if event.mask & ~known:
            raise GeneratorError("%s: R %03x asks for bits %08x that the ordering rules leave open"
                                 % (self.case.name, event.address, event.mask & ~known))
        event.expect = value & event.mask


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_host_rw_sizes():
    case = Case("host_rw_sizes", "host writes and reads of every size 1..8, unaligned")
    for key in (KEY_A, KEY_B, KEY_C):
        case.load_key(key)
    case.volume(0, KEY_A, KEY_B, 0x40)
    case.volume(5, KEY_C, KEY_A, 0x20, 0x10)
    case.settle()
    for key in (KEY_A, KEY_C):
        case.write(REG_KEY_SLOT_INFO, key.slot)
        case.read(REG_KEY_SLOT_INFO)
    case.read(REG_KEY_WORD)
    case.select_volume(5)
    case.read(REG_VOLUME_OLD_KEY)
    case.read(REG_VOLUME_WATERMARK)

    lba = 1
    for size in range(1, 9):
        case.command(size - 1, True, 0, lba, size, 0x1000 * size)
        lba += size
    case.command(8, True, 5, 0x0E, 4, 0x9000)
    case.drain()

    layout = [(1, 8), (9, 7), (16, 6), (22, 5), (27, 4), (31, 3), (34, 2), (36, 1)]
    for tag, (lba, count) in enumerate(layout):
        case.command(tag, False, 0, lba, count)
    case.command(8, False, 5, 0x0E, 4)
    case.command(9, False, 5, 0x0D, 6)
    case.command(10, False, 0, 0x30, 1)
    case.command(11, False, 0, 0x3E, 4)
    case.command(12, True, 0x40, 0, 1, 0xA000)
    case.command(13, False, 0, 0, 9)
    case.command(14, True, 0, 0x3F, 2, 0xB000)
    case.drain()
    case.read(REG_LINK_STATE, 0xF)
    case.read(REG_STATUS, ST_REFUSED_MASK | ST_REFUSED_BOUND)
    for counter in COUNTER_PROTOCOL:
        case.read(REG_COUNTERS + 4 * counter)
    case.drain()
    return case


def case_link_crc_replay():
    case = Case("link_crc_replay", "CRC errors and dropped blocks on both links, replay")
    case.standard_setup()
    case.error("host", "crc", 2)
    case.command(0, True, 0, 0, 8, 0x2000)
    case.error("host", "drop", 2)
    case.command(1, True, 0, 8, 8, 0x2100)
    case.error("host", "crc", 1)
    case.command(2, True, 0, 0x10, 1, 0x2200)
    case.drain()
    case.error("media", "crc", 3)
    case.command(3, False, 0, 0, 8)
    case.error("media", "drop", 2)
    case.command(4, False, 0, 8, 8)
    case.error("media", "crc", 1)
    case.error("host", "drop", 1)
    case.command(5, False, 0, 0x10, 1)
    case.drain()
    return case


def case_link_stall():
    case = Case("link_stall", "slow bridge with many short single-sector commands")
    case.standard_setup()
    case.written(0, range(0, 8), KEY_A, 0x3000)
    for lba in (1, 4, 6):
        case.latency(lba, 20000)
    for tag in range(8):
        case.command(tag, False, 0, tag, 1)
    for tag in range(8, 16):
        case.command(tag, True, 0, tag, 1, 0x3100 + tag)
    case.latency(0x0A, 15000)
    case.command(16, False, 0, 0x0A, 1)
    case.command(17, True, 0, 0x0A, 1, 0x3200)
    case.command(18, False, 0, 0x0A, 1)
    case.drain()
    case.read_back(0, 0, 0x0F)
    case.drain()
    return case


def case_clock_drift():
    case = Case("clock_drift", "partner clocks offset by +-100 ppm during traffic")
    case.drift("host", 100)
    case.drift("media", -100)
    case.standard_setup()
    case.command(0, True, 0, 0, 8, 0x4000)
    case.command(1, True, 0, 8, 8, 0x4100)
    case.drain()
    case.drift("host", -100)
    case.drift("media", 100)
    case.read_back(0, 0, 0x0F, tag=2)
    case.command(4, True, 0, 4, 4, 0x4200)
    case.drain()
    case.drift("host", 0)
    case.drift("media", 0)
    case.read_back(0, 0, 0x0F, tag=5)
    case.drain()
    return case


def reset_case(domain, title):
    case = Case("reset_" + domain, title)
    case.standard_setup()
    case.written(0, range(0, 8), KEY_A, 0x5000)
    case.command(0, True, 0, 8, 4, 0x5100)
    case.drain()
    case.write(REG_STATUS, FULL)
    case.command(1, False, 0, 0, 8)
    case.command(2, True, 0, 0x0C, 4, 0x5200)
    case.command(3, False, 0, 8, 4)
    case.after(2 * SECTOR_NS)
    case.reset(domain, 2000)
    if domain == "core":
        case.write(REG_STATUS, FULL)
        case.standard_setup()
    elif domain == "qspi":
        case.write(REG_IRQ_ENABLE, 0x3C0)
        case.read(REG_IRQ_ENABLE)
    case.command(4, False, 0, 8, 8)
    case.drain()
    bits = {"sram": ST_SRAM_RESTARTED, "host_rx": ST_HOST_LINK_LOST, "host_tx": ST_HOST_LINK_LOST,
            "media_rx": ST_MEDIA_LINK_LOST, "media_tx": ST_MEDIA_LINK_LOST}.get(domain)
    if bits:
        case.read(REG_STATUS, bits)
    case.read_back(0, 0, 0x0F)
    case.drain()
    return case


def case_reset_board():
    case = Case("reset_board", "board reset with both links up and traffic in flight")
    case.standard_setup()
    case.written(0, range(0, 8), KEY_A, 0x5000)
    case.command(0, True, 0, 8, 4, 0x5100)
    case.drain()
    case.command(1, False, 0, 0, 8)
    case.command(2, True, 0, 0x0C, 4, 0x5200)
    case.after(2 * SECTOR_NS)
    case.reset("board", 2000)

    # No command follows, because it would wait 1.75 ms for the lock-table clear.
    case.write(REG_STATUS, FULL)
    case.standard_setup()
    case.drain()
    return case


def case_reset_first_register_write():
    case = Case("reset_first_register_write",
                "register write and read in the first QSPI frames after a QSPI, core and board reset")
    case.standard_setup()

    # QSPI reset first, because it keeps the registers, and the board reset
    # last, so that no later reset meets its lock-table clear
    for domain in ("qspi", "core", "board"):
        for volume, size in ((0, 0x1111), (0x32, 0xABCD)):
            case.select_volume(volume)
            case.write(REG_VOLUME_SIZE, size)
        case.select_volume(0)
        case.write(REG_STATUS, FULL)
        case.reset(domain, 2000)
        case.write(REG_VOLUME_SIZE, 0x1234)
        case.read(REG_VOLUME_SIZE)
        case.read(REG_STATUS, ST_WRITE_DROPPED)
        for volume in (0x31, 0x32, 0x3F):
            case.select_volume(volume)
            case.read(REG_VOLUME_SIZE)

        # a read in the first frames, while a clear of the volume table may still run
        case.select_volume(0x32)
        case.write(REG_VOLUME_SIZE, 0xABCD)
        case.select_volume(0)
        case.reset(domain, 2000)
        case.select_volume(0x32)
        case.read(REG_VOLUME_SIZE)
        case.read(REG_VOLUME_SELECT)
        case.read(REG_STATUS, ST_WRITE_DROPPED)
    case.drain()
    return case


def case_key_load_core_reset():
    case = Case("key_load_core_reset", "core reset inside a key load refuses the expand")
    for word, value in enumerate(KEY_A.words[:8]):
        case.write(REG_KEY_WORD + 4 * word, value)
    case.read(REG_KEY_MASK)
    case.reset("core", 2000)
    for word, value in enumerate(KEY_A.words[8:], 8):
        case.write(REG_KEY_WORD + 4 * word, value)
    case.write(REG_KEY_GENERATION, KEY_A.generation)
    case.read(REG_KEY_MASK)
    case.write(REG_KEY_COMMAND, EXPAND | LONG_KEY | KEY_A.slot)
    case.read(REG_KEY_STATUS, 0x2)
    case.read(REG_STATUS, ST_REFUSED_MASK)
    case.write(REG_KEY_SLOT_INFO, KEY_A.slot)
    case.read(REG_KEY_SLOT_INFO)

    case.write(REG_KEY_COMMAND, CLEAR_STAGING)
    case.read(REG_KEY_MASK)
    case.standard_setup()
    case.write(REG_KEY_SLOT_INFO, KEY_A.slot)
    case.read(REG_KEY_SLOT_INFO)
    case.read(REG_KEY_STATUS, 0x2)
    case.command(0, True, 0, 0, 2, 0x6000)
    case.drain()
    case.command(1, False, 0, 0, 2)
    case.drain()
    return case


def case_key_load_cs_cut():
    case = Case("key_load_cs_cut", "CS_N cut inside a key word refuses the expand")
    case.write(REG_STATUS, ST_WRITE_DROPPED | ST_REFUSED_MASK)
    for word, value in enumerate(KEY_A.words):
        if word == 5:
            case.cut(REG_KEY_WORD + 4 * word, value, 3)
        else:
            case.write(REG_KEY_WORD + 4 * word, value)
    case.write(REG_KEY_GENERATION, KEY_A.generation)
    case.read(REG_STATUS, ST_WRITE_DROPPED)
    case.read(REG_KEY_MASK)
    case.write(REG_KEY_COMMAND, EXPAND | LONG_KEY | KEY_A.slot)
    case.read(REG_KEY_STATUS, 0x2)
    case.read(REG_STATUS, ST_WRITE_DROPPED | ST_REFUSED_MASK)
    case.write(REG_KEY_SLOT_INFO, KEY_A.slot)
    case.read(REG_KEY_SLOT_INFO)

    case.write(REG_KEY_WORD + 4 * 5, KEY_A.words[5])
    case.read(REG_KEY_MASK)
    case.write(REG_KEY_COMMAND, EXPAND | LONG_KEY | KEY_A.slot)
    case.read(REG_KEY_STATUS, 0x2)
    case.load_key(KEY_B)
    case.volume(0, KEY_A, KEY_B, 0x40)
    case.settle()
    case.write(REG_KEY_SLOT_INFO, KEY_A.slot)
    case.read(REG_KEY_SLOT_INFO)
    case.command(0, True, 0, 3, 2, 0x6100)
    case.drain()
    case.command(1, False, 0, 3, 2)
    case.drain()
    return case


def case_read_slot_reservation():
    case = Case("read_slot_reservation", "three 8-sector reads, two overlapping 8-sector writes")
    case.standard_setup()
    case.written(0, range(0, 24), KEY_A, 0x7000)
    case.command(0, False, 0, 0, 8)
    case.command(1, False, 0, 8, 8)
    case.command(2, False, 0, 16, 8)
    case.command(3, True, 0, 4, 8, 0x7100)
    case.command(4, True, 0, 12, 8, 0x7200)
    case.drain()
    case.read_back(0, 0, 0x17)
    case.drain()
    return case


def case_write_credit_blocked():
    case = Case("write_credit_blocked", "read held at the bridge, then three writes")
    case.standard_setup()
    case.written(0, range(0, 8), KEY_A, 0x7800)
    case.latency(0, 30000)
    case.command(0, False, 0, 0, 8)
    case.command(1, True, 0, 0, 8, 0x7900)
    case.command(2, True, 0, 0, 8, 0x7A00)
    case.command(3, True, 0, 0, 2, 0x7B00)
    case.drain()
    case.read_back(0, 0, 7)
    case.drain()
    return case


def case_session_core_reset():
    case = Case("session_core_reset", "write held in the bridge, core reset, then sweep")
    case.standard_setup()
    case.written(0, range(0, 16), KEY_A, 0x7C00)
    case.latency(0x0C, 40000)
    case.command(0, True, 0, 0x0C, 1, 0x7D00)
    case.after(3 * SECTOR_NS)
    case.reset("core", 2000)
    case.write(REG_STATUS, FULL)
    case.standard_setup()
    case.sweep(0, 0x10)
    case.drain()
    case.read(REG_SWEEP_STATUS, 0xF)
    case.read_back(0, 0, 0x0F)
    case.drain()
    return case


def case_write_abort_ecc():
    case = Case("write_abort_ecc", "double-bit staging error in a write aborts its frame")
    case.standard_setup()
    case.written(0, range(4, 8), KEY_A, 0x7E00)
    case.write(REG_STATUS, ST_ECC_UNCORRECTABLE)
    case.write(REG_DEBUG_INJECT, INJECT_DOUBLE)
    case.read(REG_DEBUG_INJECT)
    case.command(0, True, 0, 5, 1, 0x7F00)
    case.drain()
    case.read(REG_STATUS, ST_ECC_UNCORRECTABLE)
    case.read(REG_DEBUG_INJECT)
    case.write(REG_DEBUG_INJECT, INJECT_DOUBLE)
    case.command(1, True, 0, 6, 2, 0x7F10)
    case.drain()
    case.command(2, False, 0, 4, 4)
    case.drain()
    return case


def case_key_reload_generation():
    case = Case("key_reload_generation", "key reloaded after reset, then replaced under new generation")
    case.standard_setup()
    case.command(0, True, 0, 0, 4, 0x8000)
    case.drain()
    case.reset("core", 2000)
    case.write(REG_STATUS, FULL)
    case.standard_setup()
    case.command(1, False, 0, 0, 4)
    case.drain()
    case.select_volume(0)
    case.write(REG_VOLUME_OLD_KEY, 0)
    case.load_key(KEY_D)
    case.read(REG_KEY_STATUS, 0x2)
    case.write(REG_VOLUME_OLD_KEY, VALID | KEY_D.slot)
    case.load_key(KEY_B)
    case.read(REG_KEY_STATUS, 0x2)
    case.read(REG_STATUS, ST_REFUSED_BOUND)
    case.settle()
    case.write(REG_KEY_SLOT_INFO, KEY_D.slot)
    case.read(REG_KEY_SLOT_INFO)
    case.command(2, False, 0, 0, 4)
    case.command(3, True, 0, 8, 2, 0x8100)
    case.drain()
    case.command(4, False, 0, 8, 2)
    case.drain()
    return case


def sweep_case(name, title, lbas=range(0, 16), watermark=0):
    case = Case(name, title)
    case.standard_setup(watermark=watermark)
    case.written(0, lbas, KEY_A, 0xC000)
    return case


def sweep_done_checks(case):
    case.read(REG_SWEEP_STATUS, 0xF)
    case.select_volume(0)
    case.read(REG_VOLUME_WATERMARK)


def case_sweep_basic():
    case = sweep_case("sweep_basic", "sweep of a written volume beside host traffic", range(0, 24))
    case.sweep(0, 0x18)
    case.command(0, False, 0, 2, 4)
    case.command(1, True, 0, 9, 2, 0xC100)
    case.command(2, False, 0, 12, 8)
    case.command(3, True, 0, 20, 3, 0xC200)
    case.command(4, False, 0, 9, 2)
    case.command(5, True, 0, 0x20, 2, 0xC300)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 0, 0x21)
    case.drain()
    for counter in COUNTER_PROTOCOL:
        case.read(REG_COUNTERS + 4 * counter)
    case.drain()
    return case


def case_sweep_ooo_ack():
    case = sweep_case("sweep_ooo_ack", "late first stripe, host write to the later stripe")
    case.latency(3, 25000)
    case.sweep(0, 0x10)
    case.after(10 * SECTOR_NS)
    case.command(0, True, 0, 0x0A, 1, 0xC400)
    case.command(1, True, 0, 0x0F, 1, 0xC500)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 0, 0x0F)
    case.drain()
    return case


def case_sweep_drain_two_writes():
    case = sweep_case("sweep_drain_two_writes", "two same-LBA writes, sweep lock between their lookups",
                      range(0x10, 0x18), watermark=0x10)
    case.latency(0x11, 20000)
    case.write(REG_SWEEP_VOLUME, 0)
    case.write(REG_SWEEP_END, 0x18)
    case.command(0, True, 0, 0x11, 1, 0xC600)
    case.command(1, True, 0, 0x11, 1, 0xC700)
    case.write(REG_SWEEP_CONTROL, SWEEP_START)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 0x10, 0x17)
    case.drain()
    return case


def case_sweep_partial_read_lock():
    case = sweep_case("sweep_partial_read_lock", "read partly behind a write when the lock lands",
                      range(8, 16), watermark=8)
    case.latency(0x0C, 20000)
    case.write(REG_SWEEP_VOLUME, 0)
    case.write(REG_SWEEP_END, 0x10)
    case.command(0, True, 0, 0x0C, 1, 0xC800)
    case.command(1, False, 0, 8, 8)
    case.write(REG_SWEEP_CONTROL, SWEEP_START)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 8, 0x0F)
    case.drain()
    return case


def case_sweep_sram_reset():
    case = sweep_case("sweep_sram_reset", "SRAM reset mid-sweep, host write to the locked stripe")
    case.sweep(0, 0x10)
    case.after(6 * SECTOR_NS)
    case.reset("sram", 2000)
    case.command(0, True, 0, 0x06, 2, 0xC900)
    case.command(1, True, 0, 0x0D, 1, 0xCA00)
    case.drain()
    sweep_done_checks(case)
    case.read(REG_STATUS, ST_SRAM_RESTARTED)
    case.read_back(0, 0, 0x0F)
    case.drain()
    return case


def case_sweep_fail_parity():
    case = sweep_case("sweep_fail_parity", "key parity error on a sweep sector halts it")
    case.write(REG_STATUS, ST_KEY_PARITY | ST_SWEEP_HALTED)
    case.write(REG_DEBUG_INJECT, INJECT_PARITY)
    case.sweep(0, 0x10)
    case.drain()
    case.read(REG_SWEEP_STATUS, 0xF)
    case.read(REG_SWEEP_FAILED_LBA)
    case.select_volume(0)
    case.read(REG_VOLUME_WATERMARK)
    case.read(REG_STATUS, ST_KEY_PARITY | ST_SWEEP_HALTED)
    case.read_back(0, 0, 0x0F)
    case.drain()
    case.write(REG_SWEEP_CONTROL, SWEEP_RESUME)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 0, 0x0F, tag=0x1A)
    case.drain()
    return case


def case_sweep_fail_ecc():
    case = sweep_case("sweep_fail_ecc", "double-bit staging error on a sweep sector, read again")
    case.write(REG_STATUS, ST_ECC_UNCORRECTABLE | ST_SWEEP_HALTED)
    case.write(REG_DEBUG_INJECT, INJECT_DOUBLE)
    case.sweep(0, 0x10)
    case.drain()
    sweep_done_checks(case)
    case.read(REG_STATUS, ST_ECC_UNCORRECTABLE | ST_SWEEP_HALTED)
    case.read_back(0, 0, 0x0F)
    case.drain()
    return case


def case_sweep_halt_two_stripes():
    case = sweep_case("sweep_halt_two_stripes", "halt with two stripes in flight, then host writes", range(0, 24))
    case.sweep(0, 0x18)
    case.after(6 * SECTOR_NS)
    case.write(REG_SWEEP_CONTROL, SWEEP_HALT)
    case.command(0, True, 0, 0x0A, 2, 0xCB00)
    case.command(1, True, 0, 0x0F, 2, 0xCC00)
    case.drain()
    case.read(REG_SWEEP_STATUS, 0x1)
    case.read_back(0, 8, 0x11)
    case.drain()
    case.write(REG_SWEEP_CONTROL, SWEEP_RESUME)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 0, 0x17, tag=0x1A)
    case.drain()
    return case


def case_sweep_unwritten():
    case = sweep_case("sweep_unwritten", "sweep over a partly written volume",
                      [0, 1, 2, 5, 9, 10, 11, 12, 15])
    case.sweep(0, 0x10)
    case.command(0, False, 0, 3, 1)
    case.command(1, False, 0, 13, 2)
    case.drain()
    sweep_done_checks(case)
    case.command(2, False, 0, 3, 2)
    for tag, lba in enumerate((0, 5, 9, 15), 3):
        case.command(tag, False, 0, lba, 1)
    case.command(7, False, 0, 9, 4)
    case.drain()
    return case


def case_sweep_start_lent_slots():
    # Three 8-sector reads take the 18 host slots and all 6 sweep slots.
    # The start comes while they still wait for their data, so the first
    # stripe must wait in its drain until the last lent slot is freed.
    case = sweep_case("sweep_start_lent_slots", "sweep start while host reads hold lent sweep slots",
                      range(0, 0x30))
    for tag in range(3):
        case.command(tag, False, 0, 0x18 + 8 * tag, 8)
    case.after(10000)
    case.sweep(0, 0x18)
    case.command(3, False, 0, 0x18, 8)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 0, 0x17)
    case.drain()
    return case


def case_sweep_resume_core_reset():
    case = sweep_case("sweep_resume_core_reset", "core reset mid-sweep, resume from the watermark")
    case.sweep(0, 0x10)
    await_record(case)
    case.after(6 * SECTOR_NS)
    case.reset("core", 2000)
    case.write(REG_STATUS, FULL)
    case.standard_setup()
    case.sweep(0, 0x10, SWEEP_RESUME)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 0, 0x0F)
    case.drain()
    return case


def case_sweep_link_loss():
    case = sweep_case("sweep_link_loss", "media link loss mid-sweep, resume from the watermark")
    case.sweep(0, 0x10)
    case.after(6 * SECTOR_NS)
    case.link_loss("media", 3000)
    case.drain()
    case.write(REG_SWEEP_CONTROL, SWEEP_RESUME)
    case.drain()
    sweep_done_checks(case)
    case.read(REG_STATUS, ST_MEDIA_LINK_LOST)
    case.read_back(0, 0, 0x0F)
    case.drain()
    return case


def shared_slots_case(name, title):
    # Volume 1 names the slots of volume 0 and holds sectors at the same LBAs.
    case = sweep_case(name, title, range(0, 24))
    case.volume(1, KEY_A, KEY_B, 0x40)
    case.written(1, range(0, 16), KEY_A, 0xD000)
    return case


def shared_slots_checks(case):
    sweep_done_checks(case)
    case.read(REG_SWEEP_FAILED_LBA)
    case.select_volume(1)
    case.read(REG_VOLUME_WATERMARK)
    case.read_back(0, 0, 0x17)
    case.read_back(1, 0, 0x0F, tag=0x10)
    case.drain()


def case_sweep_shared_slots():
    case = shared_slots_case("sweep_shared_slots", "sweep of volume 0 with volume 1 on the same key slots")
    case.sweep(0, 0x18)
    case.drain()
    shared_slots_checks(case)
    return case


def case_sweep_shared_slots_traffic():
    case = shared_slots_case("sweep_shared_slots_traffic",
                             "sweep of volume 0 beside host traffic on volume 1, both on the same key slots")
    case.sweep(0, 0x18)
    case.command(0, False, 1, 0, 4)
    case.command(1, True, 1, 2, 2, 0xD100)
    case.command(2, False, 1, 8, 8)
    case.command(3, True, 1, 0x0C, 3, 0xD200)
    case.command(4, False, 1, 2, 2)
    case.command(5, True, 1, 0x14, 2, 0xD300)
    case.drain()
    shared_slots_checks(case)
    case.read_back(1, 0x14, 0x15, tag=0x12)
    case.drain()
    return case


def case_sweep_shared_slots_unloaded():
    # Volume 1 names both slots before their keys arrive, so both loads are
    # refused. The start checks only the valid bits, and the first sector's
    # key check fails on the unloaded old slot.
    case = Case("sweep_shared_slots_unloaded", "volume 1 binds the slots before their keys load, sweep fails")
    case.volume(1, KEY_A, KEY_B, 0x40)
    for key in (KEY_A, KEY_B):
        case.load_key(key)
    case.volume(0, KEY_A, KEY_B, 0x40)
    case.settle()
    case.read(REG_STATUS, ST_REFUSED_BOUND)
    case.write(REG_KEY_SLOT_INFO, KEY_A.slot)
    case.read(REG_KEY_SLOT_INFO)
    case.written(0, range(0, 16), KEY_A, 0xC000)
    case.written(1, range(0, 8), KEY_A, 0xD000)
    case.sweep(0, 0x10)
    case.drain()
    case.read(REG_SWEEP_STATUS, 0xF)
    case.read(REG_SWEEP_FAILED_LBA)
    case.select_volume(0)
    case.read(REG_VOLUME_WATERMARK)
    case.command(0, False, 0, 0, 4)
    case.drain()

    # Both volumes drop their names, the keys load, and the sweep resumes.
    case.write(REG_STATUS, FULL)
    for volume in (0, 1):
        case.volume(volume, None, None, 0x40)
    for key in (KEY_A, KEY_B):
        case.load_key(key)
    case.volume(1, KEY_A, KEY_B, 0x40)
    case.volume(0, KEY_A, KEY_B, 0x40)
    case.settle()
    case.read(REG_STATUS, ST_REFUSED_BOUND)
    case.write(REG_SWEEP_CONTROL, SWEEP_RESUME)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 0, 0x0F)
    case.read_back(1, 0, 0x07, tag=0x10)
    case.drain()
    return case


def case_rate_host_3g6(variant="x"):
    case = Case("rate_host_3g6" if variant == "x" else "g_rate_host_3g6",
                "host traffic at the full 3.6 Gb/s each way", release=True, variant=variant)
    case.standard_setup(size=0x400)
    for number in range(128):
        case.command(number % 32, True, 0, 8 * number, 8, 0x10000 + 8 * number)
    case.drain()
    for number in range(128):
        case.command(number % 32, False, 0, 8 * number, 8)
    for number in range(64):
        case.command(number % 32, True, 0, 8 * number + 4, 8, 0x20000 + 8 * number)
        case.command((number + 16) % 32, False, 0, 0x200 + 8 * number, 8)
    case.drain()
    return case


# Commands are offered at the link's sector rate, so the host queue of 256
# commands stays short even when the engine runs well below it.
LINK_SECTOR_NS = 7680


def case_rate_host_3g6_1s(variant="x", sectors=512, pairs=256, suffix=""):
    case = Case(("rate_host_3g6_1s" if variant == "x" else "g_rate_host_3g6_1s") + suffix,
                "host traffic at the full 3.6 Gb/s each way, 1-sector commands", release=True, variant=variant)
    case.standard_setup(size=0x400)
    start = case.clock
    for number in range(sectors):
        case.at(start + number * LINK_SECTOR_NS)
        case.command(number % 32, True, 0, number, 1, 0x60000 + number)
    case.drain()
    start = case.clock
    for number in range(sectors):
        case.at(start + number * LINK_SECTOR_NS)
        case.command(number % 32, False, 0, number, 1)
    case.drain()
    start = case.clock
    for number in range(pairs):
        case.at(start + number * LINK_SECTOR_NS)
        case.command((2 * number) % 32, True, 0, 0x200 + number, 1, 0x70000 + number)
        case.command((2 * number + 1) % 32, False, 0, number, 1)
    case.drain()
    return case


# The bridge latencies are plusargs of the testbench, so these cases repeat
# the traffic of their base case under a name of their own, and
# tests/rate_cases.txt gives them the latencies of the Specification,
# section 8.6.
def at_latency_limits(make):
    case = make()
    case.name += "_limits"
    case.title += ", media latency limits"
    return case


def case_rate_host_3g6_limits():
    return at_latency_limits(case_rate_host_3g6)


def case_rate_host_3g6_1s_limits():
    return at_latency_limits(case_rate_host_3g6_1s)


def case_rate_mixed_limits():
    return at_latency_limits(case_rate_mixed)


# One 8-sector read and one 8-sector write per period is 2.0 Gb/s each way.
# The sweep starts once both ways are running, and the host phase outlasts a
# sweep of 256 sectors at 1.2 Gb/s (6.99 ms) with about 0.9 ms to spare, so
# the sweep's whole span lies inside the host traffic of both ways.
MIXED_PERIOD_NS   = 8 * 4096 * 8 / 2.0
MIXED_PERIODS     = 64
MIXED_SWEEP_START = 2

# The fills run at the lane rate, up to 8.7 us a sector in G against the
# SECTOR_NS estimate, and end up to 0.7 ms after their estimated time. The
# host phase is placed this far behind the estimate, or its first periods
# would be offered at once as a burst above 2.0 Gb/s.
MIXED_LEAD_NS     = 1500000


def case_rate_mixed(variant="x"):
    case = Case("rate_mixed" if variant == "x" else "g_rate_mixed",
                "2.0 Gb/s host traffic beside a 1.2 Gb/s sweep", release=True, variant=variant)
    case.standard_setup(size=0x200)
    third = KEY_C if variant == "x" else GCM_KEY_C
    case.load_key(third)
    case.volume(1, third, None, 0x200)
    if variant == "g":
        case.nonce_counter(third.slot, GCM_COUNTER_BASE, GCM_COUNTER_BASE + GCM_RESERVATION)
    case.settle()
    for number in range(32):
        case.command(number, True, 0, 8 * number, 8, 0x30000 + 8 * number)
    case.drain()
    for number in range(32):
        case.command(number, True, 1, 8 * number, 8, 0x40000 + 8 * number)
    case.drain()
    case.after(MIXED_LEAD_NS)
    start = case.clock
    for number in range(MIXED_PERIODS):
        if number == MIXED_SWEEP_START:
            case.sweep(0, 0x100)
        case.at(start + number * MIXED_PERIOD_NS)
        case.command(number % 16, False, 1, (8 * number) % 0x100, 8)
        case.command(16 + number % 16, True, 1, 0x100 + (8 * number) % 0x100, 8, 0x50000 + 8 * number)
    case.drain()
    sweep_done_checks(case)
    case.drain()
    return case


# ----------------------------------------------------------------------------
# Full sweep with colliding traffic, link drops and resets
# ----------------------------------------------------------------------------
# Sweep pace beside the colliding traffic, as measured in the first runs of
# the two cases, used only to aim the host commands at the watermark.
FULL_SECTOR_NS   = 13000
SHORT_SECTOR_NS  = 8500
COLLIDE_TICK_NS  = 50000
LINK_RESTART_NS  = 200000
HALT_DRAIN_NS    = 60000
SRAM_RESTART_NS  = 10000
HOST_LOSS_LEAD   = 4
FILL_MARGIN      = 1.15
FILL_SEED        = 0x00100000
COLLIDE_SEED     = 0x00200000


class SweepTraffic:
    """Host reads and writes of 1 to 8 sectors aimed at the estimated watermark."""

    def __init__(self, case, size, seed, sector_ns):
        self.case = case
        self.size = size
        self.sector_ns = sector_ns
        self.random = random.Random(seed)
        self.position = 0.0
        self.stalled = 0
        self.writes = 0
        self.next_tag = 0
        self.tags_once = False
        self.tick_ns = COLLIDE_TICK_NS
        self.used_tags = set()
        self.retired = set()

    # tags
    def segment(self, tags_once, tick_ns=COLLIDE_TICK_NS):
        # A segment with a host-side loss may use each tag only once, so that
        # completions can be matched to commands after the loss.
        self.tags_once = tags_once
        self.tick_ns = tick_ns
        self.used_tags = set()

    def retire(self):
        # The checker gives a command that may have been lost the next log
        # episode of its tag that fits, so a tag used before a host-side loss
        # is never used again.
        self.retired |= self.used_tags

    def tag(self):
        pool = [tag for tag in range(formats.MAX_TAG + 1) if tag not in self.retired]
        if self.tags_once:
            free = [tag for tag in pool if tag not in self.used_tags]
            if not free:
                raise GeneratorError("%s: no tag left in a segment with a host-side loss" % self.case.name)
            tag = free[0]
        else:
            tag = min((tag for tag in pool if tag >= self.next_tag), default=pool[0])
            self.next_tag = tag + 1
        self.used_tags.add(tag)
        return tag

    # aim
    def target(self, count):
        stripe = int(self.position) // formats.STRIPE_SECTORS
        choice = self.random.random()
        if choice < 0.35:
            edge = formats.STRIPE_SECTORS * (stripe + self.random.randint(1, 3))
            lba = edge - (self.random.randint(1, count - 1) if count > 1 else 1)
        elif choice < 0.7:
            first = formats.STRIPE_SECTORS * (stripe + self.random.randint(0, 1))
            lba = first + self.random.randint(0, formats.STRIPE_SECTORS - count)
        else:
            lba = int(self.position) + self.random.randint(-8, 32)
        return max(0, min(self.size - count, lba))

    def command(self):
        count = self.random.randint(1, formats.MAX_COUNT)
        lba = self.target(count)
        if self.random.random() < 0.5:
            seed = COLLIDE_SEED + formats.MAX_COUNT * self.writes
            self.writes += 1
            self.case.command(self.tag(), True, 0, lba, count, seed)
        else:
            self.case.command(self.tag(), False, 0, lba, count)

    # time
    def tick(self):
        self.command()
        self.case.after(self.tick_ns)
        if self.stalled >= self.tick_ns:
            self.stalled -= self.tick_ns
        else:
            self.position += (self.tick_ns - self.stalled) / self.sector_ns
            self.stalled = 0

    def collide(self, until):
        while self.position < min(until, self.size):
            self.tick()

    def collide_commands(self, number):
        for _ in range(number):
            self.tick()

    def disrupt(self, kind, name, duration):
        if kind == "L":
            self.case.link_loss(name, duration)
        else:
            self.case.reset(name, duration)
        if name.startswith("host") or name == "core":
            self.retire()
        if name.startswith("media"):
            self.stalled += LINK_RESTART_NS
        elif name == "sram":
            self.stalled += SRAM_RESTART_NS

    def halt_and_resume(self):
        self.case.write(REG_SWEEP_CONTROL, SWEEP_HALT)
        self.case.drain()
        self.case.after(HALT_DRAIN_NS)
        self.case.read(REG_SWEEP_STATUS, SWEEP_RUNNING)
        self.segment(tags_once=True, tick_ns=2 * COLLIDE_TICK_NS)
        self.case.write(REG_SWEEP_CONTROL, SWEEP_RESUME)
        self.position = max(0.0, self.position - formats.STRIPE_SECTORS)

    def core_reset(self, end, tick_ns=COLLIDE_TICK_NS):
        self.disrupt("X", "core", 2000)
        restart = self.case.clock + LINK_RESTART_NS
        self.case.drain()
        self.case.at(restart)
        recover_after_core_reset(self.case, self.size, end)
        self.segment(tags_once=False, tick_ns=tick_ns)
        self.position = max(0.0, self.position - 2 * formats.STRIPE_SECTORS)

    def finish(self, read_back):
        case = self.case
        case.drain()
        sweep_done_checks(case)
        case.read(REG_STATUS, ST_HOST_LINK_LOST | ST_MEDIA_LINK_LOST | ST_SRAM_RESTARTED)
        self.segment(tags_once=False)
        for lba in read_back:
            case.command(self.tag(), False, 0, lba, formats.MAX_COUNT)
        case.drain()


def recover_after_core_reset(case, size, end):
    # Host recovery of a core reset with the sweep halted. The swept volume
    # keeps the watermark restored from the sweep record.
    case.read(REG_LINK_STATE, 0)
    case.read(REG_STATUS, 0)
    case.read(REG_SWEEP_STATUS, 0)
    case.write(REG_STATUS, FULL)
    old, new = (KEY_A, KEY_B) if case.variant == "x" else (GCM_KEY_A, GCM_KEY_B)
    for key in (old, new):
        case.load_key(key)
    if case.variant == "g":
        case.reload_counters((old, new))
    case.write(REG_VOLUME_SELECT, 0)
    case.write(REG_VOLUME_OLD_KEY, VALID | old.slot)
    case.write(REG_VOLUME_NEW_KEY, VALID | new.slot)
    case.write(REG_VOLUME_SIZE, size)
    case.settle()
    case.write(REG_SWEEP_VOLUME, 0)
    case.write(REG_SWEEP_END, end)
    case.write(REG_SWEEP_CONTROL, SWEEP_RESUME)


def start_full_sweep(case, end):
    case.write(REG_SWEEP_VOLUME, 0)
    case.write(REG_SWEEP_END, end)
    case.write(REG_SWEEP_CONTROL, SWEEP_START)
    await_record(case)


def await_record(case):
    # A core reset after this line finds the start's record whole.
    await_event(case, "record", 5, 0)


def case_sweep_full():
    size = 0x400
    case = Case("sweep_full", "whole-volume sweep with collisions, link drops and every domain reset",
                release=True)
    case.standard_setup(size=size)
    return full_sweep(case, size)


def full_sweep(case, size):
    fill_start = case.clock
    for number in range(size // formats.MAX_COUNT):
        lba = formats.MAX_COUNT * number
        case.command(number % (formats.MAX_TAG + 1), True, 0, lba, formats.MAX_COUNT, FILL_SEED + lba)
    case.drain()

    # The sweep starts at a T line well after the fill's estimated end, so
    # the aim below runs from the real start.
    case.at(fill_start + FILL_MARGIN * (case.clock - fill_start))

    # SRAM and QSPI
    traffic = SweepTraffic(case, size, 0x5EE9F011, FULL_SECTOR_NS)
    start_full_sweep(case, size)
    traffic.collide(100)
    traffic.disrupt("X", "sram", 2000)
    traffic.collide(200)
    traffic.disrupt("X", "qspi", 2000)
    traffic.collide(300)

    # host side, one loss per segment between halts
    for kind, name, until in (("L", "host", 380), ("X", "host_rx", 460), ("X", "host_tx", 540)):
        traffic.halt_and_resume()
        traffic.collide_commands(HOST_LOSS_LEAD)
        traffic.disrupt(kind, name, 3000 if kind == "L" else 2000)
        traffic.collide(until)

    # core reset
    traffic.halt_and_resume()
    traffic.collide_commands(HOST_LOSS_LEAD)
    traffic.core_reset(size)

    # Media-side losses come in the last pass, which must finish, so a loss
    # that wrongly stops the sweep is not hidden by a later resume.
    traffic.collide(620)
    traffic.disrupt("L", "media", 3000)
    traffic.collide(720)
    traffic.disrupt("X", "media_tx", 2000)
    traffic.collide(820)
    traffic.disrupt("X", "media_rx", 2000)
    traffic.collide(size)
    traffic.finish(range(0, size, 0x40))
    return case


def case_sweep_full_ci():
    size = 0x40
    case = Case("sweep_full_ci", "short whole-volume sweep with collisions, resets and a link drop")
    case.standard_setup(size=size)
    case.written(0, range(size), KEY_A, FILL_SEED)
    traffic = SweepTraffic(case, size, 0x5EE9C1, SHORT_SECTOR_NS)
    traffic.segment(tags_once=True, tick_ns=2 * COLLIDE_TICK_NS)
    start_full_sweep(case, size)
    traffic.collide(12)
    traffic.disrupt("X", "sram", 2000)
    traffic.collide(24)
    traffic.core_reset(size, tick_ns=2 * COLLIDE_TICK_NS)

    # The media link drops in the last pass, so nothing after it can restart
    # a sweep that the drop has wrongly stopped.
    traffic.collide(32)
    traffic.disrupt("L", "media", 3000)
    traffic.collide(size)
    traffic.finish([])
    return case


# ----------------------------------------------------------------------------
# Murphi counterexamples
# ----------------------------------------------------------------------------
# Model sector k of the wide geometry is LBA 6 + k of volume 0, so the swept
# part of stripe 0 is LBAs 6 and 7 and that of stripe 1 is LBAs 8 and 9.
MURPHI_SEED     = 0xD000

# The first media session opens only after the board-reset table clear
# (262,144 SRAM writes, 1.75 ms), so every case sets up after it.
ENGINE_READY_NS = 1000
SETUP_NS        = 40000
TABLE_CLEAR_NS  = 1750000
RETRAIN_NS      = 200000
BRIDGE_READ_NS  = 2000
LANE_NS         = 8280
SWEEP_FILL_NS   = 30000
TRIAL_NS        = 80000
SPLIT_TRIAL_NS  = 95000

# Trial offsets in ns, of SWEEP_CONTROL start after the host write (drain)
# or of the host command after SWEEP_CONTROL start (behind, split). The first
# lock insert follows the start by about 0.8 us.
DRAIN_OFFSETS   = (0, 200, 400, 700, 1500, 6000)
BEHIND_OFFSETS  = (300, 450, 600, 750, 900, 1100)
SPLIT_OFFSETS   = (200, 500, 800, 1100, 1400)
REQUEST_OFFSETS = (600, 800, 1000, 1200)
ISSUE_OFFSETS   = (60000, 70000, 80000, 90000)


def murphi_case(name, title, lbas=range(6, 10), size=0x40):
    case = Case(name, title)
    case.written(0, lbas, KEY_A, MURPHI_SEED)
    set_up(case, ENGINE_READY_NS, lbas[0], size)
    return case


def set_up(case, ready, watermark, size=0x40):
    wait_until(case, ready)
    case.standard_setup(size=size, watermark=watermark)


def wait_until(case, time):
    # Offsets are counted from this T line, so a slot that the estimate
    # overruns is refused rather than dropped.
    if time <= case.clock:
        raise GeneratorError("%s: T %d is not after the estimated time %d" % (case.name, time, case.clock))
    case.at(time)


def bridge_latency(case, lba, delay):
    # A register read separates G lines, because the testbench loses both of
    # two latency pushes made in one time step.
    if isinstance(case.events[-1], sc.Latency):
        case.read(REG_ID)
    case.latency(lba, delay)


def late_write_ack(case, lba, delay):
    bridge_latency(case, lba, BRIDGE_READ_NS)
    bridge_latency(case, lba, delay)


def arm_sweep(case, end, watermark=None):
    if watermark is not None:
        case.select_volume(0)
        case.write(REG_VOLUME_WATERMARK, watermark)
        case.watermarks[0] = watermark
    case.write(REG_SWEEP_VOLUME, 0)
    case.write(REG_SWEEP_END, end)


def start_sweep(case, end, control=SWEEP_START):
    # A sweep sector passes both lanes, so the lane sets the pace.
    case.write(REG_SWEEP_CONTROL, control)
    sectors = max(0, end - case.watermarks.get(0, 0))
    case.media_busy = max(case.media_busy, case.clock) + SWEEP_FILL_NS + sectors * LANE_NS
    return case.clock


def halt_then_resume(case, end):
    case.drain()
    case.read(REG_SWEEP_STATUS, 0x1)
    start_sweep(case, end, SWEEP_RESUME)
    case.drain()
    sweep_done_checks(case)


def one_sector_trials(name, title, offsets, write_first):
    lbas = [8 * trial + 6 for trial in range(len(offsets))]
    case = murphi_case(name, title, lbas)
    for trial, (lba, offset) in enumerate(zip(lbas, offsets)):
        arm_sweep(case, lba + 1, lba if trial else None)
        begin = ENGINE_READY_NS + SETUP_NS + trial * TRIAL_NS
        wait_until(case, begin)
        if write_first:
            case.command(trial, True, 0, lba, 1, MURPHI_SEED + 0x100 + trial)
            case.at(begin + offset)
            start_sweep(case, lba + 1)
        else:
            start_sweep(case, lba + 1)
            case.at(begin + offset)
            case.command(trial, True, 0, lba, 1, MURPHI_SEED + 0x100 + trial)
        case.drain()
    return case


def case_murphi_release_after_watermark():
    case = murphi_case("murphi_release_after_watermark", "host write to stripe 1 while stripe 0 waits for an ack")
    late_write_ack(case, 7, 120000)
    arm_sweep(case, 10)
    start = start_sweep(case, 10)

    # Stripe 1 is acknowledged about 60 us after the start and LBA 7 about
    # 160 us after it, so the write arrives in between.
    wait_until(case, start + 85000)
    case.command(0, True, 0, 8, 1, MURPHI_SEED + 0x200)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 6, 9)
    case.drain()
    return case


def case_murphi_drain_crossing():
    return one_sector_trials("murphi_drain_crossing", "host write admitted just before the sweep insert",
                             DRAIN_OFFSETS, write_first=True)


def case_murphi_lookup_behind_insert():
    return one_sector_trials("murphi_lookup_behind_insert", "host write looked up right behind the sweep insert",
                             BEHIND_OFFSETS, write_first=False)


def case_murphi_partial_lock_check():
    lbas = sorted(16 * trial + 7 + side for trial in range(len(SPLIT_OFFSETS)) for side in (0, 1))
    case = murphi_case("murphi_partial_lock_check", "two-stripe command between the two sweep inserts",
                       lbas, size=0x80)
    for trial, offset in enumerate(SPLIT_OFFSETS):
        lba = 16 * trial + 7
        arm_sweep(case, lba + 2, lba if trial else None)
        begin = ENGINE_READY_NS + SETUP_NS + trial * SPLIT_TRIAL_NS
        wait_until(case, begin)
        start_sweep(case, lba + 2)
        case.at(begin + offset)
        if trial % 2:
            case.command(trial, True, 0, lba, 2, MURPHI_SEED + 0x300 + 2 * trial)
        else:
            case.command(trial, False, 0, lba, 2)
        case.drain()
    return case


def case_murphi_admit_behind_waiter():
    case = murphi_case("murphi_admit_behind_waiter", "write admitted behind a read held by a lock", range(6, 18))
    late_write_ack(case, 7, 50000)
    late_write_ack(case, 15, 100000)
    arm_sweep(case, 18)
    start = start_sweep(case, 18)

    # Stripes 0 to 7 and 8 to 15 are locked, and 16 to 23 is locked only
    # when the first is released, about 90 us after the start.
    wait_until(case, start + 15000)
    case.command(0, False, 0, 15, 2)
    case.command(1, True, 0, 16, 1, MURPHI_SEED + 0x400)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 14, 17)
    case.drain()
    return case


def case_murphi_sram_reset_lookup():
    case = murphi_case("murphi_sram_reset_lookup", "SRAM reset with host lookups to a locked stripe")
    late_write_ack(case, 6, 80000)
    case.write(REG_STATUS, ST_SRAM_RESTARTED)
    arm_sweep(case, 10)
    start = start_sweep(case, 10)

    # lookup sent during the reset
    wait_until(case, start + 15000)
    case.command(0, True, 0, 6, 1, MURPHI_SEED + 0x500)
    case.reset("sram", 2000)

    # lookup in the client when the reset starts
    wait_until(case, start + 25000)
    case.command(1, True, 0, 7, 1, MURPHI_SEED + 0x501)
    case.at(start + 25400)
    case.reset("sram", 200)
    case.command(2, False, 0, 6, 2)
    case.drain()
    sweep_done_checks(case)
    case.read(REG_STATUS, ST_SRAM_RESTARTED)
    case.read_back(0, 6, 9)
    case.drain()
    return case


def case_murphi_stale_read_after_core_reset():
    case = murphi_case("murphi_stale_read_after_core_reset", "READ_READY of a read lost in a core reset")
    bridge_latency(case, 6, 6000)
    case.command(0, False, 0, 6, 1)
    case.after(3000)
    case.reset("core", 500)
    trained = case.clock + RETRAIN_NS
    case.write(REG_STATUS, FULL)
    case.standard_setup(watermark=6)
    wait_until(case, trained)
    case.command(1, False, 0, 6, 2)
    case.drain()
    return case


def write_in_bridge(name, title, disrupt):
    case = murphi_case(name, title)
    bridge_latency(case, 6, 300000)
    arm_sweep(case, 10)
    case.command(0, True, 0, 6, 1, MURPHI_SEED + 0x600)

    # The write passes before the insert and is held by the bridge when the
    # engine loses it.
    case.after(3000)
    start = start_sweep(case, 10)
    await_record(case)
    wait_until(case, start + 40000)
    disrupt(case)
    case.drain()
    return case


def case_murphi_write_in_bridge_core_reset():
    def disrupt(case):
        case.reset("core", 500)
        case.write(REG_STATUS, FULL)
        case.standard_setup(watermark=6)
        arm_sweep(case, 10)
        start_sweep(case, 10, SWEEP_RESUME)

    case = write_in_bridge("murphi_write_in_bridge_core_reset", "core reset while the bridge holds a host write",
                           disrupt)
    sweep_done_checks(case)
    case.read_back(0, 6, 9)
    case.drain()
    return case


def case_murphi_write_in_bridge_link_loss():
    def disrupt(case):
        case.link_loss("media", 2000)

    case = write_in_bridge("murphi_write_in_bridge_link_loss", "media link loss while the bridge holds a host write",
                           disrupt)
    start_sweep(case, 10, SWEEP_RESUME)
    case.drain()
    sweep_done_checks(case)
    case.read(REG_STATUS, ST_MEDIA_LINK_LOST)
    case.read_back(0, 6, 9)
    case.drain()
    return case


def case_murphi_halt_issued_writes():
    case = murphi_case("murphi_halt_issued_writes", "halt with sweep writes of stripe 0 in the bridge")
    late_write_ack(case, 6, 80000)
    bridge_latency(case, 6, 500)
    arm_sweep(case, 10)
    start = start_sweep(case, 10)

    # Both sweep writes of stripe 0 are out by about 40 us, and LBA 6 is
    # acknowledged about 110 us after the start.
    wait_until(case, start + 55000)
    case.write(REG_SWEEP_CONTROL, SWEEP_HALT)
    case.command(0, True, 0, 6, 1, MURPHI_SEED + 0x700)
    halt_then_resume(case, 10)
    case.read_back(0, 6, 9)
    case.drain()
    return case


def case_murphi_halt_watermark_hold():
    case = murphi_case("murphi_halt_watermark_hold", "halt with stripe 1 done and LBA 7 unacknowledged")
    late_write_ack(case, 7, 120000)
    arm_sweep(case, 10)
    start = start_sweep(case, 10)

    # Stripe 1 is acknowledged by about 60 us and LBA 7 about 160 us after
    # the start.
    wait_until(case, start + 85000)
    case.write(REG_SWEEP_CONTROL, SWEEP_HALT)
    case.command(0, True, 0, 8, 1, MURPHI_SEED + 0x800)
    halt_then_resume(case, 10)
    case.read_back(0, 6, 9)
    case.drain()
    return case


def case_murphi_sram_reset_stale_entry():
    case = murphi_case("murphi_sram_reset_stale_entry", "SRAM reset while the sweep holds stripe 0")
    late_write_ack(case, 6, 80000)
    arm_sweep(case, 10)
    start = start_sweep(case, 10)
    wait_until(case, start + 15000)
    case.reset("sram", 200)
    case.command(0, False, 0, 6, 1)
    case.drain()
    sweep_done_checks(case)

    # stripe free again
    case.command(1, True, 0, 6, 1, MURPHI_SEED + 0x900)
    case.command(2, False, 0, 6, 4)
    case.drain()
    return case


def case_murphi_sram_reset_during_clear():
    case = Case("murphi_sram_reset_during_clear", "SRAM reset cuts the board-reset table clear")
    case.written(0, range(6, 10), KEY_A, MURPHI_SEED)
    case.at(100000)
    case.write(REG_STATUS, FULL)

    # The board reset restarts the table clear, and the SRAM reset cuts it.
    case.reset("board", 200)
    cut = 400000
    wait_until(case, cut)
    case.reset("sram", 200)
    set_up(case, cut + TABLE_CLEAR_NS + 100000, 6)
    late_write_ack(case, 6, 60000)
    arm_sweep(case, 10)
    start = start_sweep(case, 10)
    wait_until(case, start + 15000)
    case.command(0, True, 0, 6, 1, MURPHI_SEED + 0xA00)
    case.command(1, False, 0, 6, 1)
    case.drain()
    sweep_done_checks(case)
    case.read(REG_STATUS, ST_SRAM_RESTARTED)
    case.read_back(0, 6, 9)
    case.drain()
    return case


# ----------------------------------------------------------------------------
# Counterexamples of the scheduler pipeline model
# ----------------------------------------------------------------------------
def case_murphi_sched_abandoned_read():
    case = murphi_case("murphi_sched_abandoned_read", "host link lost while a read waits for READ_READY")
    bridge_latency(case, 6, 40000)
    case.command(0, False, 0, 6, 1)

    # The read is at the bridge when the host link drops, and it must leave
    # the table so that the engine takes the next command.
    case.after(5000)
    case.link_loss("host", 2000)
    wait_until(case, case.clock + RETRAIN_NS)
    case.command(1, False, 0, 7, 1)
    case.drain()
    case.read_back(0, 6, 9)
    case.drain()
    return case


def case_murphi_sched_request_in_flight():
    case = murphi_case("murphi_sched_request_in_flight", "host link lost while READ_REQ leaves")

    # Each trial drops the host link a little later after a one-sector read,
    # so that one of them falls between READ_REQ and the action that marks it
    # sent.
    for trial, offset in enumerate(REQUEST_OFFSETS):
        case.command(trial, False, 0, 6 + trial % 4, 1)
        case.after(offset)
        case.link_loss("host", 2000)
        wait_until(case, case.clock + RETRAIN_NS)
    case.command(len(REQUEST_OFFSETS), False, 0, 6, 4)
    case.drain()
    return case


def case_murphi_sched_issue_after_abandon():
    case = murphi_case("murphi_sched_issue_after_abandon", "host link lost while a write waits for the lane")

    # An 8-sector write keeps the encrypt lane busy, so the one-sector write
    # behind it waits for the lane with its data in staging. Each trial drops
    # the host link at another point of that wait.
    for trial, offset in enumerate(ISSUE_OFFSETS):
        first = 0x10 + 0x0C * trial
        case.command(2 * trial, True, 0, first, 8, MURPHI_SEED + 0xB00 + 0x10 * trial)
        case.command(2 * trial + 1, True, 0, first + 8, 1, MURPHI_SEED + 0xB08 + 0x10 * trial)
        case.after(offset)
        case.link_loss("host", 2000)
        wait_until(case, case.clock + RETRAIN_NS)
    case.command(2 * len(ISSUE_OFFSETS), False, 0, 0x10, 8)
    case.drain()
    return case


# ----------------------------------------------------------------------------
# Time limits, held data, early answers, slot release and refused starts
# ----------------------------------------------------------------------------
# Sweep read time limit and the hold of a granted write across a media loss
READ_LIMIT_NS = 500000
HOLD_NS       = 500000
TIMEOUT_SEED  = 0xF000

# Offsets in ns of a disruption after the engine event that it targets. An RX
# reset reaches the core's link-loss input a fixed number of cycles later, so
# the offsets step across the few cycles of each window.
SEND_OFFSETS    = (0, 10, 20, 30, 40, 60)
GRANT_OFFSETS   = (0, 20, 40, 60, 90, 130)
LOOKUP_OFFSETS  = (0, 30, 60, 100, 150, 250)


def drop_frame(case, lba):
    # A register read separates drop lines, as for G lines.
    if isinstance(case.events[-1], sc.FrameDrop):
        case.read(REG_ID)
    case.add(sc.FrameDrop(lba))


def hold_data(case, tag, delay):
    case.add(sc.DataHold(tag, delay))


def await_event(case, event, count=1, delay=0):
    case.add(sc.Await(event, count, delay))
    case.clock += delay


def timeout_case(name, title, drops):
    return sweep_timeout(sweep_case(name, title, range(0, 0x10)), drops)


def sweep_timeout(case, drops):
    for _ in range(drops):
        drop_frame(case, 5)
    case.sweep(0, 0x10)
    case.media_busy += drops * READ_LIMIT_NS
    case.command(0, False, 0, 0x0C, 2)
    case.command(1, True, 0, 0x20, 2, TIMEOUT_SEED)
    case.drain()
    return case


def case_sweep_read_timeout():
    case = timeout_case("sweep_read_timeout", "sweep read frame never sent, read again after its time limit", 1)
    return timeout_completes(case)


def timeout_completes(case):
    sweep_done_checks(case)
    case.read_back(0, 0, 0x0F)
    case.drain()
    return case


def case_sweep_read_timeout_twice():
    case = timeout_case("sweep_read_timeout_twice", "sweep read frame never sent twice, the sweep fails there", 2)
    return timeout_fails(case)


def timeout_fails(case):
    # The time-out cause bit of SWEEP_STATUS is left out of the mask, and the
    # model checks it against its own prediction.
    case.read(REG_SWEEP_STATUS, 0xF)
    case.read(REG_SWEEP_FAILED_LBA)
    case.select_volume(0)
    case.read(REG_VOLUME_WATERMARK)
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    case.read_back(0, 0, 0x0F)
    case.drain()
    case.write(REG_SWEEP_CONTROL, SWEEP_RESUME)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 0, 0x0F, tag=0x1A)
    case.drain()
    return case


def case_media_loss_held_write_data():
    case = Case("media_loss_held_write_data", "granted write data held 500 us across a media link loss")
    case.standard_setup()
    case.written(0, range(0, 0x20), KEY_A, TIMEOUT_SEED + 0x100)
    return held_write_data(case)


def held_write_data(case):
    case.command(0, True, 0, 0x00, 4, TIMEOUT_SEED + 0x200)
    case.command(1, False, 0, 0x08, 8)
    case.drain()

    # The session must stay closed until the lost write has left the table,
    # that is until its data has arrived and it has completed.
    hold_data(case, 2, HOLD_NS)
    case.command(2, True, 0, 0x10, 2, TIMEOUT_SEED + 0x300)
    await_event(case, "grant", 1, 5000)
    case.link_loss("media", 3000)
    case.command(3, True, 0, 0x10, 1, TIMEOUT_SEED + 0x400)
    case.command(4, False, 0, 0x18, 4)
    case.command(5, True, 0, 0x04, 2, TIMEOUT_SEED + 0x500)
    case.host_in += HOLD_NS
    case.drain()
    case.read(REG_STATUS, ST_MEDIA_LINK_LOST)
    case.read_back(0, 0, 0x1F)
    case.drain()
    return case


def case_message_answer_at_once():
    case = Case("message_answer_at_once", "bridge answers at once while the message action waits")
    case.standard_setup()
    case.written(0, range(0, 0x10), KEY_A, TIMEOUT_SEED + 0x600)

    # Every access below is answered in the bridge cycle of its last word, and
    # sixteen one-sector commands at once keep the action sources busy.
    for round_ in range(3):
        reads = range(0, 8) if round_ % 2 == 0 else range(8, 0x10)
        writes = range(8, 0x10) if round_ % 2 == 0 else range(0, 8)
        for lba in list(reads) + list(writes):
            bridge_latency(case, lba, 0)
        for lba_read, lba_write in zip(reads, writes):
            case.command(lba_read, False, 0, lba_read, 1)
            case.command(0x10 + lba_write, True, 0, lba_write, 1, TIMEOUT_SEED + 0x700 + 0x10 * round_ + lba_write)
        case.drain()
    case.read_back(0, 0, 0x0F, tag=0x20)
    case.drain()
    for counter in COUNTER_PROTOCOL:
        case.read(REG_COUNTERS + 4 * counter)
    case.drain()
    return case


KEY_E = Key(3, 0x0034, 0x4B455945)
KEY_F = Key(1, 0x0013, 0x4B455946)


def stage_key(case, key):
    for word, value in enumerate(key.words):
        case.write(REG_KEY_WORD + 4 * word, value)
    case.write(REG_KEY_GENERATION, key.generation)


def expand_now(case, key):
    # The words are staged beforehand, so only the command follows the
    # register write that ends the slot's last use.
    case.write(REG_KEY_COMMAND, EXPAND | LONG_KEY | key.slot)
    case.read(REG_KEY_STATUS, 0x2)
    case.read(REG_STATUS, ST_REFUSED_BOUND | ST_REFUSED_MASK)
    case.settle()
    case.write(REG_KEY_SLOT_INFO, key.slot)
    case.read(REG_KEY_SLOT_INFO)


def case_key_slot_rebind():
    case = Case("key_slot_rebind", "key expansion into a slot in the first cycles after its last use")
    case.write(REG_STATUS, FULL)
    for key in (KEY_A, KEY_B, KEY_C):
        case.load_key(key)
    case.volume(0, KEY_A, KEY_B, 0x40)
    case.volume(1, KEY_C, KEY_C, 0x20)
    case.settle()

    # slot 3: a volume 1 write is its last command, then volume 1 lets go
    stage_key(case, KEY_E)
    case.command(0, True, 1, 0, 4, TIMEOUT_SEED + 0x800)
    case.drain()
    case.select_volume(1)
    case.write(REG_VOLUME_OLD_KEY, 0)
    case.write(REG_VOLUME_NEW_KEY, 0)
    expand_now(case, KEY_E)

    # slot 1: a volume 0 read is its last command, then volume 0 names another slot
    case.written(0, range(0, 4), KEY_A, TIMEOUT_SEED + 0x900)
    stage_key(case, KEY_F)
    case.command(1, False, 0, 0, 4)
    case.drain()
    case.select_volume(0)
    case.write(REG_VOLUME_OLD_KEY, VALID | KEY_C.slot)
    case.write(REG_STATUS, FULL)
    expand_now(case, KEY_F)

    # both slots in use under their new keys
    case.volume(1, KEY_E, KEY_E, 0x20)
    case.volume(0, KEY_F, KEY_B, 0x40)
    case.command(2, True, 1, 4, 2, TIMEOUT_SEED + 0xA00)
    case.command(3, True, 0, 8, 2, TIMEOUT_SEED + 0xB00)
    case.drain()
    case.command(4, False, 1, 4, 2)
    case.command(5, False, 0, 8, 2)
    case.drain()
    return case


def case_sweep_start_record_reset():
    case = sweep_case("sweep_start_record_reset", "core reset between the record writes of a sweep start",
                      range(0, 0x20))
    return start_record_reset(case, case.standard_setup)


def start_record_reset(case, recover):
    # A sweep that fails leaves a valid record that shows failed, with end 10.
    case.write(REG_STATUS, ST_KEY_PARITY | ST_SWEEP_HALTED)
    case.write(REG_DEBUG_INJECT, INJECT_PARITY)
    case.sweep(0, 0x10)
    case.drain()
    case.read(REG_SWEEP_STATUS, 0xF)
    case.read(REG_SWEEP_FAILED_LBA)
    case.write(REG_STATUS, FULL)

    # The next start to end 20 is cut by a core reset at its second record
    # write. The record then holds the old failed context or no valid one, so
    # the host starts the sweep again.
    case.write(REG_SWEEP_END, 0x20)
    case.write(REG_SWEEP_CONTROL, SWEEP_START)
    await_event(case, "record", 2, 0)
    case.reset("core", 500)
    case.write(REG_STATUS, FULL)
    case.read(REG_SWEEP_STATUS, 0)
    recover()
    case.sweep(0, 0x20)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 0, 0x1F)
    case.drain()
    return case


def case_sweep_refused_resume():
    case = Case("sweep_refused_resume", "resume after a start refused for its end and for its keys")
    for key in (KEY_A, KEY_B):
        case.load_key(key)
    case.volume(0, KEY_A, KEY_B, 0x10, 4)
    case.settle()
    return refused_resume(case, KEY_A, KEY_B)


def refused_resume(case, old, new):
    case.written(0, range(4, 0x10), old, TIMEOUT_SEED + 0xC00)
    case.written(0, range(0, 4), new, TIMEOUT_SEED + 0xC00)

    # SWEEP_END above VOLUME_SIZE
    case.sweep(0, 0x18)
    case.read(REG_SWEEP_STATUS)
    case.read(REG_SWEEP_FAILED_LBA)
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    case.write(REG_STATUS, ST_SWEEP_HALTED)
    case.write(REG_SWEEP_CONTROL, SWEEP_RESUME)
    case.drain()
    case.read(REG_SWEEP_STATUS, 0x7)
    case.select_volume(0)
    case.read(REG_VOLUME_WATERMARK)

    # no valid new key, then the key put right before the resume
    case.write(REG_VOLUME_NEW_KEY, 0)
    case.sweep(0, 0x10)
    case.read(REG_SWEEP_STATUS)
    case.read(REG_SWEEP_FAILED_LBA)
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    case.write(REG_VOLUME_NEW_KEY, VALID | new.slot)
    case.write(REG_SWEEP_CONTROL, SWEEP_RESUME)
    case.drain()
    case.read(REG_SWEEP_STATUS, 0x7)
    case.read(REG_VOLUME_WATERMARK)
    case.read_back(0, 0, 0x0F)
    case.drain()
    return case


def disruption_trials(name, title, offsets, event, disrupt, write, minimum, background=0):
    case = Case(name, title)
    case.standard_setup()
    case.written(0, range(0, 8 * len(offsets)), KEY_A, TIMEOUT_SEED + 0xD00)
    for trial, offset in enumerate(offsets):
        lba = 8 * trial
        if write:
            case.command(trial, True, 0, lba, 1, TIMEOUT_SEED + 0xE00 + trial)
        else:
            case.command(trial, False, 0, lba, 1)

        # One-sector writes beside the command keep higher-priority action
        # sources busy, so the targeted action waits longer than the loss
        # takes to arrive. No tag of the case is used twice.
        for extra in range(background):
            case.command(len(offsets) + background * trial + extra, True, 0, lba + 1 + extra, 1,
                         TIMEOUT_SEED + 0xF00 + 8 * trial + extra)
        await_event(case, event, 1 + background if event == "lookup" else 1, offset)
        case.reset(disrupt, 200)
        case.drain()
    case.read_back(0, 0, 8 * len(offsets) - 1, tag=0x18)
    case.drain()
    case.add(sc.WindowCount(event, minimum))
    return case


# Each minimum is the number of trials that landed in the window when the
# offsets were set (Specification, appendix A.1). A run with fewer means that
# the window has moved, and the offsets must be set again before the case
# shows anything.
def case_sched_send_host_loss():
    return disruption_trials("sched_send_host_loss", "host link lost as a read's data send is accepted",
                             SEND_OFFSETS, "send", "host_rx", write=False, minimum=2, background=3)


def case_sched_grant_media_loss():
    return disruption_trials("sched_grant_media_loss", "media link lost as a WRITE_GRANT leaves",
                             GRANT_OFFSETS, "grant", "media_rx", write=True, minimum=1)


def case_media_loss_lookup():
    return disruption_trials("media_loss_lookup", "media link lost between a lookup and its answer",
                             LOOKUP_OFFSETS, "lookup", "media_rx", write=True, minimum=4)


ENCRYPT_WAIT_SEED = 0xF800


def case_reset_media_tx_encrypt_wait():
    # Host writes beside the sweep fill the lane's job queues, so a sweep
    # encrypt request waits for microseconds and the reset lands inside that
    # wait. The stripe's recovery must then keep the request's slot.
    case = sweep_case("reset_media_tx_encrypt_wait",
                      "media TX reset while a sweep encrypt request waits for the lane", range(0, 0x20))
    case.sweep(0, 0x20)
    for trial in range(4):
        case.command(trial, True, 0, 0x20 + 8 * trial, 8, ENCRYPT_WAIT_SEED + 0x10 * trial)
    await_event(case, "encrypt")
    case.reset("media_tx", 2000)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 0, 0x3F)
    case.drain()

    # Planted-fault row 11 is caught only when the loss finds the request
    # still waiting, so a run that misses the window fails.
    case.add(sc.WindowCount("encrypt", 1))
    return case


BEGUN_SEED = 0xF900


def case_reset_media_tx_frame_begun():
    # Host reads beside the sweep keep both read classes streaming, so the
    # first block of one class's next frame waits, begun, while the other
    # class is read. The reset lands in that wait, and the rest of the block
    # must not open a frame after the loss.
    case = sweep_case("reset_media_tx_frame_begun",
                      "media TX reset while a begun first block of a read frame waits", range(0, 0x40))
    case.sweep(0, 0x20)
    for trial in range(4):
        case.command(trial, False, 0, 0x20 + 8 * trial, 8)
    await_event(case, "begun")
    case.reset("media_tx", 2000)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 0, 0x3F, tag=4)
    case.drain()
    case.add(sc.WindowCount("begun", 1))
    return case


# ----------------------------------------------------------------------------
# Variant G cases
# ----------------------------------------------------------------------------
from .engine import REG_GCM_SLOT_STATUS, ST_NONCE_EXHAUSTED

GCM_KEY_C = Key(3, 0x0033, 0x4B455943, "g")
G_SEED    = 0xE000

# Figures of the host's write-counter reservations, per slot
G_SMALL_RESERVATION = 0x10


class GCase(Case):
    def __init__(self, name, title, release=False):
        super().__init__(name, title, release, variant="g")
        self.checkpoints = {}
        self.reservation = GCM_RESERVATION

    # The host checkpoints the limit before writing it.
    def reserve(self, key, counter, limit):
        self.checkpoints[key.slot] = limit
        self.nonce_counter(key.slot, counter, limit)

    def setup(self, keys=(GCM_KEY_A, GCM_KEY_B), size=0x40, watermark=0, reservation=GCM_RESERVATION):
        for key in keys:
            self.load_key(key)
        self.volume(0, keys[0], keys[1], size, watermark)
        for key in keys:
            self.reserve(key, GCM_COUNTER_BASE, GCM_COUNTER_BASE + reservation)
        self.settle()

    def recover(self, keys=(GCM_KEY_A, GCM_KEY_B), size=0x40, watermark=0, restart=None):
        self.write(REG_STATUS, FULL)
        self.read(REG_SWEEP_STATUS, 0xF)
        for key in keys:
            self.load_key(key)
        self.reload_counters(keys, restart)
        self.volume(0, keys[0], keys[1], size, watermark)
        self.settle()

    # Each counter restarts at its checkpointed limit under a new limit above it.
    def reload_counters(self, keys, restart=None):
        for key in keys:
            checkpoint = self.checkpoints[key.slot] if restart is None else restart
            self.reserve(key, checkpoint, self.checkpoints[key.slot] + self.reservation)

    # Only g_host_rw_sizes reads ID, so that a wrong ID fails one case.
    def settle(self):
        self.read(REG_IRQ_ENABLE)
        self.read(REG_KEY_MASK)
        self.read(REG_KEY_STATUS, 0x2)
        self.after(SETTLE_NS)

    def read_counter(self, key, loaded=True):
        self.write(REG_GCM_SLOT, key.slot)
        self.read(REG_GCM_SLOT_STATUS)
        if loaded:
            self.read(REG_GCM_COUNTER_HIGH)
            self.read(REG_GCM_COUNTER_LOW)
            self.read(REG_GCM_LIMIT_LOW)

    def sealed(self, volume, lba, key, counter, plain):
        self.media[(volume, lba)] = crypto.g_sector(key.bytes, key.slot, key.generation, volume, lba, counter, plain)

    def corrupt(self, volume, lba, meta_byte=None, data_byte=None, fix_crc=True):
        meta, data = (bytearray(part) for part in self.media[(volume, lba)])
        if meta_byte is not None:
            meta[meta_byte] ^= 0x01
        if data_byte is not None:
            data[data_byte] ^= 0x80
        if fix_crc:
            meta[60:64] = formats.metadata_crc(bytes(meta[:60])).to_bytes(4, "big")
        self.media[(volume, lba)] = (bytes(meta), bytes(data))


def case_g_host_rw_sizes():
    case = GCase("g_host_rw_sizes", "G host writes and reads of every size 1..8, unaligned")
    for key in (GCM_KEY_A, GCM_KEY_B, GCM_KEY_C):
        case.load_key(key)
    case.volume(0, GCM_KEY_A, GCM_KEY_B, 0x40)
    case.volume(5, GCM_KEY_C, GCM_KEY_A, 0x20, 0x10)
    for key in (GCM_KEY_A, GCM_KEY_B, GCM_KEY_C):
        case.reserve(key, GCM_COUNTER_BASE, GCM_COUNTER_BASE + GCM_RESERVATION)
    case.settle()
    case.read(REG_ID)
    case.read_counter(GCM_KEY_C)
    case.write(REG_GCM_SLOT, 5)
    case.read(REG_GCM_SLOT_STATUS)

    lba = 1
    for size in range(1, 9):
        case.command(size - 1, True, 0, lba, size, G_SEED + 0x1000 * size)
        lba += size
    case.command(8, True, 5, 0x0E, 4, G_SEED + 0x9000)
    case.drain()

    # 38 sectors under slot 1 and two under slot 3
    case.read_counter(GCM_KEY_A)
    case.read_counter(GCM_KEY_C)
    layout = [(1, 8), (9, 7), (16, 6), (22, 5), (27, 4), (31, 3), (34, 2), (36, 1)]
    for tag, (lba, count) in enumerate(layout):
        case.command(tag, False, 0, lba, count)
    case.command(8, False, 5, 0x0E, 4)
    case.command(9, False, 5, 0x0D, 6)
    case.command(10, False, 0, 0x30, 1)
    case.command(11, False, 0, 0x3E, 4)
    case.command(12, True, 0x40, 0, 1, G_SEED + 0xA000)
    case.command(13, False, 0, 0, 9)
    case.command(14, True, 0, 0x3F, 2, G_SEED + 0xB000)
    case.drain()
    case.read(REG_LINK_STATE, 0xF)
    case.read_counter(GCM_KEY_A)
    case.drain()
    return case


def case_g_tag_fail():
    case = GCase("g_tag_fail", "G reads that fail their tag beside good traffic")
    case.setup()
    case.written(0, range(0, 0x18), GCM_KEY_A, G_SEED + 0x100)
    case.corrupt(0, 0x03, data_byte=100)
    case.corrupt(0, 0x0A, meta_byte=33)
    case.corrupt(0, 0x12, meta_byte=24)
    case.corrupt(0, 0x16, meta_byte=30, fix_crc=False)

    # one bad sector alone, one inside an 8-sector read, and reads that
    # meet two failures, beside good reads and a write
    case.command(0, False, 0, 0x03, 1)
    case.command(1, False, 0, 0x08, 8)
    case.command(2, False, 0, 0x10, 2)
    case.command(3, True, 0, 0x1C, 2, G_SEED + 0x200)
    case.command(4, False, 0, 0x11, 2)
    case.command(5, False, 0, 0x00, 3)
    case.command(6, False, 0, 0x12, 5)
    case.command(7, False, 0, 0x16, 1)
    case.command(8, False, 0, 0x04, 4)
    case.drain()

    case.command(0, True, 0, 0x03, 1, G_SEED + 0x300)
    case.command(1, True, 0, 0x0A, 1, G_SEED + 0x301)
    case.drain()
    case.read_back(0, 0x00, 0x0F)
    case.command(2, False, 0, 0x1C, 2)
    case.drain()
    return case


def case_g_read_slot_reservation():
    case = GCase("g_read_slot_reservation", "G three 8-sector reads, two overlapping 8-sector writes")
    case.setup()
    case.written(0, range(0, 24), GCM_KEY_A, G_SEED + 0x700)
    case.command(0, False, 0, 0, 8)
    case.command(1, False, 0, 8, 8)
    case.command(2, False, 0, 16, 8)
    case.command(3, True, 0, 4, 8, G_SEED + 0x7100)
    case.command(4, True, 0, 12, 8, G_SEED + 0x7200)
    case.drain()
    case.read_back(0, 0, 0x17)
    case.drain()
    return case


def case_g_sweep_collide():
    case = GCase("g_sweep_collide", "G sweeps with colliding host writes and reads")
    case.setup(watermark=0x10)
    case.volume(1, GCM_KEY_A, GCM_KEY_B, 0x40, 8)
    case.volume(2, GCM_KEY_A, GCM_KEY_B, 0x40)
    case.settle()
    case.written(0, range(0x10, 0x18), GCM_KEY_A, G_SEED + 0xC000)
    case.written(1, range(8, 16), GCM_KEY_A, G_SEED + 0xC100)
    case.written(2, range(0, 24), GCM_KEY_A, G_SEED + 0xC200)

    # two same-LBA writes with the sweep lock between their lookups
    case.latency(0x11, 20000)
    case.write(REG_SWEEP_VOLUME, 0)
    case.write(REG_SWEEP_END, 0x18)
    case.command(0, True, 0, 0x11, 1, G_SEED + 0xC600)
    case.command(1, True, 0, 0x11, 1, G_SEED + 0xC700)
    case.write(REG_SWEEP_CONTROL, SWEEP_START)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 0x10, 0x17)
    case.drain()

    # read partly behind a write when the lock lands
    case.latency(0x0C, 20000)
    case.write(REG_SWEEP_VOLUME, 1)
    case.write(REG_SWEEP_END, 0x10)
    case.command(0, True, 1, 0x0C, 1, G_SEED + 0xC800)
    case.command(1, False, 1, 8, 8)
    case.write(REG_SWEEP_CONTROL, SWEEP_START)
    case.drain()
    case.read(REG_SWEEP_STATUS, 0xF)
    case.select_volume(1)
    case.read(REG_VOLUME_WATERMARK)
    case.read_back(1, 8, 0x0F)
    case.drain()

    # whole sweep beside reads and writes
    case.sweep(2, 0x18)
    case.command(0, False, 2, 2, 4)
    case.command(1, True, 2, 9, 2, G_SEED + 0xC900)
    case.command(2, False, 2, 12, 8)
    case.command(3, True, 2, 20, 3, G_SEED + 0xCA00)
    case.command(4, False, 2, 9, 2)
    case.command(5, True, 2, 0x20, 2, G_SEED + 0xCB00)
    case.drain()
    case.read(REG_SWEEP_STATUS, 0xF)
    case.select_volume(2)
    case.read(REG_VOLUME_WATERMARK)
    case.read_back(2, 0, 0x21)
    case.drain()
    return case


def case_g_unwritten():
    case = GCase("g_unwritten", "G sweep and host reads over a partly written volume")
    case.setup()
    case.written(0, [0, 1, 2, 5, 9, 10, 11, 12, 15], GCM_KEY_A, G_SEED + 0xD000)
    case.command(0, False, 0, 3, 1)
    case.drain()
    case.sweep(0, 0x10)
    case.command(1, False, 0, 3, 1)
    case.command(2, False, 0, 13, 2)
    case.drain()
    sweep_done_checks(case)
    case.command(3, False, 0, 3, 2)
    for tag, lba in enumerate((0, 5, 9, 15), 4):
        case.command(tag, False, 0, lba, 1)
    case.command(8, False, 0, 9, 4)
    case.command(9, True, 0, 4, 1, G_SEED + 0xD100)
    case.drain()
    case.command(10, False, 0, 3, 2)
    case.drain()
    return case


def case_g_sweep_tag_fail():
    case = GCase("g_sweep_tag_fail", "G sweep read that fails its tag halts the sweep")
    case.setup()
    case.written(0, range(0, 0x10), GCM_KEY_A, G_SEED + 0x400)
    case.corrupt(0, 0x0A, data_byte=4000)
    case.write(REG_STATUS, ST_SWEEP_HALTED)
    case.sweep(0, 0x10)
    case.drain()
    case.read(REG_SWEEP_STATUS, 0xF)
    case.read(REG_SWEEP_FAILED_LBA)
    case.select_volume(0)
    case.read(REG_VOLUME_WATERMARK)
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    case.read_back(0, 0, 0x0F)
    case.drain()

    # the host rewrites the failed sector and resumes
    case.command(0, True, 0, 0x0A, 1, G_SEED + 0x500)
    case.drain()
    case.write(REG_SWEEP_CONTROL, SWEEP_RESUME)
    case.drain()
    sweep_done_checks(case)
    case.read_back(0, 0, 0x0F, tag=0x1A)
    case.drain()
    return case


def power_loss_case(name, title, restart=None):
    case = GCase(name, title)
    case.setup(reservation=G_SMALL_RESERVATION)
    case.written(0, range(0x10, 0x14), GCM_KEY_A, G_SEED + 0xF000)
    case.command(0, True, 0, 0, 8, G_SEED + 0xF100)
    case.drain()
    case.command(1, True, 0, 2, 4, G_SEED + 0xF200)
    case.drain()
    case.read_counter(GCM_KEY_A)

    # power lost with a write in flight
    case.command(2, True, 0, 6, 4, G_SEED + 0xF300)
    case.after(SECTOR_NS)
    case.reset("power", 200)
    wait_until(case, case.clock + TABLE_CLEAR_NS + RETRAIN_NS)
    case.recover(restart=restart)
    case.read_counter(GCM_KEY_A)

    # rewrites of the same LBAs under the restored counter
    case.command(3, True, 0, 0, 8, G_SEED + 0xF400)
    case.command(4, True, 0, 8, 4, G_SEED + 0xF500)
    case.command(5, True, 0, 0x10, 2, G_SEED + 0xF600)
    case.drain()
    case.read_back(0, 0, 0x13)
    case.drain()
    return case


def case_g_nonce_power_loss():
    return power_loss_case("g_nonce_power_loss", "G counter restored from its checkpoint after a power loss")


def case_g_nonce_below_checkpoint():
    # The host breaks the recovery rule on purpose, so the checker must fail this case.
    return power_loss_case("g_nonce_below_checkpoint", "G counter restored below its checkpoint, nonces reused",
                           restart=GCM_COUNTER_BASE)


def case_g_nonce_limit():
    case = GCase("g_nonce_limit", "G writes refused at the reservation limit, then the limit raised")
    for key in (GCM_KEY_A, GCM_KEY_B, GCM_KEY_C):
        case.load_key(key)
    case.volume(0, GCM_KEY_A, GCM_KEY_B, 0x40)
    case.volume(1, GCM_KEY_C, None, 0x20)
    case.reserve(GCM_KEY_A, GCM_COUNTER_BASE, GCM_COUNTER_BASE + 3)
    case.reserve(GCM_KEY_B, GCM_COUNTER_BASE, GCM_COUNTER_BASE + GCM_RESERVATION)
    case.settle()
    case.write(REG_STATUS, ST_NONCE_EXHAUSTED)
    case.read_counter(GCM_KEY_C, loaded=False)

    case.command(0, True, 0, 0, 2, G_SEED + 0xE100)
    case.drain()
    case.command(1, True, 0, 2, 1, G_SEED + 0xE200)
    case.drain()
    case.read(REG_STATUS, ST_NONCE_EXHAUSTED)
    case.read_counter(GCM_KEY_A)

    # at the limit, and under a counter never loaded
    case.command(2, True, 0, 3, 1, G_SEED + 0xE300)
    case.command(3, True, 1, 0, 1, G_SEED + 0xE400)
    case.drain()
    case.read(REG_STATUS, ST_NONCE_EXHAUSTED)
    case.read_counter(GCM_KEY_A)
    case.command(4, True, 0, 4, 3, G_SEED + 0xE500)
    case.command(5, False, 0, 0, 3)
    case.drain()

    # the host raises both limits and loads the missing counter
    case.write(REG_STATUS, ST_NONCE_EXHAUSTED)
    case.reserve(GCM_KEY_C, GCM_COUNTER_BASE, GCM_COUNTER_BASE + GCM_RESERVATION)
    case.write(REG_GCM_SLOT, GCM_KEY_A.slot)
    case.write(REG_GCM_LIMIT_HIGH, 0)
    case.write(REG_GCM_LIMIT_LOW, GCM_COUNTER_BASE + G_SMALL_RESERVATION)
    case.checkpoints[GCM_KEY_A.slot] = GCM_COUNTER_BASE + G_SMALL_RESERVATION
    case.read_counter(GCM_KEY_A)
    case.command(6, True, 0, 3, 2, G_SEED + 0xE600)
    case.command(7, True, 0, 5, 1, G_SEED + 0xE700)
    case.command(8, True, 1, 0, 1, G_SEED + 0xE800)
    case.drain()
    case.read(REG_STATUS, ST_NONCE_EXHAUSTED)
    case.read_counter(GCM_KEY_A)
    case.read_counter(GCM_KEY_C)
    case.command(9, False, 0, 0, 6)
    case.command(10, False, 0, 6, 1)
    case.command(11, False, 1, 0, 1)
    case.drain()
    return case


def case_g_rate_host_3g6():
    return case_rate_host_3g6("g")


def case_g_rate_mixed():
    return case_rate_mixed("g")


def case_g_reset_core():
    case = GCase("g_reset_core", "G core reset in mid-traffic, host recovery")
    case.setup()
    case.written(0, range(0, 8), GCM_KEY_A, G_SEED + 0x5000)
    case.command(0, True, 0, 8, 4, G_SEED + 0x5100)
    case.drain()
    case.write(REG_STATUS, FULL)
    case.command(1, False, 0, 0, 8)
    case.command(2, True, 0, 0x0C, 4, G_SEED + 0x5200)
    case.command(3, False, 0, 8, 4)
    case.after(2 * SECTOR_NS)
    case.reset("core", 2000)
    case.recover()
    case.read_counter(GCM_KEY_A)
    case.command(4, False, 0, 8, 8)
    case.command(5, True, 0, 0x10, 2, G_SEED + 0x5300)
    case.drain()
    case.read_back(0, 0, 0x11)
    case.drain()
    return case


WINDOW_COUNTER = 0x04100000


def case_g_window_reads_traffic():
    case = GCase("g_window_reads_traffic",
                 "G cipher window reads of a slot back to back while writes under it are in flight")
    case.setup(size=0x80)
    case.reserve(GCM_KEY_A, WINDOW_COUNTER, WINDOW_COUNTER + GCM_RESERVATION)
    for tag in range(3):
        case.command(tag, True, 0, 8 * tag, 8, G_SEED + 0x6100 + 0x10 * tag)

    # About 1 ms of reads, because only about one read in 400 meets a
    # sector's counter request. A new write follows each 146 reads, about the
    # time that the host link takes to carry one, so three stay in flight.
    for index in range(2000):
        if index and index % 146 == 0:
            tag = 2 + index // 146
            case.command(tag, True, 0, 8 * tag, 8, G_SEED + 0x6100 + 0x10 * tag)
        if index % 16 == 7:
            case.read(REG_GCM_SLOT_STATUS)
        elif index % 16 == 15:
            case.read(REG_GCM_LIMIT_LOW)
        else:
            case.read(REG_GCM_COUNTER_LOW, 0)
    case.drain()
    case.read_counter(GCM_KEY_A)
    return case


# ----------------------------------------------------------------------------
# Variant G release and fault cases
# ----------------------------------------------------------------------------
# Each halted pass may rewrite the whole range as far as the model can tell,
# so the reservation covers five passes before the core reset.
G_FULL_RESERVATION = 0x2000


def case_g_sweep_full():
    size = 0x400
    case = GCase("g_sweep_full", "G whole-volume sweep with collisions, link drops and every domain reset",
                 release=True)
    case.reservation = G_FULL_RESERVATION
    case.setup(size=size, reservation=G_FULL_RESERVATION)
    return full_sweep(case, size)


def case_g_rate_host_3g6_limits():
    return at_latency_limits(case_g_rate_host_3g6)


def case_g_rate_host_3g6_1s():
    return case_rate_host_3g6_1s("g")


def case_g_rate_host_3g6_1s_limits():
    return at_latency_limits(case_g_rate_host_3g6_1s)


# A shortened copy for probe runs, 96 sectors each way alone and then both
# ways at once
def case_g_rate_host_3g6_1s_short():
    case = case_rate_host_3g6_1s("g", sectors=96, pairs=96, suffix="_short")
    case.title += ", shortened"
    return case


def case_g_rate_mixed_limits():
    return at_latency_limits(case_g_rate_mixed)


def g_sweep_case(name, title, lbas):
    case = GCase(name, title)
    case.setup()
    case.written(0, lbas, GCM_KEY_A, G_SEED + 0x6000)
    return case


def case_g_sweep_read_timeout():
    case = g_sweep_case("g_sweep_read_timeout", "G sweep read frame never sent, read again after its time limit",
                        range(0, 0x10))
    return timeout_completes(sweep_timeout(case, 1))


def case_g_sweep_read_timeout_twice():
    case = g_sweep_case("g_sweep_read_timeout_twice", "G sweep read frame never sent twice, the sweep fails there",
                        range(0, 0x10))
    return timeout_fails(sweep_timeout(case, 2))


def case_g_sweep_refused_resume():
    case = GCase("g_sweep_refused_resume", "G resume after a start refused for its end and for its keys")
    for key in (GCM_KEY_A, GCM_KEY_B):
        case.load_key(key)
    case.volume(0, GCM_KEY_A, GCM_KEY_B, 0x10, 4)
    for key in (GCM_KEY_A, GCM_KEY_B):
        case.reserve(key, GCM_COUNTER_BASE, GCM_COUNTER_BASE + GCM_RESERVATION)
    case.settle()
    return refused_resume(case, GCM_KEY_A, GCM_KEY_B)


def case_g_sweep_new_slot_unloaded():
    # The new slot is named and reserved but never loaded, so the encrypt
    # issue refuses the first sector that needs it and no nonce is used.
    case = GCase("g_sweep_new_slot_unloaded", "G sweep whose new key slot was never loaded")
    case.load_key(GCM_KEY_A)
    case.volume(0, GCM_KEY_A, GCM_KEY_B, 0x40)
    for key in (GCM_KEY_A, GCM_KEY_B):
        case.reserve(key, GCM_COUNTER_BASE, GCM_COUNTER_BASE + GCM_RESERVATION)
    case.settle()
    case.written(0, range(2, 16), GCM_KEY_A, 0xC000)
    case.sweep(0, 0x10)
    case.drain()
    case.read(REG_SWEEP_STATUS, 0xF)
    case.read(REG_SWEEP_FAILED_LBA)
    case.select_volume(0)
    case.read(REG_VOLUME_WATERMARK)
    case.write(REG_GCM_SLOT, GCM_KEY_B.slot)
    case.read(REG_GCM_COUNTER_LOW)
    case.read_back(0, 0, 0x0F)
    case.drain()
    return case


def case_g_sweep_start_record_reset():
    case = g_sweep_case("g_sweep_start_record_reset", "G core reset between the record writes of a sweep start",
                        range(0, 0x20))

    # The counters restart at their checkpoints, as after any core reset.
    def recover():
        keys = (GCM_KEY_A, GCM_KEY_B)
        for key in keys:
            case.load_key(key)
        case.reload_counters(keys)
        case.volume(0, GCM_KEY_A, GCM_KEY_B, 0x40)
        case.settle()

    return start_record_reset(case, recover)


def case_g_media_loss_held_write_data():
    case = g_sweep_case("g_media_loss_held_write_data", "G granted write data held 500 us across a media link loss",
                        range(0, 0x20))
    return held_write_data(case)


# ----------------------------------------------------------------------------
# Host waits past and just under their limits
# ----------------------------------------------------------------------------
# The host limits are set to 100 us, so that each wait passes its limit well
# inside a short case. A hold of 400 us is past every limit whatever the
# traffic around it.
WAIT_LIMIT_US = 100
WAIT_PAST_NS  = 400000
WAIT_SEED     = 0xD000


def wait_name(name, variant):
    return name if variant == "x" else "g_" + name


def wait_case(name, title, variant, release=False):
    """Volumes 0 and 1 under the old and new keys, each written under the old key, with the host
    limits set low."""
    name = wait_name(name, variant)
    if variant == "x":
        case = Case(name, title, release)
        old, new = KEY_A, KEY_B
        case.standard_setup()
    else:
        case = GCase(name, "G " + title, release)
        old, new = GCM_KEY_A, GCM_KEY_B
        case.setup()
    case.volume(1, old, new, 0x40)
    case.settle()
    case.written(0, range(0, 0x20), old, WAIT_SEED)
    case.written(1, range(0, 0x20), old, WAIT_SEED + 0x100)
    case.write(REG_HOST_WRITE_LIMIT, WAIT_LIMIT_US)
    case.write(REG_HOST_READ_LIMIT, WAIT_LIMIT_US)
    case.read(REG_HOST_WRITE_LIMIT)
    case.read(REG_HOST_READ_LIMIT)
    return case


def write_stall(case, tag, sectors, words=0, resume=0):
    case.add(sc.WriteStall(tag, sectors, words, resume))


def deadline(case, duration):
    case.add(sc.Deadline(duration))


def wait_checks(case, mask=FULL):
    case.read(REG_HOST_TIMEOUTS, mask)
    case.read(REG_COUNTERS + 4 * COUNT_HOST_PROTOCOL, 0)


def case_wait_write_data_sweep(variant="x"):
    case = wait_case("wait_write_data_sweep", "granted write data held for good while a sweep runs", variant)
    case.drain()

    # The held write blocks stripe 2 of the sweep and the two commands that
    # overlap it until HOST_WRITE_LIMIT. The drain must end within 1 ms.
    write_stall(case, 3, 0)
    case.command(3, True, 0, 0x12, 2, WAIT_SEED + 0x200)
    await_event(case, "grant")
    deadline(case, 1000000)
    case.sweep(0, 0x20)
    case.command(4, False, 1, 0x00, 8)
    case.command(5, True, 1, 0x08, 4, WAIT_SEED + 0x300)
    case.command(6, False, 0, 0x02, 2)
    case.command(7, True, 0, 0x13, 1, WAIT_SEED + 0x400)
    case.command(8, False, 0, 0x12, 2)
    case.command(9, True, 0, 0x1A, 2, WAIT_SEED + 0x500)
    case.drain()
    wait_checks(case)
    sweep_done_checks(case)
    case.read_back(0, 0, 0x1F)
    case.read_back(1, 0, 0x0F, tag=0x08)
    case.drain()
    return case


def case_wait_write_data_media_loss(variant="x"):
    case = wait_case("wait_write_data_media_loss", "granted write data held for good across a media link loss",
                     variant)
    case.command(0, True, 0, 0x00, 4, WAIT_SEED + 0x200)
    case.command(1, False, 0, 0x08, 8)
    case.drain()

    # The lost write leaves the table at HOST_WRITE_LIMIT, and the session
    # then opens again for the commands that wait at intake.
    write_stall(case, 2, 0)
    case.command(2, True, 0, 0x10, 2, WAIT_SEED + 0x300)
    await_event(case, "grant", 1, 5000)
    case.link_loss("media", 3000)
    deadline(case, 400000)
    case.command(3, True, 0, 0x10, 1, WAIT_SEED + 0x400)
    case.command(4, False, 0, 0x18, 4)
    case.command(5, True, 0, 0x04, 2, WAIT_SEED + 0x500)
    case.drain()
    case.read(REG_STATUS, ST_MEDIA_LINK_LOST)
    wait_checks(case)
    case.read_back(0, 0, 0x1F)
    case.drain()
    return case


def case_wait_write_first_sector(variant="x"):
    case = wait_case("wait_write_first_sector", "host stops after the first sector of an 8-sector write", variant)
    write_stall(case, 2, 1)
    case.command(2, True, 0, 0x08, 8, WAIT_SEED + 0x200)
    deadline(case, 500000)
    case.command(3, True, 0, 0x00, 4, WAIT_SEED + 0x300)
    case.command(4, False, 0, 0x18, 4)
    case.command(5, False, 1, 0x08, 8)
    case.drain()
    wait_checks(case)
    case.read_back(0, 0, 0x1F)
    case.drain()
    return case


def case_wait_write_mid_frame(variant="x"):
    case = wait_case("wait_write_mid_frame", "host stops inside a WRITE_DATA frame and resumes after the limit",
                     variant)

    # Sector 1 stops after 500 of its 1,028 words. Reads go on meanwhile,
    # and no other write is granted while the frame blocks class 1.
    write_stall(case, 2, 1, 500, WAIT_PAST_NS)
    case.command(2, True, 0, 0x08, 4, WAIT_SEED + 0x200)
    case.command(3, False, 0, 0x00, 4)
    case.command(4, False, 1, 0x00, 8)

    # A read past the limit takes slots while the timed-out frame is still
    # stopped, so a slot freed too early at the limit would be given to it.
    case.after(WAIT_LIMIT_US * 1000 + 50000)
    case.command(5, False, 1, 0x08, 8)
    case.host_in += WAIT_PAST_NS
    case.drain()
    wait_checks(case)
    case.read_back(0, 0, 0x0F)
    case.command(0x1E, True, 0, 0x0A, 2, WAIT_SEED + 0x300)
    case.drain()
    case.read_back(0, 0x08, 0x0F)
    case.drain()
    return case


def case_wait_write_stale_grant(variant="x"):
    case = wait_case("wait_write_stale_grant", "data of a timed-out grant sent after its tag went to another volume",
                     variant)

    # The stale frames carry the first grant's number and reach the engine
    # while the second grant of the tag is open.
    write_stall(case, 5, 0)
    case.add(sc.StaleResend(5))
    case.command(5, True, 0, 0x20, 2, WAIT_SEED + 0x200)
    deadline(case, 500000)
    case.command(5, True, 1, 0x20, 2, WAIT_SEED + 0x300)
    case.command(6, True, 0, 0x28, 1, WAIT_SEED + 0x400)
    case.host_in += WAIT_PAST_NS
    case.drain()
    wait_checks(case)
    case.read_back(0, 0x20, 0x28)
    case.read_back(1, 0x20, 0x21, tag=0x08)
    case.drain()
    return case


def case_wait_read_credit_first(variant="x"):
    case = wait_case("wait_read_credit_first", "read credit withheld before a read's first block", variant)
    case.drain()

    # The first read fills the host's 72 blocks of class 1, and the second
    # has none for its first block.
    case.add(sc.CreditHold(WAIT_PAST_NS))
    case.command(0, False, 0, 0x00, 2)
    await_event(case, "send", 1, 20000)
    case.command(1, False, 0, 0x08, 1)
    case.command(2, True, 0, 0x10, 2, WAIT_SEED + 0x200)
    case.host_out += WAIT_PAST_NS
    case.drain()
    wait_checks(case)
    case.read_back(0, 0, 0x17)
    case.drain()
    return case


def case_wait_read_credit_mid_frame(variant="x"):
    case = wait_case("wait_read_credit_mid_frame", "read credit withheld inside a frame and given back", variant)
    case.drain()

    # The host takes 18 blocks of the first frame, so the engine stops in the
    # third frame at its 19th block. Reads of volume 1 then want the slots
    # that the stalled read keeps.
    case.add(sc.CreditStall(0, 18, WAIT_PAST_NS))
    case.command(0, False, 0, 0x00, 8)
    case.after(150000)
    case.command(1, False, 1, 0x00, 8)
    case.command(2, False, 1, 0x08, 8)
    case.command(3, False, 1, 0x10, 8)
    case.command(4, True, 1, 0x20, 2, WAIT_SEED + 0x200)
    case.host_out += WAIT_PAST_NS
    case.drain()
    wait_checks(case, 0xFFFF)
    case.read_back(0, 0, 0x07)
    case.read_back(1, 0, 0x21, tag=0x08)
    case.drain()
    return case


def case_wait_host_under_limit(variant="x"):
    case = wait_case("wait_host_under_limit", "host answers just under each host limit", variant)
    limit = 1000 * WAIT_LIMIT_US
    under = 10000
    case.drain()

    # Write data whose last frame ends 10 us before HOST_WRITE_LIMIT, held
    # whole and stopped inside a frame
    write_stall(case, 1, 0, 0, limit - 2 * FRAME_NS - under)
    case.command(1, True, 0, 0x00, 2, WAIT_SEED + 0x200)
    case.drain()
    write_stall(case, 2, 1, 500, limit - 2 * FRAME_NS - under)
    case.command(2, True, 0, 0x08, 2, WAIT_SEED + 0x300)
    case.drain()

    # Read credit given back 10 us before HOST_READ_LIMIT could have run out,
    # before the first block and inside a frame. The first is timed from the
    # earliest send of the second read, after the three sectors have crossed
    # the media link and the A line's delay. The second is timed from the
    # stop, after which the engine fills the host's 72 blocks.
    case.add(sc.CreditHold(limit + 3 * FRAME_NS + 20000 - under))
    case.command(3, False, 0, 0x10, 2)
    await_event(case, "send", 1, 20000)
    case.command(4, False, 0, 0x18, 1)
    case.drain()
    case.add(sc.CreditStall(5, 18, limit + 2 * FRAME_NS - under))
    case.command(5, False, 1, 0x00, 8)
    case.drain()
    wait_checks(case)
    case.read_back(0, 0, 0x0F)
    case.drain()
    return case


def case_g_wait_write_nonce():
    case = wait_case("wait_write_nonce", "timed-out writes use no counter value for sectors without data", "g")
    case.drain()

    # Each write is alone in its segment, so its counter values are exact.
    write_stall(case, 0, 1)
    case.command(0, True, 0, 0x30, 4, WAIT_SEED + 0x200)
    deadline(case, 500000)
    case.drain()
    case.command(1, True, 0, 0x31, 1, WAIT_SEED + 0x300)
    case.drain()
    write_stall(case, 2, 1, 500, WAIT_PAST_NS)
    case.command(2, True, 0, 0x34, 3, WAIT_SEED + 0x400)
    case.host_in += WAIT_PAST_NS
    case.drain()
    case.command(3, True, 0, 0x35, 1, WAIT_SEED + 0x500)
    case.drain()
    case.write(REG_GCM_SLOT, GCM_KEY_A.slot)
    case.read(REG_GCM_COUNTER_LOW)
    wait_checks(case)
    case.read_back(0, 0x30, 0x37)
    case.drain()
    return case


WAIT_CASES = [case_wait_write_data_sweep, case_wait_write_data_media_loss, case_wait_write_first_sector,
              case_wait_write_mid_frame, case_wait_write_stale_grant, case_wait_read_credit_first,
              case_wait_read_credit_mid_frame, case_wait_host_under_limit]


def read_counter_pair(case, counter):
    case.read(REG_COUNTERS + 4 * counter, 0)
    case.read(REG_COUNTER_HIGH, 0)


def case_counter_reads_traffic():
    case = Case("counter_reads_traffic", "counter pairs read in mid-traffic and in the first access after a core reset")
    case.standard_setup()
    case.written(0, range(0, 0x20), KEY_A, 0x7000)
    for tag in range(6):
        case.command(tag, tag % 2 == 1, 0, 8 * (tag // 2) + (tag % 2) * 4, 4 + (tag % 2) * 4,
                     0x7100 + 0x10 * tag if tag % 2 else 0)
    for _ in range(4):
        case.after(3 * SECTOR_NS)
        read_counter_pair(case, 0)
        read_counter_pair(case, 1)

    # another low word between a low word and its high word
    case.read(REG_COUNTERS, 0)
    case.read(REG_COUNTERS + 4, 0)
    case.read(REG_COUNTER_HIGH, 0)
    case.drain()
    for counter in range(COUNTER_COUNT):
        read_counter_pair(case, counter)

    # core reset in mid-traffic, then a counter in the first access after it
    case.command(6, False, 0, 0x10, 8)
    case.command(7, True, 0, 0x18, 4, 0x7200)
    case.after(2 * SECTOR_NS)
    case.reset("core", 2000)
    read_counter_pair(case, 0)
    read_counter_pair(case, 1)
    case.write(REG_STATUS, FULL)
    case.standard_setup()
    case.command(8, False, 0, 0, 8)
    case.drain()
    case.read_back(0, 0, 0x1F)
    case.drain()
    return case


def protocol_error_checks(case, counter):
    # A D line does not wait for a frame that belongs to no command, so the
    # counter is read 60 us after the drain by the case's clock. That clock
    # trails the simulation by about 25 us here, which leaves the engine at
    # least 30 us to count the frame.
    case.after(60000)
    case.read(REG_COUNTERS + 4 * counter)


def case_host_write_data_twice():
    case = Case("host_write_data_twice",
                "WRITE_DATA index sent again, complemented, right behind the first and about 2 us later")
    case.standard_setup()

    # HA times its gap at the host, which ends a frame about 0.8 us ahead of
    # the link.
    for tag, lba, gap in ((3, 0x10, 0), (4, 0x18, 3000)):
        case.add(sc.FrameAgain(tag, 0, gap))
        case.command(tag, True, 0, lba, 2, 0x7300 + 0x10 * tag)
        case.drain()
        protocol_error_checks(case, COUNT_HOST_PROTOCOL)
    case.command(0x18, False, 0, 0x10, 2)
    case.command(0x19, False, 0, 0x18, 2)
    case.drain()
    return case


def case_protocol_frames_malformed():
    case = Case("protocol_frames_malformed", "over-long WRITE_DATA, CMD_READ on class 1 and short stray MEDIA_READ, "
                "each counted once")
    case.standard_setup()

    # The engine discards the 37-block frame and keeps the grant open, so the
    # host's whole frame that follows is stored.
    case.add(sc.LongFrame(5, 0, 37))
    case.command(5, True, 0, 0x20, 1, 0x7500)
    case.drain()
    protocol_error_checks(case, COUNT_HOST_PROTOCOL)

    case.add(sc.ClassMessage(6))
    case.drain()
    protocol_error_checks(case, COUNT_HOST_PROTOCOL)

    # Request id 40 has nothing outstanding, and the frame is 35 blocks long.
    case.add(sc.StrayFrame(0x40, 35))
    case.drain()
    protocol_error_checks(case, COUNT_MEDIA_PROTOCOL)

    case.command(6, False, 0, 0x20, 1)
    case.drain()
    return case


# ----------------------------------------------------------------------------
# Two sweep contexts
# ----------------------------------------------------------------------------
# Context c sweeps volume c from LBA CONTEXT_BASE[c], so the LBA of each F and
# G line names a sector of one context only, as the bridge model takes them.
CONTEXT_BASE = (0x00, 0x40)
DUAL_SEED    = 0x00300000
RECORD_FULL  = (1 << 36) - 1


def dual_name(name, variant):
    return name if variant == "x" else "g_" + name


def variant_keys(variant):
    return (KEY_A, KEY_B) if variant == "x" else (GCM_KEY_A, GCM_KEY_B)


def dual_case(name, title, variant="x", sectors=0x20, size=0x100, volumes=2, release=False):
    """Volumes 0 and 1 under the same old and new keys, each with sectors written under the old key
    from its context's base LBA, volume c's watermark at that base."""
    case = GCase(dual_name(name, "g"), title, release) if variant == "g" else Case(name, title, release)
    old, new = variant_keys(variant)
    for key in (old, new):
        case.load_key(key)
    for volume in range(volumes):
        case.volume(volume, old, new, size, CONTEXT_BASE[volume] if volume < 2 else 0)
    if variant == "g":
        for key in (old, new):
            case.reserve(key, GCM_COUNTER_BASE, GCM_COUNTER_BASE + GCM_RESERVATION)
    case.settle()
    dual_media(case, sectors)
    return case


def dual_media(case, sectors):
    old, _ = variant_keys(case.variant)
    for volume in range(2):
        base = CONTEXT_BASE[volume]
        case.written(volume, range(base, base + sectors), old, DUAL_SEED + 0x1000 * volume)


def dual_keys(case, size=0x100):
    # Volume registers without VOLUME_WATERMARK, which the records restore
    old, new = variant_keys(case.variant)
    for key in (old, new):
        case.load_key(key)
    if case.variant == "g" and case.checkpoints:
        case.reload_counters((old, new))
    elif case.variant == "g":
        for key in (old, new):
            case.reserve(key, GCM_COUNTER_BASE, GCM_COUNTER_BASE + GCM_RESERVATION)
    for volume in range(2):
        case.write(REG_VOLUME_SELECT, volume)
        case.write(REG_VOLUME_OLD_KEY, VALID | old.slot)
        case.write(REG_VOLUME_NEW_KEY, VALID | new.slot)
        case.write(REG_VOLUME_SIZE, size)
    case.settle()


def context_register(base, context):
    return sweep_address(base, context)


def context_checks(case, context, volume, mask=0xF):
    case.read(context_register(REG_SWEEP_STATUS, context), mask)
    case.select_volume(volume)
    case.read(REG_VOLUME_WATERMARK)


def context_failed_checks(case, context, volume):
    case.read(context_register(REG_SWEEP_STATUS, context), 0xF)
    case.read(context_register(REG_SWEEP_FAILED_LBA, context))
    case.select_volume(volume)
    case.read(REG_VOLUME_WATERMARK)


def control(case, context, bits):
    case.write(context_register(REG_SWEEP_CONTROL, context), bits)


def start_both(case, end0, end1):
    case.sweep(0, end0, context=0)
    case.sweep(1, end1, context=1)


def read_back_both(case, end0, end1):
    case.read_back(0, CONTEXT_BASE[0], end0 - 1, tag=0x00)
    case.read_back(1, CONTEXT_BASE[1], end1 - 1, tag=0x10)


def record_word(case, context, word, value, mask=RECORD_FULL):
    case.records.append((RECORD_BASE + RECORD_STRIDE * context + word, value, mask))


def expect_record(case, context, volume, state, watermark, end, failed=0):
    # A failed LBA of None leaves word 3 unchecked.
    record_word(case, context, 0, (RECORD_VALID << 28) | (state << 8) | volume)
    record_word(case, context, 1, watermark)
    record_word(case, context, 2, end)
    record_word(case, context, 3, failed or 0, RECORD_FULL if failed is not None else 0)


def case_dual_sweep_collide(variant="x"):
    case = dual_case("dual_sweep_collide", "two volumes swept at once with colliding host reads and writes",
                     variant)
    seed = DUAL_SEED + 0x10000

    # two same-LBA writes with context 1's first lock between their lookups
    case.latency(0x41, 20000)
    case.sweep(0, 0x20, context=0)
    case.write(context_register(REG_SWEEP_VOLUME, 1), 1)
    case.write(context_register(REG_SWEEP_END, 1), 0x60)
    case.command(0, True, 1, 0x41, 1, seed)
    case.command(1, True, 1, 0x41, 1, seed + 0x10)
    control(case, 1, SWEEP_START)

    # reads and writes across the stripe edges of both volumes
    layout = [(0, False, 2, 4), (1, True, 0x47, 2), (0, True, 9, 2), (1, False, 0x4C, 8),
              (0, False, 12, 8), (1, True, 0x56, 3), (0, True, 20, 3), (1, False, 0x49, 2),
              (0, False, 9, 2), (1, True, 0x5E, 4), (0, True, 0x1F, 2), (1, False, 0x5C, 5)]
    for tag, (volume, write, lba, count) in enumerate(layout, 2):
        case.command(tag, write, volume, lba, count, seed + 0x100 * tag if write else 0)
    case.drain()
    context_checks(case, 0, 0)
    context_checks(case, 1, 1)
    read_back_both(case, 0x22, 0x62)
    case.drain()
    return case


def case_dual_sweep_halt_resume(variant="x"):
    case = dual_case("dual_sweep_halt_resume", "halt and resume of one context while the other runs",
                     variant, sectors=0x40)
    seed = DUAL_SEED + 0x20000

    # Context 0 halts with stripes in flight while context 1 sweeps on.
    start_both(case, 0x18, 0x70)
    case.after(6 * SECTOR_NS)
    control(case, 0, SWEEP_HALT)
    case.command(0, True, 0, 0x0A, 2, seed)
    case.command(1, True, 0, 0x0F, 2, seed + 0x10)
    case.command(2, True, 1, 0x52, 2, seed + 0x20)
    case.command(3, False, 1, 0x5C, 4)
    case.drain()
    case.read(context_register(REG_SWEEP_STATUS, 1), 0xF)
    case.read(context_register(REG_SWEEP_STATUS, 0), SWEEP_RUNNING)
    case.read_back(0, 8, 0x11)
    case.drain()

    # Context 1 starts again beside the resume of context 0.
    case.sweep(1, 0x80, context=1)
    control(case, 0, SWEEP_RESUME)
    case.command(4, True, 0, 0x13, 2, seed + 0x30)
    case.command(5, True, 1, 0x75, 2, seed + 0x40)
    case.command(6, False, 0, 0x08, 8)
    case.drain()
    context_checks(case, 0, 0)
    context_checks(case, 1, 1)
    read_back_both(case, 0x18, 0x80)
    case.drain()
    return case


def spoil_sector(case, volume, lba):
    """A sector that fails its sweep read: metadata naming the next LBA in X, a tag failure in G."""
    if case.variant == "g":
        case.corrupt(volume, lba, data_byte=4000)
        return
    old, _ = variant_keys("x")
    plain = formats.pattern(DUAL_SEED + 0x1000 * volume + lba)
    meta, _ = crypto.x_sector(old.bytes, old.slot, old.generation, volume, lba + 1, plain)
    case.media[(volume, lba)] = (meta, case.media[(volume, lba)][1])


def case_dual_sweep_fail(variant="x"):
    title = ("sweep failure of one context at a KEY_ERROR sector while the other finishes" if variant == "x"
             else "G sweep failure of one context at a tag failure while the other finishes")
    case = dual_case("dual_sweep_fail", title, variant)
    spoil_sector(case, 0, 0x0B)
    seed = DUAL_SEED + 0x30000
    case.write(REG_STATUS, ST_SWEEP_HALTED)
    start_both(case, 0x20, 0x60)
    case.command(0, True, 1, 0x4A, 2, seed)
    case.command(1, False, 1, 0x50, 8)
    case.command(2, False, 0, 0x02, 2)
    case.command(3, True, 1, 0x5F, 1, seed + 0x10)
    case.drain()
    context_failed_checks(case, 0, 0)
    context_checks(case, 1, 1)
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    read_back_both(case, 0x20, 0x60)
    case.drain()

    # The host rewrites the failed sector and resumes.
    case.command(0, True, 0, 0x0B, 1, seed + 0x20)
    case.drain()
    control(case, 0, SWEEP_RESUME)
    case.drain()
    context_checks(case, 0, 0)
    case.read_back(0, 0, 0x1F, tag=0x08)
    case.drain()
    return case


def case_dual_sweep_read_timeout_twice(variant="x"):
    case = dual_case("dual_sweep_read_timeout_twice",
                     "frame of one context's sweep read never sent twice, the other context finishes", variant)
    seed = DUAL_SEED + 0x40000
    for _ in range(2):
        drop_frame(case, 0x45)
    start_both(case, 0x20, 0x60)
    case.media_busy += 2 * READ_LIMIT_NS
    case.command(0, True, 0, 0x0C, 2, seed)
    case.command(1, False, 1, 0x50, 4)
    case.drain()
    context_failed_checks(case, 1, 1)
    context_checks(case, 0, 0)
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    case.drain()
    control(case, 1, SWEEP_RESUME)
    case.drain()
    context_checks(case, 1, 1)
    read_back_both(case, 0x20, 0x60)
    case.drain()
    return case


def case_dual_sweep_refused_start(variant="x"):
    case = dual_case("dual_sweep_refused_start", "starts refused against the other context on the same volume",
                     variant, volumes=3)
    old, _ = variant_keys(variant)
    case.written(2, range(0, 0x10), old, DUAL_SEED + 0x2000)

    # against a running context, then on another volume
    case.sweep(0, 0x20, context=0)
    case.sweep(0, 0x20, context=1)
    case.read(context_register(REG_SWEEP_STATUS, 1))
    case.read(context_register(REG_SWEEP_VOLUME, 1))
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    case.write(REG_STATUS, ST_SWEEP_HALTED)
    case.sweep(1, 0x60, context=1)
    case.command(0, True, 0, 0x05, 2, DUAL_SEED + 0x50000)
    case.drain()
    context_checks(case, 0, 0)
    case.read(context_register(REG_SWEEP_STATUS, 1))

    # A done context keeps its volume, also after its own refused start.
    case.sweep(0, 0x20, context=1)
    case.read(context_register(REG_SWEEP_STATUS, 1))
    case.read(context_register(REG_SWEEP_FAILED_LBA, 1))
    control(case, 1, SWEEP_RESUME)
    case.read(context_register(REG_SWEEP_STATUS, 1))
    case.sweep(1, 0x60, context=0)
    case.read(context_register(REG_SWEEP_STATUS, 0))
    case.read(context_register(REG_SWEEP_FAILED_LBA, 0))
    case.drain()

    # two starts on one volume, one after the other
    case.write(REG_STATUS, ST_SWEEP_HALTED)
    case.sweep(2, 0x10, context=0)
    case.sweep(2, 0x10, context=1)
    case.read(context_register(REG_SWEEP_STATUS, 1))
    case.drain()
    context_checks(case, 0, 2)
    case.read(context_register(REG_SWEEP_STATUS, 1))
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    read_back_both(case, 0x20, 0x60)
    case.read_back(2, 0, 0x0F, tag=0x08)
    case.drain()
    return case


def case_dual_sweep_restore_refused(variant="x"):
    name = "dual_sweep_restore_refused"
    title = "records of both contexts on one volume: restore and resumes refused, then recovered"
    case = GCase(dual_name(name, "g"), title) if variant == "g" else Case(name, title)
    old, new = variant_keys(variant)
    dual_media(case, 0x20)
    for lba in range(0, 8):
        plain = formats.pattern(DUAL_SEED + lba)
        if variant == "g":
            # Counters below GCM_COUNTER_BASE stand for writes made before the scenario.
            case.sealed(0, lba, new, GCM_COUNTER_BASE - 0x100 + lba, plain)
        else:
            case.media[(0, lba)] = crypto.x_sector(new.bytes, new.slot, new.generation, 0, lba, plain)

    # Record words that a loss of record writes left, both naming volume 0
    for context, watermark in ((0, 0x08), (1, 0x10)):
        base = RECORD_BASE + RECORD_STRIDE * context
        case.sram.update({base: (RECORD_VALID << 28) | (SWEEP_HALTED << 8), base + 1: watermark,
                          base + 2: 0x20, base + 3: 0})
    for context in range(2):
        for register in (REG_SWEEP_STATUS, REG_SWEEP_FAILED_LBA, REG_SWEEP_VOLUME, REG_SWEEP_END):
            case.read(context_register(register, context))
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    case.write(REG_STATUS, ST_SWEEP_HALTED)
    case.select_volume(0)
    case.read(REG_VOLUME_WATERMARK)
    dual_keys(case)

    # Both resumes are refused while both contexts hold volume 0.
    for context in range(2):
        control(case, context, SWEEP_RESUME)
        case.read(context_register(REG_SWEEP_STATUS, context))
        case.read(context_register(REG_SWEEP_FAILED_LBA, context))
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    case.drain()

    # A core reset restores both records again, context 1's refused. The
    # reads follow the key loads, so that the records have been read back.
    case.reset("core", 2000)
    case.drain()
    case.read(REG_LINK_STATE, 0)
    dual_keys(case)
    for context in range(2):
        case.read(context_register(REG_SWEEP_STATUS, context))
        case.read(context_register(REG_SWEEP_FAILED_LBA, context))
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    case.write(REG_STATUS, FULL)
    case.select_volume(0)
    case.read(REG_VOLUME_WATERMARK)

    # Context 1 moves to volume 1 at once to done, then context 0 resumes.
    case.sweep(1, 0, context=1)
    case.drain()
    case.read(context_register(REG_SWEEP_STATUS, 1))
    control(case, 0, SWEEP_RESUME)
    case.command(0, True, 0, 0x0C, 2, DUAL_SEED + 0x60000)
    case.drain()
    context_checks(case, 0, 0)
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    case.read_back(0, 0, 0x1F)
    case.drain()
    # Whether a start clears SWEEP_FAILED_LBA, which the refused record set,
    # is not specified, so context 1's word 3 is left out.
    expect_record(case, 0, 0, SWEEP_DONE, 0x20, 0x20)
    expect_record(case, 1, 1, SWEEP_DONE, 0, 0, failed=None)
    return case


def case_dual_sweep_first_stripe(variant="x"):
    case = dual_case("dual_sweep_first_stripe",
                     "first stripe of each context with no host traffic and beside lent slots", variant,
                     sectors=0x20)
    old, _ = variant_keys(variant)
    case.written(0, range(0x20, 0x48), old, DUAL_SEED + 0x3000)

    # each context alone with no host traffic
    case.sweep(1, 0x50, context=1)
    case.drain()
    context_checks(case, 1, 1)
    case.sweep(0, 0x08, context=0)
    case.drain()
    context_checks(case, 0, 0)

    # Three 8-sector reads take the host slots and all lent sweep slots, and
    # both contexts start while they wait for their data.
    for tag in range(3):
        case.command(tag, False, 0, 0x30 + 8 * tag, 8)
    case.after(10000)
    case.sweep(1, 0x60, context=1)
    case.sweep(0, 0x20, context=0)
    case.command(3, False, 0, 0x30, 8)
    case.drain()
    context_checks(case, 0, 0)
    context_checks(case, 1, 1)
    read_back_both(case, 0x20, 0x60)
    case.drain()
    return case


DUAL_DISRUPTIONS = (("L", "media", 3000), ("X", "media_rx", 2000), ("X", "media_tx", 2000), ("X", "sram", 2000),
                    ("X", "qspi", 2000), ("L", "host", 3000), ("X", "host_rx", 2000), ("X", "host_tx", 2000))


def case_dual_sweep_disruptions(variant="x"):
    case = dual_case("dual_sweep_disruptions",
                     "media link loss and a reset of each link, SRAM and QSPI domain with both contexts running",
                     variant, sectors=8 * len(DUAL_DISRUPTIONS))
    seed = DUAL_SEED + 0x70000

    # One stripe of each context per segment, disrupted in its middle. The
    # first access after each disruption is a write to each locked stripe,
    # and each segment has tags of its own.
    for number, (kind, name, duration) in enumerate(DUAL_DISRUPTIONS):
        low = [base + 8 * number for base in CONTEXT_BASE]
        tag = 4 * number
        start_both(case, low[0] + 8, low[1] + 8)
        case.command(tag, True, 0, low[0] + 5, 1, seed + 0x100 * tag)
        case.command(tag + 1, False, 1, low[1] + 2, 2)
        case.after(3 * SECTOR_NS)
        if kind == "L":
            case.link_loss(name, duration)
        else:
            case.reset(name, duration)
        case.command(tag + 2, True, 0, low[0] + 6, 1, seed + 0x100 * (tag + 2))
        case.command(tag + 3, True, 1, low[1] + 6, 1, seed + 0x100 * (tag + 3))
        case.drain()
        context_checks(case, 0, 0)
        context_checks(case, 1, 1)
    case.read(REG_STATUS, ST_HOST_LINK_LOST | ST_MEDIA_LINK_LOST | ST_SRAM_RESTARTED)
    end = 8 * len(DUAL_DISRUPTIONS)
    read_back_both(case, end, CONTEXT_BASE[1] + end)
    case.drain()
    return case


def case_dual_sweep_core_reset(variant="x"):
    case = dual_case("dual_sweep_core_reset", "core reset in mid-sweep of both contexts, both records restored",
                     variant, sectors=0x20)
    old, new = variant_keys(variant)

    # Context 0 starts alone and halts, so that context 1's start record is
    # counted alone. Both then run when the core resets.
    case.sweep(0, 0x20, context=0)
    await_record(case)
    case.after(3 * SECTOR_NS)
    control(case, 0, SWEEP_HALT)
    case.drain()
    case.read(context_register(REG_SWEEP_STATUS, 0), SWEEP_RUNNING)
    case.sweep(1, 0x60, context=1)
    await_record(case)
    control(case, 0, SWEEP_RESUME)
    case.command(0, True, 0, 0x1C, 2, DUAL_SEED + 0x80000)
    case.command(1, False, 1, 0x58, 4)
    case.after(5 * SECTOR_NS)
    case.reset("core", 2000)
    case.drain()

    # host recovery of both halted contexts
    case.read(REG_LINK_STATE, 0)
    dual_keys(case)
    case.write(REG_STATUS, FULL)
    for context in range(2):
        case.read(context_register(REG_SWEEP_STATUS, context), SWEEP_RUNNING)
    for context, end in enumerate((0x20, 0x60)):
        case.sweep(context, end, SWEEP_RESUME, context)
    case.command(2, True, 1, 0x5D, 2, DUAL_SEED + 0x80100)
    case.drain()
    context_checks(case, 0, 0)
    context_checks(case, 1, 1)
    read_back_both(case, 0x20, 0x60)
    case.drain()
    expect_record(case, 0, 0, SWEEP_DONE, 0x20, 0x20)
    expect_record(case, 1, 1, SWEEP_DONE, 0x60, 0x60)
    return case


# ----------------------------------------------------------------------------
# Two contexts: review and model cases
# ----------------------------------------------------------------------------
def context_wait(case, context):
    case.add(sc.ContextWait(context))
    case.clock += QSPI_READ_NS


def insert_order(case, context):
    case.add(sc.InsertOrder(context))


def slot_return(case, context, releases):
    case.add(sc.InsertReturn(context, releases))


def case_dual_sweep_start_record_reset(variant="x"):
    case = dual_case("dual_sweep_start_record_reset", "core reset between the record writes of a start of context 1",
                     variant, sectors=0x20)

    # Both contexts finish a first range, so that each leaves a valid record of done.
    start_both(case, 0x08, 0x48)
    case.drain()
    context_checks(case, 0, 0)
    context_checks(case, 1, 1)

    # The next start of context 1 is cut by a core reset at its second record
    # write, after word 0 was cleared, so context 1 comes back idle and context
    # 0 done. Bits 2:0 tell a reset that came too early (done) or too late
    # (halted) from one in the window.
    case.write(context_register(REG_SWEEP_END, 1), 0x60)
    control(case, 1, SWEEP_START)
    await_event(case, "record", 2, 0)
    case.reset("core", 500)
    case.drain()
    case.read(REG_LINK_STATE, 0)
    dual_keys(case)
    case.write(REG_STATUS, FULL)
    for context in range(2):
        case.read(context_register(REG_SWEEP_STATUS, context), 0x7)
    case.select_volume(0)
    case.read(REG_VOLUME_WATERMARK)

    # The host starts context 1 again from the start of its range.
    case.select_volume(1)
    case.write(REG_VOLUME_WATERMARK, CONTEXT_BASE[1])
    case.watermarks[1] = CONTEXT_BASE[1]
    case.sweep(1, 0x60, context=1)
    case.command(0, True, 1, 0x52, 2, DUAL_SEED + 0x90000)
    case.drain()
    context_checks(case, 0, 0)
    context_checks(case, 1, 1)
    read_back_both(case, 0x08, 0x60)
    case.drain()
    expect_record(case, 0, 0, SWEEP_DONE, 0x08, 0x08)
    expect_record(case, 1, 1, SWEEP_DONE, 0x60, 0x60)
    return case


def lent_reads(case, volume, lba, tag):
    # Three 8-sector reads take the 18 host slots and all 6 sweep slots.
    for number in range(3):
        case.command(tag + number, False, volume, lba + 8 * number, 8)
    case.after(10000)


def case_dual_sweep_start_lent_slots(variant="x"):
    case = dual_case("dual_sweep_start_lent_slots",
                     "start of context 1 while host reads hold lent sweep slots, alone and with context 0 halted",
                     variant, sectors=0x48)

    # context 1 alone. The read after the start puts its time in the log.
    lent_reads(case, 1, 0x58, 0)
    case.sweep(1, 0x58, context=1)
    case.read(context_register(REG_SWEEP_STATUS, 1), 0)
    case.command(3, False, 1, 0x58, 8)
    case.drain()
    context_checks(case, 1, 1)

    # context 0 halted with its range part swept
    case.sweep(0, 0x20, context=0)
    await_event(case, "insert", 1, 5000)
    control(case, 0, SWEEP_HALT)
    case.drain()
    case.read(context_register(REG_SWEEP_STATUS, 0), SWEEP_RUNNING)

    # context 1 again, beside the halted context 0
    lent_reads(case, 1, 0x70, 4)
    case.sweep(1, 0x70, context=1)
    case.read(context_register(REG_SWEEP_STATUS, 1), 0)
    case.command(7, False, 1, 0x70, 8)
    case.drain()
    context_checks(case, 1, 1)
    case.read(context_register(REG_SWEEP_STATUS, 0), SWEEP_RUNNING)
    control(case, 0, SWEEP_RESUME)
    case.drain()
    context_checks(case, 0, 0)
    read_back_both(case, 0x20, 0x70)
    case.drain()
    return case


def case_dual_sweep_refused_resume(variant="x"):
    case = dual_case("dual_sweep_refused_resume",
                     "resumes of context 1 after starts refused for its end and for its keys", variant,
                     sectors=0x20, size=0x60)
    _, new = variant_keys(variant)
    end = CONTEXT_BASE[1] + 0x20
    spoil_sector(case, 1, 0x4B)

    # SWEEP_END above VOLUME_SIZE while context 0 sweeps. Context 1 was idle,
    # so the resume is ignored.
    case.sweep(0, 0x20, context=0)
    case.sweep(1, 0x68, context=1)
    case.read(context_register(REG_SWEEP_STATUS, 1))
    case.read(context_register(REG_SWEEP_FAILED_LBA, 1))
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    case.write(REG_STATUS, ST_SWEEP_HALTED)
    control(case, 1, SWEEP_RESUME)
    case.drain()
    case.read(context_register(REG_SWEEP_STATUS, 1), 0x7)
    context_checks(case, 0, 0)
    case.select_volume(1)
    case.read(REG_VOLUME_WATERMARK)

    # no valid new key, then the key put right before the resume
    case.write(REG_VOLUME_NEW_KEY, 0)
    case.sweep(1, end, context=1)
    case.read(context_register(REG_SWEEP_STATUS, 1))
    case.read(context_register(REG_SWEEP_FAILED_LBA, 1))
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    case.write(REG_STATUS, ST_SWEEP_HALTED)
    case.write(REG_VOLUME_NEW_KEY, VALID | new.slot)
    control(case, 1, SWEEP_RESUME)
    case.drain()
    case.read(context_register(REG_SWEEP_STATUS, 1), 0x7)
    case.read(REG_VOLUME_WATERMARK)

    # Failed at 4B before the refused start, so halted for certain. The host
    # rewrites the sector, and the resume continues the failed sweep on its
    # own end and clears bits 5:3.
    case.sweep(1, end, context=1)
    case.drain()
    context_failed_checks(case, 1, 1)
    case.command(0, True, 1, 0x4B, 1, DUAL_SEED + 0x120000)
    case.drain()
    case.write(REG_STATUS, ST_SWEEP_HALTED)
    case.sweep(1, 0x68, context=1)
    case.read(context_register(REG_SWEEP_STATUS, 1))
    case.read(context_register(REG_SWEEP_FAILED_LBA, 1))
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    control(case, 1, SWEEP_RESUME)
    case.drain()
    context_checks(case, 1, 1)
    read_back_both(case, 0x20, end)
    case.drain()
    return case


def case_dual_sweep_resume_order(variant="x"):
    case = dual_case("dual_sweep_resume_order",
                     "context 1 halted and resumed while context 0 sweeps, its insert ahead of context 0's",
                     variant, sectors=0x40)
    seed = DUAL_SEED + 0xA0000

    # Context 1 starts first and takes both stripe slots, and context 0 takes
    # one at context 1's first release. The halt comes after that, so context
    # 1 frees a slot that it took, and context 0 takes it. After the resume the
    # next free slot goes to context 1, which holds none, and the I line fails
    # the run if an insert of context 0 comes first.
    case.sweep(1, 0x60, context=1)
    await_event(case, "insert", 2, 0)
    case.sweep(0, 0x40, context=0)
    await_event(case, "insert", 1, 5000)
    control(case, 1, SWEEP_HALT)
    context_wait(case, 1)
    case.command(0, True, 1, 0x4A, 2, seed)
    insert_order(case, 1)
    control(case, 1, SWEEP_RESUME)
    case.command(1, True, 0, 0x2C, 2, seed + 0x10)
    case.drain()
    context_checks(case, 0, 0)
    context_checks(case, 1, 1)
    read_back_both(case, 0x40, 0x60)
    case.drain()
    return case


SHARED_BUCKET_LBA = 0x2000


def case_dual_sweep_shared_bucket(variant="x"):
    case = dual_case("dual_sweep_shared_bucket",
                     "stripes of both contexts in bucket 400, context 1 released first", variant, sectors=0,
                     size=0x3000)
    old, new = variant_keys(variant)
    case.volume(0, old, new, 0x3000, SHARED_BUCKET_LBA)
    case.volume(1, old, new, 0x3000, 0)
    case.settle()
    case.written(0, range(SHARED_BUCKET_LBA, SHARED_BUCKET_LBA + 8), old, DUAL_SEED + 0x4000)
    case.written(1, range(0, 8), old, DUAL_SEED + 0x5000)

    # Stripe 400 of volume 0 and stripe 0 of volume 1 share bucket 400. The
    # sweep write of 2003 commits 250 us late, so context 0 holds its lock
    # after context 1 has released its own, and a host write admitted on that
    # release would land first and be overwritten.
    bridge_latency(case, SHARED_BUCKET_LBA + 3, BRIDGE_READ_NS)
    bridge_latency(case, SHARED_BUCKET_LBA + 3, 250000)
    case.sweep(0, SHARED_BUCKET_LBA + 8, context=0)
    case.sweep(1, 8, context=1)
    context_wait(case, 1)
    case.command(0, True, 0, SHARED_BUCKET_LBA + 3, 1, DUAL_SEED + 0xB0000)
    case.read(context_register(REG_SWEEP_STATUS, 0), 0)
    case.drain()
    context_checks(case, 0, 0)
    context_checks(case, 1, 1)
    case.read_back(0, SHARED_BUCKET_LBA, SHARED_BUCKET_LBA + 7, tag=0x00)
    case.read_back(1, 0, 7, tag=0x10)
    case.drain()
    return case


def case_dual_sweep_sram_reset_both(variant="x"):
    case = dual_case("dual_sweep_sram_reset_both",
                     "SRAM reset while both contexts hold a lock, host writes to both stripes right after", variant,
                     sectors=0x10)
    seed = DUAL_SEED + 0xC0000

    # The sweep writes of 5 and 45 commit 40 us late, so both stripes stay
    # locked across the reset. A host write that passed its lookup would
    # commit first and be overwritten.
    for base in CONTEXT_BASE:
        bridge_latency(case, base + 5, BRIDGE_READ_NS)
        bridge_latency(case, base + 5, 40000)
    start_both(case, 0x08, 0x48)
    case.after(10000)
    case.reset("sram", 2000)
    case.command(0, True, 0, 0x05, 1, seed)
    case.command(1, True, 1, 0x45, 1, seed + 0x10)
    case.drain()
    context_checks(case, 0, 0)
    context_checks(case, 1, 1)
    case.read(REG_STATUS, ST_SRAM_RESTARTED)
    read_back_both(case, 0x10, 0x50)
    case.drain()
    return case


def taken_volume_case(name, title, variant, resume):
    case = dual_case(name, title, variant, sectors=0x20)
    seed = DUAL_SEED + (0xD0000 if resume else 0xE0000)

    # The sweep write of 0C commits 30 us late, so context 0 is certainly
    # running on volume 0 when context 1 is started there.
    bridge_latency(case, 0x0C, BRIDGE_READ_NS)
    bridge_latency(case, 0x0C, 30000)
    case.sweep(0, 0x20, context=0)
    await_event(case, "insert", 1, 5000)
    case.sweep(0, 0x20, context=1)
    case.read(context_register(REG_SWEEP_STATUS, 1))
    case.read(context_register(REG_SWEEP_STATUS, 0), SWEEP_REFUSED)
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    if resume:
        # Context 1 was idle before the refused start, so the resume is ignored.
        control(case, 1, SWEEP_RESUME)
        case.read(context_register(REG_SWEEP_STATUS, 1))
    case.command(0, True, 0, 0x0D, 2, seed)
    case.drain()
    context_checks(case, 0, 0)
    case.read(context_register(REG_SWEEP_FAILED_LBA, 0))
    case.read(context_register(REG_SWEEP_STATUS, 1))
    if resume:
        control(case, 1, SWEEP_RESUME)
        case.drain()
        case.read(context_register(REG_SWEEP_STATUS, 1))
        case.read(context_register(REG_SWEEP_STATUS, 0))
    case.read_back(0, 0, 0x1F)
    case.drain()
    expect_record(case, 0, 0, SWEEP_DONE, 0x20, 0x20)
    return case


def case_dual_sweep_taken_start(variant="x"):
    return taken_volume_case("dual_sweep_taken_start", "start of context 1 on the volume of running context 0",
                             variant, False)


def case_dual_sweep_taken_resume(variant="x"):
    return taken_volume_case("dual_sweep_taken_resume",
                             "start of context 1 on the volume of running context 0, then resumes of context 1",
                             variant, True)


def case_dual_sweep_restore_running(variant="x"):
    name = "dual_sweep_restore_running"
    title = "records of both contexts showing running on one volume: context 1 restored as refused"
    case = GCase(dual_name(name, "g"), title) if variant == "g" else Case(name, title)
    old, new = variant_keys(variant)
    dual_media(case, 0x20)
    for lba in range(0, 0x0B):
        plain = formats.pattern(DUAL_SEED + lba)
        if variant == "g":
            case.sealed(0, lba, new, GCM_COUNTER_BASE - 0x100 + lba, plain)
        else:
            case.media[(0, lba)] = crypto.x_sector(new.bytes, new.slot, new.generation, 0, lba, plain)

    # Records left running on volume 0 by two sweeps whose record writes were lost
    for context, watermark in ((0, 0x0B), (1, 0x13)):
        base = RECORD_BASE + RECORD_STRIDE * context
        case.sram.update({base: (RECORD_VALID << 28) | (SWEEP_RUNNING << 8), base + 1: watermark,
                          base + 2: 0x20, base + 3: 0})
    for context in range(2):
        for register in (REG_SWEEP_STATUS, REG_SWEEP_FAILED_LBA, REG_SWEEP_VOLUME, REG_SWEEP_END):
            case.read(context_register(register, context))
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    case.write(REG_STATUS, ST_SWEEP_HALTED)
    case.select_volume(0)
    case.read(REG_VOLUME_WATERMARK)
    dual_keys(case)

    # Both resumes are refused while both contexts hold volume 0.
    for context in range(2):
        control(case, context, SWEEP_RESUME)
        case.read(context_register(REG_SWEEP_STATUS, context))
        case.read(context_register(REG_SWEEP_FAILED_LBA, context))
    case.read(REG_STATUS, ST_SWEEP_HALTED)
    case.write(REG_STATUS, FULL)
    case.drain()

    # Context 1 moves to volume 1 at once to done, then context 0 resumes from 0B.
    case.sweep(1, 0, context=1)
    case.drain()
    case.read(context_register(REG_SWEEP_STATUS, 1))
    control(case, 0, SWEEP_RESUME)
    case.command(0, True, 0, 0x14, 2, DUAL_SEED + 0xF0000)
    case.drain()
    context_checks(case, 0, 0)
    case.read_back(0, 0, 0x1F)
    case.drain()

    # The refused resume set context 0's SWEEP_FAILED_LBA to its watermark,
    # and the accepted resume writes it to word 3 as it found it.
    expect_record(case, 0, 0, SWEEP_DONE, 0x20, 0x20, failed=0x0B)
    expect_record(case, 1, 1, SWEEP_DONE, 0, 0, failed=None)
    return case


def case_dual_sweep_ecc_reread(variant="x"):
    case = dual_case("dual_sweep_ecc_reread",
                     "double-bit staging error on context 0's first sweep sector, read again, beside context 1",
                     variant, sectors=0x10)

    # DEBUG_INJECT names no sector. The error goes to the first staging word
    # written, which is that of context 0's first sector as long as context 1
    # starts after that sector's frame. check.py finds the aborted write of
    # volume 0, LBA 0 and its later store in the log.
    case.write(REG_STATUS, ST_ECC_UNCORRECTABLE | ST_SWEEP_HALTED)
    case.write(REG_DEBUG_INJECT, INJECT_DOUBLE)
    case.sweep(0, 0x10, context=0)
    await_event(case, "insert", 1, 6000)
    case.sweep(1, 0x50, context=1)
    case.drain()
    context_checks(case, 0, 0)
    context_checks(case, 1, 1)
    case.read(REG_STATUS, ST_ECC_UNCORRECTABLE | ST_SWEEP_HALTED)
    read_back_both(case, 0x10, 0x50)
    case.drain()
    return case


def case_dual_sweep_slot_return(variant="x"):
    case = dual_case("dual_sweep_slot_return",
                     "freed stripe slot back to the context that released it, in both directions", variant,
                     sectors=0)
    old, new = variant_keys(variant)
    case.volume(0, old, new, 0x100, 0x40)
    case.volume(1, old, new, 0x100, 0x08)
    case.settle()
    case.written(0, range(0x40, 0x70), old, DUAL_SEED + 0xB0000)
    case.written(1, range(0x08, 0x38), old, DUAL_SEED + 0xB1000)

    # Context 0 takes both slots, with stripes 40 and 48, and context 1
    # starts behind it and takes 40's slot, because it holds none. From then
    # on each context in turn releases the one slot that it holds while it
    # has stripes left, and each such slot must go back to it.
    case.sweep(0, 0x70, context=0)
    await_event(case, "insert", 2, 0)
    slot_return(case, 0, 2)
    slot_return(case, 1, 2)
    case.sweep(1, 0x38, context=1)
    insert_order(case, 1)
    case.drain()
    context_checks(case, 0, 0)
    context_checks(case, 1, 1)
    case.read_back(0, 0x40, 0x6F, tag=0x00)
    case.read_back(1, 0x08, 0x37, tag=0x10)
    case.drain()
    return case


# ----------------------------------------------------------------------------
# Two contexts over whole volumes
# ----------------------------------------------------------------------------
# Sweep pace of each context while both run, used only to aim the host
# commands; each context gets about half of the one-context pace.
DUAL_FULL_SECTOR_NS  = 2 * FULL_SECTOR_NS
DUAL_SHORT_SECTOR_NS = 2 * SHORT_SECTOR_NS
G_DUAL_RESERVATION   = 0x4000


class DualTraffic(SweepTraffic):
    """Host reads and writes of 1 to 8 sectors aimed at the estimated watermarks of both contexts,
    in turn. Volume c holds its range from LBA bases[c]."""

    def __init__(self, case, size, seed, sector_ns, bases):
        super().__init__(case, size, seed, sector_ns)
        self.bases = bases
        self.positions = [0.0, 0.0]
        self.turn = 0

    def command(self):
        volume = self.turn
        self.turn ^= 1
        self.position = self.positions[volume]
        count = self.random.randint(1, formats.MAX_COUNT)
        lba = self.bases[volume] + self.target(count)
        if self.random.random() < 0.5:
            seed = COLLIDE_SEED + formats.MAX_COUNT * self.writes
            self.writes += 1
            self.case.command(self.tag(), True, volume, lba, count, seed)
        else:
            self.case.command(self.tag(), False, volume, lba, count)
        self.position = min(self.positions)

    def tick(self):
        self.command()
        self.case.after(self.tick_ns)
        if self.stalled >= self.tick_ns:
            self.stalled -= self.tick_ns
        else:
            step = (self.tick_ns - self.stalled) / self.sector_ns
            self.positions = [position + step for position in self.positions]
            self.stalled = 0
        self.position = min(self.positions)

    def step_back(self, stripes):
        self.positions = [max(0.0, position - stripes * formats.STRIPE_SECTORS) for position in self.positions]
        self.position = min(self.positions)

    def halt_and_resume(self):
        case = self.case
        for context in range(2):
            control(case, context, SWEEP_HALT)
        case.drain()
        case.after(HALT_DRAIN_NS)
        for context in range(2):
            case.read(context_register(REG_SWEEP_STATUS, context), SWEEP_RUNNING)
        self.segment(tags_once=True, tick_ns=2 * COLLIDE_TICK_NS)
        for context in range(2):
            control(case, context, SWEEP_RESUME)
        self.step_back(1)

    def core_reset(self, end, tick_ns=COLLIDE_TICK_NS):
        case = self.case
        self.disrupt("X", "core", 2000)
        restart = case.clock + LINK_RESTART_NS
        case.drain()
        case.at(restart)

        # Host recovery with both contexts halted. Each volume keeps the
        # watermark restored from its context's record.
        case.read(REG_LINK_STATE, 0)
        dual_keys(case, 2 * self.size)
        case.write(REG_STATUS, FULL)
        for context in range(2):
            case.read(context_register(REG_SWEEP_STATUS, context), 0)
        for context in range(2):
            case.sweep(context, self.bases[context] + end, SWEEP_RESUME, context)
        self.segment(tags_once=False, tick_ns=tick_ns)
        self.step_back(2)

    def finish(self, read_back):
        case = self.case
        case.drain()
        for context in range(2):
            context_checks(case, context, context)
        case.read(REG_STATUS, ST_HOST_LINK_LOST | ST_MEDIA_LINK_LOST | ST_SRAM_RESTARTED)
        self.segment(tags_once=False)
        for volume in range(2):
            for lba in read_back:
                case.command(self.tag(), False, volume, self.bases[volume] + lba, formats.MAX_COUNT)
        case.drain()


def dual_full_case(name, title, variant, size, release):
    """Volume c holds LBAs c x size up to its end, under the old key."""
    case = GCase(dual_name(name, "g"), title, release) if variant == "g" else Case(name, title, release)
    if variant == "g":
        case.reservation = G_DUAL_RESERVATION
    old, new = variant_keys(variant)
    for key in (old, new):
        case.load_key(key)
    for volume in range(2):
        case.volume(volume, old, new, 2 * size, volume * size)
    if variant == "g":
        for key in (old, new):
            case.reserve(key, GCM_COUNTER_BASE, GCM_COUNTER_BASE + G_DUAL_RESERVATION)
    case.settle()
    return case


def case_dual_sweep_full(variant="x"):
    size = 0x200
    case = dual_full_case("dual_sweep_full", "two whole volumes swept at once with collisions, link drops and "
                          "every domain reset", variant, size, release=True)
    fill_start = case.clock
    for volume in range(2):
        for number in range(size // formats.MAX_COUNT):
            lba = volume * size + formats.MAX_COUNT * number
            case.command(number % (formats.MAX_TAG + 1), True, volume, lba, formats.MAX_COUNT, FILL_SEED + lba)
        case.drain()
    case.at(fill_start + FILL_MARGIN * (case.clock - fill_start))

    # SRAM with context 0 alone, QSPI with both
    traffic = DualTraffic(case, size, 0x5EE9F022, DUAL_FULL_SECTOR_NS, (0, size))
    case.sweep(0, size, context=0)
    await_record(case)
    traffic.collide(40)
    traffic.disrupt("X", "sram", 2000)
    traffic.collide(60)
    control(case, 0, SWEEP_HALT)
    case.drain()
    case.read(context_register(REG_SWEEP_STATUS, 0), SWEEP_RUNNING)
    traffic.segment(tags_once=False)
    case.sweep(1, 2 * size, context=1)
    await_record(case)
    control(case, 0, SWEEP_RESUME)
    traffic.collide(120)
    traffic.disrupt("X", "qspi", 2000)
    traffic.collide(160)

    # host side, one loss per segment between halts
    for kind, name, until in (("L", "host", 200), ("X", "host_rx", 240), ("X", "host_tx", 280)):
        traffic.halt_and_resume()
        traffic.collide_commands(HOST_LOSS_LEAD)
        traffic.disrupt(kind, name, 3000 if kind == "L" else 2000)
        traffic.collide(until)

    # core reset
    traffic.halt_and_resume()
    traffic.collide_commands(HOST_LOSS_LEAD)
    traffic.core_reset(size)

    # Media-side losses come in the last pass, which must finish for both.
    traffic.collide(330)
    traffic.disrupt("L", "media", 3000)
    traffic.collide(390)
    traffic.disrupt("X", "media_tx", 2000)
    traffic.collide(450)
    traffic.disrupt("X", "media_rx", 2000)
    traffic.collide(size)
    traffic.finish(range(0, size, 0x40))
    return case


def case_dual_sweep_full_ci(variant="x"):
    size = 0x40
    case = dual_full_case("dual_sweep_full_ci", "two short volumes swept at once with collisions, resets and a "
                          "link drop", variant, size, release=False)
    old, _ = variant_keys(variant)
    for volume in range(2):
        case.written(volume, range(volume * size, (volume + 1) * size), old, FILL_SEED + 0x1000 * volume)
    traffic = DualTraffic(case, size, 0x5EE9C2, DUAL_SHORT_SECTOR_NS, (0, size))
    traffic.segment(tags_once=True, tick_ns=2 * COLLIDE_TICK_NS)
    case.sweep(0, size, context=0)
    await_record(case)
    traffic.collide(8)
    traffic.disrupt("X", "sram", 2000)
    traffic.collide(12)
    control(case, 0, SWEEP_HALT)
    case.drain()
    case.read(context_register(REG_SWEEP_STATUS, 0), SWEEP_RUNNING)
    traffic.segment(tags_once=True, tick_ns=2 * COLLIDE_TICK_NS)
    case.sweep(1, 2 * size, context=1)
    await_record(case)
    control(case, 0, SWEEP_RESUME)
    traffic.collide(24)
    traffic.core_reset(size, tick_ns=2 * COLLIDE_TICK_NS)

    # The media link drops in the last pass, so nothing after it can restart
    # a context that the drop has wrongly stopped.
    traffic.collide(36)
    traffic.disrupt("L", "media", 3000)
    traffic.collide(size)
    traffic.finish([])
    return case


# ----------------------------------------------------------------------------
# Two contexts beside host traffic at rate
# ----------------------------------------------------------------------------
# Host traffic of 2.0 Gb/s each way, one 8-sector read and one 8-sector write
# per period, with volume 2 holding what the contexts do not sweep.
HOST_PERIOD_NS   = 8 * 4096 * 8 / 2.0
DUAL_RATE_PERIODS = 64
AIM_SECTOR_NS    = 40000


def dual_rate_case(name, title, variant, sectors):
    case = GCase(dual_name(name, "g"), title, True) if variant == "g" else Case(name, title, True)
    old, new = variant_keys(variant)
    third = KEY_C if variant == "x" else GCM_KEY_C
    for key in (old, new, third):
        case.load_key(key)
    for volume in range(2):
        case.volume(volume, old, new, 0x200)
    case.volume(2, third, None, 0x200)
    if variant == "g":
        for key in (old, new, third):
            case.nonce_counter(key.slot, GCM_COUNTER_BASE, GCM_COUNTER_BASE + GCM_RESERVATION)
    case.settle()

    # fill phases, 96 completions in all
    for volume, count in ((0, sectors[0]), (1, sectors[1]), (2, 0x100)):
        for number in range(32):
            lba = 8 * number if 8 * number < count else 0x100 + 8 * number
            case.command(number, True, volume, lba, 8, 0x30000 + 0x10000 * volume + 8 * number)
        case.drain()
    return case


def case_dual_rate_mixed(variant="x"):
    case = dual_rate_case("dual_rate_mixed", "2.0 Gb/s host traffic each way beside both contexts sweeping",
                          variant, (0x80, 0x80))
    start_both_at(case, 0x80, 0x80)
    start = case.clock
    for number in range(DUAL_RATE_PERIODS):
        case.at(start + number * HOST_PERIOD_NS)
        case.command(number % 16, False, 2, (8 * number) % 0x100, 8)
        case.command(16 + number % 16, True, 2, 0x100 + (8 * number) % 0x100, 8, 0x60000 + 8 * number)
    case.drain()
    for context in range(2):
        context_checks(case, context, context)
    case.drain()
    return case


def case_dual_rate_aimed(variant="x"):
    case = dual_rate_case("dual_rate_aimed", "2.0 Gb/s host writes aimed at context 0's stripes, "
                          "context 1's share measured", variant, (0x100, 0x80))
    start_both_at(case, 0x100, 0x80)
    start = case.clock

    # Each write covers the stripe after the one that context 0 is estimated
    # to sweep, so that the stripe drains behind it.
    for number in range(DUAL_RATE_PERIODS):
        case.at(start + number * HOST_PERIOD_NS)
        stripe = int(number * HOST_PERIOD_NS / AIM_SECTOR_NS) // formats.STRIPE_SECTORS + 1
        lba = min(0x100 - 8, formats.STRIPE_SECTORS * stripe)
        case.command(number % 16, False, 2, (8 * number) % 0x100, 8)
        case.command(16 + number % 16, True, 0, lba, 8, 0x70000 + 8 * number)
    case.drain()
    for context in range(2):
        context_checks(case, context, context)
    case.drain()
    return case


def case_dual_rate_mixed_limits(variant="x"):
    return at_latency_limits(lambda: case_dual_rate_mixed(variant))


def start_both_at(case, end0, end1):
    # Volume 1's range lies from 0 too, so both contexts start from watermark 0.
    case.sweep(0, end0, context=0)
    case.sweep(1, end1, context=1)


# ----------------------------------------------------------------------------
# Waits on the bridge
# ----------------------------------------------------------------------------
# The media limits are set to 100 us, so that a held answer restarts the
# session within a short case. A hold of HELD_NS outlasts every run, so the
# bridge sends that answer at the next SESSION_OPEN, ahead of SESSION_READY.
MEDIA_LIMIT_US = 100
HELD_NS        = 20000000
UNDER_NS       = 10000
FRAME_UNDER_NS = 25000
WAIT_SEED      = 0xE000


def wait_limits(case, read=MEDIA_LIMIT_US, write=MEDIA_LIMIT_US, sweep_read=MEDIA_LIMIT_US,
                sweep_media=MEDIA_LIMIT_US):
    for address, value in ((REG_MEDIA_READ_LIMIT, read), (REG_MEDIA_WRITE_LIMIT, write),
                           (REG_SWEEP_READ_LIMIT, sweep_read), (REG_SWEEP_MEDIA_LIMIT, sweep_media)):
        case.write(address, value)
    for address in (REG_MEDIA_READ_LIMIT, REG_MEDIA_WRITE_LIMIT, REG_SWEEP_READ_LIMIT, REG_SWEEP_MEDIA_LIMIT):
        case.read(address)


def hold_answer(case, answer, lba, delay):
    # A register read separates B lines, as it does G lines.
    if isinstance(case.events[-1], sc.BridgeHold):
        case.read(REG_ID)
    case.add(sc.BridgeHold(answer, lba, delay))


def media_wait_case(name, title, variant, lbas, size=0x40, watermark=0, release=False):
    old, _ = variant_keys(variant)
    if variant == "g":
        case = GCase(dual_name(name, "g"), title, release)
        case.setup(size=size, watermark=watermark)
    else:
        case = Case(name, title, release)
        case.standard_setup(size=size, watermark=watermark)
    case.written(0, lbas, old, WAIT_SEED + 0x100)
    return case


def wait_counts(case):
    case.read(REG_MEDIA_TIMEOUTS)
    case.read(REG_SWEEP_TIMEOUTS)


def case_wait_read_ready_late(variant="x"):
    case = media_wait_case("wait_read_ready_late", "host READ_REQ held past MEDIA_READ_LIMIT, answered at the restart",
                     variant, range(0, 0x10))
    wait_limits(case)

    # The held read and the write behind it complete LINK_LOST, and the write
    # is never stored. The late READ_READY of the old epoch is dropped.
    hold_answer(case, "ready", 0x04, HELD_NS)
    case.command(0, False, 0, 0x02, 4)
    case.command(1, True, 0, 0x03, 2, WAIT_SEED + 0x200)
    case.media_busy += MEDIA_LIMIT_US * 1000
    case.drain()
    wait_counts(case)

    # Both again in the new session
    case.command(2, False, 0, 0x02, 4)
    case.command(3, True, 0, 0x03, 2, WAIT_SEED + 0x300)
    case.drain()
    case.read_back(0, 0, 0x0F)
    case.drain()
    wait_counts(case)
    return case


def case_wait_write_ack_late(variant="x"):
    # The stripe of the held sweep write stays locked until SESSION_READY, so
    # the host write to its sector completes LINK_LOST and is never stored.
    first = 0x320
    case = media_wait_case("wait_write_ack_late", "host and sweep WRITE_ACKs held past their limits, stored late",
                     variant, range(first, first + 0x10), size=0x400, watermark=first)
    wait_limits(case)

    # Host write: stored just before SESSION_READY, then read and overwritten
    hold_answer(case, "ack", 0x06, HELD_NS)
    case.command(0, True, 0, 0x06, 1, WAIT_SEED + 0x400)
    case.command(1, False, 0, 0x06, 1)
    case.command(2, True, 0, 0x06, 1, WAIT_SEED + 0x500)
    case.media_busy += MEDIA_LIMIT_US * 1000
    case.drain()
    wait_counts(case)
    case.command(3, False, 0, 0x06, 1)
    case.command(4, True, 0, 0x06, 1, WAIT_SEED + 0x600)
    case.drain()
    case.command(5, False, 0, 0x06, 1)
    case.drain()

    # Sweep write S of LBA 805 held, host write D2 of the same sector after
    # the stripe's lock insert. The request event counts host READ_REQs
    # only, so it cannot mark the sweep's own read.
    hold_answer(case, "sweep_ack", first + 5, HELD_NS)
    case.sweep(0, first + 0x10)
    await_event(case, "insert", 1, 20000)
    case.command(6, True, 0, first + 5, 1, WAIT_SEED + 0x700)
    case.media_busy += MEDIA_LIMIT_US * 1000
    case.drain()
    sweep_done_checks(case)
    wait_counts(case)

    # D2 again, after the sweep
    case.command(7, True, 0, first + 5, 1, WAIT_SEED + 0x700)
    case.drain()
    case.read_back(0, first, first + 0x0F)
    case.command(0x10, False, 0, 0x06, 1)
    case.drain()
    return case


def case_wait_media_under_limit(variant="x"):
    # Each held answer comes UNDER_NS before its limit, and a granted frame
    # FRAME_UNDER_NS, because the frame itself and one ahead of it take
    # 15.4 us on the link.
    case = media_wait_case("wait_media_under_limit", "bridge answers just under each media limit, no restart",
                     variant, range(0, 0x10))
    wait_limits(case)
    under = MEDIA_LIMIT_US * 1000 - UNDER_NS
    hold_answer(case, "ready", 0x02, under)
    case.command(0, False, 0, 0x00, 4)
    hold_answer(case, "ack", 0x18, under)
    case.command(1, True, 0, 0x18, 2, WAIT_SEED + 0x800)
    case.media_busy += MEDIA_LIMIT_US * 1000
    case.drain()
    wait_counts(case)

    hold_answer(case, "sweep_ready", 0x08, under)
    hold_answer(case, "sweep_ack", 0x03, under)
    hold_answer(case, "sweep_frame", 0x0C, MEDIA_LIMIT_US * 1000 - FRAME_UNDER_NS)
    case.sweep(0, 0x10)
    case.media_busy += 3 * MEDIA_LIMIT_US * 1000
    case.drain()
    sweep_done_checks(case)
    wait_counts(case)
    case.read_back(0, 0, 0x0F)
    case.command(0x1A, False, 0, 0x18, 2)
    case.drain()
    case.read(REG_COUNTERS + 4 * COUNT_MEDIA_PROTOCOL)
    return case


def case_sweep_read_late_frame(variant="x"):
    case = media_wait_case("sweep_read_late_frame", "sweep frames after their read timed out, one naming another stripe",
                     variant, range(0, 0x10))
    wait_limits(case, sweep_read=150, sweep_media=1000)

    # The frame of LBA 5 arrives 60 us after its read timed out.
    hold_answer(case, "sweep_frame", 0x05, 210000)
    case.sweep(0, 0x10)
    case.media_busy += 210000
    case.drain()
    sweep_done_checks(case)
    wait_counts(case)

    # Volume 1, stripes A to D from LBA 10. The frame of A's first sector is
    # held, so A is read again under the other id of its stripe slot. B's
    # READ_READY is held, so B keeps the other slot and C takes A's. C's first
    # read times out too, and its read again uses the id of A's first read,
    # with the same index. The held frame of A then comes just ahead of the
    # new one, with the LBA of A, and must not fill C's sector.
    old, new = variant_keys(variant)
    case.volume(1, old, new, 0x40, 0x10)
    case.written(1, range(0x10, 0x30), old, WAIT_SEED + 0x900)
    case.settle()
    hold_answer(case, "sweep_stale", 0x10, 0)
    hold_answer(case, "sweep_ready", 0x18, 400000)
    hold_answer(case, "sweep_frame", 0x20, 250000)
    case.sweep(1, 0x30)
    case.media_busy += 800000
    case.drain()
    case.read(REG_SWEEP_STATUS, 0xF)
    case.select_volume(1)
    case.read(REG_VOLUME_WATERMARK)
    wait_counts(case)
    case.read_back(0, 0, 0x0F)
    case.read_back(1, 0x10, 0x2F, tag=0x08)
    case.drain()
    wait_counts(case)
    case.read(REG_COUNTERS + 4 * COUNT_MEDIA_PROTOCOL)
    return case


def abort_case(name, title, variant, answer, delay):
    # The injected double-bit error aborts the sweep write of LBA 0, and the
    # bridge holds or misreports that frame's WRITE_ACK.
    case = media_wait_case(name, title, variant, range(0, 0x10))
    wait_limits(case, sweep_media=200)
    case.write(REG_STATUS, ST_ECC_UNCORRECTABLE | ST_SWEEP_HALTED)
    hold_answer(case, answer, 0x00, delay)
    case.write(REG_DEBUG_INJECT, INJECT_DOUBLE)
    case.sweep(0, 0x10)
    case.media_busy += 400000
    case.drain()
    sweep_done_checks(case)
    case.read(REG_STATUS, ST_ECC_UNCORRECTABLE | ST_SWEEP_HALTED)
    case.read_back(0, 0, 0x0F)
    case.drain()
    case.read(REG_COUNTERS + 4 * COUNT_MEDIA_PROTOCOL)
    return case


def case_sweep_abort_ack_late(variant="x"):
    case = abort_case("sweep_abort_ack_late", "aborted sweep write's WRITE_ACK held 150 us, read again after it",
                      variant, "sweep_ack", 150000)
    wait_counts(case)
    return case


def case_sweep_abort_ack_status(variant="x"):
    case = abort_case("sweep_abort_ack_status", "aborted sweep write answered with status 0, a protocol error",
                      variant, "abort_ok", 2000)

    # Whether the sector then waits for SWEEP_MEDIA_LIMIT is left open.
    case.read(REG_MEDIA_TIMEOUTS)
    case.read(REG_SWEEP_TIMEOUTS, 0xFFFF)
    return case


def case_sweep_restart_once(variant="x"):
    case = media_wait_case("sweep_restart_once", "READ_READYs of both stripe slots held to the restart, four rounds",
                           variant, range(0, 0x40))
    case.write(REG_SWEEP_MEDIA_LIMIT, 20)
    case.read(REG_SWEEP_MEDIA_LIMIT)

    # Both READ_REQs of each 16-sector pass wait past the limit in one
    # session, and the single restart must count once.
    for first in range(0, 0x40, 0x10):
        hold_answer(case, "sweep_ready", first, HELD_NS)
        hold_answer(case, "sweep_ready", first + 8, HELD_NS)
        case.sweep(0, first + 0x10)
        case.media_busy += 40000
        case.drain()
        sweep_done_checks(case)
        wait_counts(case)
    case.read_back(0, 0, 0x3F)
    case.drain()
    return case


# A host READ_REQ that reaches the bridge about 3 us after a sweep READ_REQ,
# under limits 3 us shorter, passes its limit within a few cycles of the
# sweep's. Each round holds both READ_READYs of a one-stripe pass and a
# one-sector read placed by the pass's lock insert, a little later each
# round, so the host READ_REQ reaches the bridge 2.3 to 3.2 us after the
# sweep's. The field that counts a round's restart is left open, and the RC
# line checks their sum against the restarts that the bridge saw.
RESTART_ROUNDS   = 16
RESTART_FIRST    = 0x10
RESTART_HOST_LBA = 0x190
RESTART_LEAD_NS  = 1500
RESTART_STEP_NS  = 40


def case_restart_count_once(variant="x"):
    stripes = range(RESTART_FIRST, RESTART_FIRST + formats.STRIPE_SECTORS * RESTART_ROUNDS)
    case = media_wait_case("restart_count_once", "host and sweep READ_READYs held past limits 3 us apart, one restart a round",
                           variant, list(stripes) + [RESTART_HOST_LBA], size=0x400, watermark=RESTART_FIRST)
    case.write(REG_SWEEP_MEDIA_LIMIT, 20)
    case.write(REG_MEDIA_READ_LIMIT, 17)
    case.read(REG_SWEEP_MEDIA_LIMIT)
    case.read(REG_MEDIA_READ_LIMIT)

    for number in range(RESTART_ROUNDS):
        first = RESTART_FIRST + formats.STRIPE_SECTORS * number
        hold_answer(case, "sweep_ready", first, HELD_NS)
        hold_answer(case, "ready", RESTART_HOST_LBA, HELD_NS)
        case.sweep(0, first + formats.STRIPE_SECTORS)
        await_event(case, "insert", 1, RESTART_LEAD_NS + RESTART_STEP_NS * number)
        case.command(5, False, 0, RESTART_HOST_LBA, 1)
        case.media_busy += 40000
        case.drain()
        sweep_done_checks(case)
        case.read(REG_MEDIA_TIMEOUTS, 0xFFFF0000)
        case.read(REG_SWEEP_TIMEOUTS, 0x0000FFFF)
        case.add(sc.RestartCount(1))
    case.read_back(0, RESTART_FIRST, stripes[-1])
    case.command(5, False, 0, RESTART_HOST_LBA, 1)
    case.drain()
    return case


# ----------------------------------------------------------------------------
# Sweep beside host reads and writes at the link rates
# ----------------------------------------------------------------------------
def keyed_volume_case(name, title, variant, volume, size, watermark, release=False):
    """One volume under the old and new keys of the variant, with both G counters loaded."""
    if variant == "x":
        case = Case(name, title, release)
        keys = (KEY_A, KEY_B)
    else:
        case = GCase(name, "G " + title, release)
        keys = (GCM_KEY_A, GCM_KEY_B)
    for key in keys:
        case.load_key(key)
    if variant == "g":
        for key in keys:
            case.reserve(key, GCM_COUNTER_BASE, GCM_COUNTER_BASE + GCM_RESERVATION)
    case.volume(volume, keys[0], keys[1], size, watermark)
    case.settle()
    return case, keys


# Four 4-sector reads stay in flight, 3.8 to 3.9 Gb/s of read data, and go
# on for about 1.6 ms, past the sweep's deadline. A sweep that keeps its
# turns took about 530 us beside them. Only the sectors that the reads and
# the sweep touch are in the image.
TURN_VOLUME      = 7
TURN_WATERMARK   = 200
TURN_END         = 224
TURN_READS       = 48
TURN_TAGS        = 4
TURN_LEAD_NS     = 100000
TURN_DEADLINE_NS = 1000000
TURN_SEED        = 0x00300000
TURN_LBA_SEED    = 0x7075


def case_sweep_host_read_turns(variant="x"):
    case, keys = keyed_volume_case(wait_name("sweep_host_read_turns", variant),
                                   "sweep beside four 4-sector host reads kept in flight", variant,
                                   TURN_VOLUME, 0x400, TURN_WATERMARK)
    case.written(TURN_VOLUME, list(range(120, 160)) + list(range(TURN_WATERMARK, TURN_END)), keys[0],
                 TURN_SEED)
    choice = random.Random(TURN_LBA_SEED)
    for number in range(TURN_READS):
        case.command(number % TURN_TAGS, False, TURN_VOLUME, choice.randint(120, 156), 4)

    # The sweep must end while the reads go on, with no granted read timed out
    await_event(case, "request", 1, TURN_LEAD_NS)
    case.sweep(TURN_VOLUME, TURN_END)
    deadline(case, TURN_DEADLINE_NS)
    context_wait(case, 0)
    case.read(REG_SWEEP_TIMEOUTS, 0xFFFF)
    case.drain()
    case.read(REG_SWEEP_STATUS, 0xF)
    case.select_volume(TURN_VOLUME)
    case.read(REG_VOLUME_WATERMARK)
    case.read_back(TURN_VOLUME, TURN_WATERMARK, TURN_END - 1)
    case.drain()
    return case


def case_g_sweep_host_read_turns():
    return case_sweep_host_read_turns("g")


TURN_CASES = [case_sweep_host_read_turns, case_g_sweep_host_read_turns]


# One 8-sector read and one 8-sector write every 131 us, 2.0 Gb/s each way,
# for 600 us beside a sweep of 200 sectors, which outlasts the host traffic
# at any sweep rate up to 10 Gb/s. No command meets the swept range or
# another command. Only the sectors that the reads touch are in the image
# beside the swept range. A warm start begins the scenario about 156 us
# after time 0, and the first period is placed 200 us after the sweep start
# in the scenario's own time, so every T line still lies ahead when it is
# reached.
SHARE_VOLUME    = 5
SHARE_WATERMARK = 0x800
SHARE_END       = 0x8C8
SHARE_PERIOD_NS = 131000
SHARE_PERIODS   = 5
SHARE_LEAD_NS   = 200000
SHARE_SEED      = 0x00500000


def case_rate_sweep_share(variant="x"):
    case, keys = keyed_volume_case(wait_name("rate_sweep_share", variant),
                                   "2.0 Gb/s host reads and writes for 600 us beside a sweep", variant,
                                   SHARE_VOLUME, 0x1000, SHARE_WATERMARK, release=True)
    reads = [(8 * number) % 504 for number in range(SHARE_PERIODS)]
    case.written(SHARE_VOLUME, sorted({lba + index for lba in reads for index in range(8)}), keys[0], SHARE_SEED)
    case.written(SHARE_VOLUME, range(SHARE_WATERMARK, SHARE_END), keys[0], SHARE_SEED + 0x10000)
    case.sweep(SHARE_VOLUME, SHARE_END)
    start = case.clock + SHARE_LEAD_NS
    for number in range(SHARE_PERIODS):
        case.at(start + number * SHARE_PERIOD_NS)
        case.command(number, False, SHARE_VOLUME, reads[number], 8)
        case.command(16 + number, True, SHARE_VOLUME, 0x400 + (8 * number) % 0x3F8, 8,
                     SHARE_SEED + 0x20000 + 8 * number)
    case.drain()
    case.read(REG_SWEEP_STATUS, 0xF)
    case.select_volume(SHARE_VOLUME)
    case.read(REG_VOLUME_WATERMARK)
    case.drain()
    return case


def case_g_rate_sweep_share():
    return case_rate_sweep_share("g")


SHARE_CASES = [case_rate_sweep_share, case_g_rate_sweep_share]


# ----------------------------------------------------------------------------
# Host rate at a fixed queue depth
# ----------------------------------------------------------------------------
# The read range is written first, one 8-sector write per range of a read
# tag. Then reads and writes alternate, each kind on tags of its own, so a
# command waits for the one of its kind that is depth commands ahead of it.
# The case list runs them with +host_any_order, because a host that starts
# commands strictly in order lets a read waiting for its tag hold back the
# write behind it. Each kind offers 16 commands, which last 0.98 ms even at
# 4.27 Gb/s, against the 550 us of warm-up and measurement.
DEPTH_COMMANDS = 16
DEPTH_WRITE_TAG = 16
DEPTH_WRITE_BASE = 0x100
DEPTH_SEED = 0x00400000


def case_rate_depth(depth, variant="x"):
    name = "rate_depth_%d" % depth
    case, keys = keyed_volume_case(name if variant == "x" else "g_" + name,
                                   "%d 8-sector host reads and %d writes kept in flight" % (depth, depth),
                                   variant, 0, 0x400, 0, release=True)
    for number in range(depth):
        case.command(number, True, 0, 8 * number, 8, DEPTH_SEED + 8 * number)
    case.drain()
    for number in range(DEPTH_COMMANDS):
        case.command(number % depth, False, 0, 8 * (number % depth), 8)
        lba = DEPTH_WRITE_BASE + 8 * (number % (2 * depth))
        case.command(DEPTH_WRITE_TAG + number % depth, True, 0, lba, 8, DEPTH_SEED + 0x1000 + 8 * number)
    case.drain()
    return case


def depth_case(depth, variant, limits):
    make = lambda: case_rate_depth(depth, variant)
    return at_latency_limits(make) if limits else make()


DEPTH_CASES = [lambda depth=depth, variant=variant, limits=limits: depth_case(depth, variant, limits)
               for depth in range(3, 9) for variant in ("x", "g") for limits in (False, True)]


WAIT_MEDIA_CASES = [case_wait_read_ready_late, case_wait_write_ack_late, case_wait_media_under_limit,
                    case_sweep_read_late_frame, case_sweep_abort_ack_late, case_sweep_abort_ack_status,
                    case_sweep_restart_once, case_restart_count_once]


DUAL_CASES = [case_dual_sweep_collide, case_dual_sweep_halt_resume, case_dual_sweep_fail,
              case_dual_sweep_read_timeout_twice, case_dual_sweep_refused_start, case_dual_sweep_restore_refused,
              case_dual_sweep_first_stripe, case_dual_sweep_disruptions, case_dual_sweep_core_reset,
              case_dual_sweep_full_ci, case_dual_sweep_full, case_dual_rate_mixed, case_dual_rate_mixed_limits,
              case_dual_rate_aimed, case_dual_sweep_start_record_reset, case_dual_sweep_start_lent_slots,
              case_dual_sweep_refused_resume, case_dual_sweep_resume_order, case_dual_sweep_shared_bucket,
              case_dual_sweep_sram_reset_both, case_dual_sweep_taken_start, case_dual_sweep_taken_resume,
              case_dual_sweep_restore_running, case_dual_sweep_ecc_reread, case_dual_sweep_slot_return]


G_CASES = [
    case_g_host_rw_sizes,
    case_g_tag_fail,
    case_g_read_slot_reservation,
    case_g_sweep_collide,
    case_g_sweep_tag_fail,
    case_g_unwritten,
    case_g_nonce_power_loss,
    case_g_nonce_below_checkpoint,
    case_g_nonce_limit,
    case_g_reset_core,
    case_g_window_reads_traffic,
    case_g_rate_host_3g6,
    case_g_rate_mixed,
    case_g_sweep_full,
    case_g_rate_host_3g6_limits,
    case_g_rate_host_3g6_1s,
    case_g_rate_host_3g6_1s_limits,
    case_g_rate_host_3g6_1s_short,
    case_g_rate_mixed_limits,
    case_g_sweep_read_timeout,
    case_g_sweep_read_timeout_twice,
    case_g_sweep_refused_resume,
    case_g_sweep_new_slot_unloaded,
    case_g_sweep_start_record_reset,
    case_g_media_loss_held_write_data,
]


CASES = [
    case_host_rw_sizes,
    case_link_crc_replay,
    case_link_stall,
    case_clock_drift,
    lambda: reset_case("core", "core domain reset alone in mid-traffic"),
    lambda: reset_case("sram", "SRAM domain reset alone in mid-traffic"),
    lambda: reset_case("host_rx", "host RX domain reset alone in mid-traffic"),
    lambda: reset_case("host_tx", "host TX domain reset alone in mid-traffic"),
    lambda: reset_case("media_rx", "media RX domain reset alone in mid-traffic"),
    lambda: reset_case("media_tx", "media TX domain reset alone in mid-traffic"),
    lambda: reset_case("qspi", "QSPI domain reset alone in mid-traffic"),
    case_reset_board,
    case_reset_first_register_write,
    case_key_load_core_reset,
    case_key_load_cs_cut,
    case_read_slot_reservation,
    case_write_credit_blocked,
    case_session_core_reset,
    case_write_abort_ecc,
    case_key_reload_generation,
    case_sweep_basic,
    case_sweep_ooo_ack,
    case_sweep_drain_two_writes,
    case_sweep_partial_read_lock,
    case_sweep_sram_reset,
    case_sweep_fail_parity,
    case_sweep_fail_ecc,
    case_sweep_halt_two_stripes,
    case_sweep_unwritten,
    case_sweep_start_lent_slots,
    case_sweep_resume_core_reset,
    case_sweep_link_loss,
    case_sweep_shared_slots,
    case_sweep_shared_slots_traffic,
    case_sweep_shared_slots_unloaded,
    case_rate_host_3g6,
    case_rate_host_3g6_limits,
    case_rate_host_3g6_1s,
    case_rate_host_3g6_1s_limits,
    case_rate_mixed,
    case_rate_mixed_limits,
    case_sweep_full,
    case_sweep_full_ci,
    case_murphi_release_after_watermark,
    case_murphi_drain_crossing,
    case_murphi_partial_lock_check,
    case_murphi_admit_behind_waiter,
    case_murphi_sram_reset_lookup,
    case_murphi_stale_read_after_core_reset,
    case_murphi_write_in_bridge_core_reset,
    case_murphi_write_in_bridge_link_loss,
    case_murphi_halt_issued_writes,
    case_murphi_halt_watermark_hold,
    case_murphi_lookup_behind_insert,
    case_murphi_sram_reset_stale_entry,
    case_murphi_sram_reset_during_clear,
    case_murphi_sched_abandoned_read,
    case_murphi_sched_request_in_flight,
    case_murphi_sched_issue_after_abandon,
    case_counter_reads_traffic,
    case_host_write_data_twice,
    case_protocol_frames_malformed,
    case_sweep_read_timeout,
    case_sweep_read_timeout_twice,
    case_media_loss_held_write_data,
    case_message_answer_at_once,
    case_key_slot_rebind,
    case_sweep_start_record_reset,
    case_sweep_refused_resume,
    case_sched_send_host_loss,
    case_sched_grant_media_loss,
    case_media_loss_lookup,
    case_reset_media_tx_frame_begun,
    case_reset_media_tx_encrypt_wait,
] + G_CASES + DUAL_CASES + [lambda make=make: make("g") for make in DUAL_CASES] + WAIT_MEDIA_CASES + [
    lambda make=make: make("g") for make in WAIT_MEDIA_CASES] + WAIT_CASES + \
    [lambda make=make: make("g") for make in WAIT_CASES] + [case_g_wait_write_nonce] + TURN_CASES + SHARE_CASES + DEPTH_CASES


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def header(name, suffix, title):
    rule = "=" * 76
    return [rule, "%s.%s : %s" % (name, suffix, title), rule,
            "Generated by %s; change the generator, not this file." % GENERATOR]


def read_counters(case):
    """Every counter at the end of the run, each low word followed by the high word that it latched."""
    for counter in range(COUNTER_COUNT):
        case.read(REG_COUNTERS + 4 * counter, 0)
        case.read(REG_COUNTER_HIGH, 0)
    case.drain()


def build(case):
    read_counters(case)
    Engine(case.variant, case.events, case.media, sram=case.sram or None).run(Recorder(case))
    files = {case.name + ".scn": sc.format_scenario(case.events, header(case.name, "scn", case.title))}
    if case.media:
        files[case.name + ".media"] = sc.format_media(case.media, header(case.name, "media", "initial media image"))
    if case.sram:
        title = "SRAM words before the first reset ends"
        files[case.name + ".sram"] = sc.format_sram(case.sram, header(case.name, "sram", title))
    if case.records:
        lines = header(case.name, "record", "sweep record words at the end of the case")
        lines = ["# " + line for line in lines] + ["%05x %09x %09x" % word for word in case.records]
        files[case.name + ".record"] = "\n".join(lines) + "\n"
    return files


def generate(release=True):
    files = {}
    for make in CASES:
        case = make()
        if case.release and not release:
            continue
        files.update(build(case))
    return files


def generated_by_us(path):
    try:
        with open(path) as handle:
            head = [handle.readline() for _ in range(4)]
    except OSError:
        return False
    return any(GENERATOR in line for line in head)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="khice.scenarios", description="write the testbench scenario files")
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--check", action="store_true", help="fail unless the files in --out are up to date")
    parser.add_argument("--list", action="store_true")
    arguments = parser.parse_args(argv)
    try:
        files = generate()
    except (GeneratorError, sc.ScenarioError) as error:
        print("ERROR: %s" % error)
        return 2
    if arguments.list:
        for make in CASES:
            case = make()
            print("%-26s %-8s about %5.0f us%s" % (case.name, "+media" if case.media else "",
                                                 case.clock / 1000.0, "  release" if case.release else ""))
        return 0
    if arguments.check:
        stale = []
        for name, text in sorted(files.items()):
            path = os.path.join(arguments.out, name)
            try:
                with open(path) as handle:
                    current = handle.read()
            except OSError:
                current = None
            if current != text:
                stale.append(name + (" (missing)" if current is None else " (differs)"))
        if os.path.isdir(arguments.out):
            for name in sorted(os.listdir(arguments.out)):
                if name not in files and generated_by_us(os.path.join(arguments.out, name)):
                    stale.append(name + " (no longer generated)")
        if stale:
            print("FAIL: scenario files out of date in %s:" % arguments.out)
            for name in stale:
                print("  " + name)
            return 1
        print("PASS: %d scenario files up to date" % len(files))
        return 0
    os.makedirs(arguments.out, exist_ok=True)
    for name, text in sorted(files.items()):
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write(text)
    print("wrote %d files to %s" % (len(files), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
