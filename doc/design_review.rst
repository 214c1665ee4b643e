.. ============================================================================
.. design_review.rst : review findings and their covering tests
.. ============================================================================

=====================================
khardung-ice Volume-Encryption Engine
=====================================

-------------
Design Review
-------------

1 Review
========

The plan was reviewed before any design work, by reading it against the
requirements. The review worked concrete cases through the plan step by step,
recomputed its budgets and kept only faults that it could show with a failing
case. Nothing was run. The plan was then fixed, and the Specification contains
every fix. The lane, GHASH and link rates (4.11, 3.96, 3.81 and 4.27 Gb/s),
the PLL and edge-clock choices, the LVDS output pairs, the key-store and SRAM
port loads and the SRAM I/O timing were recomputed and held.

A second review then read the corrected plan in the same way and found six
more cases, given in section 3. The Murphi models of the lock table,
scheduler and sweep found three more, given in section 4. The rate runs and
the variant G cases of the built design found three more, given in section
5, and all fixes are in the Specification. Section 6 gives the review of
the second sweep context as it bears on the shell, and the faults and weak
checks of the built design that were fixed before the shell placement was
committed.

Each row names its tests and runs. A Murphi run is named by its
configuration in the run record Murphi Models of the Lock Table, Scheduler
and Sweep, where a run named ``..._no_...`` is the variant without a fix,
which must give a counterexample. Every Murphi run listed has been run and
gave its expected result (section 3 of that record). A top-level case is
named by its file in ``tests/cases`` and a unit test by its make target.
The Status column names the run that gave each result, and "not yet run"
means that the case exists but has not been run on the current RTL.

2 Findings
==========

