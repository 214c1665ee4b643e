# ============================================================================
# test_contexts.py : two sweep contexts in the model and the checker
# ============================================================================
import os
import tempfile
import unittest

from khice import check, logfile, simulate
from khice import engine as model
from khice import scenario as sc
from khice.scenario import ScenarioError
from khice.engine import (REG_STATUS, REG_SWEEP_FAILED_LBA, REG_SWEEP_STATUS, REG_VOLUME_WATERMARK, SWEEP_DONE,
                          SWEEP_HALT, SWEEP_HALTED, SWEEP_RESUME, SWEEP_START, sweep_address, sweep_register)
from khice.scenarios import CONTEXT_BASE, KEY_A, KEY_B, RECORD_VALID, SECTOR_NS, control, dual_case, drop_frame

REFMODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(os.path.dirname(REFMODEL), "tests", "cases")

STATUS_1 = sweep_address(REG_SWEEP_STATUS, 1)
FAILED_1 = sweep_address(REG_SWEEP_FAILED_LBA, 1)


class Probe(model.Observer):
    def __init__(self):
        self.reads = []

    def register(self, engine, event, value, known):
        self.reads.append((event.address, value, known, engine.register_choices))


def run(case, sram=None):
    if not isinstance(case.events[-1], sc.Drain):
        case.drain()
    probe = Probe()
    engine = model.Engine(case.variant, case.events, case.media, sram=sram)
    engine.run(probe)
    return engine, probe.reads


def exact(reads, address):
    """Values of the reads of one register, each known in every bit."""
    values = []
    for read_address, value, known, choices in reads:
        if read_address == address:
            if known != model.FULL or (choices is not None and len(choices.values) > 1):
                values.append(None)
            else:
                values.append(value)
    return values


def preset(volume0, watermark0, volume1, watermark1, end=0x20):
    words = {}
    for context, (volume, watermark) in enumerate(((volume0, watermark0), (volume1, watermark1))):
        base = 0x40010 + 4 * context
        words.update({base: (RECORD_VALID << 28) | (SWEEP_HALTED << 8) | volume, base + 1: watermark,
                      base + 2: end, base + 3: 0})
    return words


def ideal_lines(name):
    variant = "g" if name.startswith("g_") else "x"
    return simulate.simulate(os.path.join(CASES, name + ".scn"), variant).splitlines()


def checked(name, lines):
    variant = "g" if name.startswith("g_") else "x"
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
    fields = lines[found[occurrence]].split()
    lines[found[occurrence]] = " ".join(fields[:3] + ["%08x" % data])


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
class Registers(unittest.TestCase):
    def test_context_sets_are_0x20_apart(self):
        self.assertEqual(sweep_register(0x22C), (1, REG_SWEEP_STATUS))
        self.assertEqual(sweep_register(0x210), (0, REG_SWEEP_FAILED_LBA))
        self.assertIsNone(sweep_register(0x214))
        self.assertIsNone(sweep_register(0x240))

    def test_context_one_reads_idle_until_used(self):
        case = dual_case("contexts", "test")
        case.read(STATUS_1)
        case.read(FAILED_1)
        _, reads = run(case)
        self.assertEqual(exact(reads, STATUS_1), [0])
        self.assertEqual(exact(reads, FAILED_1), [0])


