# Murphi models of the lock table, scheduler and sweep

## 1 Models

Two models check the ordering rules of the lock table, the command scheduler and the sweep before their RTL is written. Both are written for rumur 2025.02.02 (Debian package `rumur`), whose C output is compiled with `cc -O2 -mcx16 -lpthread`. `models/murphi/run.sh` builds and runs every configuration below from the repository root with `bash models/murphi/run.sh`, writes its products under `build/murphi/` and exits non-zero when any run misbehaves.

`models/murphi/messages.m` is the message model. It holds the host commands and their arrival order, the in-flight table with the overlap rule, the scheduler's lock check, the lock client as one ordered request queue with in-order answers, the sweep context with two stripes in flight, the watermark and its SRAM record, the media bridge with writes stored in any order, the media session with epochs, and four faults: core reset, SRAM-domain reset with the lock write-back, media link loss, and halt with resume. Every link between these parts is a FIFO of messages, and a message that the receiving state does not expect stops the check with an error.

`models/murphi/lock_client.m` is the cycle-level model of the lock-table client in the SRAM clock domain. It holds the request FIFO from the core, the issue stage, a 6-stage read pipe and a 3-stage write pipe, the 4-way buckets in the SRAM, the stamp word, the restart sequence, the response FIFO to the core, and an abstract core with host commands and a two-stripe sweep. One rule advances the client by one SRAM clock, and the core acts between clocks.

The model sizes are listed below. The wide geometry has 2 sectors a stripe and 4 sectors in all, the narrow one has 1 sector a stripe and 2 in all.

| Model | Geometry | Host commands | Command menu |
|---|---|---|---|
| messages.m, wide | 2 stripes of 2 sectors | 1 to 3 | single sectors 0, 1, 2, and sectors 1 to 2 |
| messages.m, narrow | 2 stripes of 1 sector | 2 | single sectors 0, 1, and sectors 0 to 1 |
| lock_client.m | 3 stripes in 2 buckets of 4 ways, stripes 0 and 1 swept | 2 writes | stripe 0, 1 or 2, and stripes 0 to 1 |

The pipeline depths of the client are given below. They follow from an address register and an input register in the I/O cells around an SRAM with a read latency of 2 and late write data.

| Path | Cycles | Made of |
|---|---|---|
| Address driven to read word at the evaluate stage | 4 | output register, 2 SRAM cycles, input register |
| Address driven to write data sampled by the SRAM | 3 | output register, then write data 2 cycles after the address |
| Stall of a request behind a write to its bucket | up to 3 | the write's stay in the write pipe |
| Bucket read | 4 | one way a cycle, 8 for a command across two stripes |

## 2 Properties

Each property below is an invariant, an assertion at the step named, or rumur's own check.

| Property | Model | Kind |
|---|---|---|
| A host write and a sweep write to one sector are never in the bridge together | messages | invariant |
| A host access to a locked stripe is a member of that lock's drain set | both | invariant |
| Every drain set member has finished its media access when the sweep reads the stripe | both | assertion |
| A host read returns the last write before it in arrival order | messages | assertion |
| Every sector below the watermark is under the new key, and no old-key host write to it can still land | both | invariant |
| A sweep write lands only on the old-key data it read, so no sector is encrypted twice | both | assertion |
| The SRAM record of the watermark never runs ahead of the sweep | messages | invariant |
| Client answers come back in request order | both | assertion |
| A lookup sees the table as the request order leaves it | lock_client | assertion |
| No request other than the write-back is served after a restart until the write-back ends | both | assertion |
| No state without a move, other than the finished state | both | rumur deadlock check (`stuck` for messages, `stuttering` for lock_client) |
| From every state a finished state can be reached | both | rumur liveness, where stated |

## 3 Results

The runs of the fixed models and of the variants with one fix removed are listed below, as printed by `run.sh` on this machine with a limit of 300 s each. Fixed models ran on 4 threads, variants on 1 thread, so their counterexamples are the shortest and repeat from run to run.

| Run | Configuration | Expected | Result | States | Rules fired | Time (s) |
|---|---|---|---|---|---|---|
| messages_liveness | wide, 2 commands, no fault, liveness | pass | pass | 515,269 | 1,558,120 | 34 |
| messages_three_cmds | wide, 3 commands, no fault | pass | pass | 13,294,584 | 43,475,296 | 221 |
| messages_halt | wide, 2 commands, halt and resume | pass | pass | 3,364,591 | 10,287,281 | 40 |
| messages_sram_reset | wide, 2 commands, SRAM-domain reset | pass | pass | 2,932,538 | 9,414,651 | 38 |
| messages_link_loss | wide, 2 commands, media link loss | pass | pass | 7,117,926 | 22,178,869 | 90 |
| messages_core_reset | wide, 1 command, core reset | pass | pass | 3,218,605 | 11,452,831 | 34 |
| messages_narrow | narrow, 2 commands, any one of the four faults | pass | pass | 4,572,011 | 15,222,373 | 43 |
| messages_no_release_after_wm | FIX_RELEASE_AFTER_WATERMARK off | counterexample | found | 475,205 | 1,443,264 | 23 |
| messages_no_drain_order | FIX_DRAIN_IN_CLIENT_ORDER off | counterexample | found | 4,246 | 7,376 | 0 |
| messages_no_check_once | FIX_LOCK_CHECK_ONCE off | counterexample | found | 368,816 | 1,084,292 | 18 |
| messages_no_admit_order | FIX_ADMIT_IN_ARRIVAL_ORDER off | counterexample | found | 255,875 | 762,639 | 12 |
| messages_no_writeback | FIX_SRAM_WRITEBACK off, SRAM-domain reset | counterexample | found | 52,160 | 122,336 | 1 |
| messages_no_session | FIX_SESSION off, core reset | counterexample | found | 1,095 | 2,067 | 0 |
| messages_no_session_dropping | as above, unknown answers dropped | counterexample | found | 11,195 | 27,540 | 0 |
| messages_no_session_link | FIX_SESSION off, link loss, unknown answers dropped | counterexample | found | 5,451 | 13,576 | 0 |
| messages_no_halt_release_after_ack | FIX_HALT_RELEASE_AFTER_ACK off, halt | counterexample | found | 228,110 | 610,012 | 9 |
| messages_no_halt_wm_hold | FIX_HALT_WATERMARK_HOLD off, halt | counterexample | found | 1,976,885 | 6,377,835 | 97 |
| lock_client | up to 2 SRAM-domain resets, either start stamp, liveness | pass | pass | 4,187,355 | 12,715,825 | 160 |
| lock_client_no_release_after_wm | FIX_RELEASE_AFTER_WATERMARK off | counterexample | found | 1,051,407 | 2,905,226 | 12 |
| lock_client_no_drain_order | FIX_DRAIN_IN_CLIENT_ORDER off | counterexample | found | 89,901 | 211,971 | 0 |
| lock_client_no_check_once | FIX_LOCK_CHECK_ONCE off | counterexample | found | 8,581,650 | 24,053,211 | 111 |
| lock_client_no_writeback | FIX_SRAM_WRITEBACK off | counterexample | found | 294,553 | 766,637 | 3 |
| lock_client_no_pending_stall | FIX_PENDING_STALL off | counterexample | found | 71,738 | 168,971 | 1 |
| lock_client_no_stamp | FIX_STAMP off | counterexample | found | 333,775 | 871,900 | 4 |
| lock_client_no_stamp_after_clear | FIX_STAMP_AFTER_CLEAR off, 2 resets | counterexample | found | 1,385,009 | 3,994,262 | 17 |

The whole set took 19 min 55 s and ended with the line below.

```
murphi: 25 passed, 0 failed
```

The slowest run (messages_three_cmds, 221 s) has about 25 % margin to the limit. The runner counts as a failure a time-out, a crash, a model that does not generate or compile, a constant that does not exist, a pass where a counterexample is expected and a counterexample with another message. All but the crash and the build failures were shown once on purpose: `MURPHI_TIME_LIMIT=3` gave TIMEOUT, a misspelt fix name gave BADCONST, a variant left with its fix on gave MISSED, a wrong expected message gave OTHER, and a PATH without rumur stopped the runner with exit status 2.

## 4 Counterexamples

Each trace is summarized in model terms, and finding numbers are those of the Design Review of the Architecture. In the wide geometry stripe 0 holds sectors 0 and 1 and stripe 1 holds sectors 2 and 3. The steps count the rules fired, SRAM clocks included.

**messages_no_release_after_wm** (finding 1, 31 steps). Both stripes are locked, read and rewritten. The bridge stores sector 0, then 2 and 3, so stripe 1 is complete while sector 1 is still out and the watermark stands at 1. Stripe 1 is released, a host write to sector 2 passes the lookup and goes to the lane under the old key because 2 is above the watermark. Then sector 1 is acknowledged and the watermark jumps to 4 over sector 2, which still holds the old key.

**messages_no_drain_order** (finding 2, 7 steps). A host read of sector 0 sends its lookup. The sweep then sends the insert for stripe 0, taking as its drain set the commands that are at the media, which is none. The client answers the lookup (pass) and then the insert, the sweep reads stripe 0, and the read, which passed before the insert in the client's order, has not reached the media yet.

**messages_no_check_once** (finding 3, 17 steps). A read of sectors 1 and 2 is looked up sector by sector. Its sector 2 passes before stripe 0 is locked, and its sector 1 is looked up after the lock and is held. The read is in the drain set of stripe 0, because part of it has passed, and stripe 0 waits for it forever. Rumur reports the deadlock.

**messages_no_admit_order** (new, 23 steps). Stripe 0 is locked first. A read of sectors 1 and 2 is then held by that lock. A write to sector 2 arrives after the read, passes its lookup because stripe 1 is not yet locked, and waits behind the read on sector 2. Stripe 1 is then locked with the write in its drain set. Stripe 0 finishes and is released, but the read cannot look again while stripe 1 is held, the write waits for the read, and stripe 1 waits for the write.

**messages_no_writeback** (finding 6, 10 steps). The sweep holds stripe 0. A host read of sector 0 has its lookup in the request FIFO when the SRAM domain resets. The client restarts with a new stamp and no write-back, the scheduler sends the lookup again, it passes, and the read reaches the media on a locked stripe outside the drain set.

**messages_no_session** (7 steps). A host read of sector 0 is at the bridge, and the bridge answers. The core resets. Without a new session the engine accepts the old answer and finds no request for it.

**messages_no_session_dropping** (15 steps). The same variant with unknown answers dropped instead of stopped. A host write to sector 0 is in transit to the bridge when the core resets. The sweep restarts at once, locks stripe 0 with an empty drain set, reads it and sends its own write of sector 0, so both writes can land and the host write can be overwritten or land under the old key behind the watermark.

