# Top-level testbench cases on variant X

Every case of `tests/ci_cases.txt` was simulated in Verilator with the real
top level, the partners' PHY and link models, the bridge, host, SRAM and QSPI
models, and its log was checked by the reference model. The first 19 ran in
the CI run of commit 5f887aa from a clean checkout with an empty HOME
(`.ci/run`, 9 min 46 s in all); the other 23 ran on the same testbench binary
outside CI and were then added to the CI list. Each case waits for the engine
to be ready (both links trained, session open, lock table cleared), which
takes 1.75 ms of simulated time, before its scenario starts.

| Case | Result | Wall time (s) | Checker |
|---|---|---|---|
| clock_drift | PASS | 167.7 | PASS clock_drift: 7 commands, 3 register reads, 16 media sectors |
| host_rw_sizes | PASS | 187.6 | PASS host_rw_sizes: 24 commands, 10 register reads, 40 media sectors |
| key_load_core_reset | PASS | 142.1 | PASS key_load_core_reset: 2 commands, 11 register reads, 2 media sectors |
| key_load_cs_cut | PASS | 123.7 | PASS key_load_cs_cut: 2 commands, 11 register reads, 2 media sectors |
| key_reload_generation | PASS | 148.2 | PASS key_reload_generation: 5 commands, 13 register reads, 6 media sectors |
| link_crc_replay | PASS | 153.5 | PASS link_crc_replay: 6 commands, 3 register reads, 17 media sectors |
| link_stall | PASS | 159.5 | PASS link_stall: 21 commands, 3 register reads, 16 media sectors |
| read_slot_reservation | PASS | 164.1 | PASS read_slot_reservation: 8 commands, 3 register reads, 24 media sectors |
| reset_core | PASS | 164.6 | PASS reset_core: 7 commands, 6 register reads, 12 media sectors |
| reset_host_rx | MISS (listed) | 237.0 | simulation exit 1: %Error: tb/tb_top.v:256: Verilog $stop / Aborting... |
| reset_host_tx | PASS | 159.9 | PASS reset_host_tx: 7 commands, 4 register reads, 12 media sectors |
| reset_media_rx | PASS | 183.3 | PASS reset_media_rx: 7 commands, 4 register reads, 16 media sectors |
| reset_media_tx | PASS | 177.1 | PASS reset_media_tx: 7 commands, 4 register reads, 16 media sectors |
| reset_qspi | PASS | 156.3 | PASS reset_qspi: 7 commands, 4 register reads, 16 media sectors |
| reset_sram | PASS | 159.1 | PASS reset_sram: 7 commands, 4 register reads, 16 media sectors |
| session_core_reset | PASS | 155.2 | PASS session_core_reset: 3 commands, 7 register reads, 16 media sectors |
| sweep_basic | PASS | 161.3 | PASS sweep_basic: 11 commands, 5 register reads, 26 media sectors |
| write_abort_ecc | PASS | 123.1 | PASS write_abort_ecc: 3 commands, 6 register reads, 4 media sectors |
| write_credit_blocked | PASS | 145.2 | PASS write_credit_blocked: 5 commands, 3 register reads, 8 media sectors |
| murphi_admit_behind_waiter | PASS | 146.4 | PASS murphi_admit_behind_waiter: 3 commands, 8 register reads, 12 media sectors |
| murphi_drain_crossing | PASS | 148.7 | PASS murphi_drain_crossing: 6 commands, 3 register reads, 6 media sectors |
| murphi_halt_issued_writes | PASS | 131.3 | PASS murphi_halt_issued_writes: 2 commands, 8 register reads, 4 media sectors |
| murphi_halt_watermark_hold | PASS | 129.1 | PASS murphi_halt_watermark_hold: 2 commands, 7 register reads, 4 media sectors |
| murphi_lookup_behind_insert | PASS | 141.3 | PASS murphi_lookup_behind_insert: 6 commands, 3 register reads, 6 media sectors |
| murphi_partial_lock_check | PASS | 152.7 | PASS murphi_partial_lock_check: 5 commands, 3 register reads, 10 media sectors |
| murphi_release_after_watermark | PASS | 139.7 | PASS murphi_release_after_watermark: 2 commands, 6 register reads, 4 media sectors |
| murphi_sram_reset_during_clear | PASS | 244.5 | PASS murphi_sram_reset_during_clear: 3 commands, 7 register reads, 4 media sectors |
| murphi_sram_reset_lookup | PASS | 139.0 | PASS murphi_sram_reset_lookup: 4 commands, 7 register reads, 4 media sectors |
| murphi_sram_reset_stale_entry | PASS | 121.6 | PASS murphi_sram_reset_stale_entry: 3 commands, 6 register reads, 4 media sectors |
| murphi_stale_read_after_core_reset | PASS | 140.9 | PASS murphi_stale_read_after_core_reset: 2 commands, 6 register reads, 4 media sectors |
| murphi_write_in_bridge_core_reset | PASS | 143.1 | PASS murphi_write_in_bridge_core_reset: 2 commands, 8 register reads, 4 media sectors |
| murphi_write_in_bridge_link_loss | PASS | 139.6 | PASS murphi_write_in_bridge_link_loss: 2 commands, 6 register reads, 4 media sectors |
| sweep_drain_two_writes | PASS | 134.7 | PASS sweep_drain_two_writes: 3 commands, 5 register reads, 8 media sectors |
| sweep_fail_ecc | PASS | 150.8 | PASS sweep_fail_ecc: 2 commands, 6 register reads, 16 media sectors |
| sweep_fail_parity | PASS | 164.3 | PASS sweep_fail_parity: 4 commands, 9 register reads, 16 media sectors |
| sweep_halt_two_stripes | PASS | 187.4 | PASS sweep_halt_two_stripes: 7 commands, 6 register reads, 24 media sectors |
| sweep_link_loss | PASS | 170.5 | PASS sweep_link_loss: 2 commands, 6 register reads, 16 media sectors |
| sweep_ooo_ack | PASS | 133.6 | PASS sweep_ooo_ack: 4 commands, 5 register reads, 16 media sectors |
| sweep_partial_read_lock | PASS | 138.3 | PASS sweep_partial_read_lock: 3 commands, 5 register reads, 8 media sectors |
| sweep_resume_core_reset | PASS | 173.0 | PASS sweep_resume_core_reset: 2 commands, 8 register reads, 16 media sectors |
| sweep_sram_reset | PASS | 145.6 | PASS sweep_sram_reset: 4 commands, 6 register reads, 16 media sectors |
| sweep_unwritten | PASS | 141.8 | PASS sweep_unwritten: 8 commands, 5 register reads, 9 media sectors |

