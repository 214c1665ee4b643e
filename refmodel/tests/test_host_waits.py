# ============================================================================
# test_host_waits.py : host write and read waits past their limits
# ============================================================================
import os
import tempfile
import unittest

from khice import check, logfile, simulate
from khice import scenario as sc
from khice import engine as model
from khice.formats import LINK_LOST, OK, TIMEOUT
from khice.scenarios import KEY_A, WAIT_LIMIT_US, Case

REFMODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(os.path.dirname(REFMODEL), "tests", "cases")
LIMIT_NS = 1000 * WAIT_LIMIT_US


class Predictions(model.Observer):
    def __init__(self):
        self.commands = []
        self.reads = []

    def command(self, engine, command, prediction):
        self.commands.append(prediction)
        return None

    def register(self, engine, event, value, known):
        self.reads.append((event.address, value, known, engine.register_choices))


def predict(case, variant="x"):
    if not isinstance(case.events[-1], model.Drain):
        case.drain()
    observer = Predictions()
    engine = model.Engine(variant, case.events, case.media)
    engine.run(observer)
    return engine, observer


def limited_case():
    case = Case("test", "unit test")
    case.standard_setup()
    case.written(0, range(0, 0x10), KEY_A, 0x7000)
    case.write(model.REG_HOST_WRITE_LIMIT, WAIT_LIMIT_US)
    case.write(model.REG_HOST_READ_LIMIT, WAIT_LIMIT_US)
    return case


class WriteWaits(unittest.TestCase):
    def test_data_held_for_good_times_out_at_sector_zero(self):
        case = limited_case()
        case.add(sc.WriteStall(1, 0, 0, 0))
        case.command(1, True, 0, 4, 2, 0x7100)
        case.drain()
        case.read(model.REG_HOST_TIMEOUTS)
        _, observer = predict(case)
        (prediction,) = observer.commands
        self.assertEqual(prediction.options, [{TIMEOUT}, {TIMEOUT}])
        self.assertEqual(prediction.no_data, frozenset({0, 1}))
        self.assertEqual(prediction.window, (LIMIT_NS - model.GRANT_LEAD_NS,
                                             LIMIT_NS + model.LIMIT_SLACK_NS + model.CPL_SLACK_NS))
        (read,) = [read for read in observer.reads if read[0] == model.REG_HOST_TIMEOUTS]
        self.assertEqual((read[1], read[2]), (1, model.FULL))

    def test_first_sector_is_stored_and_the_rest_time_out(self):
        case = limited_case()
        case.add(sc.WriteStall(1, 1, 0, 0))
        case.command(1, True, 0, 0, 8, 0x7100)
        _, observer = predict(case)
        (prediction,) = observer.commands
        self.assertEqual(prediction.options[0], {OK})
        self.assertEqual(prediction.options[1:], [{TIMEOUT}] * 7)

    def test_answer_near_the_limit_is_refused(self):
        case = limited_case()
        case.add(sc.WriteStall(1, 0, 0, LIMIT_NS - model.FRAME_NS))
        case.command(1, True, 0, 0, 1, 0x7100)
        with self.assertRaises(model.Unpredictable):
            predict(case)

    def test_answer_under_the_limit_completes(self):
        case = limited_case()
        case.add(sc.WriteStall(1, 0, 0, LIMIT_NS - model.FRAME_NS - model.ANSWER_MARGIN_NS))
        case.command(1, True, 0, 0, 1, 0x7100)
        _, observer = predict(case)
        (prediction,) = observer.commands
        self.assertEqual(prediction.options, [{OK}])
        self.assertEqual(prediction.window[0], LIMIT_NS - model.ANSWER_MARGIN_NS - model.GRANT_LEAD_NS)

    def test_limit_off_with_data_never_sent_is_refused(self):
        case = limited_case()
        case.write(model.REG_HOST_WRITE_LIMIT, 0)
        case.add(sc.WriteStall(1, 0, 0, 0))
        case.command(1, True, 0, 0, 1, 0x7100)
        with self.assertRaises(model.Unpredictable):
            predict(case)

    def test_granted_write_lost_to_a_media_loss_completes_link_lost(self):
        case = limited_case()
        case.add(sc.WriteStall(1, 0, 0, 0))
        case.command(1, True, 0, 0, 2, 0x7100)
        case.add(sc.Await("grant", 1, 5000))
        case.link_loss("media", 3000)
        _, observer = predict(case)
        self.assertEqual(observer.commands[0].options, [{LINK_LOST}] * 2)

    def test_stale_frames_count_at_the_next_write_of_the_tag(self):
        case = limited_case()
        case.add(sc.WriteStall(5, 0, 0, 0))
        case.add(sc.StaleResend(5))
        case.command(5, True, 0, 0, 2, 0x7100)
        case.command(5, True, 0, 8, 2, 0x7200)
        case.drain()
        case.read(model.REG_COUNTERS + 4 * model.COUNT_HOST_PROTOCOL)
        _, observer = predict(case)
        (read,) = [read for read in observer.reads if read[0] == model.REG_COUNTERS + 4 * model.COUNT_HOST_PROTOCOL]
        self.assertEqual(str(read[3]), "2..2")

    def test_core_reset_restores_the_default_limit(self):
        case = limited_case()
        case.reset("core", 2000)
        case.read(model.REG_HOST_WRITE_LIMIT)
        _, observer = predict(case)
        (read,) = [read for read in observer.reads if read[0] == model.REG_HOST_WRITE_LIMIT]
        self.assertEqual(read[1], model.LIMIT_DEFAULT_US)


