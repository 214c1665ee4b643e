# ============================================================================
# test_murphi_cases.py : Murphi counterexample cases against the model
# ============================================================================
import os
import tempfile
import unittest

from khice import check, crypto, formats, logfile, scenarios, simulate
from khice.scenario import Command, Latency, LinkLoss, Reset, Wait, read_scenario

CASES = scenarios.DEFAULT_OUT
NAMES = ("murphi_release_after_watermark", "murphi_drain_crossing", "murphi_partial_lock_check",
         "murphi_admit_behind_waiter", "murphi_sram_reset_lookup", "murphi_stale_read_after_core_reset",
         "murphi_write_in_bridge_core_reset", "murphi_write_in_bridge_link_loss", "murphi_halt_issued_writes",
         "murphi_halt_watermark_hold", "murphi_lookup_behind_insert", "murphi_sram_reset_stale_entry",
         "murphi_sram_reset_during_clear")
SEED = scenarios.MURPHI_SEED


def case_path(name):
    return os.path.join(CASES, name + ".scn")


def ideal_log(name):
    return simulate.simulate(case_path(name), "x")


def failure(name, text):
    """The checker's complaint about a log, or None when it passes."""
    with tempfile.TemporaryDirectory() as directory:
        path = os.path.join(directory, name + ".log")
        with open(path, "w") as handle:
            handle.write(text)
        try:
            check.check(case_path(name), path, "x")
        except (check.CheckFailure, logfile.LogError) as error:
            return str(error)
    return None


def sector(key, lba, seed):
    meta, data = crypto.x_sector(key.bytes, key.slot, key.generation, 0, lba, formats.pattern(seed))
    return "MEDIA 0 %x %s %s" % (lba, meta.hex(), data.hex())


def with_sector(text, lba, line):
    lines = text.splitlines()
    places = [number for number, old in enumerate(lines) if old.startswith("MEDIA 0 %x " % lba)]
    if len(places) != 1:
        raise AssertionError("log has %d MEDIA lines for LBA %x" % (len(places), lba))
    lines[places[0]] = line
    return "\n".join(lines) + "\n"


def hung_before(text, tag):
    """Log of a run that the stall limit stops before the completion of tag."""
    lines = text.splitlines()
    stop = next(number for number, line in enumerate(lines) if line.split()[:1] == ["CPL"]
                and int(line.split()[2], 16) == tag)
    return "\n".join(lines[:stop]) + "\n"


def with_completion(text, tag, status=None, index=0):
    """Completion of tag changed to status, or removed with its grant when status is None."""
    lines = []
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] in (["RDATA"], ["CPL"], ["GRANT"]) and int(fields[2], 16) == tag:
            if fields[0] == "CPL" and status is not None:
                lines.append("CPL %s %x %x %x" % (fields[1], tag, status, index))
            continue
        lines.append(line)
    return "\n".join(lines) + "\n"


def with_read_data(text, tag, index, seed):
    lines = []
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["RDATA"] and int(fields[2], 16) == tag and int(fields[3], 16) == index:
            line = "RDATA %s %x %x %s" % (fields[1], tag, index, formats.pattern(seed).hex())
        lines.append(line)
    return "\n".join(lines) + "\n"


def with_stores(text, lba, count):
    """The log with exactly count MWRITE lines of status 0 for the LBA, all at the time of the last."""
    lines = text.splitlines()
    places = [number for number, line in enumerate(lines) if line.split()[:1] == ["MWRITE"]
              and line.split()[3:5] == ["%x" % lba, "0"]]
    if not places:
        raise AssertionError("log stores LBA %x nowhere" % lba)
    last = lines[places[-1]]
    at = places[-1] - (len(places) - 1)
    lines = [line for number, line in enumerate(lines) if number not in places]
    lines[at:at] = [last] * count
    return "\n".join(lines) + "\n"


