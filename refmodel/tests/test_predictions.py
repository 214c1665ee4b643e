# ============================================================================
# test_predictions.py : sweep state, counters and G nonce values
# ============================================================================
import os
import tempfile
import unittest

from khice import check, crypto, formats, logfile, simulate
from khice import scenario as sc
from khice import engine as model
from khice.scenarios import (GCM_COUNTER_BASE, GCM_KEY_A, GCM_KEY_B, G_SEED, KEY_A, KEY_B, Case, GCase, SECTOR_NS,
                             sweep_case)

NONCE_OFFSET = 16
REFMODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(os.path.dirname(REFMODEL), "tests", "cases")


class Probe(model.Observer):
    def __init__(self):
        self.reads = []

    def register(self, engine, event, value, known):
        self.reads.append((event.address, value, known, engine.register_choices))


def reads_of(case, address, variant="x"):
    if not isinstance(case.events[-1], model.Drain):
        case.drain()
    probe = Probe()
    engine = model.Engine(variant, case.events, case.media)
    engine.run(probe)
    return engine, [read for read in probe.reads if read[0] == address]


def allowed(read, data):
    _, value, known, choices = read
    return not ((data ^ value) & known) and (choices is None or choices.allows(data))


def run_check(name, lines, variant):
    with tempfile.NamedTemporaryFile("w", suffix=".log", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    try:
        check.check(os.path.join(CASES, name + ".scn"), path, variant)
    except (check.CheckFailure, logfile.LogError) as error:
        return str(error)
    finally:
        os.unlink(path)
    return None


def replace_register(lines, address, data, occurrence=0):
    found = [index for index, line in enumerate(lines)
             if line.startswith("REG ") and int(line.split()[2], 16) == address]
    index = found[occurrence]
    fields = lines[index].split()
    lines[index] = " ".join(fields[:3] + ["%08x" % data])


# ----------------------------------------------------------------------------
# SWEEP_STATUS
# ----------------------------------------------------------------------------
class SweepState(unittest.TestCase):
    def test_core_reset_restores_halted_not_running(self):
        case = sweep_case("test", "unit test")
        case.sweep(0, 0x10)
        case.after(6 * SECTOR_NS)
        case.reset("core", 2000)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        _, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertTrue(allowed(read, model.SWEEP_HALTED))
        self.assertTrue(allowed(read, model.SWEEP_DONE))
        for bad in (model.SWEEP_RUNNING, model.SWEEP_HALTED | model.SWEEP_FAILED, model.SWEEP_FAILED):
            self.assertFalse(allowed(read, bad), "%x" % bad)

    def test_second_reset_restores_the_finished_record(self):
        case = sweep_case("test", "unit test")
        case.sweep(0, 0x10)
        case.drain()
        case.reset("core", 2000)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        case.read(model.REG_SWEEP_END, 0)
        engine, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertEqual((read[1], read[2]), (model.SWEEP_DONE, model.FULL))
        _, (end,) = reads_of(case, model.REG_SWEEP_END)
        self.assertEqual(end[2], 0)

    def test_reset_without_a_record_reads_idle(self):
        case = sweep_case("test", "unit test")
        case.reset("core", 2000)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        _, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertEqual((read[1], read[2]), (0, model.FULL))

    def test_reset_inside_the_start_record_leaves_no_record(self):
        case = self.failed_then_started()
        case.add(sc.Await("record", 2, 0))
        case.reset("core", 2000)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        case.read(model.REG_SWEEP_FAILED_LBA, 0)
        _, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertEqual((read[1], read[2]), (0, model.FULL))
        _, (lba,) = reads_of(case, model.REG_SWEEP_FAILED_LBA)
        self.assertEqual((lba[1], lba[2]), (0, model.FULL))

    def test_reset_after_a_start_may_leave_the_old_record_or_none(self):
        case = self.failed_then_started()
        case.reset("core", 2000)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        _, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        for good in (0, model.SWEEP_HALTED | model.SWEEP_FAILED, model.SWEEP_HALTED, model.SWEEP_DONE):
            self.assertTrue(allowed(read, good), "%x" % good)
        self.assertFalse(allowed(read, model.SWEEP_RUNNING))

    def test_reset_after_the_whole_start_record_keeps_the_new_sweep(self):
        case = self.failed_then_started()
        case.add(sc.Await("record", 5, 0))
        case.reset("core", 2000)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        _, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        for good in (model.SWEEP_HALTED, model.SWEEP_DONE):
            self.assertTrue(allowed(read, good), "%x" % good)
        for bad in (0, model.SWEEP_HALTED | model.SWEEP_FAILED):
            self.assertFalse(allowed(read, bad), "%x" % bad)

    def failed_then_started(self):
        # A parity injection fails the first pass at LBA 0 and leaves a failed record.
        case = sweep_case("test", "unit test", range(0, 0x20))
        case.write(model.REG_DEBUG_INJECT, model.INJECT_PARITY)
        case.sweep(0, 0x10)
        case.drain()
        case.write(model.REG_SWEEP_END, 0x20)
        case.write(model.REG_SWEEP_CONTROL, model.SWEEP_START)
        return case

    def test_halt_without_a_failing_sector_leaves_failed_clear(self):
        case = sweep_case("test", "unit test")
        case.sweep(0, 0x10)
        case.after(4 * SECTOR_NS)
        case.write(model.REG_SWEEP_CONTROL, model.SWEEP_HALT)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        _, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertTrue(allowed(read, model.SWEEP_HALTED))
        self.assertTrue(allowed(read, model.SWEEP_DONE))
        self.assertFalse(allowed(read, model.SWEEP_HALTED | model.SWEEP_FAILED))

    def test_halt_with_a_failing_sector_leaves_failed_open(self):
        case = sweep_case("test", "unit test")
        case.media[(0, 9)] = (bytes(63) + b"\x01", case.media[(0, 9)][1])
        case.sweep(0, 0x10)
        case.after(4 * SECTOR_NS)
        case.write(model.REG_SWEEP_CONTROL, model.SWEEP_HALT)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        case.read(model.REG_SWEEP_FAILED_LBA, 0)
        _, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertTrue(allowed(read, model.SWEEP_HALTED | model.SWEEP_FAILED))
        _, (lba,) = reads_of(case, model.REG_SWEEP_FAILED_LBA)
        self.assertTrue(allowed(lba, 9))
        self.assertFalse(allowed(lba, 8))


# ----------------------------------------------------------------------------
# Refused starts and dropped sweep read frames
# ----------------------------------------------------------------------------
REFUSED = model.SWEEP_REFUSED | model.SWEEP_FAILED


class SweepRefusal(unittest.TestCase):
    def test_refused_start_from_idle_sets_refused_and_failed(self):
        case = sweep_case("test", "unit test", watermark=3)
        case.sweep(0, 0x48)
        case.read(model.REG_SWEEP_STATUS, 0)
        case.read(model.REG_SWEEP_FAILED_LBA, 0)
        case.read(model.REG_STATUS, 0)
        _, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertEqual((read[1], read[2]), (REFUSED, model.FULL))
        _, (lba,) = reads_of(case, model.REG_SWEEP_FAILED_LBA)
        self.assertEqual((lba[1], lba[2]), (3, model.FULL))
        _, (status,) = reads_of(case, model.REG_STATUS)
        self.assertEqual(status[1] & model.ST_SWEEP_HALTED, model.ST_SWEEP_HALTED)
        self.assertTrue(status[2] & model.ST_SWEEP_HALTED)

    def test_refused_start_after_done_keeps_done(self):
        case = sweep_case("test", "unit test")
        case.sweep(0, 0x10)
        case.drain()
        case.write(model.REG_VOLUME_NEW_KEY, 0)
        case.sweep(0, 0x10)
        case.read(model.REG_SWEEP_STATUS, 0)
        case.read(model.REG_SWEEP_FAILED_LBA, 0)
        _, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertEqual((read[1], read[2]), (model.SWEEP_DONE | REFUSED, model.FULL))
        _, (lba,) = reads_of(case, model.REG_SWEEP_FAILED_LBA)
        self.assertEqual((lba[1], lba[2]), (0x10, model.FULL))

    def test_refused_start_over_failed_then_resume_continues_the_context(self):
        case = sweep_case("test", "unit test")
        case.media[(0, 9)] = (bytes(63) + b"\x01", case.media[(0, 9)][1])
        case.sweep(0, 0x10)
        case.drain()
        case.sweep(0, 0x48)
        case.read(model.REG_SWEEP_STATUS, 0)
        case.read(model.REG_SWEEP_FAILED_LBA, 0)
        case.write(model.REG_SWEEP_CONTROL, model.SWEEP_RESUME)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        engine, reads = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertEqual((reads[0][1], reads[0][2]), (model.SWEEP_HALTED | REFUSED, model.FULL))
        _, (lba,) = reads_of(case, model.REG_SWEEP_FAILED_LBA)
        self.assertEqual((lba[1], lba[2]), (9, model.FULL))
        # The resume runs to the context's end, not to the refused SWEEP_END.
        self.assertEqual([(sweep.low, sweep.high) for sweep in engine.sweep_history], [(0, 0x10), (9, 0x10)])

    def test_refused_resume_names_the_context_watermark(self):
        case = sweep_case("test", "unit test")
        case.media[(0, 9)] = (bytes(63) + b"\x01", case.media[(0, 9)][1])
        case.sweep(0, 0x10)
        case.drain()
        case.write(model.REG_VOLUME_OLD_KEY, 0)
        case.write(model.REG_SWEEP_CONTROL, model.SWEEP_RESUME)
        case.read(model.REG_SWEEP_STATUS, 0)
        case.read(model.REG_SWEEP_FAILED_LBA, 0)
        engine, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertEqual((read[1], read[2]), (model.SWEEP_HALTED | REFUSED, model.FULL))
        _, (lba,) = reads_of(case, model.REG_SWEEP_FAILED_LBA)
        self.assertEqual((lba[1], lba[2]), (9, model.FULL))
        self.assertEqual(len(engine.sweep_history), 1)

    def unloaded_case(self, loaded):
        case = Case("test", "unit test")
        for key in loaded:
            case.load_key(key)
        case.volume(0, KEY_A, KEY_B, 0x40)
        case.settle()
        case.written(0, range(2, 8), KEY_A, 0xC000)
        case.sweep(0, 0x10)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        case.read(model.REG_SWEEP_FAILED_LBA, 0)
        return case

    def assert_failed_at(self, case, lba):
        _, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertEqual((read[1], read[2]), (model.SWEEP_HALTED | model.SWEEP_FAILED, model.FULL))
        _, (failed,) = reads_of(case, model.REG_SWEEP_FAILED_LBA)
        self.assertEqual((failed[1], failed[2]), (lba, model.FULL))

    def test_start_with_unloaded_old_slot_fails_at_first_written_sector(self):
        self.assert_failed_at(self.unloaded_case(()), 2)

    def test_start_with_unloaded_new_slot_fails_at_first_written_sector(self):
        self.assert_failed_at(self.unloaded_case((KEY_A,)), 2)

    def test_accepted_start_clears_the_refusal(self):
        case = sweep_case("test", "unit test")
        case.sweep(0, 0x48)
        case.sweep(0, 0x10)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        _, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertEqual((read[1], read[2]), (model.SWEEP_DONE, model.FULL))

    def test_resume_after_refusal_sweeps_nothing(self):
        case = sweep_case("test", "unit test")
        case.sweep(0, 0x48)
        case.write(model.REG_SWEEP_END, 0x10)
        case.write(model.REG_SWEEP_CONTROL, model.SWEEP_RESUME)
        case.drain()
        case.select_volume(0)
        case.read(model.REG_VOLUME_WATERMARK)
        engine, (mark,) = reads_of(case, model.REG_VOLUME_WATERMARK)
        self.assertEqual(engine.sweep_history, [])
        self.assertEqual((mark[1], mark[2]), (0, model.FULL))

    def test_core_reset_after_refusal_restores_the_record(self):
        case = sweep_case("test", "unit test")
        case.sweep(0, 0x10)
        case.drain()
        case.sweep(0, 0x48)
        case.reset("core", 2000)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        case.read(model.REG_SWEEP_FAILED_LBA, 0)
        _, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertEqual((read[1], read[2]), (model.SWEEP_DONE, model.FULL))
        _, (lba,) = reads_of(case, model.REG_SWEEP_FAILED_LBA)
        self.assertEqual((lba[1], lba[2]), (0, model.FULL))


TIMED_OUT = model.SWEEP_TIMEOUT | model.SWEEP_HALTED | model.SWEEP_FAILED


class SweepFrameDrops(unittest.TestCase):
    def dropped(self, lba, drops, lbas=range(0, 16)):
        case = sweep_case("test", "unit test", lbas)
        for _ in range(drops):
            case.add(sc.FrameDrop(lba))
            case.read(model.REG_ID)
        return case

    def test_one_drop_completes(self):
        case = self.dropped(5, 1)
        case.sweep(0, 0x10)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        _, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertEqual((read[1], read[2] & 0xF), (model.SWEEP_DONE, 0xF))

    def test_two_drops_fail_an_unwritten_sector(self):
        case = self.dropped(5, 2, range(8, 16))
        case.sweep(0, 0x10)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        case.read(model.REG_SWEEP_FAILED_LBA, 0)
        _, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertEqual((read[1], read[2]), (TIMED_OUT, model.FULL))
        _, (lba,) = reads_of(case, model.REG_SWEEP_FAILED_LBA)
        self.assertEqual((lba[1], lba[2]), (5, model.FULL))

    def test_halt_with_two_drops_leaves_failed_open(self):
        case = self.dropped(9, 2)
        case.sweep(0, 0x10)
        case.after(4 * SECTOR_NS)
        case.write(model.REG_SWEEP_CONTROL, model.SWEEP_HALT)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        _, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertTrue(allowed(read, TIMED_OUT))
        self.assertFalse(allowed(read, model.SWEEP_HALTED | model.SWEEP_FAILED))

    def test_core_reset_with_two_drops_may_restore_failed(self):
        case = self.dropped(9, 2)
        case.sweep(0, 0x10)
        case.after(4 * SECTOR_NS)
        case.reset("core", 2000)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        case.read(model.REG_SWEEP_FAILED_LBA, 0)
        _, (read,) = reads_of(case, model.REG_SWEEP_STATUS)
        self.assertTrue(allowed(read, TIMED_OUT))
        self.assertFalse(allowed(read, model.SWEEP_HALTED | model.SWEEP_FAILED))
        self.assertFalse(allowed(read, model.SWEEP_RUNNING))
        _, (lba,) = reads_of(case, model.REG_SWEEP_FAILED_LBA)
        self.assertTrue(allowed(lba, 9))
        self.assertFalse(allowed(lba, 8))


# ----------------------------------------------------------------------------
# G sweep under an exhausted counter
# ----------------------------------------------------------------------------
class SweepExhaustion(unittest.TestCase):
    def test_sweep_fails_at_its_first_rewrite(self):
        case = GCase("test", "unit test")
        case.setup()
        case.written(0, range(2, 0x10), GCM_KEY_A, G_SEED)
        case.reserve(GCM_KEY_B, GCM_COUNTER_BASE, GCM_COUNTER_BASE)
        case.sweep(0, 0x10)
        case.drain()
        case.read(model.REG_SWEEP_STATUS, 0)
        case.read(model.REG_SWEEP_FAILED_LBA, 0)
        case.read(model.REG_STATUS, 0)
        engine, (status,) = reads_of(case, model.REG_SWEEP_STATUS, "g")
        self.assertEqual((status[1], status[2] & 0xF), (model.SWEEP_HALTED | model.SWEEP_FAILED, 0xF))
        _, (lba,) = reads_of(case, model.REG_SWEEP_FAILED_LBA, "g")
        self.assertEqual((lba[1], lba[2]), (2, model.FULL))
        _, reads = reads_of(case, model.REG_STATUS, "g")
        self.assertEqual(reads[-1][1] & model.ST_NONCE_EXHAUSTED, model.ST_NONCE_EXHAUSTED)


# ----------------------------------------------------------------------------
# Counters in a log
# ----------------------------------------------------------------------------
class CounterLogs(unittest.TestCase):
    name = "link_crc_replay"

    def setUp(self):
        self.lines = simulate.simulate(os.path.join(CASES, self.name + ".scn"), "x").splitlines()
        self.assertIsNone(run_check(self.name, self.lines, "x"))

    def test_crc_count_below_the_injected_errors(self):
        replace_register(self.lines, model.REG_COUNTERS + 4 * model.COUNT_HOST_CRC, 2)
        self.assertIn("model predicts 00000003", run_check(self.name, self.lines, "x"))

    def test_read_sectors_above_the_frames_received(self):
        found = [line for line in self.lines
                 if line.startswith("REG ") and int(line.split()[2], 16) == model.REG_COUNTERS]
        final = int(found[-1].split()[3], 16)
        replace_register(self.lines, model.REG_COUNTERS, final + 1, -1)
        self.assertIn("model predicts", run_check(self.name, self.lines, "x"))

    def test_high_word_not_zero(self):
        replace_register(self.lines, model.REG_COUNTER_HIGH, 1)
        self.assertIn("model predicts 00000000", run_check(self.name, self.lines, "x"))


class CounterRanges(unittest.TestCase):
    def test_link_loss_opens_its_link_counters_only(self):
        case = sweep_case("test", "unit test")
        case.drain()
        case.link_loss("host", 2000)
        case.command(0, False, 0, 0, 2)
        case.drain()
        for counter in range(model.COUNTER_COUNT):
            case.read(model.REG_COUNTERS + 4 * counter, 0)
        case.drain()
        probe = Probe()
        model.Engine("x", case.events, case.media).run(probe)
        ranges = {(read[0] - model.REG_COUNTERS) // 4: read[3] for read in probe.reads[-model.COUNTER_COUNT:]}
        self.assertEqual(ranges[model.COUNT_HOST_LOSS], model.CountRange(0, 1))
        self.assertGreaterEqual(ranges[model.COUNT_HOST_PROTOCOL].high, model.UNBOUNDED)
        self.assertEqual(ranges[model.COUNT_MEDIA_PROTOCOL], model.CountRange(0, 0))
        self.assertEqual(ranges[model.COUNT_MEDIA_LOSS], model.CountRange(0, 0))
        self.assertEqual(ranges[model.COUNT_READ_SENT].low, 0)
        self.assertEqual(ranges[model.COUNT_READ_SENT].high, 2)


# ----------------------------------------------------------------------------
# G nonce values in a log
# ----------------------------------------------------------------------------
class NonceLogs(unittest.TestCase):
    name = "g_host_rw_sizes"

    def setUp(self):
        self.lines = simulate.simulate(os.path.join(CASES, self.name + ".scn"), "g").splitlines()
        self.assertIsNone(run_check(self.name, self.lines, "g"))
        self.writes = [index for index, line in enumerate(self.lines) if line.startswith("MWRITE")]

    def meta(self, index):
        return bytes.fromhex(self.lines[index].split()[5])

    def set_meta(self, index, meta):
        meta = meta[:60] + formats.metadata_crc(meta[:60]).to_bytes(4, "big")
        fields = self.lines[index].split()
        self.lines[index] = " ".join(fields[:5] + [meta.hex()])

    def test_counter_above_the_values_taken(self):
        # The largest counter used plus one lies below the reservation, so only the
        # per-load rule rejects it.
        index = self.writes[-1]
        meta = self.meta(index)
        highest = max(crypto.gcm_counter(formats.decode_metadata(self.meta(i)).nonce) for i in self.writes)
        nonce = meta[NONCE_OFFSET:NONCE_OFFSET + 4] + (highest + 1).to_bytes(8, "big")
        self.set_meta(index, meta[:NONCE_OFFSET] + nonce + meta[NONCE_OFFSET + 12:])
        self.assertIn("outside the values that slot", run_check(self.name, self.lines, "g"))

    def test_zero_nonce_on_a_stored_write(self):
        index = self.writes[0]
        meta = self.meta(index)
        self.set_meta(index, meta[:NONCE_OFFSET] + bytes(12) + meta[NONCE_OFFSET + 12:])
        self.assertIn("all-zero nonce", run_check(self.name, self.lines, "g"))

    def test_value_missing_from_an_exact_load(self):
        log = logfile.parse_log("\n".join(self.lines) + "\n")
        log.media_writes.pop(0)
        engine = model.Engine("g", *check.load(os.path.join(CASES, self.name + ".scn")))
        engine.run(model.Observer())
        with self.assertRaises(check.CheckFailure) as caught:
            check.check_nonce_uses(engine, log)
        self.assertIn("but no MWRITE carries", str(caught.exception))


if __name__ == "__main__":
    unittest.main()


class CounterTraffic(unittest.TestCase):
    name = "counter_reads_traffic"

    def setUp(self):
        self.lines = simulate.simulate(os.path.join(CASES, self.name + ".scn"), "x").splitlines()
        self.assertIsNone(run_check(self.name, self.lines, "x"))

    def test_counter_going_back(self):
        # The first mid-traffic read of counter 0 above the second one
        replace_register(self.lines, model.REG_COUNTERS, 5, 0)
        self.assertIn("below 00000005", run_check(self.name, self.lines, "x"))

    def test_counter_not_cleared_by_the_core_reset(self):
        found = [index for index, line in enumerate(self.lines)
                 if line.startswith("REG ") and int(line.split()[2], 16) == model.REG_COUNTERS]
        reset_read = found[-2]
        fields = self.lines[reset_read].split()
        self.lines[reset_read] = " ".join(fields[:3] + ["%08x" % 0x11])
        self.assertIn("model predicts 00000000", run_check(self.name, self.lines, "x"))


class WindowReadsTraffic(unittest.TestCase):
    name = "g_window_reads_traffic"

    def setUp(self):
        self.lines = simulate.simulate(os.path.join(CASES, self.name + ".scn"), "g").splitlines()
        self.assertIsNone(run_check(self.name, self.lines, "g"))

    def test_counter_read_as_zero(self):
        replace_register(self.lines, model.REG_GCM_COUNTER_LOW, 0, 40)
        self.assertIn("model allows", run_check(self.name, self.lines, "g"))

    def test_counter_going_back(self):
        # Both reads inside the counter's bounds, the second below the first
        replace_register(self.lines, model.REG_GCM_COUNTER_LOW, 0x04100020, 40)
        replace_register(self.lines, model.REG_GCM_COUNTER_LOW, 0x04100019, 41)
        self.assertIn("below 04100020", run_check(self.name, self.lines, "g"))

    def test_limit_read_as_zero(self):
        replace_register(self.lines, model.REG_GCM_LIMIT_LOW, 0, 3)
        self.assertIn("reads 00000000, expected 04101000", run_check(self.name, self.lines, "g"))


class CommandNonceLogs(unittest.TestCase):
    name = "g_nonce_limit"

    def setUp(self):
        self.lines = simulate.simulate(os.path.join(CASES, self.name + ".scn"), "g").splitlines()
        self.assertIsNone(run_check(self.name, self.lines, "g"))

    def test_nonces_swapped_between_two_writes(self):
        # Swapping keeps every value used once and inside its load, so only the
        # per-write rule sees that a sector took another write's value.
        first, second = [index for index, line in enumerate(self.lines)
                         if line.startswith("MWRITE") and line.split()[2:4] in (["0", "1"], ["0", "2"])][:2]
        metas = [bytes.fromhex(self.lines[index].split()[5]) for index in (first, second)]
        for index, meta, other in ((first, metas[0], metas[1]), (second, metas[1], metas[0])):
            changed = meta[:NONCE_OFFSET] + other[NONCE_OFFSET:NONCE_OFFSET + 12] + meta[NONCE_OFFSET + 12:60]
            changed += formats.metadata_crc(changed).to_bytes(4, "big")
            fields = self.lines[index].split()
            self.lines[index] = " ".join(fields[:5] + [changed.hex()])
        self.assertIn("which only", run_check(self.name, self.lines, "g"))