`reset_host_rx` was then a listed miss: commands that reached the endpoint's
RX FIFO before the host link went down were delivered after it.

All 42 cases then ran together in the CI run of commit 4c25d0e (`.ci/run`
from a clean checkout with an empty HOME, 13 min 49 s in all): 41 passed and
`reset_host_rx` missed as listed. The run before it, at commit f411fe5,
failed on `murphi_sram_reset_during_clear`, which restarts the board reset,
waits out a second lock-table clear and ends near 4 ms of simulated time,
past the testbench limit of 3.5 ms that CI then set. The limit is now 5 ms.

## Runs after the re-timing

The endpoint now empties its RX FIFOs when the link leaves UP. The case
still failed after that, because the host partner model kept the frames it
had queued but not begun at the loss and sent them after the next UP,
although the host had given those commands up. The partner now drops them,
as the link protocol asks of both ends, and `reset_host_rx` passed in the
first full run after that (commit f8808b3, `make TB_OUT=build/tb-int TB_JOBS=8
tb-ci`), together with the other 41 cases. The known-miss list is empty.

The last full run before landing used the RTL of commit 997eab2 (query
requests registered in the scheduler, link endpoint dropping beats while
the link is down), with `make TB_OUT=build/tb-fin TB_JOBS=10 tb-ci`. All 42
passed:

