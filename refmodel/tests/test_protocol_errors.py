# ============================================================================
# test_protocol_errors.py : malformed frames of the host and the bridge
# ============================================================================
import os
import tempfile
import unittest

from khice import check, logfile, simulate
from khice import engine as model
from khice import scenario as sc
from khice import scenarios

REFMODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(os.path.dirname(REFMODEL), "tests", "cases")
HOST_COUNTER = model.REG_COUNTERS + 4 * model.COUNT_HOST_PROTOCOL
MEDIA_COUNTER = model.REG_COUNTERS + 4 * model.COUNT_MEDIA_PROTOCOL


def case_path(name):
    return os.path.join(CASES, name + ".scn")


def failure(name, text):
    with tempfile.TemporaryDirectory() as directory:
        path = os.path.join(directory, name + ".log")
        with open(path, "w") as handle:
            handle.write(text)
        try:
            check.check(case_path(name), path, "x")
        except (check.CheckFailure, logfile.LogError) as error:
            return str(error)
    return None


def checked_counts(case, address):
    scenarios.build(case)
    return [event.expect for event in case.events
            if isinstance(event, sc.RegRead) and event.address == address and event.mask]


class Lines(unittest.TestCase):
    def test_round_trip(self):
        for text, event in (("HA 3 0 2000", sc.FrameAgain(3, 0, 2000)), ("HL 5 1 37", sc.LongFrame(5, 1, 37)),
                            ("HM 6", sc.ClassMessage(6)), ("BS 40 35", sc.StrayFrame(0x40, 35))):
            self.assertEqual(sc.parse_event(text, "test"), event)
            self.assertEqual(sc.format_event(event), text)

    def test_bad_fields_are_refused(self):
        for text in ("HA 3 8 0", "HL 5 0 36", "HL 5 0 65", "BS 40 0", "HM 6 1"):
            with self.assertRaises(sc.ScenarioError):
                sc.parse_event(text, "test")


class Counts(unittest.TestCase):
    def test_each_frame_again_counts_once(self):
        self.assertEqual(checked_counts(scenarios.case_host_write_data_twice(), HOST_COUNTER), [1, 2])

    def test_each_malformed_frame_counts_once(self):
        case = scenarios.case_protocol_frames_malformed()
        self.assertEqual(checked_counts(case, HOST_COUNTER), [1, 2])
        self.assertEqual(checked_counts(scenarios.case_protocol_frames_malformed(), MEDIA_COUNTER), [1])

    def test_frame_of_an_invalid_write_is_not_counted(self):
        case = scenarios.Case("again_invalid", "frame again for a write past the volume size")
        case.standard_setup()
        case.add(sc.FrameAgain(3, 0, 0))
        case.command(3, True, 0, 0x3F, 2, 0x7300)
        case.drain()
        case.read(HOST_COUNTER)
        self.assertEqual(checked_counts(case, HOST_COUNTER), [0])

    def test_stray_frame_beside_a_command_is_refused(self):
        case = scenarios.Case("stray_beside_read", "stray frame while a read may hold its id")
        case.standard_setup()
        case.command(0, False, 0, 0, 1)
        case.add(sc.StrayFrame(0x00, 35))
        case.drain()
        with self.assertRaises(model.Unpredictable):
            scenarios.build(case)


class CheckedLogs(unittest.TestCase):
    def test_ideal_log_passes_and_a_double_count_fails(self):
        for name, address in (("host_write_data_twice", 0x328), ("protocol_frames_malformed", 0x32C)):
            lines = simulate.simulate(case_path(name), "x").splitlines()
            self.assertIsNone(failure(name, "\n".join(lines) + "\n"))
            index = [number for number, line in enumerate(lines)
                     if line.startswith("REG") and int(line.split()[2], 16) == address][0]
            fields = lines[index].split()
            lines[index] = "REG %s %s %08x" % (fields[1], fields[2], 2 * int(fields[3], 16))
            self.assertIn("%x" % address, failure(name, "\n".join(lines) + "\n"))


if __name__ == "__main__":
    unittest.main()
