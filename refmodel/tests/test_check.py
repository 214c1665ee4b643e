# ============================================================================
# test_check.py : log checker against ideal and corrupted logs
# ============================================================================
import os
import subprocess
import sys
import tempfile
import unittest

from khice import check, logfile, simulate
from khice.scenario import ScenarioError

REFMODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(os.path.dirname(REFMODEL), "tests", "cases")
RELEASE_CASES = ("rate_host_3g6", "rate_mixed")


def scenario(name):
    return os.path.join(CASES, name + ".scn")


def variant(name):
    return "g" if name.startswith("g_") else "x"


def ideal_lines(name):
    return simulate.simulate(scenario(name), variant(name)).splitlines()


class Checked:
    """Runs the checker on log text and returns its failure message, or None on a pass."""

    def __init__(self, name):
        self.name = name

    def __call__(self, lines):
        with tempfile.NamedTemporaryFile("w", suffix=".log", delete=False) as handle:
            handle.write("\n".join(lines) + ("\n" if lines else ""))
            path = handle.name
        try:
            check.check(scenario(self.name), path, variant(self.name))
        except (check.CheckFailure, logfile.LogError) as error:
            return str(error)
        finally:
            os.unlink(path)
        return None


def first(lines, prefix, predicate=lambda fields: True):
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == prefix and predicate(fields):
            return index
    raise AssertionError("no %s line" % prefix)


def flip_nibble(text, position):
    digit = int(text[position], 16) ^ 0x1
    return text[:position] + "%x" % digit + text[position + 1:]


# The host breaks the counter recovery rule on purpose in these cases.
BROKEN_HOST_CASES = {"g_nonce_below_checkpoint"}


class IdealLogs(unittest.TestCase):
    def test_every_case_passes_its_own_ideal_log(self):
        names = sorted(name[:-4] for name in os.listdir(CASES) if name.endswith(".scn"))
        self.assertGreater(len(names), 20)
        for name in names:
            if name in RELEASE_CASES:
                continue
            with self.subTest(case=name):
                if name in BROKEN_HOST_CASES:
                    self.assertIn("reuses", Checked(name)(ideal_lines(name)))
                else:
                    self.assertIsNone(Checked(name)(ideal_lines(name)))


class CorruptedLogs(unittest.TestCase):
    def setUp(self):
        self.name = "host_rw_sizes"
        self.lines = ideal_lines(self.name)
        self.check = Checked(self.name)
        self.assertIsNone(self.check(self.lines))

    def test_flipped_data_nibble(self):
        index = first(self.lines, "RDATA")
        fields = self.lines[index].split()
        fields[4] = flip_nibble(fields[4], 1000)
        self.lines[index] = " ".join(fields)
        message = self.check(self.lines)
        self.assertIn("RDATA of sector 0", message)
        self.assertIn("word 125", message)

    def test_dropped_completion(self):
        index = first(self.lines, "CPL", lambda fields: fields[2] == "3")
        del self.lines[index]
        self.assertIsNotNone(self.check(self.lines))

    def test_changed_status(self):
        index = first(self.lines, "CPL", lambda fields: fields[3] == "3")
        fields = self.lines[index].split()
        fields[3] = "2"
        self.lines[index] = " ".join(fields)
        self.assertIn("model expects UNWRITTEN", self.check(self.lines))

    def test_link_lost_where_nothing_can_cause_it(self):
        index = first(self.lines, "CPL", lambda fields: fields[3] == "0")
        fields = self.lines[index].split()
        fields[3] = "4"
        self.lines[index] = " ".join(fields)
        self.assertIn("LINK_LOST", self.check(self.lines))

    def test_duplicate_completion(self):
        index = first(self.lines, "CPL")
        self.lines.insert(index + 1, self.lines[index])
        self.assertIsNotNone(self.check(self.lines))

    def test_data_after_its_completion(self):
        index = first(self.lines, "RDATA")
        fields = self.lines[index].split()
        tag = fields[2]
        completion = first(self.lines, "CPL", lambda f: f[2] == tag and int(f[1]) > int(fields[1]))
        fields[1] = self.lines[completion].split()[1]
        self.lines.pop(index)
        self.lines.insert(completion, " ".join(fields))
        self.assertIn("without RDATA", self.check(self.lines))

    def test_register_value(self):
        index = first(self.lines, "REG")
        fields = self.lines[index].split()
        fields[3] = "%08x" % (int(fields[3], 16) ^ 0x100)
        self.lines[index] = " ".join(fields)
        self.assertIn("expected", self.check(self.lines))

    def test_missing_end(self):
        index = first(self.lines, "END")
        self.assertIn("no END", self.check(self.lines[:index]))

    def test_start_line(self):
        time = self.lines[0].split()[1]
        self.lines.insert(0, "START %s" % time)
        self.assertIsNone(self.check(self.lines))
        self.lines.insert(1, "START %s" % time)
        self.assertIn("START listed twice", self.check(self.lines))

    def test_empty_log(self):
        self.assertIn("empty", self.check([]))

    def test_unparsed_line(self):
        time = self.lines[2].split()[1]
        self.lines.insert(3, "CPL %s 0 zero 0" % time)
        self.assertIn("not a hex number", self.check(self.lines))
        self.lines[3] = "HELLO %s" % time
        self.assertIn("cannot parse", self.check(self.lines))

    def test_media_image(self):
        index = first(self.lines, "MEDIA")
        fields = self.lines[index].split()
        fields[4] = flip_nibble(fields[4], 77)
        self.lines[index] = " ".join(fields)
        self.assertIn("ciphertext of sector", self.check(self.lines))
        del self.lines[index]
        self.assertIn("missing from the final media image", self.check(self.lines))

    def test_extra_media_write(self):
        index = first(self.lines, "MWRITE")
        self.lines.insert(index, self.lines[index])
        self.assertIn("stored 2 times", self.check(self.lines))