| Case | Result | Wall time (s) | Checker |
|---|---|---|---|
| clock_drift | PASS | 151.2 | PASS clock_drift: 7 commands, 3 register reads, 16 media sectors |
| host_rw_sizes | PASS | 168.7 | PASS host_rw_sizes: 24 commands, 10 register reads, 40 media sectors |
| key_load_core_reset | PASS | 130.8 | PASS key_load_core_reset: 2 commands, 11 register reads, 2 media sectors |
| key_load_cs_cut | PASS | 118.6 | PASS key_load_cs_cut: 2 commands, 11 register reads, 2 media sectors |
| key_reload_generation | PASS | 153.6 | PASS key_reload_generation: 5 commands, 13 register reads, 6 media sectors |
| link_crc_replay | PASS | 142.6 | PASS link_crc_replay: 6 commands, 3 register reads, 17 media sectors |
| link_stall | PASS | 143.2 | PASS link_stall: 21 commands, 3 register reads, 16 media sectors |
| murphi_admit_behind_waiter | PASS | 133.3 | PASS murphi_admit_behind_waiter: 3 commands, 8 register reads, 12 media sectors |
| murphi_drain_crossing | PASS | 149.1 | PASS murphi_drain_crossing: 6 commands, 3 register reads, 6 media sectors |
| murphi_halt_issued_writes | PASS | 131.1 | PASS murphi_halt_issued_writes: 2 commands, 8 register reads, 4 media sectors |
| murphi_halt_watermark_hold | PASS | 133.7 | PASS murphi_halt_watermark_hold: 2 commands, 7 register reads, 4 media sectors |
| murphi_lookup_behind_insert | PASS | 139.1 | PASS murphi_lookup_behind_insert: 6 commands, 3 register reads, 6 media sectors |
| murphi_partial_lock_check | PASS | 147.4 | PASS murphi_partial_lock_check: 5 commands, 3 register reads, 10 media sectors |
| murphi_release_after_watermark | PASS | 140.4 | PASS murphi_release_after_watermark: 2 commands, 6 register reads, 4 media sectors |
| murphi_sram_reset_during_clear | PASS | 260.2 | PASS murphi_sram_reset_during_clear: 3 commands, 7 register reads, 4 media sectors |
| murphi_sram_reset_lookup | PASS | 131.2 | PASS murphi_sram_reset_lookup: 4 commands, 7 register reads, 4 media sectors |
| murphi_sram_reset_stale_entry | PASS | 114.1 | PASS murphi_sram_reset_stale_entry: 3 commands, 6 register reads, 4 media sectors |
| murphi_stale_read_after_core_reset | PASS | 138.6 | PASS murphi_stale_read_after_core_reset: 2 commands, 6 register reads, 4 media sectors |
| murphi_write_in_bridge_core_reset | PASS | 142.4 | PASS murphi_write_in_bridge_core_reset: 2 commands, 8 register reads, 4 media sectors |
| murphi_write_in_bridge_link_loss | PASS | 133.0 | PASS murphi_write_in_bridge_link_loss: 2 commands, 6 register reads, 4 media sectors |
| read_slot_reservation | PASS | 167.0 | PASS read_slot_reservation: 8 commands, 3 register reads, 24 media sectors |
| reset_core | PASS | 145.2 | PASS reset_core: 7 commands, 6 register reads, 12 media sectors |
| reset_host_rx | PASS | 134.2 | PASS reset_host_rx: 7 commands, 4 register reads, 12 media sectors |
| reset_host_tx | PASS | 139.8 | PASS reset_host_tx: 7 commands, 4 register reads, 12 media sectors |
| reset_media_rx | PASS | 162.3 | PASS reset_media_rx: 7 commands, 4 register reads, 16 media sectors |
| reset_media_tx | PASS | 161.9 | PASS reset_media_tx: 7 commands, 4 register reads, 16 media sectors |
| reset_qspi | PASS | 149.6 | PASS reset_qspi: 7 commands, 4 register reads, 16 media sectors |
| reset_sram | PASS | 138.5 | PASS reset_sram: 7 commands, 4 register reads, 16 media sectors |
| session_core_reset | PASS | 166.1 | PASS session_core_reset: 3 commands, 7 register reads, 16 media sectors |
| sweep_basic | PASS | 166.1 | PASS sweep_basic: 11 commands, 5 register reads, 26 media sectors |
| sweep_drain_two_writes | PASS | 140.5 | PASS sweep_drain_two_writes: 3 commands, 5 register reads, 8 media sectors |
| sweep_fail_ecc | PASS | 156.0 | PASS sweep_fail_ecc: 2 commands, 6 register reads, 16 media sectors |
| sweep_fail_parity | PASS | 172.9 | PASS sweep_fail_parity: 4 commands, 9 register reads, 16 media sectors |
| sweep_halt_two_stripes | PASS | 179.1 | PASS sweep_halt_two_stripes: 7 commands, 6 register reads, 24 media sectors |
| sweep_link_loss | PASS | 161.7 | PASS sweep_link_loss: 2 commands, 6 register reads, 16 media sectors |
| sweep_ooo_ack | PASS | 136.2 | PASS sweep_ooo_ack: 4 commands, 5 register reads, 16 media sectors |
| sweep_partial_read_lock | PASS | 151.2 | PASS sweep_partial_read_lock: 3 commands, 5 register reads, 8 media sectors |
| sweep_resume_core_reset | PASS | 170.6 | PASS sweep_resume_core_reset: 2 commands, 8 register reads, 16 media sectors |
| sweep_sram_reset | PASS | 153.1 | PASS sweep_sram_reset: 4 commands, 6 register reads, 16 media sectors |
| sweep_unwritten | PASS | 148.4 | PASS sweep_unwritten: 8 commands, 5 register reads, 9 media sectors |
| write_abort_ecc | PASS | 128.3 | PASS write_abort_ecc: 3 commands, 6 register reads, 4 media sectors |
| write_credit_blocked | PASS | 154.9 | PASS write_credit_blocked: 5 commands, 3 register reads, 8 media sectors |