**messages_no_session_link** (13 steps). A host write to sector 0 is held by the bridge and is in the drain set of stripe 0 when the media link drops. The engine fails the write with LINK_LOST, which takes it out of the drain set. Without a new session the sweep reads and rewrites stripe 0 while the bridge may still store the old write.

**messages_no_halt_release_after_ack** (14 steps). Stripe 0 is read and its two sweep writes are sent. The host halts the sweep, and the halt releases stripe 0 at once. A host write to sector 0 passes and is sent, so a host write and a sweep write to sector 0 are in the bridge together.

**messages_no_halt_wm_hold** (new, 33 steps). Both stripes are rewritten and the bridge stores all four sectors, but the acknowledgement of sector 1 is still in flight, so the watermark is 1. The host halts the sweep. Stripe 1 has all its writes acknowledged and is released, and a host write to sector 2 goes out under the old key. Then the acknowledgement of sector 1 arrives and the watermark, still advancing after the halt, passes sector 2.

**lock_client_no_release_after_wm** (finding 1, 49 steps). The cycle-level form of the first trace. Stripe 1 is acknowledged first and released, a write to stripe 1 passes its lookup and is issued under the old key, and the acknowledgement of stripe 0 moves the watermark past stripe 1.

**lock_client_no_drain_order** (finding 2, 22 steps). A lookup of stripe 0 is evaluated (pass), and its answer is still in the response FIFO when the core sends the insert of stripe 0 and takes its drain set from the answers it has. The sweep then rewrites stripe 0 with the passed command not yet done.

**lock_client_no_check_once** (finding 3, 53 steps). A command across stripes 0 and 1 is looked up stripe by stripe. Its stripe-0 part passes before the insert of stripe 0, and its stripe-1 part is looked up after the insert of stripe 1 and is held. Stripe 0 waits for the command, the command waits for stripe 1, and stripe 1 is released only after the watermark has passed it, which needs stripe 0. Rumur reports the deadlock.

**lock_client_no_writeback** (finding 6, 31 steps). The sweep holds stripe 0. The SRAM domain resets, the client takes stamp 1 and serves requests at once. A lookup of stripe 0 finds no live entry although the stripe is locked.

**lock_client_no_pending_stall** (19 steps). The insert of stripe 0 is evaluated and its entry write enters the write pipe. A lookup of stripe 0 is fetched in the same clock and issues its first read in the next, so the SRAM samples that address before the entry write lands and the lookup answers pass.

**lock_client_no_stamp** (33 steps). The sweep holds stripe 0 with an entry of stamp 0. After an SRAM-domain reset the write-back inserts stripe 0 again and finds the old entry live, because stamps are not compared.

**lock_client_no_stamp_after_clear** (42 steps). The start stamp is 1 and the sweep holds stripe 0 with an entry of stamp 1. A reset wraps the stamp to 0, the client writes stamp 0 and starts clearing the table, and a second reset cuts the clear before the entry is reached. The next restart reads 0, takes stamp 1 and finds the old entry live again.

## 5 Decisions for the specification

These rules were needed to write the models, and the fixed models pass with them. The three marked new were found by the models, each with its own switch and counterexample.

1. A command is looked up once, at arrival, for all its stripes, and lookups are sent in arrival order. A command that is held keeps its place in the in-flight table.
2. New. A command whose lookup passes is still held, as if locked, while an older command that it is ordered after (they share a sector and one of them writes) waits for a lock or for its lookup answer. Held commands look up again in arrival order among commands that are ordered, and only once the core holds none of the stripes that held them (FIX_ADMIT_IN_ARRIVAL_ORDER).
3. The overlap rule counts every older command from its arrival, whether it has passed the lock check or not. Reads are split into sector operations, each issued when clear of older writes. A write is issued only when all its sectors are clear, and it takes its key from the watermark at that moment.
4. The drain set of a lock is taken when the insert's answer reaches the core. It holds every admitted command that overlaps the stripe and has not finished its media access. A member leaves when its writes are acknowledged or its read data has arrived, or when it fails.
5. The watermark advances over acknowledged sectors in LBA order. A stripe is released when the watermark has passed its last sector. The sweep record's watermark is written through the client queue with each release and at the end of each write-back, so it may lag the acknowledged watermark but never runs ahead of it, and a core reset resumes from it. A sector whose read shows the new key is passed without a rewrite.
6. New. From a halt on, the watermark no longer moves (FIX_HALT_WATERMARK_HOLD). Sweep writes stop, reads in flight are waited for, and each stripe is released once every write already issued to it is acknowledged. Resume is accepted once every stripe is released and locks again from the stripe that holds the watermark. A halt after a failed sweep sector therefore leaves the watermark at or below the failed LBA, and SWEEP_FAILED_LBA reports the sector.
7. After a core reset or a media link loss the engine increments the epoch, sends SESSION_OPEN, issues no media access until SESSION_READY with that epoch, and drops every media message with another epoch. The bridge discards, with WRITE_ACK status 2 and the old epoch, any write frame whose epoch is older than its session, because a write frame on class 1 can arrive after SESSION_OPEN on class 0. A discard in the current session is an error.
8. On a media link loss, every command that has started its media access completes with LINK_LOST, and commands that have not started wait for the new session. Stripes in flight keep their locks and return to draining, and their sectors without an acknowledgement are read again.
9. On a core reset every in-flight host command is lost. The models take the host's view that the outcome of each is unknown. The specification must state how the host learns of it, for example by the core reset taking the host link down.
10. On an SRAM-domain reset both crossing FIFOs are flushed. The core sends nothing until the client reports the restart. It then sends the write-back (one entry for each stripe whose insert answer it holds, then an end marker with the watermark), then sends again every LOOKUP and INSERT without an answer in their first order, and only then anything new. RELEASE has no answer, and a release lost in the flush leaves only a stale entry.
11. The client serves one request at a time. The next request's reads may start while the previous update's write is in the write pipe.
12. Stall, not bypass. A request issues no read of a bucket while any write to that bucket is in the 3-stage write pipe (FIX_PENDING_STALL). This covers lookups after updates and updates after updates, at a cost of at most 3 cycles.
13. An insert takes the first way that is not live. An insert that finds a live entry of its own stripe is an error. A release with no live entry writes nothing.
14. A request is fetched only when its answer has room in the response FIFO, so the evaluate stage never waits.
15. New. On a restart the client reads the stamp word and adds one. On a wrap to 0 it clears the whole table first and writes the new stamp only afterwards (FIX_STAMP_AFTER_CLEAR), so a reset during the clear finds the old stamp and clears again. It serves nothing until those writes have reached the SRAM, and then only the write-back until its end marker.

## 6 What the models leave out

The message model leaves out the following.

* More than one volume and one sweep context, more than 4 sectors, tag reuse and commands of more than 2 sectors.
* The host link. Arrival is the host's send, WRITE_GRANT and WRITE_DATA are folded into the write issue, completions reach the host at once with their read data, and the host link never drops.
* READ_READY, READ_GRANT and staging slots (the pools are taken as large enough), per-sector media read frames (one answer for each request), and bridge read latency (the bridge reads the media when it takes READ_REQ).
* Class order from the bridge. Acknowledgements, read data and SESSION_READY share one FIFO. In the other direction control and write data are separate queues.
* Key slots, generations, GCM tags, media and ECC errors, never-written sectors and the sweep failure halt of review finding 7. Keys are only old and new, data is the identity of the last write.
* Two faults in one run. A run with two faults in the narrow geometry passed 34.6 million states in 300 s without finishing, and the wide geometry with a core reset and two commands passed 42 million states in 400 s. The core reset is therefore checked with one command in the wide geometry and with two in the narrow one.
* Liveness on the larger runs. The liveness proof takes about three times as long as the search, so it runs on messages_liveness only, and the other runs rely on rumur's deadlock check.

The lock-client model leaves out the following.

* The real hash. Stripe s is in bucket s mod 2, and stripe 2 shares bucket 0 with stripe 0 without being swept.
* Host command order. Commands are writes with no overlap rule between them, and a command's media access is one step.
* Core reset, the media session, the sweep record and the epoch word. Only the stamp word is kept in the SRAM.
* Synchronizer latency in the crossing FIFOs. An entry is visible to the other side at once.
* The board-reset clear of 262,144 words. The start state is a cleared table with either stamp.
* More than 2 resets and stamps wider than one bit.
* A reset that cuts a late write. The model drops such a write, but the SRAM samples whatever is on the data bus two cycles after the address, which can leave a word that looks live under the next stamp. Not checked. The SRAM domain's reset must let an issued write finish, or the restart must not trust that word.

## 7 Testbench cases

Each counterexample is a top-level testbench case, written into `tests/cases/` with its media image by `python3 -m khice.scenarios`. The cases keep the wide geometry of the message model. Volume 0 holds LBAs 6 to 9 under the old key, the watermark is 6 and SWEEP_END is 10, so model sector k is LBA 6 + k, the swept part of stripe 0 is LBAs 6 and 7 and that of stripe 1 is LBAs 8 and 9. A case that needs more stripes says so. Bridge latencies (`G` lines, the first for the sweep read of an LBA and the second for its write) fix the order of the acknowledgements, and `T` lines place host commands, halts, resets and link losses against them. Each case ends with `D`. The reference model checks every completion and read, the register reads, the number of stores of each sector and the final media image, so a host write that is lost or left under the old key fails the case. A deadlock stops the run at the testbench's stall limit.

The first media session opens only after the board-reset table clear of 1.75 ms, so every case sets up at 1.8 ms (`ENGINE_READY_NS` in the generator) and counts its timed events from there. The traffic of a case then takes 180 to 480 us, and a run simulates 2.0 to 2.4 ms in all. If the testbench shortens the clear, the constant can be lowered with it.

Where a race window is narrower than the spread of the link timing, the case runs five or six trials, each on a fresh stripe and in a slot of its own (80 us, or 95 us for two-stripe trials), with the host command at a different offset from SWEEP_CONTROL start. The offsets assume that the first insert follows the start by about 0.8 us, because the current sweep engine writes the four sweep-record words first. The log does not show whether a trial hit its window.

The cases are listed below with what each checks and what it cannot reach.