class SweepLogs(unittest.TestCase):
    def test_sector_left_under_old_key(self):
        name = "sweep_basic"
        lines = ideal_lines(name)
        with open(os.path.join(CASES, name + ".media")) as handle:
            initial = [line for line in handle if line.startswith("S 0 5 ")][0].split()
        index = first(lines, "MEDIA", lambda fields: fields[1:3] == ["0", "5"])
        lines[index] = "MEDIA 0 5 %s %s" % (initial[3], initial[4])
        message = Checked(name)(lines)
        self.assertIn("metadata of sector 0:5", message)

    def test_stale_write_over_newer_data(self):
        from khice import crypto, formats
        from khice.scenarios import KEY_B
        name = "sweep_drain_two_writes"
        lines = ideal_lines(name)
        meta, data = crypto.x_sector(KEY_B.bytes, KEY_B.slot, KEY_B.generation, 0, 0x11, formats.pattern(0xC600))
        index = first(lines, "MEDIA", lambda fields: fields[1:3] == ["0", "11"])
        lines[index] = "MEDIA 0 11 %s %s" % (meta.hex(), data.hex())
        self.assertIn("ciphertext of sector 0:11 differs", Checked(name)(lines))

    def test_write_above_watermark_under_new_key(self):
        name = "sweep_basic"
        lines = ideal_lines(name)
        del lines[first(lines, "MWRITE", lambda fields: fields[3] == "9")]
        self.assertIn("sector 0:9 was stored 1 times", Checked(name)(lines))

    def test_sector_encrypted_twice(self):
        name = "sweep_resume_core_reset"
        lines = ideal_lines(name)
        index = first(lines, "MWRITE", lambda fields: fields[3] == "3")
        lines.insert(index, lines[index])
        self.assertIn("sector 0:3 was stored 2 times", Checked(name)(lines))

    def test_link_lost_is_accepted_where_a_link_drops(self):
        name = "reset_media_rx"
        lines = ideal_lines(name)
        index = first(lines, "CPL", lambda fields: fields[2] == "2")
        fields = lines[index].split()
        fields[3] = "4"
        lines[index] = " ".join(fields)
        self.assertIsNone(Checked(name)(lines))
        index = first(lines, "CPL", lambda fields: fields[2] == "4")
        fields = lines[index].split()
        fields[3] = "4"
        lines[index] = " ".join(fields)
        self.assertIn("LINK_LOST", Checked(name)(lines))