# ----------------------------------------------------------------------------
# Same-volume refusals
# ----------------------------------------------------------------------------
class Refusals(unittest.TestCase):
    def test_start_refused_while_the_other_runs_on_the_volume(self):
        case = dual_case("contexts", "test")
        case.sweep(0, 0x20, context=0)
        case.sweep(0, 0x20, context=1)
        case.read(STATUS_1)
        case.read(FAILED_1)
        engine, reads = run(case)
        self.assertEqual(exact(reads, STATUS_1), [0x18])
        self.assertEqual(exact(reads, FAILED_1), [None])
        self.assertEqual([sweep.context for sweep in engine.sweep_history], [0])

    def test_start_on_another_volume_runs_beside(self):
        case = dual_case("contexts", "test")
        case.sweep(0, 0x20, context=0)
        case.sweep(1, 0x60, context=1)
        case.drain()
        case.read(sweep_address(REG_SWEEP_STATUS, 0))
        case.read(STATUS_1)
        case.select_volume(1)
        case.read(REG_VOLUME_WATERMARK)
        _, reads = run(case)
        self.assertEqual(exact(reads, sweep_address(REG_SWEEP_STATUS, 0)), [SWEEP_DONE])
        self.assertEqual(exact(reads, STATUS_1), [SWEEP_DONE])
        self.assertEqual(exact(reads, REG_VOLUME_WATERMARK), [0x60])

    def test_done_context_keeps_its_volume(self):
        case = dual_case("contexts", "test")
        case.sweep(0, 0x20, context=0)
        case.drain()
        case.sweep(0, 0x20, context=1)
        case.read(STATUS_1)
        case.read(FAILED_1)
        _, reads = run(case)
        self.assertEqual(exact(reads, STATUS_1), [0x18])
        self.assertEqual(exact(reads, FAILED_1), [0x20])

    def test_refused_start_leaves_the_context_on_its_volume(self):
        case = dual_case("contexts", "test")
        case.sweep(0, 0x20, context=0)
        case.sweep(1, 0x60, context=1)
        case.drain()
        case.sweep(0, 0x20, context=1)
        case.sweep(1, 0x60, context=0)
        case.read(sweep_address(REG_SWEEP_STATUS, 0))
        case.read(sweep_address(REG_SWEEP_FAILED_LBA, 0))
        _, reads = run(case)
        self.assertEqual(exact(reads, sweep_address(REG_SWEEP_STATUS, 0)), [0x1C])
        self.assertEqual(exact(reads, sweep_address(REG_SWEEP_FAILED_LBA, 0)), [0x60])

    def test_restored_record_on_the_other_volume_is_refused(self):
        case = dual_case("contexts", "test")
        case.read(sweep_address(REG_SWEEP_STATUS, 0))
        case.read(STATUS_1)
        case.read(FAILED_1)
        case.read(REG_STATUS, 1 << 8)
        _, reads = run(case, preset(0, 0x08, 0, 0x10))
        self.assertEqual(exact(reads, sweep_address(REG_SWEEP_STATUS, 0)), [SWEEP_HALTED])
        self.assertEqual(exact(reads, STATUS_1), [0x1A])
        self.assertEqual(exact(reads, FAILED_1), [0x10])
        self.assertTrue(reads[-1][1] & (1 << 8))

    def test_records_on_two_volumes_both_restore(self):
        case = dual_case("contexts", "test")
        case.read(STATUS_1)
        _, reads = run(case, preset(0, 0x08, 1, 0x48))
        self.assertEqual(exact(reads, STATUS_1), [SWEEP_HALTED])

    def test_resumes_refused_until_context_one_moves(self):
        case = dual_case("contexts", "test")
        for context in range(2):
            control(case, context, SWEEP_RESUME)
        case.read(sweep_address(REG_SWEEP_STATUS, 0))
        case.read(sweep_address(REG_SWEEP_FAILED_LBA, 0))
        case.sweep(1, 0, context=1)
        case.drain()
        control(case, 0, SWEEP_RESUME)
        case.drain()
        case.read(sweep_address(REG_SWEEP_STATUS, 0))
        engine, reads = run(case, preset(0, 0x08, 0, 0x10))
        self.assertEqual(exact(reads, sweep_address(REG_SWEEP_STATUS, 0)), [0x1A, SWEEP_DONE])
        self.assertEqual(exact(reads, sweep_address(REG_SWEEP_FAILED_LBA, 0)), [0x08])
        self.assertEqual([(sweep.context, sweep.volume, sweep.low, sweep.high) for sweep in engine.sweep_history],
                         [(1, 1, 0x40, 0x40), (0, 0, 0, 0x20)])

    def test_core_reset_refuses_the_record_again(self):
        case = dual_case("contexts", "test")
        case.reset("core", 2000)
        case.drain()
        case.read(STATUS_1)
        case.read(FAILED_1)
        _, reads = run(case, preset(0, 0x08, 0, 0x10))
        self.assertEqual(exact(reads, STATUS_1), [0x1A])
        self.assertEqual(exact(reads, FAILED_1), [0x10])

    def test_preset_record_without_its_words_is_refused(self):
        words = preset(0, 0x08, 1, 0x48)
        del words[0x40016]
        with self.assertRaises(sc.ScenarioError):
            run(dual_case("contexts", "test"), words)


