# ============================================================================
# test_media_waits.py : held bridge answers and session restarts
# ============================================================================
import os
import tempfile
import unittest

from khice import check, formats, logfile, simulate
from khice import engine as model
from khice import scenario as sc
from khice import scenarios

REFMODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(os.path.dirname(REFMODEL), "tests", "cases")


def case_path(name):
    return os.path.join(CASES, name + ".scn")


def failure(name, text, variant="x"):
    with tempfile.TemporaryDirectory() as directory:
        path = os.path.join(directory, name + ".log")
        with open(path, "w") as handle:
            handle.write(text)
        try:
            check.check(case_path(name), path, variant)
        except (check.CheckFailure, logfile.LogError) as error:
            return str(error)
    return None


def completion_of(lines, tag, occurrence=0):
    found = [number for number, line in enumerate(lines)
             if line.split()[:1] == ["CPL"] and int(line.split()[2], 16) == tag]
    return found[occurrence]


class Predictions(model.Observer):
    def __init__(self):
        self.predictions = []

    def command(self, engine, command, prediction):
        self.predictions.append(prediction)
        return None


def predictions(name):
    events, media = check.load(case_path(name))
    observer = Predictions()
    model.Engine("x", events, media).run(observer)
    return observer.predictions


class BridgeHoldLine(unittest.TestCase):
    def test_round_trip(self):
        event = sc.parse_event("B sweep_stale 1f 0", "test")
        self.assertEqual(event, sc.BridgeHold("sweep_stale", 0x1F, 0))
        self.assertEqual(sc.format_event(event), "B sweep_stale 1f 0")

    def test_unknown_answer(self):
        with self.assertRaises(sc.ScenarioError):
            sc.parse_event("B frame 3 100", "test")

    def test_hold_near_its_limit_is_refused(self):
        case = scenarios.Case("near", "near")
        case.standard_setup()
        case.write(model.REG_MEDIA_READ_LIMIT, 100)
        case.add(sc.BridgeHold("ready", 2, 98000))
        case.command(0, False, 0, 0, 4)
        case.drain()
        with self.assertRaises(model.Unpredictable):
            model.Engine("x", case.events, case.media)

    def test_hold_without_its_command_is_refused(self):
        case = scenarios.Case("unmet", "unmet")
        case.standard_setup()
        case.add(sc.BridgeHold("ack", 2, 98000))
        case.command(0, False, 0, 0, 4)
        case.drain()
        with self.assertRaises(sc.ScenarioError):
            model.Engine("x", case.events, case.media)


class ReadReadyLate(unittest.TestCase):
    name = "wait_read_ready_late"

    def setUp(self):
        self.lines = simulate.simulate(case_path(self.name), "x").splitlines()

    def text(self):
        return "\n".join(self.lines) + "\n"

    def test_ideal_log_passes(self):
        self.assertIsNone(failure(self.name, self.text()))

    def test_held_read_and_write_behind_it_are_lost(self):
        held, behind = predictions(self.name)[:2]
        self.assertEqual(held.options, [{(formats.LINK_LOST, None)}] * 4)
        self.assertEqual(behind.options, [{formats.LINK_LOST}] * 2)
        self.assertTrue(behind.never_issued)

    def test_held_read_completing_ok_fails(self):
        index = completion_of(self.lines, 0)
        self.lines[index] = "CPL %s 0 0 0" % self.lines[index].split()[1]
        self.assertIn("LINK_LOST", failure(self.name, self.text()))

    def test_missing_restart_fails(self):
        self.lines = [line for line in self.lines if not line.startswith("SESSION") or line.split()[1] == "0"]
        self.assertIn("media session restarts", failure(self.name, self.text()))

    def test_epoch_not_the_next_fails(self):
        index = [number for number, line in enumerate(self.lines) if line.startswith("SESSION")][-1]
        fields = self.lines[index].split()
        self.lines[index] = "SESSION %s 7" % fields[1]
        self.assertIn("not the next", failure(self.name, self.text()))

    def test_count_of_the_restart_is_exact(self):
        index = [number for number, line in enumerate(self.lines)
                 if line.startswith("REG") and int(line.split()[2], 16) == model.REG_MEDIA_TIMEOUTS][0]
        self.lines[index] = "REG %s 154 00000000" % self.lines[index].split()[1]
        self.assertIn("154", failure(self.name, self.text()))