The SRAM model's t_KQ and t_KQX were raised to the assumed 3.5 and 1.5 ns of
the SRAM budget in that run. The same model with its round trip raised from
5.5 to 7.0 ns makes `sweep_basic` fail its check (completion UNWRITTEN at
sector 0), which shows that the capture timing is exercised.

`make four-state` ran `host_rw_sizes` in Icarus for 60 us at commit 87d6610: 54,801 samples
after the board reset showed no unknown control output. The SRAM model
reported `ce_n` unknown once, at 22 ns, inside the board reset, before the
first clk_sram edge loads the I/O register. In a copy whose `sram_we_n`
register was fed an unknown value, the same target failed with every one of
its 54,801 samples unknown.

The CI run of commit 87d6610 (`.ci/run` from a clean checkout with an empty
HOME, 15 min 34 s in all) passed every check, with all 42 cases and the four
planted faults of the table at that commit caught. The CI run of commit
2fb4fd9 passed too (15 min 44 s), with all five faults caught.

`make netlist-smoke` at commit 87d6610 simulated `host_rw_sizes` on the
stitched variant X netlist, and the model check passed (24 commands, 40
media sectors, 380 s of wall time after a Verilator build of about 40 min).

Not run: the release-only rate cases `rate_host_3g6` and `rate_mixed`.

On the RTL of commit 8c87b13, the RTL of the release place-and-route runs,
`make release` ran the four-state run, the netlist smoke test and the full
sweep again:

| Check | Result |
|---|---|
| `make four-state` (`host_rw_sizes`, 60 us, Icarus) | PASS, 54,801 samples without an unknown control output |
| `make netlist-smoke` (DP16KD model check, then `host_rw_sizes` on the stitched X netlist) | PASS, 24 commands, 12 register reads, 40 media sectors, 195.8 s |
| `make sweep-full` | PASS, 397 commands, 16 register reads, 1,024 media sectors, 2,009.7 s |

## Variant G cases

The variant G cases were written from the specification and generated by
`python3 -m khice.scenarios`. Each ran in Verilator on the G build of the
testbench (`make VARIANT=g tb-verilator`, VARIANT_G defined) and its log was
checked by the reference model. Every G check now also takes the nonce of
every `MWRITE` frame, stored or discarded, and fails when a slot, generation
and nonce is used twice in the run or lies outside the slot's loaded range.
The machine was shared with other simulations, so the wall times below
include waiting for a core.

The results are given below. The binary column names the testbench commit
that the binary was built from (for 8b9ade0, its tree before the commit's
comment change), and every case used its committed scenario.

