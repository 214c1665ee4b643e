# Media TX reset that stopped media traffic

## 1 Symptom

In run 2 of `sweep_full` (RTL of commit 0962993, record Full Sweep Cases of
`runs/tb-cases.md`) a reset of the media TX domain at 21.53 ms stopped all
media writes for 1.5 ms. The link and the media session came back, but the
engine freed no block of RX class 1 (host read data) after 48 had arrived, and
nothing moved until the media RX reset at 23.03 ms took the link down again.
The checker passed the run, because the model has no time limit.

Three faults of the media read path after a media link loss were found, all
in the RTL. Each loses a sweep frame or stops a read class, and the sweep
then waits for good, because a sector in GRANT leaves that state only on its
read result (`rtl/sweep/sweep_engine.v`, line 942) and its stripe keeps its
lock. Host commands that meet the stripe wait behind the lock. A TX reset,
an RX reset and a link drop all end in the same link loss in the core, and
what each fault needs is a particular set of frames in flight at that moment.
Fault B was also hit with a 3 us link drop in place of the reset. Faults A and
C were seen only after TX resets, but nothing in them depends on the domain
that was reset.

| Fault | Where | Effect | Shown by |
|---|---|---|---|
| A: class switch in the cycle that takes a beat | `media_transport.v` lines 703 to 731 | two frames joined, the next frame of the class swallowed | `reset_media_tx_sweep` |
| B: recovery frees the slot of a sector waiting to encrypt | `sweep_engine.v` lines 821 to 824 and 923 | the pending write later frees a slot granted to another sector | `reset_media_tx_sweep_plain` |
| C: rest of a begun first block opens a frame after the loss | `media_transport.v` lines 203, 329 and 342, `frame_unpacker.v` lines 60 to 66 and 120 to 127 | a drain that only a later frame of its class can end, the other class never read | `sweep_full` on the RTL of 0962993 |

## 2 Bound

After the reset ends the link trains again in about 150 us, and the scenarios
allow 200 us (Specification, section 2.2). The session opens after one SRAM
epoch update and a message round trip of a few microseconds (section 2.7).
A READ_READY follows its READ_REQ within 80 us and an 8-sector read is in
flight for at most 211.7 us at 3.6 Gb/s (section 8.6). Media reads must
therefore resume within about 290 us of the end of the reset (200 + 80 + one
frame of 8.9 us), and a read issued at the reset must complete within about
412 us (200 + 211.7).

In the failing run of `reset_media_tx_sweep` the first MEDIA_READ frame of
the new session arrived 202 us after the reset ended, within the bound. The
host read at LBA 30 completed after 418 us, 6 us over the estimate, which
assumes a link that carries no sweep frames beside the read. Reads resume,
but the sweep stops for good. With the fixes of section 4 the case ends at
3.61 ms.

The short cases end with a `D` that needs the sweep and every read to finish.
The testbench's drain check (`+stall_ns`) cannot catch the stop, because it
counts every block the partners receive, IDLE blocks included, and those keep
flowing while the link is up. A faulty run therefore ends at the run time-out,
which `make tb-ci` sets to 5 ms.

## 3 Causes

Line numbers are those of commit 8c87b13.

### 3.1 Class switch in the cycle that takes a beat (A)

The media transport passes the MEDIA_READ frames of class 1 (host) and
class 2 (sweep) through one `frame_unpacker`, and changes class only between
frames (`rtl/sched/media_transport.v`, lines 352 to 353 and 377). The switch
is allowed by `can_switch` (line 703) when the frame consumer is idle, no item
waits and `at_boundary` says that the last beat taken ended a block.
`at_boundary` is a register loaded from the beat taken in the cycle before
(lines 714 to 716). In a cycle in which the unpacker takes the first beat of
the next frame of the current class, `at_boundary` still holds 1 from the
last beat of the previous frame, so the switch of lines 724 to 731 is made in
that same cycle. The unpacker keeps the two words of that beat
(`rtl/sched/frame_unpacker.v`, line 160) and its next beats come from the
other class. A probe build showed this at 2,741.099 us in
`reset_media_tx_sweep` (times in ns).

    2741099 take   class 2, start of frame, 0 words held, 5240040000000004, consumer idle, at_boundary 1
    2741110 take   class 1, start of frame, 2 words held, 5208050000000035, class now 1
    2741166 header id 40, index 4, epoch 0500 (not current), drained
    2747099 frame end, class 1, last block, no entry formed, no end item
    2756088 header 00006213 (rest of the frame of LBA 4), drained
    2762399 frame end, class 2, last block, no entry formed, no end item
    2762444 header 5240050000000005 (LBA 5) taken inside the drain