class Cases(unittest.TestCase):
    def test_every_case_is_generated(self):
        files = scenarios.generate()
        for name in NAMES:
            with self.subTest(name=name):
                self.assertIn(name + ".scn", files)
                self.assertIn(name + ".media", files)

    def test_ideal_logs_pass(self):
        for name in NAMES:
            with self.subTest(name=name):
                self.assertIsNone(failure(name, ideal_log(name)))

    def test_traffic_waits_for_the_engine(self):
        for name in NAMES:
            with self.subTest(name=name):
                events = read_scenario(case_path(name))
                ready = 0
                last = 0
                for event in events:
                    if isinstance(event, Wait):
                        last = event.time
                        if event.time >= scenarios.ENGINE_READY_NS and not ready:
                            ready = event.time
                    clear_cut = isinstance(event, Reset) and event.domain == "sram" and not ready
                    if isinstance(event, (Command, LinkLoss)) or (isinstance(event, Reset) and not clear_cut):
                        self.assertTrue(ready, "%s before the engine is ready" % event)
                # The clear-cut case must wait out a whole table clear after
                # its board reset, so its traffic ends later.
                limit = 2500000 if name == "murphi_sram_reset_during_clear" else 500000
                self.assertLess(last - ready, limit)

    def test_latency_lines_are_separated(self):
        for name in NAMES:
            with self.subTest(name=name):
                events = read_scenario(case_path(name))
                for before, after in zip(events, events[1:]):
                    self.assertFalse(isinstance(before, Latency) and isinstance(after, Latency),
                                     "line %d follows a G line directly" % after.line)


class Counterexamples(unittest.TestCase):
    """The log that the engine of each counterexample would write must fail."""

    def assert_fails(self, name, text, words):
        complaint = failure(name, text)
        self.assertIsNotNone(complaint, "%s: the counterexample outcome passes" % name)
        self.assertIn(words, complaint)

    def old_key_write(self, name, lba, seed, stores=2):
        text = with_sector(ideal_log(name), lba, sector(scenarios.KEY_A, lba, seed))
        return with_stores(text, lba, stores)

    def lost_write(self, name, lba, stores=2):
        text = with_sector(ideal_log(name), lba, sector(scenarios.KEY_B, lba, SEED + lba))
        return with_stores(text, lba, stores)

    def test_write_under_old_key_behind_watermark(self):
        for name, lba, seed in (("murphi_release_after_watermark", 8, SEED + 0x200),
                                ("murphi_sram_reset_lookup", 6, SEED + 0x500),
                                ("murphi_halt_watermark_hold", 8, SEED + 0x800)):
            with self.subTest(name=name):
                self.assert_fails(name, self.old_key_write(name, lba, seed), "sector 0:%x" % lba)

    def test_host_write_overwritten_by_sweep(self):
        for name, lba in (("murphi_drain_crossing", 6), ("murphi_lookup_behind_insert", 6)):
            with self.subTest(name=name):
                self.assert_fails(name, self.lost_write(name, lba), "sector 0:%x" % lba)
        for name, lba in (("murphi_sram_reset_lookup", 7), ("murphi_halt_issued_writes", 6)):
            with self.subTest(name=name):
                text = with_read_data(self.lost_write(name, lba), 0x18, lba - 6, SEED + lba)
                self.assert_fails(name, text, "RDATA of sector %d" % (lba - 6))

    def test_write_from_the_old_session_lands(self):
        for name, status in (("murphi_write_in_bridge_core_reset", None),
                             ("murphi_write_in_bridge_link_loss", formats.LINK_LOST)):
            with self.subTest(name=name, outcome="old key"):
                text = with_completion(self.old_key_write(name, 6, SEED + 0x600), 0, status)
                self.assert_fails(name, text, "sector 0:6")
            with self.subTest(name=name, outcome="overwritten"):
                text = with_read_data(with_completion(self.lost_write(name, 6), 0, status), 0x18, 0, SEED + 6)
                self.assert_fails(name, text, "sector 0:6 was stored 2 times")
            with self.subTest(name=name, outcome="cancelled"):
                text = with_read_data(with_completion(self.lost_write(name, 6, 1), 0, status), 0x18, 0, SEED + 6)
                self.assertIsNone(failure(name, text))

    def test_deadlock(self):
        for name, tag in (("murphi_partial_lock_check", 0), ("murphi_admit_behind_waiter", 1),
                          ("murphi_sram_reset_stale_entry", 1), ("murphi_sram_reset_during_clear", 0)):
            with self.subTest(name=name):
                self.assert_fails(name, hung_before(ideal_log(name), tag), "no END line")

    def test_read_after_core_reset_must_find_a_session(self):
        name = "murphi_stale_read_after_core_reset"
        text = with_completion(ideal_log(name), 1, formats.LINK_LOST)
        self.assert_fails(name, text, "LINK_LOST")


if __name__ == "__main__":
    unittest.main()