| Counterexample | Case | Checks | Not reached |
|---|---|---|---|
| messages_no_release_after_wm, lock_client_no_release_after_wm | murphi_release_after_watermark | LBA 7's sweep write is acknowledged 120 us late. A host write to LBA 8 sent after stripe 1 is done must wait for the release and end under the new key. | The client's order of requests, which is seen only through LBA 8. |
| messages_no_drain_order | murphi_drain_crossing | Six one-sector trials start the sweep 0 to 6 us after a host write to the swept sector, so the write has passed but is not yet at the media. It must be stored before the sweep reads the sector. | The read form, because a read returns the same plaintext under either key. |
| lock_client_no_drain_order | murphi_drain_crossing | The trials at 0 to 0.7 us put the lookup answer in the response FIFO when the insert is sent. | Whether the answer is in the FIFO at that moment. |
| messages_no_check_once, lock_client_no_check_once | murphi_partial_lock_check | Five trials send a command over LBAs 7 and 8 in two stripes, reads and writes in turn, 0.2 to 1.4 us after the start, so that its lookup can fall between the two inserts. A split lock check deadlocks. | Whether the lookup fell between the inserts. |
| messages_no_admit_order | murphi_admit_behind_waiter | The sweep covers LBAs 6 to 17. Late acknowledgements of LBAs 7 and 15 hold stripe 8 to 15 and delay the lock of 16 to 23, while a read of LBAs 15 and 16 is held and a write to LBA 16 passes its lookup. The write must not join the drain set of the later lock. | Model stripes 0 and 1 are stripes 8 to 15 and 16 to 23, because a third stripe is needed to delay the second insert. |
| messages_no_writeback, lock_client_no_writeback | murphi_sram_reset_lookup | With stripe 0 locked, a write to LBA 6 arrives during a 2 us SRAM reset, a write to LBA 7 is followed 400 ns later by a 200 ns reset, and a read comes in the first cycle after it. All three must wait for the release. | The place of the lookup in the flushed FIFO. |
| messages_no_session | murphi_stale_read_after_core_reset | A read of LBA 6 gets READ_READY 6 us late, after a 500 ns core reset, so the bridge sends it before SESSION_READY. A read sent after the links have trained again returns the right data. | A stale answer taken without a request. It would show only in counter 11, which the model does not predict. |
| messages_no_session_dropping | murphi_write_in_bridge_core_reset | The bridge holds a host write to LBA 6 for 300 us in the drain set of stripe 0, the core resets and the host resumes the sweep at once. LBA 6 must end under the new key with the write's data, or with the old data and one store if the write was cancelled. | The cancel branch, because the testbench bridge stores every held write at SESSION_OPEN. |
| messages_no_session_link | murphi_write_in_bridge_link_loss | The same with a 2 us media link loss, after which the write completes LINK_LOST. | As above. |
| messages_no_halt_release_after_ack | murphi_halt_issued_writes | LBA 6's sweep write is acknowledged 80 us late. The halt comes with both sweep writes of stripe 0 in the bridge, followed by a host write to LBA 6 with a latency of 500 ns. An early release lets the sweep write land over it. | Nothing at the ports, provided both sweep writes are out 55 us after the start. |
| messages_no_halt_wm_hold | murphi_halt_watermark_hold | LBA 7's sweep write is acknowledged 120 us late. The halt comes after stripe 1 is done, and a host write to LBA 8 goes out under the old key. After the resume LBA 8 must be under the new key. | The watermark during the halt, which the model does not predict. |
| lock_client_no_pending_stall | murphi_lookup_behind_insert | Six trials send a host write to the swept sector 0.3 to 1.1 us after the start, so that its lookup reaches the client right behind the insert. | The one SRAM clock between the insert's entry write and the lookup's first read, which only the client's own timing sets. |
| lock_client_no_stamp | murphi_sram_reset_stale_entry | The SRAM domain resets while the sweep holds stripe 0, and a read of LBA 6 comes in the first cycle after. After the sweep a write and a read of the stripe must complete. | A stale entry taken as live is seen only as a stall. |
| lock_client_no_stamp_after_clear | murphi_sram_reset_during_clear | An SRAM reset 400 us into the board-reset table clear. The client must clear again before it serves, and a sweep with a colliding write and read then runs normally. | The stamp wrap. The scenario format cannot preset the stamp word, and the testbench SRAM powers up with stamp 0x2907, so about 5,900 restarts would be needed. |

Two cases rely on decisions of section 5 that the specification does not state yet. murphi_admit_behind_waiter deadlocks on an engine that admits every command whose lookup passes, as section 5.3 of the specification reads now, and murphi_halt_watermark_hold fails on an engine whose watermark still advances after a halt, as section 5.6 reads now.

`refmodel/tests/test_murphi_cases.py` checks that the model passes the ideal log of each case and fails the log that the engine of each counterexample would write.

## 8 Not run

The Murphi runs were made once on this machine. The two-fault configurations and the wide core-reset run with two commands were tried and stopped at the limits given in section 6.

The testbench cases pass the reference model (`khice.simulate`, then `khice.check`) and the testbench's `+dry_run` parse. Their runs on the RTL are not recorded here, and none of them has passed on the RTL yet.

## Lock-client model with the six-stage read pipe

The lock client now registers its fetch, read word and compare, so its read
pipe to the evaluate stage is six cycles deep, and the model's READ_DEPTH
went from 4 to 6. The eight lock-client runs were repeated with
`MURPHI_ONLY='^lock_client' make model`. All eight gave their expected
result (`murphi: 8 passed, 0 failed`), and the lock_client rows above are
the figures of that run. The message-model runs were not repeated, because
that model has no pipeline stage that changed.


## Scheduler action pipeline model

`models/murphi/scheduler_pipe.m` follows `rtl/sched/command_scheduler.v` as built, one rule per core clock. It holds the in-flight table with its class vectors and the abandoned, lost, ended and issue flags, the six-cycle action (select, read, decode, merge, settle, apply) with its thirteen sources in the RTL's priority and the settle walk, the scanner with its read, compare and collect stages and the drain sets, the host slot reservation with the two-stage free count and the slot owners, the encrypt issue sequence with its host and sweep arbitration, the message builder, the read-data search, and the wd, hq and rs queries, each answered from state registered two cycles before the transport takes it. Around it the host, the host transport, the bridge, the media transport, the decrypt lane, the staging check, the encrypt lane, the lock client and a one-lock sweep act between clocks in any order. One host link loss or media link loss may be injected.

The sizes are two commands with tags of their own, two sectors in two one-sector stripes, two host slots and one sweep slot. At a host link loss the model's host transport reports a dropped frame only while it is passing one, where the RTL reports it from any send state. A command reads or writes one or two sectors. The sweep and link-loss configurations use one-sector commands, because with two sectors they did not finish within 300 s.

The model checks the properties below.

| Property | Kind |
|---|---|
| A staging slot has at most one owner and a sector at most one slot | invariant |
| Write data, read sectors, read data and encrypt jobs use only a slot that their sector owns, and no slot is reserved while a transfer still uses it | assertion |
| No entry is written between an action's read and its apply | assertion |
| No action revives a freed entry, and no media message arrives that its entry does not expect | assertion |
| A grant, completion or read request leaves only while its entry is in the phase it was built for | assertion |
| A write job is issued only for a received, unissued sector of an active command | assertion |
| A media access starts only when every older command that it is ordered after has ended its own, and no younger ordered command has started (section 5.2 of the specification) | assertion |
| A host access to a locked stripe is in the lock's drain set, the drain set matches the lock client's order, and the sweep reads a stripe only when its members have ended | assertion |
| No state without a move other than the finished one | rumur deadlock check (`stuttering`) |
| From every state all commands can complete and the sweep finish | rumur liveness, sched_pipe only |

The partners are untimed except for three bounds that the RTL relies on and the specification does not state. A partner answers a message only after the action that the message ends has been applied, because the link round trip is above 1 us and an action waits at most a few actions of 6 cycles. The first READ_DATA frame of a read is passed to the link only after the read's send action has been applied, because a frame of 1,044 words takes longer than that wait. The session reopens only when the table has settled its lost commands, because the media link retrains for about 150 us.

### Results

The runs below were made with `MURPHI_ONLY='^sched_pipe' bash models/murphi/run.sh` on this machine, fixed models on 3 threads and the others on 1.

| Run | Configuration | Expected | Result | States | Rules fired | Time (s) |
|---|---|---|---|---|---|---|
| sched_pipe | reads and writes of 1 or 2 sectors, liveness | pass | pass | 2,856,852 | 5,076,434 | 246 |
| sched_pipe_sweep | one-sector commands, one sweep lock | pass | pass | 15,677,267 | 31,572,113 | 175 |
| sched_pipe_media_reads | one-sector reads, one media link loss | pass | pass | 2,716,115 | 4,842,335 | 31 |
| sched_pipe_host_loss | one-sector commands, one host link loss | READ_READY unexpected | found | 109,015 | 171,747 | 2 |
| sched_pipe_host_loss_issue | as above, unexpected messages dropped as in the RTL | slot used without ownership | found | 736,812 | 1,200,335 | 15 |
| sched_pipe_host_loss_send | as above, reads only | freed entry revived | found | 450,777 | 747,950 | 10 |
| sched_pipe_media_loss | one-sector commands, one media link loss | write data refused after a grant | found | 822,540 | 1,524,837 | 18 |
| sched_pipe_no_action_stall | a second action selected while one is in flight | read-after-write hazard | found | 293 | 412 | 0 |
| sched_pipe_no_check_stable | a check result taken in the cycle its head appears | owner not looked up | found | 636,380 | 1,080,050 | 16 |
| sched_pipe_no_round_trip | partners answer at once | READ_READY unexpected | found | 35,366 | 57,630 | 1 |
| sched_pipe_no_frame_time | read data frames passed at once | send action after the last frame | found | 2,033,063 | 3,696,750 | 56 |

In the first pass of this set sched_pipe_media_loss expected the WRITE_ACK fault described below and gave the grant fault, which has the shorter trace on one thread, so it was counted as failed (`murphi: 11 passed, 1 failed`). It now expects the grant fault, and its row is from a run of that configuration alone with `MURPHI_ONLY='^sched_pipe_media_loss$'` (`murphi: 1 passed, 0 failed`).

The fixed configurations take at most 246 s, which leaves 18 % of the limit. A run on three commands was not made, because two-command runs with two-sector commands already take 246 s.

Every link-loss configuration with writes or with a host link loss gives a counterexample, so the passing runs cover normal operation, the sweep and a media link loss with reads only. The four counterexamples of the RTL as built are the main result of this model.

### Faults found in the RTL as built

Each fault below names the trace of its run and the lines of `rtl/sched/command_scheduler.v` at commit a561a34. None of them is fixed here.