class ReadWaits(unittest.TestCase):
    def held_reads(self, awaited=True):
        case = limited_case()
        case.add(sc.CreditHold(400000))
        case.command(0, False, 0, 0, 2)
        if awaited:
            case.add(sc.Await("send", 1, 20000))
        case.command(1, False, 0, 8, 1)
        case.drain()
        case.read(model.REG_HOST_TIMEOUTS)
        return case

    def test_read_without_credit_for_its_first_block_times_out(self):
        _, observer = predict(self.held_reads())
        first, second = observer.commands
        self.assertTrue(all(status == OK for options in first.options for status, _ in options))
        self.assertEqual(second.options, [{(TIMEOUT, None)}])
        (read,) = [read for read in observer.reads if read[0] == model.REG_HOST_TIMEOUTS]
        self.assertEqual((read[1], read[2]), (0x10000, model.FULL))

    def test_reads_without_a_send_between_are_refused(self):
        with self.assertRaises(model.Unpredictable):
            predict(self.held_reads(awaited=False))

    def test_stall_inside_a_frame_counts_once_and_completes(self):
        case = limited_case()
        case.add(sc.CreditStall(0, 18, 400000))
        case.command(0, False, 0, 0, 8)
        case.command(1, False, 0, 8, 8)
        case.drain()
        case.read(model.REG_HOST_TIMEOUTS, 0xFFFF)
        _, observer = predict(case)
        stalled, later = observer.commands
        self.assertTrue(all(status == OK for options in stalled.options for status, _ in options))
        self.assertIn((TIMEOUT, None), later.options[0])
        (read,) = [read for read in observer.reads if read[0] == model.REG_HOST_TIMEOUTS]
        self.assertEqual(str(read[3]), "[15:0] 0..0, [31:16] 1..2")
        self.assertFalse(read[3].allows(0))
        self.assertTrue(read[3].allows(0x20000))


def ideal(name):
    variant = "g" if name.startswith("g_") else "x"
    return simulate.simulate(os.path.join(CASES, name + ".scn"), variant).splitlines(), variant


def checked(name, lines, variant):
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


def line_of(lines, prefix, tag):
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == prefix and fields[2] == tag:
            return index
    raise AssertionError("no %s line for tag %s" % (prefix, tag))


class CheckedLogs(unittest.TestCase):
    def test_completion_before_the_limit_fails(self):
        lines, variant = ideal("wait_write_first_sector")
        self.assertIsNone(checked("wait_write_first_sector", lines, variant))
        grant = int(lines[line_of(lines, "GRANT", "2")].split()[1])
        index = line_of(lines, "CPL", "2")
        fields = lines[index].split()
        fields[1] = str(grant + LIMIT_NS // 2)
        lines[index] = " ".join(fields)
        self.assertIn("after its GRANT", checked("wait_write_first_sector", lines, variant))

    def test_ok_in_place_of_timeout_fails(self):
        lines, variant = ideal("wait_write_first_sector")
        index = line_of(lines, "CPL", "2")
        fields = lines[index].split()
        fields[3:5] = ["0", "0"]
        lines[index] = " ".join(fields)
        self.assertIn("model expects TIMEOUT at sector 1", checked("wait_write_first_sector", lines, variant))

    def test_wrong_grant_number_fails(self):
        lines, variant = ideal("wait_write_stale_grant")
        index = [position for position, line in enumerate(lines) if line.startswith("GRANT")][1]
        fields = lines[index].split()
        fields[3] = "1"
        lines[index] = " ".join(fields)
        self.assertIn("grant number 1 after 1", checked("wait_write_stale_grant", lines, variant))

    def test_read_data_of_a_timed_out_read_fails(self):
        lines, variant = ideal("wait_read_credit_first")
        index = line_of(lines, "CPL", "1")
        data = "RDATA %s 1 0 %s" % (lines[index].split()[1], "00" * 4096)
        lines.insert(index, data)
        self.assertIsNotNone(checked("wait_read_credit_first", lines, variant))

    def test_g_timed_out_write_takes_one_value(self):
        engine = model.Engine("g", *check.load(os.path.join(CASES, "g_wait_write_nonce.scn")))
        engine.run(model.Observer())
        taken = sorted((nonces.start, nonces.end) for nonces in engine.command_nonces)
        base = 0x1000
        self.assertEqual(taken, [(base, base + 1), (base + 1, base + 2), (base + 2, base + 3), (base + 3, base + 4)])


if __name__ == "__main__":
    unittest.main()