| Case | Result | Wall time (s) | Binary | Checker |
|---|---|---|---|---|
| g_host_rw_sizes | MISS (listed) | 211.8 | 8b9ade0 | FAIL: R 000 (line 64), log line 4 reads 4b494358, expected 4b494347 |
| g_tag_fail | PASS | 199.5 | 8b9ade0 | PASS: 14 commands, 3 register reads, 26 media sectors |
| g_nonce_limit | PASS | 178.8 | 8b9ade0 | PASS: 12 commands, 27 register reads, 7 media sectors |
| g_reset_core | PASS | 119.6 | 8b9ade0 | PASS: 9 commands, 11 register reads, 14 media sectors |
| g_nonce_power_loss | PASS | 279.3 | 8b9ade0 | PASS: 9 commands, 15 register reads, 16 media sectors |
| g_unwritten | PASS | 146.1 | 8b9ade0 | PASS: 11 commands, 5 register reads, 10 media sectors |
| g_read_slot_reservation | PASS | 392.0 | d4ebcdf | PASS: 8 commands, 3 register reads, 24 media sectors |
| g_sweep_collide | PASS | 444.9 | d4ebcdf | PASS: 17 commands, 12 register reads, 42 media sectors |
| g_sweep_tag_fail | PASS | 343.5 | d4ebcdf | PASS: 5 commands, 9 register reads, 16 media sectors |
| g_nonce_below_checkpoint | FAIL (expected) | 270.6 | 8b9ade0 | FAIL: log line 35, MWRITE 0:0 reuses nonce 010000110000000000001000 of slot 1, first used by log line 5 |

The first four rows are the CI set, run by `make tb-ci-g TB_JOBS=3` with the
binary already built (4 min 59 s). The G build took 2 min 5 s on 4 threads
when the machine was lightly loaded and 4 min 50 s on 2 threads under load.
The binary of commit d4ebcdf differs from that of 8b9ade0 only in the SRAM
refill at a power reset, which those three cases do not use.

### ID register in variant G

`g_host_rw_sizes` reads ID and gets `4B49_4358` ('KICX') where the register
map gives `4B49_4347` ('KICG') for G. `shell.v` has the `variant_code` input
but does not pass it to `management_port`, whose `ID_VALUE` parameter keeps
its X default. The case is listed in `tests/known_misses_g.txt`. With the
ID read masked, the same log passes the model check (24 commands, 40 media
sectors), so the rest of the case finds no fault. Only this case reads ID,
so the fault does not hide the other G checks.

### Nonce reuse across a power loss

`g_nonce_power_loss` writes under slot 1 with the counter at 0x1000 and a
checkpointed limit of 0x1010, loses power with a write in flight, and then
follows the host recovery of the specification, section 4.5: keys reloaded,
the counter loaded with the checkpoint, a new limit, then rewrites of the
same LBAs. `g_nonce_below_checkpoint` is the same case with the counter
restored to 0x1000 instead. The engine uses the counter as loaded, so the
rewrites reuse the nonces of the first writes, and the whole-run check fails
it. The final-image check alone could not see this, because every reused
nonce belongs to a sector that was written again. The table below gives the
checker of commit e779557 (final image only, with `power` read as `board`
and the metadata field removed from the log) against the current one, on
the same log.

| Checker | g_nonce_below_checkpoint |
|---|---|
| commit e779557, final image | PASS, 9 commands, 15 register reads, 16 media sectors |
| current, every media write | FAIL, log line 35 reuses the nonce of log line 5 |

The case is kept out of the CI list and is not a miss of the design.

### Power loss in the testbench

The testbench had no power loss, because a board reset keeps the SRAM
contents. `X power <ns>` is a board reset that also gives the SRAM model new
random contents. The first form of the refill was level sensitive, and
Verilator scheduled it as combinational logic. Both power cases then ran
past the 1,200 s limit without writing a line. The edge-triggered form ran
them in 271 and 279 s.

### Not run or not covered

* The full `make ci` was not run, so the twenty-minute budget with the G set
  is not measured. The G set adds its build and about 5 min of cases.
* The X set was not rerun on the testbench with metadata on `MWRITE` lines.
  `host_rw_sizes` and `write_abort_ecc` passed on the binary of commit
  d4ebcdf (167.4 and 120.7 s).