The joined header gets the epoch from the other frame's first word, so it is
drained. The joined frame holds the sweep frame's 2 words and all 1,044 of
the host frame, 2 more than a whole number of 4-word entries, so its last
beat completes no entry, and the unpacker ends the frame without any end
item, because lines 162 to 181 set the end flags only on a beat that forms an
entry. The drain runs on through the next frame of that class. The rest of
the sweep frame of LBA 4 is later taken as a new frame, because every beat of
a first block carries the start-of-frame flag (line 62). Its 1,042 words also
leave 2 over, and its drain swallows the sweep frame of LBA 5. After the reset the sweep writes LBAs 1 to 3 and 6 to F and
never 4 and 5.

The window is one cycle: the consumer must become idle in exactly the cycle
in which the next frame of its class begins, while the other class waits. In
steady streaming the unpacker takes the next frame's first beat while the
previous frame is still in the decrypt lane, so the flag is low long before
the consumer is idle. After a media link loss both classes are queued at once
and the old session's frames are drained at one entry a cycle, which makes
the coincidence likely.

### 3.2 Recovery frees the slot of a sector waiting to encrypt (B)

With the reset 35 us into the sweep, LBA 2 had been decrypted, and its
encrypt request (`se_valid`) had not been taken when the link went down. When
the stripe recovers after the loss (`recover`, `sweep_engine.v` line 905),
every sweep slot of the stripe is freed (line 824) and every sector not yet
acknowledged goes back to WANT (line 923), LBA 2 included. The encrypt request
is not withdrawn. It was taken when the session reopened, the sector went to
WRITE from slot 2, which the sweep no longer owned, and the third grant of the
new session gave that slot to LBA 3. The end of the LBA 2 frame then freed
slot 2 a second time (line 821), and the slot went to LBA 7. The frame of
LBA 3 found no slot for its index, the sweep answered the grant check with
`sq_ok` 0 (line 335), and the frame was dropped as a protocol error. Probe
lines from a private build with fix A are given below (times in ns, sector
states of stripe 0 from LBA 7 down to LBA 0 with 1 WANT, 2 REQ, 3 GRANT,
4 PLAIN, 5 WRITE and 6 ACK, slot flags from sweep slot 5 down to 0).

    2483099 sectors 23333456  slots 111111
    2485255 link lost
    2498266 sectors 11111111  slots 000000   recovery: every slot freed
    2644977 encrypt job for LBA 2 from slot 20 (sweep slot 2) accepted, LBA 2 to WRITE
    2652066 LBA 3 granted sweep slot 2
    2654655 frame of LBA 2 ended, sweep slot 2 freed
    2654666 sweep slot 2 granted to LBA 7
    2720255 header id 40 index 3, epoch current, sq_ok 0, dropped

While the write of LBA 2 still read staging slot 20, the same slot was
granted to the read of LBA 3, so a frame of LBA 3 that arrived first would
have overwritten the plaintext of LBA 2. Here it came 66 us after the frame
of LBA 2 had ended. The halt path already keeps a sector whose encrypt request
is pending (line 823). The recovery has no such exception. The staging slot checker did not
flag the double free, because it follows the engine's own flags and the
second owner of slot 2 was granted after the free.

### 3.3 Rest of a begun first block after the loss (C)

The RX FIFO reads a block that it has begun to its end after a link loss
(`rtl/link/link_rx_fifo.v`, lines 10 to 14), so beats of that block reach the
media transport after its one-cycle `link_lost` pulse has flushed the input
buffers (lines 203, 329 and 342). The unpacker assumes that the next beat
after a flush starts a block (`frame_unpacker.v`, lines 120 to 127). If the
begun block is the first block of a frame, every one of its beats carries the
start-of-frame flag, and the first beat after the flush opens a frame in the
middle of the block (line 62). Its header is garbage and is drained, and the
rest of its frame was freed by the FIFO's flush, so the drain can end only on
the next frame of that class. When that class is the sweep's, the sweep waits
for the transport to go idle before it recovers and asks again
(`sweep_engine.v` line 905), the transport cannot go idle while the drain is
open, and the other class is never read. Host reads waiting for the same
idle (`command_scheduler.v` line 1744) do not complete either.

The credit that stops is that of class 1 on the media link. With the sweep
class selected, `read_ready` holds the host input buffer closed
(`media_transport.v` line 377), the class 1 output buffer of the RX FIFO
fills to 4 beats and stops the reads of that class (`link_rx_fifo.v`,
line 253), no class 1 block reaches its last beat and is freed (lines 301
to 306), and the advertised limit stays at the capacity of 48 blocks that it
had at UP (line 183). The bridge sends 48 blocks and then has no credit.