**Abandoned read waiting at the bridge (found from the sched_pipe_host_loss trace).** A read whose READ_REQ has been sent is in READY when the host link drops. The settle step handles READY, RESERVE and GRANT of a read only when the command is lost (lines 1690 to 1699), so the abandoned read takes READ_READY, reserves its slots and reaches GRANT. The message builder skips every abandoned entry (line 2472), so READ_GRANT is never sent, the entry never leaves the table, and `cmd_ready` stays low because `any_abandoned` holds (lines 852 and 1887). The engine takes no host command again. Section 5.8 of the specification says that such a read is granted and its data dropped. The model reaches this state but stops first on the faults below, so the liveness failure itself is not shown by a trace. The case `murphi_sched_abandoned_read` reproduces it.

**READ_REQ sent for an entry that an abandon frees (sched_pipe_host_loss, 36 clocks).** The builder takes a read in REQUEST and builds READ_REQ (lines 2472 to 2476 and 2521). The host link drops, and a settle action that reads the entry after the loss frees it as an abandoned REQUEST (lines 1684 to 1688) before the MESSAGE action is applied, which then finds the phase changed and does nothing (line 1549). The bridge answers READ_READY for a free tag, which is taken as an unexpected message (line 1488) and pulses `media_error`, and the bridge keeps the read waiting for a grant. If the tag is used again, the READ_READY of the old read can be taken for the new one.

**Write issued from a freed entry (sched_pipe_host_loss_issue, 78 clocks).** A one-sector write has its data and is issue pending. The issue sequence takes it (line 2217) and waits for the lane. The host link drops and a settle action frees the abandoned write with all its slots, because none of its sectors is issued yet (lines 1669 to 1673). The issue sequence goes on and gives the lane the freed slot (lines 2233 and 2272), so the lane reads a slot that no sector owns. The model stops on `slot used by a sector that does not own it`. The write then reaches the bridge for a free tag, its WRITE_ACK is unexpected, and the frame outcome frees the slot by number (lines 1418 and 2139), which takes it from any new owner. The case `murphi_sched_issue_after_abandon` places host link losses in the lane wait of such a write, where the testbench checker stops on the job.

**Send action after an abandon (sched_pipe_host_loss_send, 105 clocks).** The host transport takes a read's data send (`send_accepted`), the host link drops, and the transport's dropped `sent` event is applied first, because SENT has priority over SEND (lines 1175 to 1193). It frees the abandoned read, and the SEND action that follows sets SENDING on the free entry unconditionally (line 1558). The entry is live again with its abandoned bit, so `cmd_ready` stays low. The same line is the fault of sched_pipe_no_frame_time.

**WRITE_ACK behind a lost write (a development run of the media-loss configuration on three threads, 698,895 states, not repeated in the final set).** A WRITE_ACK of the current session waits in the control skid when the media link drops. The outcome action that follows completes the lost write (lines 1664 to 1668), which does not wait for acknowledgements, and the WRITE_ACK is then unexpected and pulses `media_error` (line 1499). The write did land, and the command completes LINK_LOST, which the specification allows.

**Grant sent for a write that completes LINK_LOST (sched_pipe_media_loss, 52 clocks).** The builder sends WRITE_GRANT, the media link drops before the MESSAGE action is applied, and a settle action completes the write in GRANT with LINK_LOST at once (lines 1657 to 1662). The host holds a grant, its WRITE_DATA is refused, and the completion reaches the host before its data. Section 5.8 of the specification says that a granted write completes only after all its WRITE_DATA frames have arrived.

The last three windows are a few cycles wide, so no top-level case was written for them. `murphi_sched_request_in_flight` places host link losses 0.6 to 1.2 us after a read arrives, and its log does not show whether one of them fell into the window.

### Stalls and bypasses

The RTL has the stalls and bypasses below. Only the first is stated in the specification (section 8.6).

| Stall or bypass | RTL | Model |
|---|---|---|
| One action at a time, and every source holds its request until its action is applied | act_step sequence | kept, and sched_pipe_no_action_stall shows the read-after-write hazard without it |
| A check result competes only after its head has been in place for a cycle, so that its owner is looked up | check_stable | kept, and sched_pipe_no_check_stable fails without it |
| The scanner starts the next scan only after the decision of the last one has been applied | scan_idle | kept |
| Entry and relook wait for the lookup register to be free | enter_now, relook_blocked | kept |
| The issue sequence, the message builder and the read-data search read the table directly, outside the action | issue_state_word, build_state, send_hit | kept, safe in the passing runs under the three timing bounds |
| A read is requested whole once no older ordered write is open, where section 5.2 issues it per sector | SCAN_OVERLAP decision | kept, stricter than the specification |

### Testbench cases

The counterexamples became the cases below, written by `python3 -m khice.scenarios` and added to `tests/ci_cases.txt`. Each passes the reference model against its own simulated log.

| Case | From | Checks | Result |
|---|---|---|---|
| murphi_sched_abandoned_read | the abandoned read of the sched_pipe_host_loss trace | A one-sector read waits 40 us for READ_READY, and the host link drops 5 us after it arrives. A read sent after the link has trained again must complete. | fail: tag 0 is given up, no command completes, and the run stops at its 5 ms time-out on the drain |
| murphi_sched_request_in_flight | sched_pipe_host_loss | Four trials drop the host link 0.6 to 1.2 us after a one-sector read arrives, to fall between READ_REQ and its MESSAGE action, and a 4-sector read follows. | fail: no command of any trial completes, so the intake stops at the first host link loss as in murphi_sched_abandoned_read, and the later trials are not served |
| murphi_sched_issue_after_abandon | sched_pipe_host_loss_issue | Four trials each send an 8-sector write and a one-sector write behind it, and drop the host link 60 to 90 us later while the one-sector write waits for the lane. | pass: the checker did not stop the run, and the log does not show whether a trial fell into the window |

Both failing cases are listed in `tests/known_misses.txt` with their reason. The cause was taken from the log (no completion after the loss) and the RTL lines above, and was not traced in a waveform.

### Slot ownership checker

`tb/slot_owner_check.v` is instantiated in `tb_top` for every RTL build. It follows each host slot's owned flag in the scheduler (a rise is a reservation, with the owner taken at the rise, and a fall is a free) and each grant of the sweep engine, and stops the run with `FAIL: <t> ns: slot owner check: ...` when a slot gains a second owner, a sector owns two slots, a single free or an encrypt job names a slot of another sector, or a reservation finds no free slot. A sweep slot stays owned in the checker until the engine's own flag falls, so a grant whose reservation the engine drops is caught at the next grant of that slot.

It was seen to fail on a copy of the scheduler in which the reservation takes every free slot (`if (alloc_busy && !owned[p])` in place of `first_free[p]` at line 2143), built into `build/tb-mutant`. host_rw_sizes stopped after 1.78 ms of simulated time:

```
FAIL: 1782000 ns: slot owner check: sector owns a second slot, slot 0
%Error: tb/slot_owner_check.v:58: Verilog $stop
```

That binary printed the time scaled by a wrong factor (1,782,000 in place of 1,782,688 ns), which was corrected before the CI run below. The check itself was the same.

All 45 cases of `tests/ci_cases.txt`, the 42 earlier ones and the three above, then ran with the checker in the testbench of this branch (`make tb-ci TB_JOBS=3`, Verilator build with 3 jobs). 43 passed and the checker stopped none of them. murphi_sched_abandoned_read and murphi_sched_request_in_flight failed on their time-out, as above, which made the run end with `unexpected results` before they were listed as misses. Some lines of that run:

```
murphi_sched_abandoned_read  FAIL      315.5 s  simulation exit 1: %Error: tb/tb_top.v:260: Verilog $stop | Aborting...
murphi_sched_issue_after_abandon PASS      178.4 s  PASS murphi_sched_issue_after_abandon: 9 commands, 3 register reads, 33 media sectors
murphi_sched_request_in_flight FAIL      326.4 s  simulation exit 1: %Error: tb/tb_top.v:260: Verilog $stop | Aborting...
reset_host_rx                PASS      187.0 s  PASS reset_host_rx: 7 commands, 4 register reads, 12 media sectors
sweep_basic                  PASS      125.0 s  PASS sweep_basic: 11 commands, 5 register reads, 26 media sectors
```

The two failing cases were then run alone with the list in place (`scripts/run_cases.py` on a list of the two, with `--misses tests/known_misses.txt`), and both showed as `MISS (listed)` with exit status 0. The whole set was not run again with the list in place.

### Not run

Liveness ran on sched_pipe only. Every link-loss configuration with writes or with a host link loss stops first on a safety fault, and sched_pipe_media_reads ran without liveness. SRAM-domain and core resets, three commands, tag reuse and commands of more than two sectors were not modelled. The netlist smoke test was not rebuilt, and its build needs `NETLIST_SIM` defined, because the checker reads the scheduler's internal signals.

## Scheduler model after the link-loss fixes

The faults of the section above were fixed in `rtl/sched/command_scheduler.v`, one commit each, and `models/murphi/scheduler_pipe.m` was changed in the same commits to follow the fixed RTL. The model runs below are of commit 41b9df7, whose RTL is that of commit aa4cdec.

### Cause and fix