* A multi-sector write that crosses the reservation limit is not tested. The
  order of its sectors at the lane is free, so the model refuses such a
  scenario.
* A slot 0, generation 0 nonce with counter 0 is all zero and is skipped by
  the whole-run check, as refused jobs are.
* No G case ran in Icarus.
## Full sweep cases

`sweep_full` writes volume 0 of 1,024 sectors through the host in 8-sector
writes and then sweeps it from key slot 1 to slot 2. During the sweep the host
issues reads and writes of 1 to 8 sectors, about half of them across a stripe
edge, aimed at the stripes at and just ahead of the watermark that the
generator estimates from a measured sweep pace (13 us a sector). Both links
are dropped once and every clock domain is reset once. `sweep_full_ci` is the
CI version, with 64 sectors from a media image, an SRAM reset, a core reset
and a media link drop (pace 8.5 us). Both are written by
`python3 -m khice.scenarios`. `make sweep-full` runs the long case and is part
of `make release`, and `sweep_full_ci` is in `tests/ci_cases.txt`.

The disruptions of each case are listed below in their order. The host-side
losses each sit in a pass that the host ends with a halt and a resume, because
the checker matches completions to commands after such a loss only when each
tag is used once between two `D` lines. After the core reset the host recovers
as in the Specification, section 4.5: it reloads both keys, writes the volume
registers and resumes, and keeps the watermark that the sweep record restored.
The media-side losses come in the last pass, which must finish without host
action.

| Case | Passes ended by a halt or a core reset | Last pass |
|---|---|---|
| sweep_full | SRAM reset and QSPI reset; host link drop; host RX reset; host TX reset; core reset | media link drop, media TX reset, media RX reset |
| sweep_full_ci | SRAM reset and core reset | media link drop |

### Checks

The reference model checks every host read and the final media image
bit-exactly, as in every case. Commit fa4e375 added two checks. A pass whose
only disruptions are link drops or resets of a link's RX or TX domain is now
settled at `D` like an undisturbed one, because such a loss only pauses the
sweep, so every sector
must have been visited and SWEEP_STATUS must read done. Before, the model let
every sector of such a pass stay under the old key. The checker then audits
each sector of a finished sweep against the media write log. The sweep writes
of a sector are its stored media writes less the host writes stored there,
taken as a range where a host write may or may not have been stored. The audit
fails a sector in the three cases below.

| Fault | Rule |
|---|---|
| skipped | its final metadata does not name the new key and generation |
| encrypted twice | its fewest possible sweep writes exceed one plus the host writes under the old key made after the sweep started |
| not written | it was under the old key at the start, and it has no sweep write and no host write under the new key that can have replaced it |

The audit was run on the log of the passing `sweep_full_ci` run below, each
time with one edit at LBA 0x2c, which no host command touches. Each edited log
was checked by the checker of this branch, by the audit alone and by the
checker of commit a561a34. The results are given below.

| Edit of the log | Checker | Audit alone | Checker at a561a34 |
|---|---|---|---|
| sweep MWRITE of 0x2c removed | FAIL, stored 0 times, model expects 1 | FAIL, no sweep write logged | FAIL |
| sweep MWRITE of 0x2c doubled | FAIL, stored 2 times | FAIL, encrypted at least 2 times | FAIL |
| MWRITE removed and the final image of 0x2c put back under the old key | FAIL, metadata of sector 0:2c differs | FAIL, skipped, final metadata names slot 1 | PASS |

The last row is the sector that a sweep stopped by a link loss leaves behind.

### First runs and the fault they found

The first run of `sweep_full_ci` failed its check with two GRANTs for tag 3.
A write given up at the core reset had logged its GRANT, and the next command
with that tag took the same log episode. The checker also gives a command that
may have been lost the next episode of its tag that fits, so the generator now
never uses a tag again once it has been used before a host-side loss (commit
1fd9b50).