`sweep_full` was run again on the RTL of 0962993 with a probe on the media
transport, which printed its state every 100 us and at each change of the
link. At the reset the host class was being read and the sweep class had 4
beats granted and not yet taken. After the link came back the transport sat
in a drain with the sweep class selected and that class empty, and 48 host
blocks were committed and none freed until the probe run was stopped at
22.7 ms (times in ps).

    21531021000 link down  class 1 committed 22 freed 4095  class 2 committed 500 freed 452 pending 4  state DATA, host class
    21686532000 link up    class 1 committed 22 freed 22    class 2 committed 500 freed 500  state DRAIN, sweep class
    22700010000 tick       class 1 committed 70 freed 22 pending 4  class 2 committed 500 freed 500  state DRAIN, sweep class

The probe also watched for fault A and saw none in this run. The state fits
fault C and neither of the others, but no beat-level trace of this run was
taken, so that the drain was opened by the rest of a first block is inferred
from the state and the code. On the RTL of commit 8c87b13 the same
`sweep_full` scenario passed, with media traffic back 157 us after the reset.
Its timing differs from that of 0962993, and what was in flight at its reset
was not probed.

## 4 Proposed fixes

The RTL is frozen, so the changes below are not committed. Fix A forbids a
class switch in a cycle that takes a beat. Fix B leaves a sector whose encrypt
request is pending, and its slot, out of the recovery, as the halt path does.
Fix C keeps the three input buffers of the media transport in flush while the
link is down, so the rest of a begun block is taken and dropped before the
unpacker, and the first beat after UP starts a block. The unpacker itself is
still flushed by the one-cycle pulse, so a frame cut by the loss ends at once
and the transport goes idle during the outage as before.

```diff
--- a/rtl/sched/media_transport.v
+++ b/rtl/sched/media_transport.v
@@ -200,7 +200,7 @@
     skid_buffer #(.WIDTH(67)) u_control_input (
         .clk       (clk_core),
         .rst_n     (rst_n),
-        .flush     (link_lost),
+        .flush     (!link_up),
         .in_valid  (rx_valid[0]),
         .in_ready  (rx_ready[0]),
         .in_way    (1'b1),
@@ -326,7 +326,7 @@
     skid_buffer #(.WIDTH(67)) u_host_input (
         .clk       (clk_core),
         .rst_n     (rst_n),
-        .flush     (link_lost),
+        .flush     (!link_up),
         .in_valid  (rx_valid[1]),
         .in_ready  (rx_ready[1]),
         .in_way    (1'b1),
@@ -339,7 +339,7 @@
     skid_buffer #(.WIDTH(67)) u_sweep_input (
         .clk       (clk_core),
         .rst_n     (rst_n),
-        .flush     (link_lost),
+        .flush     (!link_up),
         .in_valid  (rx_valid[2]),
         .in_ready  (rx_ready[2]),
         .in_way    (1'b1),
@@ -699,8 +699,11 @@
         end
     end
 
-    // class choice between frames
-    wire can_switch = (read_state == READ_IDLE) && !item_valid && at_boundary;
+    // Class choice between frames. The boundary flag is a cycle old, so no
+    // switch is made in a cycle that takes a beat, which can be the first
+    // beat of the next frame of this class.
+    wire class_take = class_valid && unpack_ready;
+    wire can_switch = (read_state == READ_IDLE) && !item_valid && at_boundary && !class_take;
     wire header_taken = item_take && (read_state == READ_IDLE) && item_entry;
 
     always @(posedge clk_core or negedge rst_n) begin
@@ -712,7 +715,7 @@
         end else begin
             if (link_lost)
                 at_boundary <= 1'b1;
-            else if (class_valid && unpack_ready)
+            else if (class_take)
                 at_boundary <= class_last;
 
             if (header_taken) begin
--- a/rtl/sweep/sweep_engine.v
+++ b/rtl/sweep/sweep_engine.v
@@ -821,7 +821,7 @@
             slot_done[q] = (event_write && sf_slot == q[2:0]) ||
                            (fail_encrypt && refused_slot == q[2:0]) ||
                            (!writing && is_plain[slot_entry] && !(se_valid && se_entry == slot_entry)) ||
-                           recover[slot_stripe[q]];
+                           (recover[slot_stripe[q]] && !(se_valid && se_entry == slot_entry));
         end
     end
 
@@ -920,7 +920,8 @@
             here       = k[3:0];
             hit_own     = (release_go || insert_go) && (plan_stripe == here[3]);
             value_own   = (insert_go && plan_mask[here[2:0]]) ? SEC_WANT : SEC_NONE;
-            hit_recover = recover[here[3]] && (is_req[k] || is_grant[k] || is_plain[k] || is_ack[k]);
+            hit_recover = recover[here[3]] && (is_req[k] || is_grant[k] || is_plain[k] || is_ack[k]) &&
+                          !(se_valid && se_entry == here);
 
             hit_encrypt   = se_valid && se_ready && (se_entry == here);
             value_encrypt = se_refused ? SEC_WANT : SEC_WRITE;
```