Each fault had one cause. A sequence that reads the table outside the action pipeline (the message builder, the issue sequence or the host transport's read send) still held an entry that a settle action freed, or a rule skipped an abandoned entry that still had to move. The settle step now samples, at its read step, whether the builder, the issue sequence or an accepted read send holds the entry, and keeps the entry in place until that work has been applied. Two rules that skipped or overwrote an entry were changed as well.

| Fault | Fix | Commit |
|---|---|---|
| Abandoned read waiting at the bridge never granted | the builder sends READ_GRANT for an abandoned read, and the read leaves once its frames have arrived | 25d2126 |
| READ_READY for a read freed after its READ_REQ left | an abandoned read whose READ_REQ is being built stays until the MESSAGE action, then waits for READ_READY as above | f99974c |
| Write issued from a freed entry | an abandoned or lost write stays while the issue sequence holds it, and the issue sequence starts no sector of an abandoned write | 8dcfa83 |
| Send action revives a freed entry | the send action changes only a read in SEND, and an abandoned read stays while its send is accepted | b37a735 |
| Lost write completes after its WRITE_GRANT left | a lost write whose WRITE_GRANT is being built goes on to ACTIVE and completes after its data, and the builder starts no WRITE_GRANT for a lost write | 98c72a1 |
| WRITE_ACK behind a lost write counted as a protocol error | a READ_READY or WRITE_ACK for a lost command is dropped without pulsing `media_error`. The lost bit stays until the tag enters again, in the model as in the RTL | aa4cdec |

With the fifth fix in place, sched_pipe_media_loss stopped on the sixth (`unexpected media message` after 688,770 states), and then on the model's own reference. A write job that the issue sequence now holds across a media link loss reached the lane after the loss, and the reference counted it as a media access, so a read of the next session failed the ordering check (`media access starts before an older ordered command has ended`, 7,304,174 states). Such a frame is cut before it reaches the bridge, so the reference no longer counts a job issued while the session is closed (commit 41b9df7).

### Results

The runs below were made with `MURPHI_ONLY='^sched_pipe' bash models/murphi/run.sh` on this machine, passing configurations on 3 threads and the others on 1. The set took 23 min including generation and compilation, and ended with `murphi: 11 passed, 0 failed`.

| Run | Configuration | Before (a561a34) | Result | States | Rules fired | Time (s) |
|---|---|---|---|---|---|---|
| sched_pipe | reads and writes of 1 or 2 sectors, liveness | pass | pass | 2,858,160 | 5,078,098 | 241 |
| sched_pipe_sweep | one-sector commands, one sweep lock | pass | pass | 15,703,235 | 31,615,105 | 130 |
| sched_pipe_media_reads | one-sector reads, one media link loss | pass | pass | 2,869,259 | 5,148,455 | 21 |
| sched_pipe_host_loss | one-sector commands, one host link loss | READ_READY unexpected | pass | 3,947,541 | 6,633,459 | 30 |
| sched_pipe_host_loss_issue | as above, unexpected messages dropped | slot used without ownership | pass | 3,947,541 | 6,633,459 | 29 |
| sched_pipe_host_loss_send | as above, reads only | freed entry revived | pass | 1,290,211 | 2,100,093 | 10 |
| sched_pipe_media_loss | one-sector commands, one media link loss | write data refused after a grant | pass | 9,494,705 | 17,795,113 | 77 |
| sched_pipe_no_action_stall | a second action selected while one is in flight | counterexample | found | 293 | 412 | 0 |
| sched_pipe_no_check_stable | a check result taken in the cycle its head appears | counterexample | found | 636,380 | 1,080,050 | 17 |
| sched_pipe_no_round_trip | partners answer at once | counterexample | found | 35,366 | 57,630 | 0 |
| sched_pipe_no_frame_time | read data frames passed at once | counterexample | found | 2,033,223 | 3,696,972 | 59 |

The slowest run takes 241 s, 20 % under the limit. sched_pipe_host_loss and sched_pipe_host_loss_issue explore the same states, because with the fixes no unexpected message is left for the second to drop. sched_pipe and the other configurations grew by a few thousand states, because the action now carries the three samples of the settle step.

Each fix was then taken out again in a copy of the fixed model under `build/` (not committed), one at a time, and run on 1 thread in the configuration that had found it. Each gave a counterexample, so the model's checks still see every fault:

| Fix taken out | Configuration | Counterexample | States | Time (s) |
|---|---|---|---|---|
| abandoned read kept while its READ_REQ is built | host loss | unexpected media message | 109,015 | 3 |
| abandoned write kept while the issue sequence holds it | host loss, unexpected dropped | media access starts before an older ordered command has ended | 1,184,322 | 24 |
| send action only from SEND | host loss, reads only, unexpected dropped | action revives a freed entry | 418,725 | 9 |
| lost write kept while its WRITE_GRANT is built | media loss | write data refused for a granted sector | 824,281 | 16 |
| message of a lost command not counted | media loss | unexpected media message | 2,489,574 | 56 |

The grant of an abandoned read (the first fault) was not taken out, because without liveness the model does not see an entry that stays in GRANT.

### Testbench cases

The three cases of the host link loss were run alone on the fixed RTL (commit 98c72a1, before the sixth fix) with `scripts/run_cases.py` and an empty miss list:

```
murphi_sched_abandoned_read  PASS      154.7 s  PASS murphi_sched_abandoned_read: 3 commands, 3 register reads, 4 media sectors
murphi_sched_issue_after_abandon PASS      155.1 s  PASS murphi_sched_issue_after_abandon: 9 commands, 3 register reads, 33 media sectors
murphi_sched_request_in_flight PASS      172.0 s  PASS murphi_sched_request_in_flight: 5 commands, 3 register reads, 4 media sectors
3 cases, 0 listed misses
```

murphi_sched_abandoned_read and murphi_sched_request_in_flight were removed from `tests/known_misses.txt`, which now lists no case.

### Timing and size of the scheduler

The scheduler unit was synthesized and placed out of context in its harness (`make VARIANT=x build/flow/x/ooc/scheduler.routed.json`, seed 1, 120 MHz core clock), once on commit 635624d before the fixes and once on the fixed RTL of commit aa4cdec.

| Figure | 635624d | aa4cdec |
|---|---|---|
| Unit LUT4 | 7,092 | 7,157 |
| Unit TRELLIS_FF | 3,804 | 3,802 |
| Unit TRELLIS_DPR16X4 | 253 | 253 |
| Harnessed LUT4 after placement | 9,449 | 9,514 |
| clk_core, MHz | 125.98 | 124.39 |

```
Info: Max frequency for clock 'clk_core': 124.39 MHz (PASS at 120.00 MHz)
Info: 1.65 ns logic, 6.38 ns routing
```

The limiting path of the fixed run goes from the scanner's compare stage into the entry sequence's status register, and that of the earlier run from the read query register into `hq_ok`. Neither runs through the changed logic. No hold violation was reported. `make VARIANT=x flow-boundaries` passed on every unit, the scheduler with `check_boundaries: unit_scheduler: every output within 2 levels of a register`.

### Top-level testbench

`make tb-ci TB_JOBS=4` ran all 45 cases of `tests/ci_cases.txt` on the fixed RTL (commit aa4cdec, Verilator build, slot ownership checker on) with the shortened miss list. 30 passed and 15 failed, so the run ended with `unexpected results`. The three cases of the host link loss passed:

```
murphi_sched_abandoned_read  PASS      137.9 s  PASS murphi_sched_abandoned_read: 3 commands, 3 register reads, 4 media sectors
murphi_sched_issue_after_abandon PASS      218.8 s  PASS murphi_sched_issue_after_abandon: 9 commands, 3 register reads, 33 media sectors
murphi_sched_request_in_flight PASS      193.0 s  PASS murphi_sched_request_in_flight: 5 commands, 3 register reads, 4 media sectors
```

The 15 failing cases were run again on commit 635624d, before any of the fixes, with the same binary options, and each failed in the same way (the checker cases at the same simulated time), so none of them comes from the link-loss fixes. They are of two kinds.

| Cases | Failure | Cause |
|---|---|---|
| clock_drift, host_rw_sizes, read_slot_reservation, reset_media_rx, reset_media_tx, reset_qspi, reset_sram, sweep_basic | `slot owner check: reservation with no free slot, slot 0` (host_rw_sizes at 1,785,377 ns) | `tb/slot_owner_check.v` follows 18 host slots, while the scheduler now lends the six sweep slots to host commands and reserves from a pool of 24. A reservation of a lent slot shows as one with no free slot. |
| murphi_halt_issued_writes, murphi_halt_watermark_hold, murphi_write_in_bridge_core_reset, session_core_reset, sweep_fail_parity, sweep_halt_two_stripes, sweep_resume_core_reset | `R 20c 00000004 0000000f ... reads 00000001` | SWEEP_STATUS still shows the sweep running where the case expects it done. Not traced. |

The checker was widened to 24 slots in a copy under `build/` (not committed), and the eight checker cases were run on the fixed RTL with it.
All seven passed, as did host_rw_sizes on its own, so on the fixed RTL the checker stops these cases only because of its own width:

```
host_rw_sizes                PASS      166.0 s  PASS host_rw_sizes: 24 commands, 10 register reads, 40 media sectors
sweep_basic                  PASS      158.1 s  PASS sweep_basic: 11 commands, 5 register reads, 26 media sectors
7 cases, 0 listed misses
```

The 15 cases are now listed in `tests/known_misses.txt` with these reasons. `make tb-ci` was not run again with the new list.

| Case set | Before the fixes (635624d) | After the fixes (aa4cdec) |
|---|---|---|
| murphi_sched_abandoned_read, murphi_sched_request_in_flight | fail, listed misses | pass |
| murphi_sched_issue_after_abandon | pass | pass |
| the 8 checker cases | fail | fail, pass with the checker widened to 24 slots |
| the 7 SWEEP_STATUS cases | fail | fail |
| the other 27 cases | not run on 635624d | pass |

### Not run

Liveness ran on sched_pipe only, so the return of host intake after a link loss is shown by the top-level cases and not by the model. Faults 4 and 5 of the list above (the send action and the grant of a lost write) have no top-level case. The third timing bound (the session reopens only after the lost commands have left the table) is not enforced by the RTL and has no model variant without it. SRAM-domain and core resets, three commands and commands of more than two sectors are still not modelled. The netlist smoke test, coverage and the full-design place and route were not run on the fixed RTL.

## Message model with the engine's link-loss rule

At a media link loss the engine completes every command in its in-flight table with LINK_LOST (Specification, section 5.8). The message model completed only the commands whose media access had started and let the others wait for the new session. The rule "media link lost" of `models/murphi/messages.m` now completes every live command, and the `started` flag that served the old rule is gone. The drain-order variant took its drain set from the same flag and now reads it from the sector access states (`issued_any`), so that variant explores the same states as before.

### Cause and fix

With only the guard removed (commit 566fd9f), messages_link_loss, messages_narrow and messages_no_session_link stopped on `lookup response for a retired command` after 1,975, 1,445 and 279 states on 1 thread. The trace is the same in all three:

```
Startstate "start", e: 1 fired.
Rule "command arrives", o: RD, l: 0, c: 1 fired.
Rule "client serves request" fired.
Rule "media link lost" fired.
Rule "scheduler takes client response" fired.
```

A read of sector 0 sends its lookup at arrival and the client answers it. The link drops while the answer is on its way back, the read completes LINK_LOST and leaves the table, and the answer then finds no command. The fault was in the model. In `rtl/sched/command_scheduler.v` the settle step leaves a lost entry in PH_LOOKING alone, and the action that takes its lookup answer (ACT_LOCKED, or ACT_DECIDE of the response scan) moves it on and completes it LINK_LOST in its own settle step. The model now does the same (commit 10475ac). A command whose lookup answer is outstanding at the loss is marked lost and completes LINK_LOST when the answer arrives, without being admitted, and every other command completes at the loss.

Section 5.8 of the specification does not say when a command waiting for its lookup answer completes. Its table for a host link loss has such a command leave at once, while the RTL keeps it until the answer in that case too.

### Results

The runs below were made on commit 10475ac with `MURPHI_MAX_THREADS=3 MURPHI_ONLY='^messages_' bash models/murphi/run.sh`, so the passing configurations ran on 3 threads in place of 4 and the variants on 1. The machine had a load average of about 20 on its 15 cores. The set took 17 min 53 s including generation and compilation, and ended with `murphi: 17 passed, 0 failed`. The states before are those of section 3.

| Run | Configuration | Expected | Result | States | Rules fired | Time (s) | States before |
|---|---|---|---|---|---|---|---|
| messages_liveness | wide, 2 commands, no fault, liveness | pass | pass | 515,269 | 1,558,120 | 34 | 515,269 |
| messages_three_cmds | wide, 3 commands, no fault | pass | pass | 13,294,584 | 43,475,296 | 256 | 13,294,584 |
| messages_halt | wide, 2 commands, halt and resume | pass | pass | 3,364,591 | 10,287,281 | 51 | 3,364,591 |
| messages_sram_reset | wide, 2 commands, SRAM-domain reset | pass | pass | 2,932,538 | 9,414,651 | 50 | 2,932,538 |
| messages_link_loss | wide, 2 commands, media link loss | pass | pass | 12,518,204 | 39,512,991 | 194 | 7,117,926 |
| messages_core_reset | wide, 1 command, core reset | pass | pass | 3,218,605 | 11,452,831 | 41 | 3,218,605 |
| messages_narrow | narrow, 2 commands, any one of the four faults | pass | pass | 4,756,911 | 15,758,923 | 55 | 4,572,011 |
| messages_no_release_after_wm | FIX_RELEASE_AFTER_WATERMARK off | counterexample | found | 475,205 | 1,443,264 | 25 | 475,205 |
| messages_no_drain_order | FIX_DRAIN_IN_CLIENT_ORDER off | counterexample | found | 4,246 | 7,376 | 0 | 4,246 |
| messages_no_check_once | FIX_LOCK_CHECK_ONCE off | counterexample | found | 368,816 | 1,084,292 | 17 | 368,816 |
| messages_no_admit_order | FIX_ADMIT_IN_ARRIVAL_ORDER off | counterexample | found | 255,875 | 762,639 | 11 | 255,875 |
| messages_no_writeback | FIX_SRAM_WRITEBACK off, SRAM-domain reset | counterexample | found | 52,160 | 122,336 | 2 | 52,160 |
| messages_no_session | FIX_SESSION off, core reset | counterexample | found | 1,095 | 2,067 | 0 | 1,095 |
| messages_no_session_dropping | as above, unknown answers dropped | counterexample | found | 11,195 | 27,540 | 0 | 11,195 |
| messages_no_session_link | FIX_SESSION off, link loss, unknown answers dropped | counterexample | found | 6,605 | 15,541 | 0 | 5,451 |
| messages_no_halt_release_after_ack | FIX_HALT_RELEASE_AFTER_ACK off, halt | counterexample | found | 228,110 | 610,012 | 8 | 228,110 |
| messages_no_halt_wm_hold | FIX_HALT_WATERMARK_HOLD off, halt | counterexample | found | 1,976,885 | 6,377,835 | 96 | 1,976,885 |

Only the three configurations with a link loss changed. messages_link_loss grew by 76 %. On the model before the change and at the same load it took 108 s on 3 threads, and it now takes 194 s, 35 % under the limit. The cause of the growth was not traced. messages_no_session_link gives the same 13-step trace as in section 4, after more states. messages_three_cmds is the slowest run at 256 s, 15 % under the limit with one thread fewer and the machine loaded, against 221 s on 4 threads in section 3.

### Not run

The lock-client and scheduler models were not run, because neither changed. The model has no property that a lost command completes with LINK_LOST rather than OK, since the status is set by the rule itself, and liveness is still not checked on any run with a link loss. A command that arrives while no session is open is still looked up at once in the model, where the RTL holds it ahead of its lookup until SESSION_READY. No testbench case puts a media link loss between a lookup and its answer. media_loss_held_commands covers commands held in the overlap check behind a write, and it was not run for this record.

## Scheduler model without the answer and reopen bounds

The scheduler model took two timing bounds as assumptions: a partner answered a message only after the MESSAGE action that the message ends had been applied, and the media session reopened only once the lost commands had left the table. The RTL enforced neither. An action waits up to 71 cycles (0.79 us) behind the ten sources ahead of MESSAGE, and a granted write whose host data comes late stayed in the table after the session had reopened.

### Cause and fix

Both are now rules of the RTL (commit f9ad2e4), and the model follows them (commit 6ed5951).

| Bound | Rule in the RTL | Model switch |
|---|---|---|
| Partner answer after the MESSAGE action | a built message is held (`hmsg_held`, `mmsg_held`) until its MESSAGE action is applied, then handed to the transport. A held host message of an abandoned command is dropped | FIX_MESSAGE_ORDER |
| Session reopens after the lost commands have left | the session leaves CLOSED only while `lost_remain` is clear, a register of "a live entry is marked lost, an entering command is being marked, or the loss pulse is present" | FIX_SESSION_HOLD |

The host and the bridge of the model now take a message in the step after it leaves, and the session may open in any step once the scheduler lets it, with only the media message register free. The old guard of the session rule (RX drained, builder idle, lane empty) is gone. A lane job now carries a stale mark, set when it is taken while the session is closed or when the link drops under it, so a job of an ended session is cut as the transport cuts it by its epoch. The assertions that a grant, completion or read request leaves while its entry is still in the built phase became assertions that it leaves only after the phase has moved on, and write data or a read frame refused for a granted sector is an error in every run.

Without the session hold the model stops on `slot used by a sector that does not own it` after 2,985,472 states and 66 clocks: the media link drops once the write's data is stored, the session reopens at once, and the lane then holds a job of the write that is not cut (`lane.stale:false`) while the write has completed LINK_LOST and freed its slot. Without the message hold the model stops on `unexpected media message` (READ_READY before the request is marked sent), the counterexample that sched_pipe_no_round_trip gave with the old assumption.

### Results

The runs below were made with `MURPHI_MAX_THREADS=2 MURPHI_ONLY='^sched_pipe' bash models/murphi/run.sh` on commit 6ed5951, while the machine's load average stood at 21 to 24 on 15 cores. The two rule-removed runs were first made alone with `MURPHI_ONLY='^sched_pipe_no_(session_hold|message_order)$'`.

| Run | Configuration | Before (41b9df7) | Result | States | Rules fired | Time (s) |
|---|---|---|---|---|---|---|
| sched_pipe | reads and writes of 1 or 2 sectors, liveness | pass | TIMEOUT, liveness undecided | 2,860,000 explored | - | 300 |
| sched_pipe_sweep | one-sector commands, one sweep lock | pass | TIMEOUT | 13,840,000 explored | - | 301 |
| sched_pipe_media_reads | one-sector reads, one media link loss | pass | pass | 3,421,746 | 6,474,711 | 49 |
| sched_pipe_host_loss | one-sector commands, one host link loss | pass | pass | 3,785,667 | 6,414,405 | 56 |
| sched_pipe_host_loss_issue | as above, unexpected messages dropped | pass | pass | 3,785,667 | 6,414,405 | 61 |
| sched_pipe_host_loss_send | as above, reads only | pass | pass | 1,249,491 | 2,044,365 | 20 |
| sched_pipe_media_loss | one-sector commands, one media link loss | pass | pass | 11,012,030 | 21,846,829 | 163 |
| sched_pipe_media_loss_live | as above, liveness (new) | - | TIMEOUT, liveness undecided | 11,010,000 explored | - | 301 |
| sched_pipe_no_action_stall | a second action selected while one is in flight | found | found | 293 | 412 | 0 |
| sched_pipe_no_check_stable | a check result taken in the cycle its head appears | found | found | 903,744 | 1,618,420 | 33 |
| sched_pipe_no_message_order | message handed over before its action (was no_round_trip) | found | found | 35,366 | 57,630 | 1 |
| sched_pipe_no_session_hold | session opens with lost commands in the table (new) | - | found | 2,985,472 | 6,837,508 | 119 |
| sched_pipe_no_frame_time | read data frames passed at once | found | found | 2,111,273 | 3,838,418 | 75 |

The set ended with `murphi: 10 passed, 3 failed`. Every configuration that finished gave its expected result. No safety property failed in the three runs that timed out: sched_pipe and sched_pipe_media_loss_live explored their whole state space without an error (86 s and 230 s) and were still proving liveness at the limit, with 2,526,913 and about 10.6 million liveness constraints open, and sched_pipe_sweep had explored 13.8 million of the 15.7 million states of its last run. The same three configurations ran in 241 s and 130 s on 3 threads of a less loaded machine before (section above), and sched_pipe explores about as many states as then (2.86 million against 2,858,160), so the time-outs are taken as those of the load and of 2 threads. They are still failures of this set, and liveness with the holds is not shown.

The read-frame bound of Specification 8.6 (sched_pipe_no_frame_time) stays an assumption of the model.

### Top-level testbench

`make VARIANT=x TB_JOBS=3 tb-ci` on commit f9ad2e4 (Verilator, 51 cases) passed 50 cases and failed reset_media_tx_sweep in 315.7 s with `bridge: protocol violation: READ_GRANT for request id 40, which is not ready` at 2,714,302 ns. The bridge model keeps the read frames it queued before a SESSION_OPEN and sends them after it, under the id's new request. A probe build under `build/tb_probe` (not committed), whose bridge model drops its queued frames at SESSION_OPEN, ran the case to its end:

```
2647102 ns bridge probe: SESSION_OPEN drops 1 queued frames
PASS reset_media_tx_sweep: 17 commands, 5 register reads, 64 media sectors
```

The case is therefore listed in `tests/known_misses.txt` with that reason (commit 15e1bdb). `make tb-ci` was not run again with the list.

`make VARIANT=g TB_JOBS=2 tb-ci-g` on the same RTL passed its 4 cases and ended with `4 cases, 0 listed misses`. Its Verilator build was made with `-j 1` in place of `-j 8` to keep to three jobs.

### Timing of the units

The units were placed and routed in their harness at 120 MHz, seed 1, on the RTL of commit f9ad2e4. nextpnr met the clock in both, and `flow/check_boundaries.py` passed on both unit netlists. Both make targets still stop after nextpnr, because `flow/report.py` now refuses `--clocks` without `--sdf`, so the figures are from the nextpnr logs.

| Unit | LUT4 | FF | clk_core, MHz |
|---|---|---|---|
| command_scheduler | 7,232 | 3,799 | 122.77 |
| media_transport (RTL unchanged) | 3,397 | 3,156 | 132.05 |

```
Info: Max frequency for clock 'clk_core': 122.77 MHz (PASS at 120.00 MHz)
Info: 1.84 ns logic, 6.31 ns routing
```

The scheduler's limiting path runs from the volume read port's address into the volume RAM output register, not through the changed logic. `make -j2 VARIANT=x flow-boundaries` on the same commit passed on all 11 unit netlists, the scheduler with `check_boundaries: unit_scheduler: every output within 2 levels of a register`.

### Not run

The rate runs were not repeated, although a message now leaves 7 to 72 cycles after it is built instead of at once (Specification 8.6). A testbench case in which a partner answers at its earliest is not part of this change. A host that never sends the data of a granted write, after a media link loss, keeps the media session closed with no time-out (Specification 5.8), and no case probes it.

## Message model with two sweep contexts

The sweep engine gets a second sweep context that shares the two stripe slots with the first (Specification, section 5.9). `models/murphi/messages.m` now takes `NUM_CONTEXTS` (1 or 2). Context c sweeps volume c, and the two stripe slots are kept apart from the stripes: each holds a context, a volume and a stripe from its insert to its release, and the sweep's messages name the slot, as the request ids do. The lock table is a bucket of 2 ways per stripe, shared by both volumes, with each entry holding its volume. A free slot is handed out by the rule of section 5.9.1. A fifth event starts context 1 on the volume that context 0 sweeps, and an option gives context 1 a stale valid record of that volume for a core reset to restore. With one context stripe s stays in slot s, so the one-context runs keep their state counts.

### Size

The two-context configuration is the smallest at which the contexts collide. Volume 0 has two stripes of one sector (LBAs 0 and 1) swept by context 0, and volume 1 one stripe of one sector (LBA 0) swept by context 1, so context 0 can hold both slots and a slot passes from one context to the other. Stripe 0 of both volumes falls in bucket 0. Tag t is a command on volume t mod 2, so with two commands each volume meets one: a read or a write of sector 0, sector 1 or sectors 0 and 1 on volume 0, and of sector 0 on volume 1. The wide runs give volume 1 two stripes as well.

### New checks

Beside the checks of section 2, taken per volume and per context, the model stops on the following.

| Check | Kind |
|---|---|
| A sweep response is taken only by the stripe that its slot holds | error at the response |
| An insert never meets a live entry of its own volume and stripe, nor a full bucket | error in the client |
| A context that wants a slot and holds none never sees the other take its second slot | error at the insert |
| A slot is never taken twice | error at the insert |

Each check was seen failing once on a bad copy of the model under `/tmp` (not committed), on 1 thread in the two-context configuration with one command and no fault. The copies and what they gave:

| Bad copy | Message | States |
|---|---|---|
| every sweep write frame names the other stripe slot (`m.slot := 1 - n`), unknown answers dropped | `sweep response taken for another stripe of its slot` | 2,939 |
| one way a bucket (`NUM_WAYS=1`) | `insert finds no free way` | 116 |
| every insert takes slot 0 (`return 0` in `slot_for`) | `stripe slot taken twice` | 26 |

The waiting check and the insert over a live entry are seen failing in messages2_no_fewer_slots and messages2_no_volume_refusal below.

### Results

The runs below were made on commit fd0d7b4 with `nice -n 10 env MURPHI_ONLY='^messages2_' MURPHI_MAX_THREADS=2 bash models/murphi/run.sh`, passing configurations on 2 threads and variants on 1, at a load average of 16 to 20 on 15 cores. The set took 18 min and ended with `murphi: 19 passed, 0 failed`.

| Run | Configuration | Expected | Result | States | Rules fired | Time (s) |
|---|---|---|---|---|---|---|
| messages2_liveness | 2 commands, no fault, liveness | pass | pass | 222,309 | 630,441 | 14 |
| messages2_halt | 2 commands, a halt of either context and its resume | pass | pass | 2,268,090 | 7,172,788 | 59 |
| messages2_sram_reset | 2 commands, SRAM-domain reset | pass | pass | 1,652,524 | 4,964,880 | 43 |
| messages2_link_loss | 2 commands, media link loss | pass | pass | 1,515,648 | 4,522,268 | 38 |
| messages2_link_sram | 2 single-sector commands, one link loss and one SRAM-domain reset | pass | pass | 8,332,626 | 26,716,419 | 219 |
| messages2_core_reset | 1 command, core reset | pass | pass | 857,680 | 2,711,785 | 19 |
| messages2_start_same | 2 commands on volume 0, start of context 1 on volume 0 (refused) | pass | pass | 224,366 | 713,425 | 5 |
| messages2_refused_kept | as above, the refused start taking the volume and entering failed | pass | pass | 385,769 | 1,126,603 | 10 |
| messages2_stale_record | 1 command on volume 0, stale record of context 1 on volume 0, core reset | pass | pass | 173,235 | 543,836 | 4 |
| messages2_wide | both volumes of two stripes, 2 commands, no fault | pass | pass | 2,407,548 | 7,107,623 | 67 |
| messages2_wide_halt | as above, 1 command, halt and resume | pass | pass | 717,516 | 2,062,749 | 17 |
| messages2_wide_losses | as above, 1 command, one link loss and one SRAM-domain reset | pass | pass | 4,169,878 | 12,849,370 | 98 |
| messages2_wide_core | as above, 1 command, core reset | pass | pass | 2,453,815 | 7,832,293 | 58 |
| messages2_no_fewer_slots | FIX_FEWER_SLOTS off, halt | counterexample | found | 5,664 | 13,343 | 0 |
| messages2_no_release_by_volume | FIX_RELEASE_BY_VOLUME off | counterexample | found | 29,880 | 78,505 | 1 |
| messages2_no_writeback_both | FIX_WRITEBACK_BOTH off, SRAM-domain reset | counterexample | found | 114,912 | 312,842 | 5 |
| messages2_no_volume_refusal | FIX_VOLUME_REFUSAL off, start on volume 0 | counterexample | found | 539 | 899 | 0 |
| messages2_no_resume_refusal | FIX_RESUME_REFUSAL and FIX_REFUSAL_KEEPS_STATE off, start on volume 0 | counterexample | found | 944 | 1,779 | 0 |
| messages2_no_restore_refusal | FIX_RESTORE_REFUSAL off, stale record, core reset | counterexample | found | 2,759 | 5,968 | 0 |

messages2_link_sram is the slowest at 219 s, 27 % under the limit. Two larger configurations were tried on 1 thread during development and stopped at the limit: the link loss and SRAM-domain reset with the two-sector command on volume 0 (6.68 million states explored in 298 s, 622,000 in the queue) and the core reset with two commands (6.24 million explored). So the run with both losses has single-sector commands only, and the core reset has one command. messages2_refused_kept passes, so the resume refusal alone stops the case of row 15 (Design Review, section 7) when a refused start leaves state behind.

### One context

The one-context set was run with `nice -n 10 env MURPHI_ONLY='^messages_' MURPHI_MAX_THREADS=2 bash models/murphi/run.sh` on the model of commit b417454 and, for the halt variant, of dc08d88. Every run that finished gave the states of the section Message model with the engine's link-loss rule, to the state: liveness 515,269, halt 3,364,591, SRAM-domain reset 2,932,538, core reset 3,218,605, narrow 4,756,911, and every variant's counterexample with its earlier count. messages_three_cmds and messages_link_loss ran past 300 s on 2 threads, twice each, the second time with no other run of this work beside them: at the limit they had explored 9.4 of their 13.3 million states and 11.4 of their 12.5 million. They passed in that section on 3 threads. On 2 threads and at this load they are not shown within the limit.

On commit b417454 messages_no_halt_release_after_ack gave `media response for no outstanding request` after 125,467 states in place of its bridge collision. Without the halt's release rule a slot is freed with a sweep write still out, and the model now names a sweep response by its slot, so the late WRITE_ACK found a free slot. In that variant alone a WRITE_ACK that finds its slot free is taken by its sector, as before (commit dc08d88), and the variant again ends on the host and sweep writes in the bridge together.

The one-context configurations that can finish on 2 threads were run again on the final model (commit fd0d7b4, with only a comment changed after it) with `nice -n 10 env MURPHI_ONLY='^messages_(liveness|halt|sram_reset|core_reset|narrow|no_.*)$' MURPHI_MAX_THREADS=2 bash models/murphi/run.sh`, which ended with `murphi: 15 passed, 0 failed`. Every state count is again that of the earlier section, from messages_liveness (515,269 states, 46 s) to messages_no_halt_wm_hold (1,976,885 states, 104 s).

### Counterexamples

**messages2_no_fewer_slots** (Design Review, section 7, row 19, 10 steps). Context 0 inserts stripe 0 of volume 0 in slot 0 and context 1 stripe 0 of volume 1 in slot 1. Context 1 is halted, releases slot 1 and resumes. Context 0 still holds slot 0 and has stripe 1 left, and context 1 took the previous slot, so the tie rule alone gives slot 1 to context 0, and context 1 waits with no slot behind two stripes of context 0.

**messages2_no_release_by_volume** (new, 18 steps). Both contexts insert their stripe 0, which share bucket 0. Context 1 reads, rewrites and acknowledges its sector first and releases its stripe, and the release clears both entries of the bucket. A read of volume 0, sector 0, then passes its lookup and reaches the media on context 0's locked stripe, outside its drain set.

**messages2_no_writeback_both** (new, 19 steps). A read of volume 0 passes its lookup, both contexts insert their stripe 0, and the lookup of a read of volume 1 waits in the request FIFO. The SRAM domain resets. The write-back inserts only context 0's stripe, the lookup is sent again and passes, and the read reaches the media on context 1's locked stripe.

**messages2_no_volume_refusal** (Design Review, section 7, row 15, 5 steps). Context 0 inserts stripe 0 of volume 0. Context 1 is started on volume 0 and inserts the same stripe, and the client meets the live entry.

**messages2_no_resume_refusal** (row 15, 6 steps). Context 0 inserts stripe 0 of volume 0. The start of context 1 on volume 0 is refused but takes the volume and enters failed. The resume is accepted, and context 1 inserts the same stripe over the live entry.

**messages2_no_restore_refusal** (new, 9 steps). Context 1 is idle with a stale record that names volume 0 as running. The core resets before any command. Context 0 is restored on volume 0 and context 1 on volume 0 as well, and after the write-back both insert stripe 0.

### Decisions

The model needed the decisions below. Each is stated in the Specification.

1. The two stripe slots are shared and carry their context. A context wants a slot while it runs, is not halting or failing and has a stripe left. A free slot goes to the context that holds fewer slots, a tie to the context that did not take the previous one, and the first tie after a core reset to context 0 (section 5.9.1).
2. A lookup and a release match volume and stripe, so two volumes can share a bucket and a bucket holds at most two live sweep entries (section 5.4).
3. The write-back inserts every held slot with the volume of its context, and then writes the watermark word of each live context, context 0 first (section 5.6).
4. A start, a resume and a restored record are refused while the other context is not idle on the same volume, a done context is not idle, and the records are restored in context order, so the record of context 1 is the one refused (section 5.9.2).
5. A sweep response names its stripe slot, and a slot is released only when every write sent for it is acknowledged, so the slot's next stripe never takes an earlier response, whichever context it belongs to (sections 5.6 and 5.9.1).
6. A halt's release rule and watermark hold apply to the halted context alone (section 5.9.3).

### What the two-context model leaves out

Beyond the list of section 6, the model has 3 swept sectors of one-sector stripes, two commands and a context 1 of one stripe, or 4 sectors with context 1 of two stripes in the wide runs, which have two commands only without a fault. A context start is modelled only as context 1 started on volume 0 while context 0 sweeps it, with the resume after it, and a record of the other context's volume only as a stale record of context 1. Record words other than the watermark, the loss of record writes, the order in which SWEEP_CONTROL writes are decided and a done context are not modelled. The staging pool, lending, the read credit class, the lanes, the volume table and the watermark port are shared as with one context and are not modelled. A context takes the lowest free slot. Faults are run one at a time, except the link loss with the SRAM-domain reset, and liveness is checked without faults only.

### Not run

No testbench case exists yet for the six counterexamples. The scenarios that they need are in Specification 10.5, and the case of messages2_no_restore_refusal needs a way to preset an SRAM word first. The lock-client and scheduler models were not run, because neither changed.

## Message model with the media wait limits

A READ_REQ without its READ_READY and a media write without its WRITE_ACK get a time limit (Architecture, section 10, and Design Review of the Architecture, section 20). At the limit the engine restarts the media session with the link up. `models/murphi/messages.m` now has this limit as an event (EVENT_MEDIA_LIMIT), enabled while the session is open and the engine waits for a MEDIA_READ or a WRITE_ACK. The event increments the epoch and sends SESSION_OPEN without flushing any channel, so every message in transit is still delivered, and it marks every command in the table lost. The requests keep their ids, their order, their drain-set places and their locks until SESSION_READY. The engine then completes the marked commands LINK_LOST, a command waiting for its lookup answer when that answer arrives, and returns every stripe in flight to draining with its unacknowledged sectors to be read again, as at a link loss.

Two options let the bridge and the host meet the late answers. With BRIDGE_HOLDS_READS the bridge keeps each READ_REQ in a set and answers the held reads in any order, sampling the media when it answers, and drops them at SESSION_OPEN. A read request now carries its volume and LBA for that. With REUSE_READ_TAG the host may send one more read under the tag of a finished read, when no later tag is in flight, so tag order stays arrival order. Every other option keeps its default, and with the new options off the model explores the states of the earlier sections (below).

FIX_LIMIT_RESTART=false frees the request at its limit instead. A host command completes with an error status (written LINK_LOST in the model) and gives up its tag, its order and its drain-set places. A sweep request returns its stripe to draining with its lock kept, and the stripe is read, written and released as usual. Those variants drop unknown answers, as the RTL counts and drops them.

### Size

The limit runs have one stripe of one sector (LBA 0) swept by context 0, and two single-sector commands, each a read or a write of sector 0, so one order is a sweep write, a host write and a host read of the same sector. messages_limit_narrow has the narrow geometry (two stripes of one sector, commands of sectors 0, 1 and 0 to 1).

### New checks

| Check | Kind |
|---|---|
| A sweep write never lands over a sector that holds a newer host write under the new key | assertion at the store |
| A host write never lands over a later host write | assertion at the store |
| A read frame is taken only by the request that sent it | assertion at the engine, from an instance bit that the READ_REQ carries and its answer echoes |

Each check fails in one of the three variants below. A timed-out sweep write can also land over its own rewrite, which leaves the sector as it was, so the check that a sweep write finds the old key lets that case pass in those variants alone. Without that the variant stops on the repeat store before the host write is sent. The sweep variant also turns off the invariant that a host write and a sweep write of one sector are never in the bridge together (CHECK_BRIDGE_OVERLAP=false), because it fails as soon as D2 is sent, one step before the store.

To see that the fixed runs reach the cases that matter, copies of the model under `/tmp` (not committed) were run in the messages_limit configuration on 1 thread, each with one marker assertion or one fault. Every marker was reached, and every fault was found.

| Copy | Result | States |
|---|---|---|
| marker: a sweep write of the old epoch stored while the bridge settles | reached | 3,864 |
| marker: a host write of the old epoch stored while the bridge settles | reached | 838 |
| marker: an old host read frame dropped by its epoch | reached | 745 |
| marker: a read tag reused after a restart | reached | 1,054 |
| marker: a re-read after a restart that finds the new key | reached | 12,729 |
| fault: SESSION_READY sent before the earlier writes settle | `host write lands over a later host write` | 8,519 |
| fault: old-epoch read frames not dropped | `media message before SESSION_READY` | 745 |
| fault: stripes not read again at SESSION_READY | `deadlock` | 8,031 |
| change: commands completed at the restart instead of at SESSION_READY | no error | 21,678 |

The last row is not a fault of the model. No request can be issued before SESSION_READY and every older answer is dropped by its epoch, so the message model cannot tell the two rules apart. The reason to keep the request until SESSION_READY lies in the staging slots and the frame headers already taken, which the model does not have.

### Results

The runs below were made on commit 68547d0 with `nice -n 10 env MURPHI_ONLY='^messages2?_' MURPHI_MAX_THREADS=2 bash models/murphi/run.sh`, passing configurations on 2 threads and variants on 1, at a load average of 21 to 28 on 15 cores. Every limit run also disables the other four faults, and those with two events allow the limit twice or the limit and the fault named.

| Run | Configuration | Expected | Result | States | Rules fired | Time (s) |
|---|---|---|---|---|---|---|
| messages_limit | 2 commands, one limit, liveness | pass | pass | 21,784 | 52,116 | 1 |
| messages_limit_twice | 2 commands, two limits | pass | pass | 76,716 | 197,690 | 1 |
| messages_limit_three | 3 commands, one limit | pass | pass | 198,121 | 532,168 | 4 |
| messages_limit_link | 2 commands, two events of limit and media link loss | pass | pass | 146,759 | 422,548 | 2 |
| messages_limit_core | 2 commands, two events of limit and core reset | pass | pass | 270,840 | 846,777 | 4 |
| messages_limit_sram | 2 commands, two events of limit and SRAM-domain reset | pass | pass | 129,182 | 355,446 | 2 |
| messages_limit_halt | 2 commands, two events of limit and halt | pass | pass | 137,824 | 381,899 | 2 |
| messages_limit_narrow | narrow, 2 commands, one limit | pass | pass | 3,713,839 | 11,689,261 | 100 |
| messages_limit_free_sweep_write | FIX_LIMIT_RESTART off, sweep writes only | counterexample | found | 6,635 | 15,185 | 0 |
| messages_limit_free_host_write | FIX_LIMIT_RESTART off, host writes only | counterexample | found | 1,880 | 3,989 | 0 |
| messages_limit_free_read | FIX_LIMIT_RESTART off, reads only | counterexample | found | 2,070 | 4,645 | 0 |

The slowest limit run is messages_limit_narrow at 100 s. The wide geometry with one limit and 2 commands was tried once and stopped at 300 s, with about 9.7 million states explored and 0.9 million in the queue, so it is not in the set.

The same invocation ran the 36 earlier configurations of the message model on the new model, and the whole set of 47 ended with `murphi: 44 passed, 3 failed` after 61 min. Each of the 33 earlier configurations that finished gave exactly the state count of the sections above, from messages_liveness (515,269) and messages_narrow (4,756,911) to every variant and every two-context run. The three failures were time-outs at 300 s on 2 threads: messages_three_cmds at 6.46 of its 13.3 million states, messages_link_loss at 8.98 of its 12.5 million, and messages2_link_sram at 8.16 of its 8.33 million. They are not shown on this model at this load. The first two also ran past the limit on 2 threads in the section above.

### Counterexamples

**messages_limit_free_sweep_write** (Design Review of the Architecture, section 20, 26 steps). Context 0 inserts stripe 0, reads it and sends sweep write S of sector 0, which the bridge holds. S reaches its limit and is freed, so the stripe is read again with S still held, and the rewrite is stored and acknowledged. The watermark passes sector 0 and the lock is released. A host write D2 of sector 0 arrives, passes its lookup, goes out under the new key and is stored. The bridge then stores S over D2.

**messages_limit_free_host_write** (new, 13 steps). Two writes of sector 0 arrive, and the bridge holds the first. It reaches its limit and completes with an error status, which takes it out of the overlap order. The second write is issued, stored and completed OK, and the bridge then stores the first over it, so the data of a completed write is lost.

**messages_limit_free_read** (section 20, 12 steps). A read of sector 0 is sent, and the bridge answers. The answer is on the link when the read reaches its limit and completes. The host sends a new read of sector 0 under the same tag, it is issued, and the engine takes the old frame as its answer.

### Decisions

The fixed model needed the decisions below. Sections 2.7 and 5.6 of the specification still describe the engine without the limit.

1. The limit counts only while the session is open. At the limit the engine sends SESSION_OPEN with a new epoch and the link stays up, so every older message and frame still arrives and is dropped by its epoch.
2. Every command in the table at the restart is marked lost, keeps its tag, order and drain-set places, and completes LINK_LOST at SESSION_READY. One that waits for a lookup answer holds no media request and completes when the answer arrives. A command that arrives during the restart waits and then runs.
3. Each stripe in flight keeps its lock and returns to draining at SESSION_READY, and its sectors without a WRITE_ACK are read again. A sector whose late write was stored while the bridge settled is found under the new key and skipped.
4. The bridge drops its held READ_REQs at SESSION_OPEN and settles every earlier write before SESSION_READY.

### What the limit runs leave out

The model has no READ_READY or READ_GRANT, so a READ_REQ waits for its MEDIA_READ, and the granted-read time-out of section 5.6 is not modelled. It has no timer, so the limit can trip at any step of a wait, and the rule that the limit lies above the longest wait that the latencies allow is not checked. The limit runs have one or two one-sector stripes, at most 3 commands and one reused read tag, no two-context run has the limit, and liveness is checked only in messages_limit. Tags of writes are not reused. The model has no staging slots, so it gives no reason to keep a request until SESSION_READY rather than complete it at the restart (section New checks). The G counter of an aborted write is not modelled.

### Not run

The RTL has no media wait limit yet, so no testbench case was written for the three counterexamples. Each needs the testbench bridge to hold a sweep write, a host write or a READ_REQ past the limit and answer late, and whether its latency settings can do that was not checked. The lock-client and scheduler models were not run, because neither changed.