class WriteAckLate(unittest.TestCase):
    name = "wait_write_ack_late"

    def test_ideal_log_passes(self):
        self.assertIsNone(failure(self.name, simulate.simulate(case_path(self.name), "x")))

    def test_held_write_is_stored_and_d2_is_not(self):
        found = predictions(self.name)
        self.assertEqual(found[0].stored_late, frozenset([0]))
        self.assertEqual(found[0].options, [{formats.LINK_LOST}])
        self.assertTrue(found[1].never_issued and found[2].never_issued)
        d2 = next(prediction for prediction in found if prediction.command.tag == 6)
        self.assertEqual(d2.options, [{formats.LINK_LOST}])
        self.assertTrue(d2.never_issued)

    def test_stale_sweep_store_over_d2_fails(self):
        # The late sweep write of LBA 325 stored after D2, as without the restart
        lines = simulate.simulate(case_path(self.name), "x").splitlines()
        mwrites = [number for number, line in enumerate(lines) if line.startswith("MWRITE") and
                   line.split()[3] == "325"]
        end = next(number for number, line in enumerate(lines) if line.startswith("END"))
        fields = lines[mwrites[0]].split()
        fields[1] = lines[end].split()[1]
        lines.insert(end, " ".join(fields))
        self.assertIn("325", failure(self.name, "\n".join(lines) + "\n"))


class HeldWriteNonces(unittest.TestCase):
    def test_held_write_takes_exactly_one_value(self):
        case = scenarios.case_wait_write_ack_late("g")
        scenarios.build(case)
        engine = model.Engine("g", case.events, case.media)
        engine.run(model.Observer())
        exact = {(taken.command.tag, taken.start, taken.end) for taken in engine.command_nonces}
        self.assertIn((0, scenarios.GCM_COUNTER_BASE, scenarios.GCM_COUNTER_BASE + 1), exact)


class SweepFrames(unittest.TestCase):
    def test_late_and_stale_frames_are_counted(self):
        case = scenarios.case_sweep_read_late_frame()
        scenarios.build(case)
        reads = [event for event in case.events if isinstance(event, sc.RegRead)]
        timeouts = [event.expect for event in reads if event.address == model.REG_SWEEP_TIMEOUTS]
        protocol = [event.expect for event in reads
                    if event.address == model.REG_COUNTERS + 4 * model.COUNT_MEDIA_PROTOCOL and event.mask]
        self.assertEqual(timeouts[:2], [1, 3])
        self.assertEqual(protocol, [3])

    def test_abort_status_leaves_the_restart_open(self):
        case = scenarios.case_sweep_abort_ack_status()
        scenarios.build(case)
        read = [event for event in case.events
                if isinstance(event, sc.RegRead) and event.address == model.REG_SWEEP_TIMEOUTS][0]
        self.assertEqual(read.mask, 0xFFFF)
        protocol = [event.expect for event in case.events if isinstance(event, sc.RegRead)
                    and event.address == model.REG_COUNTERS + 4 * model.COUNT_MEDIA_PROTOCOL and event.mask]
        self.assertEqual(protocol, [1])


