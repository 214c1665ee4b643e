# Command scheduler, transports, sweep engine and lock client: bring-up

## 1 Runs

Every file in rtl/sched/ and rtl/sweep/ and rtl/top/shell.v passes `verilator --lint-only -Wall` alone and under khardung_top. The remaining warnings at the top come from sram_phy.v (PROCASSINIT) and from rk_req_ready of the key store (SYNCASYNCNET). The resource figures come from `sh runs/sched/synth_units.sh`, which runs `synth_ecp5 -nowidelut` on each unit alone (Yosys 0.69).

Unit benches in build/sched/ checked the frame packer and unpacker round trip over three frames with random stalls, the host transport (commands, a 36-block WRITE_DATA frame into staging, READ_DATA frames, the staging check, multi-block control frames discarded), the media transport (a MEDIA_WRITE frame whose metadata CRC was compared with Python's zlib.crc32, and a MEDIA_READ frame built from it through the key check into the decrypt lane and staging), and the lock client against sram_phy and the testbench SRAM model.

The top-level runs used tb/tb_top with khardung_top and X, and each log was checked with `python3 -m khice.check`. They needed four changes to the bench, kept under build/sched/ and not in the repository, because the files belong to the testbench and the SRAM interface:

* tb_top waits 1 ns after each command push, because host_model takes commands with `always @(push)` and keeps only the last of several pushed in one time step.
* bridge_model frees a read request id after the last granted frame. The model clears ids only at SESSION_OPEN, so a second READ_REQ on one id stops the run.
* sram_phy is built with CAPTURE_LATENCY 2. The SRAM model drives read data for edge n+2 with no pad or board delay, so the capture register takes it two cycles after the address. The budget of the specification, section 9.1, captures at four cycles with real delays.
* The lock client clears 2,048 words after a board reset instead of 262,144, and every scenario is shifted by 200 us with its register writes after 160 us. The links come up at about 154 us in simulation, and commands or key loads before that complete LINK_LOST or are dropped.

## 2 Resources

The unit figures are given below beside the estimates of the requirements. A CCU2C occupies two LUT positions.

| Unit | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | Estimate (LUTs, RAMs) |
|---|---|---|---|---|---|---|
| command_scheduler | 6,432 | 245 | 2,311 | 257 | 2 | 2,000, 8 (with the transports) |
| host_transport    | 1,246 |  62 |   790 |  62 | 0 | |
| media_transport   | 2,872 |  43 | 1,777 |  92 | 0 | |
| sweep_engine      | 2,845 | 265 |   819 |  11 | 0 | 2,500, 4 (with the client) |
| lock_client       |   886 |  25 |   480 |  67 | 0 | |

The scheduler and its transports take 10,550 LUT4 against 2,000, and the sweep engine with its client 3,731 against 2,500. In the scheduler the key-slot binding (two 128-bit sets rebuilt by a scan, and the key slot in use per staging slot) costs about 1,350 LUT4, and the four searches of the slot owner table about 700, measured by removing each from a copy. Under `-nowidelut` a multiplexer over 32 flops costs 31 LUT4, so the per-tag phase, op and count were moved into LUT RAM beside one flop vector per class of phases, which took the scheduler from 7,544 to 6,469 LUT4. The media transport holds two frame packers' worth of 128-bit buffers and the metadata registers of a read frame.

## 3 Top-level results

The cases below were run with the final RTL. Each PASS is the reference model's verdict on the whole log and the final media image.

| Case | Result | Cause of a failure |
|---|---|---|
| host_rw_sizes | PASS, 24 commands, 40 sectors | |
| read_slot_reservation | PASS, 8 commands | |
| sweep_basic | PASS, 11 commands, 26 sectors | |
| sweep_unwritten, sweep_ooo_ack, sweep_halt_two_stripes | PASS | |
| sweep_drain_two_writes, sweep_partial_read_lock | PASS | |
| sweep_link_loss, sweep_sram_reset, sweep_resume_core_reset | PASS | |
| sweep_fail_ecc, sweep_fail_parity | PASS | |
| reset_sram, reset_host_rx, reset_host_tx, session_core_reset | PASS | |
| write_credit_blocked, link_crc_replay | PASS | |
| reset_media_rx, reset_media_tx, reset_core | FAIL | a command sent right after the reset completes LINK_LOST, as the interface document states for commands before the next SESSION_READY; the model expects no loss |
| write_abort_ecc | FAIL | DEBUG_INJECT reads 0 where the model expects the armed bit |
| link_stall | FAIL | host_model's take_message loops on the module variable m of its caller, so a control block with several messages is parsed twice |

The unshifted host_rw_sizes runs to its end with every command LINK_LOST or INVALID, for the bring-up reasons of section 1. The three failing cases, like the bench changes of section 1, come from faults outside these units.

## 4 Faults found and fixed

Lookups never found a lock. The lock client read every word two cycles late against the SRAM model, so the stamp and every way compared against stale data. The fix for the runs is the capture latency of section 1, and the mismatch between sram_phy and the SRAM model is open.

The second stripe of the sweep never left its insert. The sweep engine passed the lookup field of the client's answer as the lock number of an insert answer, so the drain set was taken for lock 0 twice. An insert answer now carries the lock number from its request id.

Two rules of the Murphi models were not followed at first. The watermark moved during a halt, so a stripe released by the halt could be passed with old-key host writes in it, and it now stands still from the halt on. After a stamp wrap the new stamp was written before the table clear, so a reset during the clear revived old entries, and it is now written after the clear.

The frame packer's word count was 3 bits and wrapped at 8 words, which stopped every block. Ready and valid outputs were high during reset in both transports. Both were found by the unit benches.

## 5 Not run

No place and route or timing analysis was run for these units. Variant G, the Icarus build (rtl/common/async_fifo.v uses rd_gray before its declaration), the full-length rate runs and the Murphi cases of runs/murphi.md, section 7, were not run. The cases of section 3 ran with the bench changes of section 1, and none of them checks the staging read-path load of the host read check.
