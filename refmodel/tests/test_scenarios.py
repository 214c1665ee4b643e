# ============================================================================
# test_scenarios.py : committed scenario files match their generator
# ============================================================================
import contextlib
import io
import os
import shutil
import tempfile
import unittest

from khice import scenarios
from khice.scenario import parse_scenario, format_scenario, parse_media, ScenarioError

CASES = scenarios.DEFAULT_OUT


def run_check(directory):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = scenarios.main(["--check", "--out", directory])
    return status, output.getvalue()


class Generator(unittest.TestCase):
    def test_committed_files_are_current(self):
        status, output = run_check(CASES)
        self.assertEqual(status, 0, output)

    def test_check_fails_on_stale_files(self):
        with tempfile.TemporaryDirectory() as directory:
            for name in os.listdir(CASES):
                if name.endswith((".scn", ".media", ".sram", ".record")):
                    shutil.copy(os.path.join(CASES, name), directory)
            self.assertEqual(run_check(directory)[0], 0)

            path = os.path.join(directory, "sweep_basic.scn")
            with open(path, "a") as handle:
                handle.write("D\n")
            status, output = run_check(directory)
            self.assertEqual(status, 1)
            self.assertIn("sweep_basic.scn (differs)", output)

            os.unlink(os.path.join(directory, "host_rw_sizes.scn"))
            shutil.copy(os.path.join(CASES, "link_stall.media"), os.path.join(directory, "retired.media"))
            status, output = run_check(directory)
            self.assertIn("host_rw_sizes.scn (missing)", output)
            self.assertIn("retired.media (no longer generated)", output)

    def test_every_case_name_is_generated(self):
        names = {name.rsplit(".", 1)[0] for name in scenarios.generate()}
        expected = {"host_rw_sizes", "link_crc_replay", "link_stall", "clock_drift", "reset_core", "reset_sram",
                    "reset_host_rx", "reset_host_tx", "reset_media_rx", "reset_media_tx", "reset_qspi",
                    "key_load_core_reset", "key_load_cs_cut", "read_slot_reservation", "write_credit_blocked",
                    "session_core_reset", "write_abort_ecc", "key_reload_generation", "sweep_basic",
                    "sweep_ooo_ack", "sweep_drain_two_writes", "sweep_partial_read_lock", "sweep_sram_reset",
                    "sweep_fail_parity", "sweep_fail_ecc", "sweep_halt_two_stripes", "sweep_unwritten",
                    "sweep_start_lent_slots", "sweep_resume_core_reset", "sweep_link_loss", "rate_host_3g6", "rate_host_3g6_limits",
                    "rate_host_3g6_1s", "rate_host_3g6_1s_limits", "rate_mixed", "rate_mixed_limits",
                    "sweep_full", "sweep_full_ci",
                    "murphi_release_after_watermark", "murphi_drain_crossing", "murphi_partial_lock_check",
                    "murphi_admit_behind_waiter", "murphi_sram_reset_lookup",
                    "murphi_stale_read_after_core_reset", "murphi_write_in_bridge_core_reset",
                    "murphi_write_in_bridge_link_loss", "murphi_halt_issued_writes",
                    "murphi_halt_watermark_hold", "murphi_lookup_behind_insert",
                    "murphi_sram_reset_stale_entry", "murphi_sram_reset_during_clear",
                    "murphi_sched_abandoned_read", "murphi_sched_request_in_flight",
                    "murphi_sched_issue_after_abandon"}
        expected |= {"counter_reads_traffic", "host_write_data_twice", "protocol_frames_malformed"}
        expected |= {"g_host_rw_sizes", "g_tag_fail", "g_read_slot_reservation", "g_sweep_collide", "g_unwritten",
                     "g_sweep_tag_fail",
                     "g_nonce_power_loss", "g_nonce_below_checkpoint", "g_nonce_limit", "g_reset_core",
                     "g_rate_host_3g6", "g_rate_mixed"}
        expected |= {"sweep_read_timeout", "sweep_read_timeout_twice", "media_loss_held_write_data",
                     "message_answer_at_once", "key_slot_rebind", "sweep_start_record_reset",
                     "sweep_refused_resume", "sched_send_host_loss", "sched_grant_media_loss",
                     "media_loss_lookup"}
        expected |= {"g_sweep_full", "g_rate_host_3g6_limits", "g_rate_host_3g6_1s", "g_rate_host_3g6_1s_limits",
                     "g_rate_mixed_limits", "g_sweep_read_timeout", "g_sweep_read_timeout_twice",
                     "g_sweep_refused_resume", "g_sweep_start_record_reset", "g_media_loss_held_write_data"}
        expected |= {"g_rate_host_3g6_1s_short"}
        expected |= {"reset_media_tx_encrypt_wait", "reset_media_tx_frame_begun"}
        expected |= {"sweep_shared_slots", "sweep_shared_slots_traffic", "sweep_shared_slots_unloaded",
                     "g_sweep_new_slot_unloaded"}
        dual = {"dual_sweep_collide", "dual_sweep_halt_resume", "dual_sweep_fail", "dual_sweep_read_timeout_twice",
                "dual_sweep_refused_start", "dual_sweep_restore_refused", "dual_sweep_first_stripe",
                "dual_sweep_disruptions", "dual_sweep_core_reset", "dual_sweep_full_ci", "dual_sweep_full",
                "dual_rate_mixed", "dual_rate_mixed_limits", "dual_rate_aimed", "dual_sweep_start_record_reset",
                "dual_sweep_start_lent_slots", "dual_sweep_refused_resume", "dual_sweep_resume_order",
                "dual_sweep_shared_bucket", "dual_sweep_sram_reset_both", "dual_sweep_taken_start",
                "dual_sweep_taken_resume", "dual_sweep_restore_running", "dual_sweep_ecc_reread",
                "dual_sweep_slot_return"}
        expected |= dual | {"g_" + name for name in dual}
        media_waits = {"wait_read_ready_late", "wait_write_ack_late", "wait_media_under_limit",
                       "sweep_read_late_frame", "sweep_abort_ack_late", "sweep_abort_ack_status",
                       "sweep_restart_once", "restart_count_once"}
        expected |= media_waits | {"g_" + name for name in media_waits}
        waits = {"wait_write_data_sweep", "wait_write_data_media_loss", "wait_write_first_sector",
                 "wait_write_mid_frame", "wait_write_stale_grant", "wait_read_credit_first",
                 "wait_read_credit_mid_frame", "wait_host_under_limit"}
        expected |= waits | {"g_" + name for name in waits} | {"g_wait_write_nonce"}
        expected |= {"reset_first_register_write", "g_window_reads_traffic", "reset_board"}
        shares = {"sweep_host_read_turns", "rate_sweep_share"}
        shares |= {"rate_depth_%d%s" % (depth, suffix) for depth in range(3, 9) for suffix in ("", "_limits")}
        expected |= shares | {"g_" + name for name in shares}
        self.assertEqual(names, expected)

    def test_release_cases_of_both_variants(self):
        release = {case.name for case in (make() for make in scenarios.CASES) if case.release}
        for name in ("sweep_full", "rate_host_3g6", "rate_host_3g6_limits", "rate_host_3g6_1s",
                     "rate_host_3g6_1s_limits", "rate_mixed", "rate_mixed_limits"):
            self.assertIn(name, release)
            self.assertIn("g_" + name, release)