class SharedRestart(unittest.TestCase):
    name = "sweep_restart_once"

    @staticmethod
    def restart_counts(case):
        scenarios.build(case)
        return [event.expect >> 16 for event in case.events
                if isinstance(event, sc.RegRead) and event.address == model.REG_SWEEP_TIMEOUTS]

    def test_both_first_stripes_count_one_restart(self):
        self.assertEqual(self.restart_counts(scenarios.case_sweep_restart_once()), [1, 2, 3, 4])

    def test_second_count_in_a_round_fails(self):
        lines = simulate.simulate(case_path(self.name), "x").splitlines()
        index = [number for number, line in enumerate(lines)
                 if line.startswith("REG") and int(line.split()[2], 16) == model.REG_SWEEP_TIMEOUTS][1]
        lines[index] = "REG %s 248 00030000" % lines[index].split()[1]
        self.assertIn("248", failure(self.name, "\n".join(lines) + "\n"))

    def test_hold_past_the_first_two_stripes_counts_alone(self):
        case = scenarios.media_wait_case("shared_restart_apart", "holds on stripes 0 and 2", "x", range(0, 0x18))
        case.write(model.REG_SWEEP_MEDIA_LIMIT, 20)
        scenarios.hold_answer(case, "sweep_ready", 0x00, scenarios.HELD_NS)
        scenarios.hold_answer(case, "sweep_ready", 0x10, scenarios.HELD_NS)
        case.sweep(0, 0x18)
        case.drain()
        scenarios.wait_counts(case)
        self.assertEqual(self.restart_counts(case)[0], 2)



class HostSharedRestart(unittest.TestCase):
    name = "restart_count_once"

    def test_round_trip(self):
        event = sc.parse_event("RC 2", "test")
        self.assertEqual(event, sc.RestartCount(2))
        self.assertEqual(sc.format_event(event), "RC 2")
        for text in ("RC 0", "RC", "RC 1 2"):
            with self.assertRaises(sc.ScenarioError):
                sc.parse_event(text, "test")

    def test_host_and_sweep_holds_meet_one_restart(self):
        case = scenarios.case_restart_count_once()
        scenarios.build(case)
        reads = [event for event in case.events if isinstance(event, sc.RegRead)
                 and event.address in (model.REG_MEDIA_TIMEOUTS, model.REG_SWEEP_TIMEOUTS)]
        self.assertEqual({(event.address, event.mask) for event in reads},
                         {(model.REG_MEDIA_TIMEOUTS, 0xFFFF0000), (model.REG_SWEEP_TIMEOUTS, 0x0000FFFF)})
        counts = [event for event in case.events if isinstance(event, sc.RestartCount)]
        self.assertEqual(len(counts), scenarios.RESTART_ROUNDS)

    def test_ideal_log_passes(self):
        self.assertIsNone(failure(self.name, simulate.simulate(case_path(self.name), "x")))

    def test_wrong_restart_count_is_refused(self):
        case = scenarios.case_restart_count_once()
        line = [index for index, event in enumerate(case.events) if isinstance(event, sc.RestartCount)][0]
        case.events[line] = sc.RestartCount(2)
        with self.assertRaisesRegex(sc.ScenarioError, "expects 1 media session restarts"):
            scenarios.build(case)

    def test_host_read_after_a_wait_counts_alone(self):
        # A read sent 30 us after the pass's start waits in the next session and restarts it again
        case = scenarios.media_wait_case("host_restart_apart", "host hold after a wait", "x", range(0x10, 0x18),
                                         size=0x400, watermark=0x10)
        case.write(model.REG_SWEEP_MEDIA_LIMIT, 20)
        case.write(model.REG_MEDIA_READ_LIMIT, 17)
        scenarios.hold_answer(case, "sweep_ready", 0x10, scenarios.HELD_NS)
        scenarios.hold_answer(case, "ready", 0x190, scenarios.HELD_NS)
        case.sweep(0, 0x18)
        case.after(30000)
        case.command(5, False, 0, 0x190, 1)
        case.drain()
        case.add(sc.RestartCount(1))
        with self.assertRaisesRegex(sc.ScenarioError, "expects 2 media session restarts"):
            scenarios.build(case)


if __name__ == "__main__":
    unittest.main()