The findings of the review are given below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 24 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - Stripes 1000 to 1007 and 1008 to 1015 are in flight, and every sector
       of the second is acknowledged while 1003 is late. Releasing the second
       lock at that point lets a host write to 1010 through. Being above the
       watermark, 1010 is encrypted under the old key. When 1003 is
       acknowledged the watermark jumps to 1016 and leaves 1010 under the old
       key, never swept. X then decrypts it with the wrong key once the slot
       number is reused.
     - high
     - A lock is released only after the watermark has passed the stripe's
       last sector. A write takes its key when it is sent to the lane. Reads
       check the slot and its generation.
     - Murphi: messages_three_cmds, lock_client,
       messages_no_release_after_wm, lock_client_no_release_after_wm.
       Cases: murphi_release_after_watermark, sweep_ooo_ack.
     - Murphi passed. Cases passed (runs/tb-cases.md).
   * - 2
     - W1 to LBA 17 is in flight. W2 to LBA 17 passes the lookup while the
       stripe is unlocked and waits behind W1. The sweep locks the stripe and
       drains only W1, W2 then writes while the sweep reads, and the sweep
       writes W1's data back over W2. An unlocked answer still crossing from
       the SRAM domain at the insert has the same effect.
     - high
     - The drain set is all commands that passed the lock check before the
       insert in the client's order, and a member leaves it only when its
       media access has ended.
     - Murphi: messages_three_cmds, lock_client, messages_no_drain_order,
       lock_client_no_drain_order. Cases: murphi_drain_crossing,
       sweep_drain_two_writes.
     - Murphi passed. Cases passed (runs/tb-cases.md).
   * - 3
     - G: read R covers 8 to 15. R.12 waits behind an in-flight write and the
       other seven sectors are admitted. The sweep locks the stripe and
       waits for R. The write finishes, R.12 is then held by the lock, and
       R's seven checked sectors can never be sent.
     - high
     - Each command passes the lock check once for all its stripes, and a
       command that has passed is never held by a later lock.
     - Murphi: messages_three_cmds, lock_client, messages_no_check_once,
       lock_client_no_check_once. Cases: murphi_partial_lock_check,
       sweep_partial_read_lock, and in G g_sweep_collide, whose second
       sweep locks a stripe while a read waits partly behind a write.
     - Murphi passed. Cases passed (runs/tb-cases.md), g_sweep_collide on
       the G binary of commit d4ebcdf.
   * - 4
     - G: three 8-sector reads admitted sector by sector take 6 host slots
       each, all 18. No command is complete, so nothing is sent and no slot
       is freed. The next sector at the head of the media RX FIFO then blocks
       sweep data and acknowledgements. Overlapping writes holding slots
       lock up the same way.
     - high
     - A read reserves all its slots at once, oldest first, before the read
       data is granted. The bridge sends read data only against the grant,
       with separate classes for host and sweep data. Host reservations are
       served in arrival order, so a waiting read holds back younger writes.
     - read_slot_reservation, g_read_slot_reservation, rate_host_3g6,
       rate_mixed, g_rate_host_3g6, g_rate_mixed. The Murphi models leave
       out staging slots.
     - read_slot_reservation passed (CI run of commit 5f887aa), and
       g_read_slot_reservation on the G binary of commit d4ebcdf
       (runs/tb-cases.md). The X rate cases ran to their end without a
       lock-up and passed the model check (RTL of commits 997eab2 and
       deeea73, run record Rate Runs). The G rate cases of release 1.1
       ran to their end without a lock-up, at 3.75 to 3.81 Gb/s each way
       with 8-sector and 1-sector commands, at the bridge defaults and at
       the media latency limits (run record Rate Runs).
   * - 5
     - G: with read slots held from the request, an 80 us media read gives a
       slot hold of about 183 us, and 3.6 Gb/s of reads needs about 24
       slots against 18. 36 slots would need 74 RAMs, which do not fit
       beside the G cipher region.
     - medium
     - Read slots are taken at READ_READY and write slots freed when the
       frame has been passed to the link, so media latency leaves the slot
       budget. The media latencies are marked assumed and size the in-flight
       table of 32 commands.
     - rate_host_3g6_limits, rate_host_3g6_1s_limits, rate_mixed_limits,
       with the bridge model at its latency limits
     - On the RTL of commit 8c87b13 (run record Rate Runs, release runs),
       4.04 and 4.06 Gb/s each way with 8-sector commands, 3.67 and 3.64
       Gb/s with 1-sector commands, and a sweep of 1.57 Gb/s beside 2.12 and
       2.17 Gb/s of host traffic, all met. X only, the G rate cases run at
       the bridge defaults.
   * - 6
     - The sweep holds a stripe and has read part of it when the SRAM domain
       resets alone. The entries are lost while the core side goes on. A
       host write to the stripe passes the lookup and is acknowledged, and
       the sweep's old copy is written over it.
     - high
     - After an SRAM-domain reset the client writes the sweep's held locks
       back from the sweep context, under the new stamp, and serves no
       lookup until it has.
     - Murphi: messages_sram_reset, messages_narrow, lock_client,
       messages_no_writeback, lock_client_no_writeback. Cases:
       murphi_sram_reset_lookup, sweep_sram_reset, reset_sram.
     - Murphi passed. Cases passed (runs/tb-cases.md).
   * - 7
     - G: the sweep read of 2003 fails its tag and the sweep halts. The lock
       waits for a write that never comes, host reads of 2003 wait indefinitely
       instead of failing, and waiting host writes then take all host
       slots. Key parity and double-bit ECC errors on sweep sectors do the
       same in both variants.
     - high
     - A double-bit ECC error reads the sector again once. Any other failure
       finishes the stripe's other sectors, releases all locks, holds the
       watermark at the failed LBA and reports it.
     - sweep_fail_parity, sweep_fail_ecc, g_sweep_tag_fail. The Murphi
       models leave out sweep failures.
     - sweep_fail_parity and sweep_fail_ecc passed, and g_sweep_tag_fail on
       the G binary of commit d4ebcdf (runs/tb-cases.md).
   * - 8
     - G: LBA 1000 was never written through the engine, so it has no valid
       tag. The sweep halts there, and no rotation of a partly written
       volume can finish.
     - medium
     - All-zero metadata marks a sector never written. The sweep skips it and
       a host read returns UNWRITTEN without data.
     - sweep_unwritten, g_unwritten
     - sweep_unwritten passed, and g_unwritten on the G binary of commit
       8b9ade0 (runs/tb-cases.md).
   * - 9
     - The host writes a 512-bit key as 16 words and the core resets half
       way. The expand command then installs a partly zero key and nothing
       is reported. A CS_N glitch that cuts one word does the same.
     - high
     - Expansion needs a full written-word mask. A write that cannot be
       delivered is dropped whole and sets STATUS[0].
     - key_load_core_reset, key_load_cs_cut, unit-key_store,
       unit-management_port. A write cut in the first frame after a QSPI
       domain reset sets no STATUS bit (Specification, section 6.3).
     - key_load_core_reset and key_load_cs_cut passed (CI run of commit 5f887aa); unit-key_store and unit-management_port passed.
   * - 10
     - Bank 4 has no clock pin, so SCK reaches the clock network through
       fabric. Launching read data on the falling edge leaves a 10 ns half
       cycle for 7.2 to 9.2 ns of FPGA path plus board delay and host setup,
       10.2 to 14.2 ns in all.
     - medium
     - Read data is launched on the rising edge a full cycle ahead of the
       host's sampling edge. The host figures are marked assumed.
     - QSPI read budget (Specification, section 9.2) filled from the routed
       delays of the place-and-route runs, ``make flow-io-budget``
     - Run 9 of commit 8c87b13, seeds 1 to 4, X locked to the G reference
       (the placement of release 1.0): routed FPGA path 6.7 to 8.2 ns plus
       up to 1.0 ns of assumed SCK network, against 15.0 ns, so 5.81 ns of
       setup margin at 50 MHz and 3.98 ns on the output enable. Run 5 of
       commit 54fbd0f, placed freely, left 3.02 and 0.90 ns.
   * - 11
     - With the shell synthesized as one netlist, a change in
       ``sweep_engine`` renames cells across the shell. The placement map no
       longer applies, and the link and SRAM placements move after their
       budgets were qualified.
     - medium
     - Each shell unit is synthesized separately with stable names and has
       its own placement map. The I/O registers sit in the I/O cells. A
       second sweep context re-places only ``sweep_engine`` inside its
       region.
     - per-unit map hashes recorded by each place-and-route run and
       compared with the variant X run
     - The shell placement is committed in constraints/shell_placement.tbl,
       drawn from seed 1 of the G reference run of commit cf86489, and every
       locked run binds each shell and glue cell to it. Seeds 1, 2 and 4 of
       that reference met every clock, setup and hold (run 16 of G). X
       lacks 1,141 cells that only G holds (media transport 1,000, glue
       135, scheduler 6). Placement constrained to unit regions did not
       complete (runs 4 and 8), so the region table is drawn from the
       committed placement (Specification, section 8.12).
   * - 12
     - Keying the decrypt lane from the metadata header puts the key fetch
       and the tweak before each sector's first block, which lowers the X
       decrypt lane to about 3.78 Gb/s if they do not overlap. Without a FIFO
       ahead of GHASH, G falls to about 3.67 Gb/s.
     - low
     - The key fetch and tweak overlap the previous sector. GHASH has a
       FIFO of 16 blocks, because a credit returns up to 42 cycles after
       GHASH frees it, and the about 8 blocks of the plan were too few
       (Specification, section 8.4).
     - X: rate_host_3g6, rate_mixed, and unit-cipher_xts, which measured
       716.8 cycles per sector per lane with back-to-back jobs (cipher_xts
       description, section 3). G: smoke-cipher_gcm, unit-cipher_gcm.
     - X: each lane alone reached 4.08 (encrypt) and 4.05 Gb/s (decrypt) in
       rate_host_3g6, and both together 4.04 and 4.05 Gb/s after the fixes
       of section 5 (run record Rate Runs). G: 774 cycles per sector per
       lane, 3.81 Gb/s, on commit 591bb6d, and a copy with 8 credits ran at
       1,263 to 1,269 cycles (run record cipher_gcm Out-of-Context Runs,
       section 5).