A later version dropped the media link early and reset the core after it. It
passed, but its log read SWEEP_STATUS 0xA (halted and failed) right after the
core reset. A copy of it cut before the core reset ended with SWEEP_STATUS 0xA
and the 44 sectors from LBA 0x14 up still under the old key. The checker of
this branch failed that log, and the checker of a561a34 passed it. A monitor
on the sweep engine showed the cause. The media link drop cut the sweep
MEDIA_READ frame of LBA 0x18, the media transport reported the cut frame as a
failed read 8.9 us later, and the sweep engine failed the sweep on it,
although the stripe was recovering and would have read the sector again, as
the Specification, sections 5.6 and 5.8, requires. Commit 0962993 counts a
read failure only when its stripe is not recovering from a link loss.

The cases were then reordered so that a later resume cannot restart a sweep
that a media loss has wrongly stopped (commits 09407e8 and dbf0a04) and
re-aimed (c11e779). The runs before and after the fix are compared below.

| Run | RTL | SWEEP_STATUS at the end | Checker |
|---|---|---|---|
| copy cut before the core reset | a561a34 | 0xA | FAIL, metadata of sector 0:14 differs |
| the same | 0962993 | 0x4 | PASS, 7 commands, 4 register reads, 64 media sectors |
| sweep_full_ci of c11e779 | a561a34 | 0xA, watermark 0x2c | FAIL, R 20c reads 0000000a, expected 00000004 |
| sweep_full_ci of c11e779 | 0962993 | 0x4, watermark 0x40 | PASS, 9 commands, 12 register reads, 64 media sectors |

### Runs

The runs below used Verilator binaries built by the rule of `tb/tb.mk` from
the RTL of commit 0962993, with each scenario as committed in the commit
named. The machine was shared with other jobs at a load average of about 30
on 15 cores, so the CPU time of the simulator is given beside the wall time.

| Case | Scenario | Simulated (ms) | Wall time | CPU time (s) | Checker |
|---|---|---|---|---|---|
| sweep_full_ci, alone | c11e779 | 3.04 | 6 min 7 s | 200 | PASS, 9 commands, 12 register reads, 64 media sectors |
| sweep_full_ci, in `make tb-ci` | c11e779 | 3.04 | 362 s | | PASS, the same |
| sweep_full, run 1 | c11e779 | 24.77 | 51 min 6 s | 1,769 | PASS, 312 commands, 16 register reads, 1024 media sectors |
| sweep_full, run 2 | bceabee | 28.99 | 38 min 3 s | 1,871 | PASS, 397 commands, 16 register reads, 1024 media sectors |
| sweep_full, `make TB_OUT=build/tbfix sweep-full` | bceabee | 28.99 | 34 min 47 s | 2,028 | PASS, the same, with a log identical to that of run 2 |

The sweep audit passed on every one of these logs, and the CPU time of the
release target includes its checker. `make TB_OUT=build/tbfix
TB_JOBS=3 tb-ci` ran all 43 CI cases on the same binary in 61 min 48 s, and
all passed. In run 1 the sweep wrote far slower than the estimate of that
commit, and at the core reset it stood at LBA 0x136 where the generator
expected LBA 590, so most later commands fell 250 sectors or more ahead of the
watermark. The pace was then measured at 13 us a sector and the start of the
sweep tied to a T line after the fill. In run 2 the sweep stood within about
50 sectors of the estimate at every disruption from the SRAM reset to the
media TX reset, as listed below.

| Disruption | Time (ms) | Estimated LBA | Media writes just before |
|---|---|---|---|
| SRAM reset | 12.19 | 104 | 0x50 to 0x6b |
| QSPI reset | 13.49 | 203 | 0xae to 0xb1 |
| host link drop | 15.26 | 326 | 0x112 to 0x115 |
| host RX reset | 16.52 | 410 | 0x17b to 0x17e |
| host TX reset | 17.69 | 487 | 0x1d0 to 0x1de |
| core reset | 18.85 | 563 | 0x22e to 0x232 |
| media link drop | 20.03 | 620 | 0x260 to 0x263 |
| media TX reset | 21.53 | 720 | 0x2a2 to 0x2dd |
| media RX reset | 23.03 | 820 | none since 21.46 ms |

A first attempt of `sweep_full` on the RTL before the fix, with an older
scenario that dropped the media link early in the sweep, showed no sweep
write from the drop at 10.16 ms until the resume after the first halt at
16.0 ms, the same fault. It was stopped there.