class CommandLine(unittest.TestCase):
    def run_tool(self, *arguments):
        environment = dict(os.environ, PYTHONPATH=REFMODEL)
        return subprocess.run([sys.executable, "-m"] + list(arguments), env=environment,
                              capture_output=True, text=True, timeout=120)

    def test_simulate_then_check_then_fail(self):
        with tempfile.TemporaryDirectory() as directory:
            log = os.path.join(directory, "case.log")
            result = self.run_tool("khice.simulate", "--scenario", scenario("link_crc_replay"),
                                   "--log", log, "--variant", "x")
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            result = self.run_tool("khice.check", "--scenario", scenario("link_crc_replay"),
                                   "--log", log, "--variant", "x")
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertTrue(result.stdout.startswith("PASS link_crc_replay"))

            with open(log) as handle:
                lines = handle.read().splitlines()
            index = first(lines, "RDATA")
            fields = lines[index].split()
            fields[4] = flip_nibble(fields[4], 5)
            lines[index] = " ".join(fields)
            with open(log, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            result = self.run_tool("khice.check", "--scenario", scenario("link_crc_replay"),
                                   "--log", log, "--variant", "x")
            self.assertEqual(result.returncode, 1)
            self.assertTrue(result.stdout.startswith("FAIL link_crc_replay"))

            result = self.run_tool("khice.check", "--scenario", scenario("link_crc_replay"),
                                   "--log", os.path.join(directory, "absent.log"), "--variant", "x")
            self.assertEqual(result.returncode, 1)
            self.assertIn("cannot read log", result.stdout)

    def test_stale_scenario_expectation(self):
        with tempfile.TemporaryDirectory() as directory:
            with open(scenario("key_load_cs_cut")) as handle:
                text = handle.read().replace("R 018 0001ffdf ffffffff", "R 018 0001ffff ffffffff")
            path = os.path.join(directory, "key_load_cs_cut.scn")
            with open(path, "w") as handle:
                handle.write(text)
            log = os.path.join(directory, "case.log")
            with open(log, "w") as handle:
                handle.write(simulate.simulate(path, "x"))
            with self.assertRaises(ScenarioError):
                check.check(path, log, "x")


if __name__ == "__main__":
    unittest.main()


class VariantGLogs(unittest.TestCase):
    def setUp(self):
        import struct
        from khice import crypto, formats, scenarios
        from khice.engine import REG_SWEEP_STATUS, REG_SWEEP_FAILED_LBA
        case = scenarios.Case("g_smoke", "variant G smoke case", variant="g")
        case.standard_setup()
        case.written(0, range(0, 4), scenarios.GCM_KEY_A, 0xD000)
        meta, data = case.media[(0, 3)]
        meta = bytearray(meta)
        meta[30] ^= 0x01
        meta[60:] = struct.pack(">I", formats.metadata_crc(bytes(meta[:60])))
        case.media[(0, 3)] = (bytes(meta), data)
        case.command(0, True, 0, 8, 2, 0xD100)
        case.drain()
        case.command(1, False, 0, 0, 3)
        case.command(2, False, 0, 3, 1)
        case.command(3, False, 0, 8, 2)
        case.drain()
        case.sweep(0, 0x10)
        case.drain()
        case.read(REG_SWEEP_STATUS)
        case.read(REG_SWEEP_FAILED_LBA)
        case.drain()
        self.directory = tempfile.TemporaryDirectory()
        for name, text in scenarios.build(case).items():
            with open(os.path.join(self.directory.name, name), "w") as handle:
                handle.write(text)
        self.scenario = os.path.join(self.directory.name, "g_smoke.scn")
        self.lines = simulate.simulate(self.scenario, "g").splitlines()
        self.crypto, self.formats = crypto, formats

    def tearDown(self):
        self.directory.cleanup()

    def check(self, lines):
        path = os.path.join(self.directory.name, "g_smoke.log")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        try:
            check.check(self.scenario, path, "g")
        except (check.CheckFailure, logfile.LogError) as error:
            return str(error)
        return None

    def media_line(self, lba):
        return first(self.lines, "MEDIA", lambda fields: fields[1:3] == ["0", "%x" % lba])

    def test_ideal_log_passes(self):
        self.assertIsNone(self.check(self.lines))
        statuses = [line.split()[3] for line in self.lines if line.startswith("CPL")]
        self.assertEqual(statuses, ["0", "0", "1", "0"])
        self.assertIn("REG", " ".join(self.lines))

    def test_tag_corruption(self):
        index = self.media_line(1)
        fields = self.lines[index].split()
        fields[3] = flip_nibble(fields[3], 60)
        self.lines[index] = " ".join(fields)
        self.assertIn("does not decrypt", self.check(self.lines))

    def test_nonce_reuse_and_range(self):
        from khice.scenarios import GCM_KEY_A, GCM_KEY_B
        crypto, formats = self.crypto, self.formats
        other = formats.decode_metadata(bytes.fromhex(self.lines[self.media_line(8)].split()[3]))
        index = self.media_line(9)
        mine = formats.decode_metadata(bytes.fromhex(self.lines[index].split()[3]))
        self.assertEqual(mine.slot, other.slot)
        key = {1: GCM_KEY_A, 2: GCM_KEY_B}[mine.slot]
        plain = formats.pattern(0xD101)
        for counter, message in ((crypto.gcm_counter(other.nonce), "reuses the nonce"),
                                 (0x2000, "slot %d's writes took" % mine.slot)):
            meta, data = crypto.g_sector(key.bytes, key.slot, key.generation, 0, 9, counter, plain)
            lines = list(self.lines)
            lines[index] = "MEDIA 0 9 %s %s" % (meta.hex(), data.hex())
            self.assertIn(message, self.check(lines))