3 Second review
===============

The cases of the second review are given below. Each held for the plan as it
then stood, and nothing was run to find them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 24 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - Write data credit was given ahead of the checks. Writes to a range
       being read then wait behind the read by the overlap rule while holding
       all 18 host slots, and the read needs 8. Host I/O hangs. Writes held
       by a sweep lock, with a read in that lock's drain set, hang the same
       way.
     - high
     - WRITE_GRANT is sent per command only after the command has passed the
       overlap and lock checks and all its slots are reserved.
     - write_credit_blocked. The Murphi models fold the grant into the
       write issue and leave out slots, so they do not reach this case.
     - write_credit_blocked passed (CI run of commit 5f887aa).
   * - 2
     - After a core reset, a host write under the old key can still be
       pending at the bridge for up to 50 us. It can land after the sweep has
       re-encrypted that sector and passed it, which leaves an old-key sector
       below the watermark.
     - high
     - The media session restarts after a core reset or a media link loss.
       No media access is made until SESSION_READY, and older messages are
       discarded.
     - Murphi: messages_core_reset, messages_narrow, messages_link_loss,
       messages_no_session, messages_no_session_dropping,
       messages_no_session_link. Cases: session_core_reset,
       murphi_stale_read_after_core_reset, murphi_write_in_bridge_core_reset,
       murphi_write_in_bridge_link_loss.
     - Murphi passed. session_core_reset passed (CI run of commit 5f887aa); the murphi_* cases passed (runs/tb-cases.md).
   * - 3
     - Draining every admitted host command, whatever its address, limits the
       sweep to about 0.25 Gb/s. A full table of 16 reads and 16 writes of 8
       sectors at 2.0 Gb/s each way moves 262,144 bits per command in 131 us
       each and takes 2.1 ms to drain, so two stripes of 262,144 bits pass
       per 2.1 ms, against 1.2 Gb/s required.
     - high
     - A lock's drain set holds only the admitted commands that overlap the
       locked stripe. The Specification, section 8.11, recomputes the sweep
       at 1.49 Gb/s with two stripes in flight.
     - rate_mixed
     - The sweep sustained 1.89 Gb/s beside host traffic of 2.09 Gb/s
       written and 2.21 Gb/s read (RTL of commit 997eab2, run record Rate
       Runs).
   * - 4
     - A write that fails part-way, from a double-bit staging error at word
       200 after 199 words were sent or from a key parity error, cannot be
       cancelled at the bridge. The corrupt data replaces the only good copy
       under valid metadata.
     - high
     - Every write frame ends with commit or abort. The bridge stores nothing
       until commit and discards aborted or truncated frames.
     - write_abort_ecc
     - write_abort_ecc passed (CI run of commit 5f887aa).
   * - 5
     - The key's install generation had no source that survives a power
       loss. If the engine counts installs, a reloaded key gets a different
       generation and every sector written under it fails.
     - high
     - The generation is a host-supplied field of each key load
       (KEY_GENERATION) and is stored with the slot.
     - key_reload_generation, unit-key_store
     - key_reload_generation passed (CI run of commit 5f887aa); unit-key_store passed.
   * - 6
     - A sweep halt released the second stripe's lock while its writes were
       outstanding. A waiting host write was then admitted and overwritten by
       the older sweep write.
     - high
     - On a halt, sweep writes stop, and each stripe's lock is released only
       after every write already sent to it is acknowledged.
     - Murphi: messages_halt, messages_no_halt_release_after_ack. Cases:
       sweep_halt_two_stripes, murphi_halt_issued_writes.
     - Murphi passed. Cases passed (runs/tb-cases.md).

4 Model findings
================