### Media TX reset that stopped media traffic

In run 2 the media TX reset at 21.53 ms stopped all media traffic for
1.5 ms. A monitor on the scheduler showed the media session open again
157 us after the reset, and host lookups were answered, but no MEDIA_WRITE
reached the bridge. The host commands of the pass waited until the media RX
reset at 23.03 ms took the link down again, when they completed LINK_LOST,
and the sweep then went on and finished. In run 1 media writes came again
180 us after the same reset, and two copies of `sweep_full_ci` with a media
TX reset in place of, or 50 us before, its media link drop passed. The
checker passed run 2 because the model sets no time limit. Without the RX
reset the final `D` would have failed after 2 ms without progress.

A second monitor, on the credits of the media link, narrowed it down. The
link was up again at 21.688 ms with fresh counters, and the engine
advertised its full receive capacities of 16, 48 and 48 blocks. The bridge
sent 48 blocks of class 1 (host read data) by 21.698 ms and then had no
credit left, because the engine's class 1 limit stayed at 48 blocks. The core
side freed no class 1 block after the reset, while class 0 blocks were freed
as before. The class 1 receive path of the media link, the core side of
`link_rx_fifo` or the media transport's read frames, therefore stays stuck
after a reset of the media TX domain alone. That the reset caught a class 1
frame partly read is likely but was not shown. The fault lies outside the
sweep engine and the top level and is not fixed here.

### Not met or not checked

`sweep_full_ci` takes 200 s of CPU time alone, and 362 s of wall time inside
`make tb-ci` on the shared machine, which is above the aim of about three
minutes. Of its 3.04 ms of simulated time, 1.75 ms is the lock-table clear
before the scenario starts, and the core reset and the media link drop cost
about 0.2 ms of retraining each.

The host commands are aimed by an estimated pace and not by the engine's
watermark. A rough split of the media writes of run 2 into sweep and host
writes puts 58 of the 268 commands issued during the sweep within one stripe
behind to two stripes ahead of the sweep's latest writes, and most of the
rest further ahead.

The model has three gaps that the cases work around. It gives a command
that may have been lost the next log episode of its tag that fits, so the
cases never use such a tag again. It predicts SWEEP_STATUS 0 after a core
reset, while the RTL reads 0x2 (halted), as the Specification, section 5.6,
gives, so the cases read it unchecked. It leaves the failed bit open after a
halt, so a sweep failure in a pass ended by a halt is hidden by the resume,
and the cases keep the media-side losses in the last pass.

Not run: variant G, the Icarus four-state run and the netlist with these
cases, and `sweep_full` to its end on the RTL before the fix.

## Media TX reset cases

Two cases written from Specification sections 2.3 to 2.5, 5.8 and 6.3 reset
the media TX domain, or drop the link, while a sweep and host reads are in
flight (`runs/tx-reset-stall.md`). Both fail on the RTL of commit 8c87b13
with the run time-out, and are listed misses in release 1.0. Commit a2eae04
fixes the three faults they found, and the CI set then passed in full
(`make tb-ci TB_JOBS=6`, 51 cases, no listed misses; `make tb-ci-g`, `make
unit` and `make lint` passed too).

| Case | RTL of 8c87b13 | After commit a2eae04 |
|---|---|---|
| reset_media_tx_sweep | MISS, run time-out at 5 ms, LBAs 4 and 5 never rewritten | PASS, 185.8 s, 17 commands, 5 register reads, 64 media sectors |
| reset_media_tx_sweep_plain | MISS, run time-out at 5 ms, LBA 3 never rewritten | PASS, 188.1 s, 17 commands, 5 register reads, 64 media sectors |

The release checks ran again on the RTL of commit a2eae04, in the main
build folder on a shared machine:

| Check | Result |
|---|---|
| `make four-state` | PASS, 54,801 samples without an unknown control output |
| `make coverage` | 96.8 % of 4,844 line points over the 51 CI cases, every case passed |
| `make sweep-full` | PASS, 397 commands, 16 register reads, 1,024 media sectors, 1,819.9 s |
| `make netlist-smoke` | DP16KD model check passed (199,999 compares, no mismatch); `host_rw_sizes` PASS on the X netlist, 444.8 s |