# ----------------------------------------------------------------------------
# Contexts side by side
# ----------------------------------------------------------------------------
class SideBySide(unittest.TestCase):
    def test_halt_of_one_context_leaves_the_other_done(self):
        case = dual_case("contexts", "test", sectors=0x40)
        case.sweep(0, 0x18, context=0)
        case.sweep(1, 0x70, context=1)
        case.after(6 * SECTOR_NS)
        control(case, 0, SWEEP_HALT)
        case.drain()
        case.read(sweep_address(REG_SWEEP_STATUS, 0))
        case.read(STATUS_1)
        _, reads = run(case)
        self.assertEqual(exact(reads, STATUS_1), [SWEEP_DONE])
        self.assertEqual(exact(reads, sweep_address(REG_SWEEP_STATUS, 0)), [None])

    def test_media_loss_leaves_both_to_finish(self):
        case = dual_case("contexts", "test")
        case.sweep(0, 0x20, context=0)
        case.sweep(1, 0x60, context=1)
        case.link_loss("media", 3000)
        case.drain()
        for context in range(2):
            case.read(sweep_address(REG_SWEEP_STATUS, context))
        _, reads = run(case)
        self.assertEqual(exact(reads, sweep_address(REG_SWEEP_STATUS, 0)) + exact(reads, STATUS_1),
                         [SWEEP_DONE, SWEEP_DONE])

    def test_failure_of_one_context_leaves_the_other_done(self):
        case = dual_case("contexts", "test")
        for _ in range(2):
            drop_frame(case, CONTEXT_BASE[1] + 5)
        case.sweep(0, 0x20, context=0)
        case.sweep(1, 0x60, context=1)
        case.drain()
        for context in range(2):
            case.read(sweep_address(REG_SWEEP_STATUS, context))
        case.read(FAILED_1)
        _, reads = run(case)
        self.assertEqual(exact(reads, sweep_address(REG_SWEEP_STATUS, 0)), [SWEEP_DONE])
        self.assertEqual(exact(reads, STATUS_1), [0x2A])
        self.assertEqual(exact(reads, FAILED_1), [0x45])

    def test_frame_drop_in_both_ranges_is_refused(self):
        case = dual_case("contexts", "test")
        drop_frame(case, 0x10)
        case.sweep(0, 0x20, context=0)
        case.sweep(1, 0x60, context=1)
        ranges = [(sweep.low, sweep.high) for sweep in run(case)[0].sweep_history]
        self.assertEqual(ranges, [(0, 0x20), (0x40, 0x60)])

        shared = dual_case("contexts", "test")
        shared.volume(1, KEY_A, KEY_B, 0x100, 0)
        drop_frame(shared, 0x10)
        shared.sweep(0, 0x20, context=0)
        shared.sweep(1, 0x20, context=1)
        with self.assertRaises(model.Unpredictable):
            run(shared)

    def test_one_start_per_context_per_segment(self):
        case = dual_case("contexts", "test")
        case.sweep(0, 0x20, context=0)
        case.sweep(1, 0x60, context=1)
        control(case, 1, SWEEP_START)
        with self.assertRaises(model.Unpredictable):
            run(case)


# ----------------------------------------------------------------------------
# Checker on bad logs of the two-context cases
# ----------------------------------------------------------------------------
class BadLogs(unittest.TestCase):
    def test_context_one_sector_left_under_the_old_key(self):
        name = "dual_sweep_collide"
        lines = ideal_lines(name)
        with open(os.path.join(CASES, name + ".media")) as handle:
            initial = [line for line in handle if line.startswith("S 1 45 ")][0].split()
        index = [number for number, line in enumerate(lines) if line.startswith("MEDIA 1 45 ")][0]
        lines[index] = "MEDIA 1 45 %s %s" % (initial[3], initial[4])
        self.assertIn("sector 1:45", checked(name, lines))

    def test_start_accepted_on_the_other_context_volume(self):
        name = "dual_sweep_refused_start"
        lines = ideal_lines(name)
        self.assertIsNone(checked(name, lines))
        replace_register(lines, STATUS_1, 0x01)
        self.assertIn("reads 00000001", checked(name, lines))

    def test_restored_record_taken_on_one_volume(self):
        name = "dual_sweep_restore_refused"
        lines = ideal_lines(name)
        self.assertIsNone(checked(name, lines))
        replace_register(lines, STATUS_1, SWEEP_HALTED)
        self.assertIn("reads 00000002", checked(name, lines))

    def test_resume_accepted_against_the_other_context(self):
        name = "g_dual_sweep_restore_refused"
        lines = ideal_lines(name)
        replace_register(lines, sweep_address(REG_SWEEP_STATUS, 0), 0x01, occurrence=1)
        self.assertIn("reads 00000001", checked(name, lines))

    def test_context_one_stopped_by_the_other_halt(self):
        name = "dual_sweep_halt_resume"
        lines = ideal_lines(name)
        replace_register(lines, STATUS_1, SWEEP_HALTED)
        self.assertIn("reads 00000002", checked(name, lines))