The Murphi models found the cases below. Each was shown by a counterexample
of the model without its fix, and the fixed models pass.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 24 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - Stripe 0 is locked, and a read of sectors 1 and 2 is held by it. A
       write to sector 2 arrives later, passes its lookup because stripe 1
       is not locked yet, and waits behind the read. Stripe 1 is then locked
       with the write in its drain set. After stripe 0 is released the read
       cannot look again while stripe 1 is held, the write waits for the
       read, and stripe 1 waits for the write.
     - high
     - A command whose lookup passed is still held while an older command
       that it is ordered after is held or waits for its answer. Held
       commands look up again in arrival order (Specification, section 5.3,
       rule 2).
     - Murphi: messages_three_cmds, messages_no_admit_order. Case:
       murphi_admit_behind_waiter.
     - Murphi passed. Case passed (runs/tb-cases.md).
   * - 2
     - All four sectors are stored, but the acknowledgement of sector 1 is
       still in flight when the sweep is halted. Stripe 1 is released, and a
       host write to sector 2 goes out under the old key. The late
       acknowledgement then moves the watermark past sector 2, which is left
       under the old key below the watermark.
     - high
     - The watermark does not move from a halt on. Resume locks again from
       the stripe that holds the watermark (Specification, section 5.6).
     - Murphi: messages_halt, messages_no_halt_wm_hold. Case:
       murphi_halt_watermark_hold.
     - Murphi passed. Case passed (runs/tb-cases.md).
   * - 3
     - The stamp wraps to 0 on a restart, the client writes stamp 0 and
       starts the table clear, and a second SRAM-domain reset cuts the clear
       before an entry of stamp 1 is reached. The next restart reads 0,
       takes stamp 1 and finds that old entry live again.
     - high
     - On a wrap, and after a board reset, the new stamp is written only
       after the clear, so a cut clear is run again (Specification,
       section 5.4).
     - Murphi: lock_client, lock_client_no_stamp_after_clear. Case:
       murphi_sram_reset_during_clear, which cuts the board-reset clear
       because the scenario format cannot preset the stamp.
     - Murphi passed. Case passed (runs/tb-cases.md).
   * - 4
     - A one-sector read has its READ_REQ at the bridge when the host link
       drops. READ_READY comes, the abandoned read reserves its slot and
       reaches GRANT, but the message builder skips abandoned entries, so
       READ_GRANT is never sent. The entry never leaves the table, and the
       engine takes no host command again.
     - high
     - The builder sends READ_GRANT for an abandoned read, whose data is
       then dropped (Specification, section 5.8).
     - Murphi: sched_pipe_host_loss. Cases: murphi_sched_abandoned_read,
       murphi_sched_request_in_flight.
     - Murphi passed. Cases passed (runs/murphi.md).
   * - 5
     - The builder takes a read in REQUEST and READ_REQ leaves. The host link
       drops, and a settle action frees the abandoned read before the
       MESSAGE action is applied. The bridge's READ_READY then finds a free
       tag, and the bridge keeps the read waiting for a grant.
     - high
     - An abandoned read whose READ_REQ is being built stays until the
       MESSAGE action and is then granted as in row 4 (Specification,
       section 5.8).
     - Murphi: sched_pipe_host_loss. Case: murphi_sched_request_in_flight.
     - Murphi passed. Case passed, without showing that a trial hit the
       window (runs/murphi.md).
   * - 6
     - A one-sector write has its data and waits for the lane in the issue
       sequence. The host link drops, and a settle action frees the
       abandoned write with its slot. The issue sequence still gives the lane
       that slot, and the frame outcome later frees it by number, which can
       take it from a new owner.
     - high
     - The settle step keeps an abandoned or lost write while the issue
       sequence holds it, and the issue sequence starts no sector of an
       abandoned write (Specification, sections 5.8 and 8.6).
     - Murphi: sched_pipe_host_loss_issue, sched_pipe_media_loss. Case:
       murphi_sched_issue_after_abandon.
     - Murphi passed. Case passed, without showing that a trial hit the
       window (runs/murphi.md).
   * - 7
     - The host transport takes the READ_DATA send of a read, and the host
       link drops. The dropped sent event, which has priority, frees the
       abandoned read, and the send action that follows sets SENDING on the
       free entry, which holds host intake off for good.
     - high
     - The send action changes only a read still in SEND, and the settle
       step keeps an abandoned read whose send has been taken
       (Specification, section 8.6).
     - Murphi: sched_pipe_host_loss_send. No case, because the window is a
       few cycles wide.
     - Murphi passed.
   * - 8
     - The builder sends WRITE_GRANT, and the media link drops before the
       MESSAGE action is applied. A settle action completes the write in
       GRANT with LINK_LOST at once, so the host's WRITE_DATA is refused and
       the completion comes before the data.
     - medium
     - A lost write whose WRITE_GRANT is being built goes on to ACTIVE and
       completes after its data. The builder does not start a WRITE_GRANT
       for a lost write (Specification, section 5.8).
     - Murphi: sched_pipe_media_loss. No case, because the window is a few
       cycles wide.
     - Murphi passed.
   * - 9
     - A WRITE_ACK waits in the control skid when the media link drops. The
       frame outcome completes the lost write first, and the WRITE_ACK then
       counts as a protocol error in counter 11.
     - low
     - A READ_READY or WRITE_ACK for a lost command is dropped without being
       counted (Specification, section 5.8).
     - Murphi: sched_pipe_media_loss.
     - Murphi passed.

Rows 4 to 9 are faults of the scheduler RTL as built, which the scheduler
model found with the RTL's own rules. Rows 5 to 8 were counterexamples of the
model, row 4 was read from the trace of row 5, and row 9 was a
counterexample once row 8 was fixed.

5 Findings of the built design
==============================

The rate runs with the rate probe found the first two cases below on the RTL
of commit 997eab2. Both fixes change the architecture of the staging and its
slot pools. Both were measured on the RTL of commit deeea73, and commit
851a5df moved the wait for the lent slots from the sweep's start to its
first drain. The variant G cases, written from the Specification, found the
third.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 24 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - 8-sector writes and reads at once (rate_host_3g6). Each command
       reserves its 8 slots before its grant, so the oldest waiting command
       stands while up to 7 of the 18 host slots are free. The pool held
       14.5 slots on average, both lanes lacked a job for 25 % of their
       pop slots, and each direction ran at 3.07 Gb/s against 3.6. The slot
       budget had not counted the (n-1)/2 slots that whole-command
       reservation leaves free.
     - high
     - Host commands also reserve the 6 sweep slots while the sweep is
       idle. Lending shuts when the sweep runs, and no drain set is
       reported empty until every lent slot is back, so the sweep reads its
       first stripe with its pool free (Specification, sections 5.1 and
       8.5).
     - rate_host_3g6, rate_host_3g6_limits, rate_mixed,
       rate_mixed_limits, sweep_start_lent_slots.
     - 4.04 and 4.05 Gb/s at the bridge defaults, 4.04 and 4.06 at the
       latency limits, and rate_mixed passed (RTL deeea73).
       sweep_start_lent_slots passed on RTL 851a5df (run record Rate Runs).
   * - 2
     - 1-sector writes and reads at once (rate_host_3g6_1s). The encrypt
       feed, the host send and the read check each read 256 words per
       sector through one staging read path, 93.7 % of its cycles at 3.6
       Gb/s each way. The path ran 91.9 % busy with both ports waiting
       29.6 % of the cycles, and the rates were 3.56 and 3.53 Gb/s.
     - high
     - The banks of slots 0 to 11 and of slots 12 to 31 each have a read
       path, so the two read ports read at once unless they address the
       same half (Specification, sections 5.1 and 8.5).
     - rate_host_3g6_1s, rate_host_3g6_1s_limits.
     - 4.05 and 3.95 Gb/s at the bridge defaults. At the latency limits
       3.60 and 3.58 Gb/s on deeea73, a miss, and 3.67 and 3.64 Gb/s on
       8c87b13, met with 1.1 % of margin for reads (Specification, section
       8.6).
   * - 3
     - G: g_host_rw_sizes reads ID and gets 32'h4B49_4358 ('KICX') where
       the register map gives 32'h4B49_4347 ('KICG'). The shell had the
       variant input but did not pass it to the management port, whose ID
       kept its X default.
     - low
     - The management port takes the variant letter of ID from a port, so
       the shell netlist stays the same in both variants (commit 5233790).
     - g_host_rw_sizes
     - Missed before the fix on the G binary of commit 8b9ade0, and with
       the ID read masked the rest of the case passed (runs/tb-cases.md).
       Passed after the fix in make tb-ci-g on commit 8ed551d.