class ScenarioFormat(unittest.TestCase):
    def test_engine_event_lines(self):
        text = "F 5\nH 2 500000\nA record 2 0\nA grant 1 5000\nD\n"
        self.assertEqual(format_scenario(parse_scenario(text)), text)
        for bad in ("A commit 1 0\n", "A send 0 10\n", "F\n", "H 100 5\n"):
            with self.assertRaises(ScenarioError):
                parse_scenario(bad)

    def test_host_wait_lines(self):
        text = "HW 2 1 500 400000\nHS 5\nHC 90000\nHR 0 18 400000\nHD 1000000\nD\n"
        self.assertEqual(format_scenario(parse_scenario(text)), text)
        for bad in ("HW 2 9 0 0\n", "HW 2 0 1028 0\n", "HR 0 0 5\n", "HR 0 36 5\n", "HS\n", "HC -5\n"):
            with self.subTest(line=bad):
                with self.assertRaises(ScenarioError):
                    parse_scenario(bad)

    def test_round_trip(self):
        text = ("T 100\nW 010 10000101\nR 004 00000002 00000002\nK 054 ad83dd46 3\nC 1f W 3 a 8 1234\n"
                "E media crc 2\nX media_rx 2000\nL host 3000\nP media -100\nG 3 25000\nD\n")
        events = parse_scenario(text)
        self.assertEqual(format_scenario(events), text)

    def test_rejects(self):
        for line in ("Q 1", "T x", "W 10", "C 1 W 0 0 0 1", "C 1 W 0 0 1 0", "X cpu 10", "E host bad 1",
                     "R 004 1 2 3", "P host 1.5"):
            with self.subTest(line=line):
                with self.assertRaises(ScenarioError):
                    parse_scenario(line + "\n")
        with self.assertRaises(ScenarioError):
            parse_scenario("# nothing\n")

    def test_media_lines(self):
        line = "S 0 5 %s %s\n" % ("00" * 64, "11" * 4096)
        self.assertEqual(parse_media(line)[(0, 5)][1], b"\x11" * 4096)
        for bad in ("S 0 5 00 11", "X 0 5 %s %s" % ("00" * 64, "11" * 4096), line + line):
            with self.assertRaises(ScenarioError):
                parse_media(bad)


if __name__ == "__main__":
    unittest.main()