class HaltInSegment(unittest.TestCase):
    def test_resume_after_s_continues_the_halted_pass(self):
        case = dual_case("contexts", "test")
        case.sweep(0, 0x20, context=0)
        case.sweep(1, 0x60, context=1)
        control(case, 1, SWEEP_HALT)
        case.add(sc.ContextWait(1))
        control(case, 1, SWEEP_RESUME)
        case.drain()
        case.read(STATUS_1)
        _, reads = run(case)
        self.assertEqual(exact(reads, STATUS_1), [SWEEP_DONE])

    def test_resume_without_s_is_refused(self):
        case = dual_case("contexts", "test")
        case.sweep(1, 0x60, context=1)
        control(case, 1, SWEEP_HALT)
        case.add(sc.ContextWait(0))
        control(case, 1, SWEEP_RESUME)
        with self.assertRaises(model.Unpredictable):
            run(case)

    def test_s_and_i_lines_parse(self):
        events = sc.parse_scenario("S 1\nI 0\nD\n")
        self.assertEqual([sc.format_event(event) for event in events], ["S 1", "I 0", "D"])
        with self.assertRaises(ScenarioError):
            sc.parse_scenario("I 2\nD\n")


class AimedInjection(unittest.TestCase):
    name = "dual_sweep_ecc_reread"

    def test_second_start_needs_an_a_line(self):
        case = dual_case("contexts", "test", sectors=0x10)
        case.write(model.REG_DEBUG_INJECT, model.INJECT_DOUBLE)
        case.sweep(0, 0x10, context=0)
        case.sweep(1, 0x50, context=1)
        with self.assertRaises(model.Unpredictable):
            run(case)

    def test_error_taken_by_the_other_context(self):
        lines = ideal_lines(self.name)
        self.assertIsNone(checked(self.name, lines))
        index = [number for number, line in enumerate(lines) if line.startswith("MWRITE ")
                 and line.split()[4] == "2"][0]
        fields = lines[index].split()
        fields[2:4] = ["1", "40"]
        lines[index] = " ".join(fields)
        self.assertIn("left no aborted MWRITE of sector 0:0 (aborted: 1:40)", checked(self.name, lines))

    def test_error_without_the_store_that_follows(self):
        lines = ideal_lines(self.name)
        stores = [number for number, line in enumerate(lines) if line.startswith("MWRITE ")
                  and line.split()[2:5] == ["0", "0", "0"]]
        del lines[stores[-1]]
        self.assertIsNotNone(checked(self.name, lines))


class Preset(unittest.TestCase):
    def test_parse_and_format(self):
        words = {0x40010: 0x5A0000200, 0x40011: 8}
        self.assertEqual(sc.parse_sram(sc.format_sram(words, ["title"])), words)

    def test_bad_lines(self):
        for text in ("40010\n", "40010 5a0000200 1\n", "100000 1\n", "40010 1000000000\n", "# none\n",
                     "40010 1\n40010 2\n", "4001g 1\n"):
            with self.subTest(text=text), self.assertRaises(sc.ScenarioError):
                sc.parse_sram(text)



class SlotReturnLine(unittest.TestCase):
    def test_round_trip(self):
        event = sc.parse_event("IR 1 2", "test")
        self.assertEqual(event, sc.InsertReturn(1, 2))
        self.assertEqual(sc.format_event(event), "IR 1 2")

    def test_bad_fields_are_refused(self):
        for text in ("IR 2 1", "IR 0 0", "IR 0"):
            with self.assertRaises(ScenarioError):
                sc.parse_event(text, "test")


if __name__ == "__main__":
    unittest.main()