6 Second sweep context and the shell as built
=============================================

Before the shell placement was committed, the plan for a second sweep context
was read against the specification and the RTL as built with one context, in
the same way as the first review. Findings 13 to 18 below are its cases that
bear on the shell. Finding 19 (the hand-off of a freed stripe slot between
two contexts) concerns only the second context and is left to its release.
Rows 20 to 23 are faults and assumptions of the built design, found by the
place-and-route runs, the Murphi models and the stricter reference model,
and rows 24 to 27 are checks that could not see the fault they were meant
for. Every case named below is a top-level case in ``tests/cases``, and the
status names the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 24 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 13
     - A start writes the sweep record's words 0 to 3 in order, and word 0
       carries the valid mark. A core reset after word 0 restores a valid
       record with end 0, the resumed sweep goes straight to done, and the
       old key can be retired with the volume unswept.
     - high
     - A start writes word 0 cleared, then words 1 to 3, then word 0 with
       the valid mark, so a start cut by a core reset restores the previous
       record or none (Specification, section 5.5).
     - sweep_start_record_reset, g_sweep_start_record_reset, which reset
       the core a set number of record writes into a start.
     - Failed on the RTL of commit b08458c (the watermark read 0x10 where
       0x20 was due). See the final CI run below.
   * - 14
     - The lock-table client forms a record address as 0x40010 plus the
       request id's two low bits, so a second context's watermark word would
       land on the first context's record.
     - high
     - Record word w of context c is at 0x40010 + 4c + w, from bits 2:0 of
       the request id (Specification, sections 5.4 and 5.5). The scheduler
       takes a running flag and a volume for each context, locks the volume
       registers of both, and lends the sweep pool only while neither runs.
       Context 1 is driven inactive.
     - unit-command_scheduler for the second pair. The record address of
       context 1 has no top-level case until context 1 is built.
     - unit-command_scheduler passed, and failed on five altered copies of
       the scheduler (run record Shell Area, section 10).
   * - 15, 17
     - A start refused for SWEEP_END above VOLUME_SIZE, or for its keys,
       has already taken the volume and end and entered failed with the
       halted bit. A resume then checks only the keys and sweeps past the
       end of the volume.
     - medium
     - A refused start or resume ORs 6'b011000 into SWEEP_STATUS, sets
       SWEEP_FAILED_LBA and changes nothing else. A resume after a refused
       start from idle or done is ignored (interface, section 6.3).
     - sweep_refused_resume, g_sweep_refused_resume, a resume after each
       kind of refusal.
     - Failed on the RTL of commit b08458c (SWEEP_STATUS read 0xA after
       the resume). See the final CI run below.
   * - 16
     - With no host traffic, a sweep starts while lending is open, so no
       drain set is reported empty and no slot is taken.
     - high
     - The sweep pool is lent only while no context runs (Specification,
       section 5.1).
     - sweep_start_lent_slots, and unit-command_scheduler for context 1.
     - See the final CI run below.
   * - 18
     - The sweep region holds its unit at 96.7 % of its LUT sites, so the
       second context does not fit inside it.
     - medium
     - The region table is drawn from the committed shell placement with
       room for the sweep unit a tenth larger at no more than 90 % fill
       (Specification, section 8.12). The room is taken through scheduler
       tiles, because free sites at the region's border are too few.
     - make flow-regions
     - See the floorplan figures of the release record.
   * - 20
     - Run 10, seed 2 of X missed the core clock by 0.083 ns on a path from
       the X cipher's decrypt input FIFO through the combinational
       dec_in_ready and five levels of the media transport. The other seeds
       kept 0.19 to 0.36 ns.
     - high
     - Every signal between the shell and the cipher unit leaves a register
       on one side and enters a register or a skid buffer with registered
       ready on the other, in both variants. The boundary check fails a
       cipher input with a combinational path to a cipher output and a
       shell port facing the cipher that is not straight from or to a
       register (Specification, section 1.3).
     - make pack (flow-boundaries of both variants), make test-flow with
       five failing facing cases, and the release place-and-route runs.
     - The netlists of commit b08458c fail the new check (dec_in_ready 10
       levels deep). See the release record for the routed figures.
   * - 21
     - The sweep has no time limit on a granted read whose frame never
       arrives, so a lost frame stops the sweep for good.
     - high
     - A granted read without its frame 500 us after the grant, while the
       media session is open, is read again under the stripe slot's other
       epoch id. A second time-out fails the sweep with SWEEP_STATUS[5]
       (Specification, section 5.6).
     - sweep_read_timeout, sweep_read_timeout_twice and their G versions,
       with a bridge that drops a granted sweep frame.
     - Both X cases failed by the run time-out on the RTL of commit
       b08458c. See the final CI run below.
   * - 22
     - After a media link loss the session can reopen before every lost
       command has left the table, which was safe only while the host
       started a granted write's data within about 75 us. A partner was
       assumed to answer no sooner than 0.4 us, while the MESSAGE action
       could take 0.79 us.
     - high
     - The session stays closed while a lost command remains, and a built
       message is held until its MESSAGE action has been applied, so a
       partner may answer at once (Specification, sections 5.8 and 8.6).
     - media_loss_held_write_data (and its G version), with a host that
       holds a granted write's data for 500 us across a media link loss;
       message_answer_at_once; the scheduler model runs no_session_hold and
       no_message_order.
     - media_loss_held_write_data failed on the RTL of commit b08458c (the
       session reopened with the held data not sent). Both model runs give
       their counterexamples without the fixes (run record Murphi Models).
       message_answer_at_once does not reach its window, because the
       bridge's round trip is longer than the longest MESSAGE wait seen.
   * - 23
     - A key slot was released only when the binding scan came round, up to
       6.54 us after its last use, while the specification binds a slot only
       while something names or uses it.
     - medium
     - Names are counted per slot in LUT RAM and uses are compared per
       staging slot on a query port, so the binding ends with the last use
       (Specification, section 5.7).
     - key_slot_rebind, which loads a slot in the first cycles after its
       last use ends.
     - Failed on the RTL of commit b08458c (the expansion was refused). See
       the final CI run below.
   * - 24
     - The slot-ownership checker took ownership from the engine's own
       flags, so it missed fault B of the media TX reset stall, a sweep
       recovery that freed the slot of a sector waiting to encrypt.
     - medium
     - The checker takes ownership from the staging ports and the link
       frames (Specification, appendix A.4).
     - Planted-fault row 11, caught by reset_media_tx_encrypt_wait, which
       lands a media TX reset while a sweep encrypt request waits behind
       frozen media credits.
     - Caught at 2.64 ms by the new checker and missed by the checker of
       commit b08458c. On the RTL with the sweep read time limit,
       reset_media_tx_sweep_plain no longer reaches the window, and the new
       case catches the row (run record Planted Faults).
   * - 25
     - A stall while the links are up failed a case only by the run's
       time-out.
     - medium
     - A progress check in every case fails a host command or a sweep
       stripe that does not move for 4 ms with both links up
       (Specification, appendix A.4).
     - Every top-level case.
     - Seen failing with a bound of 20 us on host_rw_sizes, and on planted
       fault B (run record Planted Faults).
   * - 26
     - The bridge model sent read frames queued before a SESSION_OPEN in the
       new session, where a frame could count against a new request of the
       same id. The unpacker ended a frame that was not a whole number of
       entries without an end item.
     - medium
     - The bridge drops its queued frames of the old session at SESSION_OPEN
       (tb/README.rst). The unpacker ends such a frame with an end-bad item
       and a protocol error (interface, section 3).
     - reset_media_tx_sweep, unit-frame_unpacker.
     - unit-frame_unpacker failed on the unpacker of commit b08458c. See the
       final CI run below.
   * - 27
     - The reference model read SWEEP_STATUS after a core reset and the
       failed bit after a halt loosely, accepted any G nonce counter within
       the loaded range, and checked only two counters, only in runs without
       a reset or link loss. A sweep write aborted for a double-bit error
       left its WRITE_ACK to count as a media protocol error.
     - medium
     - The model predicts the sweep states a record can restore, each G
       write's counter values per load, and every counter in every run by
       what each reset clears (refmodel/README.rst). The sweep engine
       expects the WRITE_ACK of an aborted write before it reads the sector
       again (Specification, section 5.6).
     - sweep_fail_ecc, counter_reads_traffic and every case's final counter
       reads; refmodel unit tests with altered log lines.
     - sweep_fail_ecc failed the stricter model on the sweep engine before
       its fix (counter 11 read 1). See the final CI run below.