A fourth change would make the unpacker close a frame that ends on a beat
forming no entry with an extra end-bad item, as its header comment promises
for every cut frame. With fixes A and C no such frame reaches it, so the
change only hardens it and was not built.

## 5 Runs

The runs below used Verilator 5.046 binaries built by the rule of `tb/tb.mk`
from the RTL named. Private builds copied `rtl/` under `build/` with the
fixes applied. Probe builds added a monitor module to a copy of `tb_top.v`
in `build/` and are not committed.

Each run and its result are listed below. A time-out is the run limit given
as `+timeout_ns`. The probe runs used the scenario lines of the committed
cases without their comment lines, and a variant names the one line that it
changes, with the reset time counted from the sweep start.

| Run | RTL | Result |
|---|---|---|
| `sweep_full`, probe build | 0962993 | after the TX reset at 21.53 ms, 48 class 1 blocks committed and none freed, the transport in a sweep-class drain; stopped by hand at 22.7 ms |
| `sweep_full`, probe build | 8c87b13 | PASS, 397 commands, 16 register reads, 1024 media sectors; media reads back 157 us after the TX reset; 28 ms simulated in 1,841 s |
| `sweep_full`, probe build | fix A | PASS, the same counts; 28 ms simulated in 2,343 s |
| `sweep_full` | fixes A, B and C | PASS, the same counts; 28 ms simulated in 1,954 s |
| `reset_media_tx_sweep`, `scripts/run_cases.py` as in `make tb-ci` | 8c87b13 | FAIL, run time-out after 5,000,000 ns at line 77; LBAs 4 and 5 never rewritten |
| `reset_media_tx_sweep` | fix A | PASS, 17 commands, 5 register reads, 64 media sectors, ends at 3.61 ms |
| `reset_media_tx_sweep` | fixes A and B | PASS, the same |
| `reset_media_tx_sweep` | fixes A, B and C | PASS, the same |
| `reset_media_tx_sweep_plain`, `scripts/run_cases.py` as in `make tb-ci` | 8c87b13 | FAIL, run time-out after 5,000,000 ns at line 77; LBA 3 never rewritten, the sweep stops after LBA F; 348.2 s |
| `reset_media_tx_sweep_plain` | fix A | run time-out after 5,000,000 ns; LBA 3 never rewritten |
| `reset_media_tx_sweep_plain` | fixes A and B | PASS, 17 commands, 5 register reads, 64 media sectors, ends at 3.59 ms |
| `reset_media_tx_sweep_plain` | fixes A, B and C | PASS, the same |
| `reset_media_tx_sweep` with the reset at 45, 90 and 140 us, probe builds | 8c87b13 | PASS each |
| `reset_media_tx_sweep_plain` with a 3 us link drop in place of the reset, probe build | 8c87b13 | LBA 3 never rewritten |
| the same | fix A | run time-out after 5,000,000 ns; LBA 3 never rewritten |
| the same | fixes A and B | PASS, 17 commands, 5 register reads, 64 media sectors |
| `reset_media_tx_sweep` with a 3 us link drop, and with a media RX reset, in place of the TX reset, probe builds | 8c87b13 | no frame lost; both reached the end of the sweep before their 3.4 ms run limit, so neither was checked |

## 6 Not run or not checked

Fix C was checked only by the two short cases, and fix B by
`reset_media_tx_sweep_plain` and its link-drop variant. `sweep_full` passes
with fix A alone and with all three fixes. No case shows fault C on the
current RTL, so fix C is not shown to cure the stop of run 2. Variant G,
the Icarus run and the line coverage were not run with these cases or fixes.
The two cases are not in `tests/ci_cases.txt`. They fail on the current RTL,
so they belong in `tests/known_misses.txt` until the fixes are placed.

The bridge model keeps the read frames it queued before a SESSION_OPEN and
sends them after it, and it reads the epoch, LBA and sent count of a frame
from the request id when the frame is sent. A frame queued for a dropped read
and sent after a new READ_REQ with the same id would carry the new epoch and
count against the new request, which would end it one frame early. In the
runs above the old frames left before the new READ_REQ, with their old epoch,
except that one old frame of id 40 counted against the new request of id 40.