7 Second sweep context
======================

The second sweep context was reviewed against the requirements, the
Specification as built with one context and the plan for two contexts, in
the same way as the first review, and its rules were then checked in the
message model with two contexts (Specification, section 10). Rows 13 to 19
are the review's cases, numbered as in section 6. Rows 13 and 17 are faults
of the single-context engine, first covered by one-context cases and then on
context 1 as well. Rows 28 to 33 are the counterexamples of the two-context
model, each from a variant with one rule removed. Each two-context case of a
row runs in variant X in CI (``tests/ctx2_cases.txt``) and in variant G with
the ``g_`` prefix in the release runs (``tests/ctx2_release_cases_g.txt``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 24 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 13
     - A start writes record words 0 to 3 in order with the valid mark in
       word 0. A core reset after word 0 restores volume 12 as halted with
       end 0 and watermark 0, the resumed sweep goes straight to done, and
       the old key is retired with the volume unswept.
     - high
     - Every record is written with its valid mark last, and a start clears
       word 0 first (Specification, section 5.5). The records of both
       contexts share one client queue, and the words of a start go before
       those of any later start or resume.
     - sweep_start_record_reset, g_sweep_start_record_reset, and
       dual_sweep_start_record_reset, which cuts a start of context 1 at its
       second record write by a core reset. Context 1 must then read idle
       (a reset before the clear reads done, one after the valid mark
       halted), and its record file checks both records.
     - X passed in the CI run of commit 83d5428, G passed alone on the
       release RTL. dual_sweep_start_record_reset: X passed on commit 53efd4c,
       G on a03073d.
   * - 14
     - The lock client forms a record address as 0x40010 plus the request
       id's two low bits, so context 1's watermark word lands on context
       0's record. After a core reset one volume resumes from the other's
       watermark.
     - high
     - Word w of context c is at 0x40010 + 4c + w, from bits 2:0 of the
       request id (Specification, sections 5.4 and 5.5).
     - unit-command_scheduler for the shell ports; dual_sweep_core_reset
       and g_dual_sweep_core_reset, a core reset in mid-sweep of both
       contexts whose record file lists the words of both records.
     - Both cases passed on the release 1.2 RTL (runs/ctx2-cases.md,
       runs/release-1.2.md).
   * - 15
     - Context 0 sweeps volume 3. A start of context 1 on volume 3 is
       refused but takes the volume and enters failed with the halted bit.
       A resume is accepted, and context 1's insert of stripe 100 takes
       context 0's way. Context 0's release clears it, a host write to LBA
       805 is admitted, and context 1's later sweep write of 805 lands over
       it.
     - high
     - A start, a resume and a restored record are refused while the other
       context is not idle on the same volume, and a refused start changes
       only SWEEP_STATUS and SWEEP_FAILED_LBA (Specification, section
       5.9).
     - messages2_no_volume_refusal, messages2_no_resume_refusal and
       messages2_no_restore_refusal (rows 31 to 33); dual_sweep_refused_start
       (starts against the other context on the same volume) and
       dual_sweep_restore_refused (a restored record and resumes refused on
       one volume), with their G forms.
     - The model gives the counterexample without the refusal and passes
       with it. The cases passed on the release 1.2 RTL.
   * - 16
     - With no host traffic context 0 starts. No context holds a sweep
       slot, so lending stays open, no drain set is reported empty and the
       first stripe never reads.
     - high
     - The sweep pool is lent only while neither context runs
       (Specification, sections 5.1 and 5.9).
     - sweep_start_lent_slots for context 0, unit-command_scheduler for the
       running flag of context 1, and dual_sweep_start_lent_slots for context
       1 alone and with context 0 halted.
     - sweep_start_lent_slots passed in the CI run of commit 83d5428.
       dual_sweep_start_lent_slots: X passed on commit 53efd4c, G on a03073d.
   * - 17
     - With one context, a start with SWEEP_END above VOLUME_SIZE is refused
       but has taken the volume and end and entered failed with the halted
       bit. A resume checks only the keys and sweeps past the volume's end.
     - medium
     - As row 15, a refused start changes no context state but the status
       and the failed LBA (interface, section 6.3).
     - sweep_refused_resume, g_sweep_refused_resume, and
       dual_sweep_refused_resume on context 1 beside context 0: resumes
       after starts refused from idle for the end and for the keys (ignored),
       and after one refused from failed (the sweep continues to done).
     - X passed in the CI run of commit 83d5428, G passed alone on the
       release RTL. dual_sweep_refused_resume: X passed on commit 53efd4c, G on
       a03073d.
   * - 18
     - The sweep region holds 3,528 LUTs in 3,648 sites (96.7 %), and the
       unit at the bound of a tenth more needs about 3,900.
     - medium
     - The region is drawn with room for the unit a tenth larger at no more
       than 90 % fill (Specification, section 8.12).
     - make flow-regions, and the fill of the region at one and two
       contexts from one commit and flow
     - The room is in the committed region table. At two contexts the sweep
       engine takes 4,178 LUTs in the region's 5,211 to 5,217 free LUT sites
       (80.2 and 80.1 %, release 1.2 run of G and X).
   * - 19
     - Context B's stripe drains behind four overlapping writes for about
       500 us while context A takes the freed slot twice. A then waits with
       no slot until B's stripe is released.
     - low
     - A freed slot goes to the context that holds fewer slots, and only a
       tie alternates (Specification, section 5.9).
     - messages2_no_fewer_slots (row 28), and dual_rate_aimed and
       g_dual_rate_aimed, with host writes aimed at context 0's stripes and
       context 1's share checked. Context 0's own share is not measured.
     - The model gives the counterexample without the rule and passes with
       it. Context 1 swept at 0.74 Gb/s (X) and 0.72 (G) in release 1.2.
   * - 28
     - Model, two contexts. Context 0 holds a slot and has a second stripe
       to sweep. Context 1 took the other slot, is halted, releases it and
       resumes. With the tie rule alone the free slot goes to context 0,
       because context 1 took the previous one, and context 1 waits with
       no slot behind two stripes of context 0.
     - low
     - The fewer-slots rule decides before the tie rule (Specification,
       section 5.9).
     - messages2_no_fewer_slots, and dual_sweep_resume_order: context 1
       takes a slot, is halted and resumed while context 0 sweeps, and an
       ``I`` line fails the run unless context 1's first insert after the
       resume comes before context 0's next one. Context 0 takes the slot
       freed at the halt, so the tie rule alone gives the same order there.
     - Counterexample in 10 steps. dual_sweep_resume_order: X and G passed on
       commit a03073d.
   * - 29
     - Model, two contexts. Stripe 0 of volume 0 (context 0) and stripe 0 of
       volume 1 (context 1) share bucket 0. Context 1 finishes first, and
       its release clears both entries of the bucket. A host read of volume
       0, sector 0, then passes its lookup and reaches the media on context
       0's locked stripe outside its drain set.
     - high
     - A lookup and a release find an entry by its volume and stripe, never
       by the stripe alone (Specification, section 5.4). The RTL compares
       the volume in both.
     - messages2_no_release_by_volume, and dual_sweep_shared_bucket with
       context 0 on volume 0, LBAs 0x2000 to 0x2007, and context 1 on volume
       1, LBAs 0 to 7, which share bucket 0x400. The sweep write of 0x2003
       commits 250 us late, so context 1 finishes first, and a host write to
       LBA 0x2003 of volume 0 must wait for context 0's release.
     - Counterexample in 18 steps. dual_sweep_shared_bucket: X passed on commit
       53efd4c, G on a03073d.
   * - 30
     - Model, two contexts. Both contexts hold a lock, and the lookup of a
       host read of context 1's locked stripe waits in the request queue.
       The SRAM domain resets and the write-back inserts only context 0's
       stripe. The read is looked up again, passes, and reaches the media on
       context 1's locked stripe outside its drain set.
     - high
     - The write-back inserts every held stripe slot with the volume of the
       context that holds it (Specification, section 5.6).
     - messages2_no_writeback_both, and dual_sweep_sram_reset_both, which
       resets the SRAM domain while both contexts hold a lock (each sweep
       write of LBA 5 and 0x45 commits 40 us late), with a host write to
       each locked stripe in the first cycle after the reset.
     - Counterexample in 19 steps. dual_sweep_sram_reset_both: X passed on
       commit 53efd4c, G on a03073d.
   * - 31
     - Model, two contexts. Context 0 sweeps volume 0 and holds stripe 0.
       Context 1 is started on volume 0 and inserts stripe 0 as well, and
       the client meets a live entry of its own volume and stripe.
     - high
     - As row 15.
     - messages2_no_volume_refusal, dual_sweep_refused_start, and
       dual_sweep_taken_start, which starts context 1 on the volume of a
       running context 0 and checks SWEEP_STATUS 0x18 on context 1, context
       0's status, watermark and record, and the end of its sweep.
     - Counterexample in 5 steps. dual_sweep_taken_start: X passed on commit
       53efd4c, G on a03073d.
   * - 32
     - Model, two contexts. A start of context 1 on volume 0, which context
       0 sweeps, is refused but takes the volume and enters failed, as in
       row 15. Without the resume refusal the resume is accepted, and
       context 1 inserts context 0's stripe over its live entry.
     - high
     - As row 15. With the resume refusal alone the same model passes
       (messages2_refused_kept), so either rule stops the case.
     - messages2_no_resume_refusal, and dual_sweep_taken_resume, the case of
       row 31 with resumes of context 1 after the refusal, while context 0
       runs and after it is done, both ignored.
     - Counterexample in 6 steps. dual_sweep_taken_resume: X passed on commit
       53efd4c, G on a03073d.
   * - 33
     - Model, two contexts. Context 1 is idle with a stale valid record
       that names volume 0 as running. A core reset restores context 0 on
       volume 0 and then context 1 on volume 0, and both insert stripe 0.
     - high
     - A restored record of context 1 whose volume is that of a restored
       context 0 that is not idle enters failed, and a resume of either is
       then refused (Specification, section 5.9.2).
     - messages2_no_restore_refusal, dual_sweep_restore_refused (records of
       both contexts preset halted on volume 0 by its ``.sram`` file,
       restored at power-up and again after a core reset), and
       dual_sweep_restore_running, the same with both records showing
       running and context 0's watermark inside a stripe, as a core reset
       in mid-sweep leaves them.
     - Counterexample in 9 steps. dual_sweep_restore_running: X passed on
       commit 53efd4c, G on a03073d.

8 Waits on peers
================

A third review read the plan for bounded waits (Specification, section
5.10) against the engine as built, looking for a peer that keeps its link up
and stops. Its cases are rows 20 to 24, numbered as in section 6. The
message model then checked the media-side limit as a session restart
(Specification, section 10). Each case runs in variant X in CI and in
variant G with the ``g_`` prefix, in CI for the main ones
(``tests/ci_cases_g.txt``) and in the release runs for the others.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 24 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 20
     - Context 0 holds stripe 100 (LBA 800 to 807). Sweep write S of LBA
       805 is sent and the bridge stalls. At a WRITE_ACK limit that frees
       the request, the stripe is written again, the lock is released, a
       host write of D2 to 805 completes, and the bridge then stores S over
       D2. A timed-out READ_REQ that frees its id lets the old frame fail
       the next read with that id.
     - high
     - A READ_READY or WRITE_ACK limit restarts the media session as a link
       loss does, and the request keeps its id, order, drain-set place and
       lock until SESSION_READY, which the bridge sends only after settling
       every earlier write (Specification, section 5.10).
     - messages_limit and the free variants ``_free_sweep_write``,
       ``_free_host_write`` and ``_free_read``; wait_write_ack_late (a
       sweep write and a host write held past the limit and stored late),
       wait_read_ready_late, wait_media_under_limit, and their G forms.
     - The model gives each counterexample in its free variant and passes
       with the restart. The X cases and the G forms of the first two
       passed in the CI run of commit 2292291, and the other G form in the
       release-list run of commit 78a4292 (``runs/bounded-waits.md``).
   * - 21
     - CMD_WRITE tag 9 is granted two slots and the host stalls. At the
       limit tag 9 completes, the host uses tag 9 again for volume 5, and
       the old WRITE_DATA of tag 9 index 0 is stored as the new command's
       sector 0.
     - high
     - WRITE_GRANT carries a grant number that every WRITE_DATA header
       echoes. A frame with another number is dropped at its header and
       counted, and a frame whose tag was granted again meanwhile is not
       reported (interface, sections 2.3 and 2.4).
     - wait_write_stale_grant and its G form; unit-host_transport.
     - The X cases passed in the CI run of commit 2292291, and their G
       forms there or in the release-list run of commit 78a4292
       (``runs/bounded-waits.md``).
   * - 22
     - An 8-sector write is granted, index 0 arrives, and nothing more. The
       drain set holds the write for good, and after a media link loss
       SESSION_OPEN is never sent. A host that stops in the middle of a
       frame does the same.
     - medium
     - HOST_WRITE_LIMIT runs from WRITE_GRANT to the end of the last
       WRITE_DATA frame. At the limit the write completes TIMEOUT after the
       WRITE_ACKs of its stored sectors, and the slot of a frame being
       received stays held until that frame ends.
     - wait_write_first_sector, wait_write_mid_frame,
       wait_write_data_sweep, wait_write_data_media_loss and their G forms;
       unit-command_scheduler.
     - The X cases passed in the CI run of commit 2292291, and their G
       forms there or in the release-list run of commit 78a4292
       (``runs/bounded-waits.md``).
   * - 23
     - Read tag 5 has sent frames 0 and 1 and 10 blocks of frame 2 when
       credits stop. At a limit that frees its slots, its COMPLETION goes
       ahead of its data, and the next READ_READY fills frame 2's slot with
       another volume's plaintext.
     - medium
     - Once its first block is sent a read keeps its slots until its frames
       have passed to the link, and past HOST_READ_LIMIT it only stops
       holding the session closed. The link endpoint cannot take its link
       down without a change to its netlist, so the frame is not cut
       (Specification, section 5.10). A send without a block is dropped and
       completes TIMEOUT.
     - wait_read_credit_first, wait_read_credit_mid_frame and their G
       forms; unit-host_transport, unit-command_scheduler.
     - The X cases passed in the CI run of commit 2292291, and their G
       forms there or in the release-list run of commit 78a4292
       (``runs/bounded-waits.md``).
   * - 24
     - New time-out counters in the management port, and their increments
       in the shell glue, change netlists that keep their committed sites.
     - low
     - Limits and counts are in the register windows of the scheduler
       (0x140 to 0x154) and the sweep engine (0x240 to 0x248), and the
       units talk over their existing ports (Specification, section 5.10).
     - Unit netlists of both link endpoints, the management port and the
       glue synthesized from commit f149192 and from the new RTL, compared
       by their SHA-256 in both variants.
     - Byte-identical in X and G (``runs/bounded-waits.md``).
