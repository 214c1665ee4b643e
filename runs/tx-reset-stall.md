# Media TX reset that stopped media traffic

## 1 Symptom

In run 2 of `sweep_full` (RTL of commit 0962993, record Full Sweep Cases of
`runs/tb-cases.md`) a reset of the media TX domain at 21.53 ms stopped all
media writes for 1.5 ms. The link and the media session came back, but the
engine freed no block of RX class 1 (host read data) after 48 had arrived, and
nothing moved until the media RX reset at 23.03 ms took the link down again.
The checker passed the run, because the model has no time limit.

The short case `tests/cases/reset_media_tx_sweep.scn` shows the same kind of
stop in 2.9 ms of simulated time. It fills LBAs 0 to 3F of volume 0, starts a
sweep to key B with host reads of LBAs 24 to 3F and a host write of LBAs 20 to
23 in flight, and resets the media TX domain for 2 us at 40 us into the sweep,
while stripe 0 streams on class 2 and the host reads on class 1. Two host
reads follow, and the final `D` needs the sweep and every read to finish. On
the RTL of commit 8c87b13 the sweep writes LBAs 1 to 3 and 6 to F after the
reset, never 4 and 5, and stops. The run as `make tb-ci` runs its cases
(`scripts/run_cases.py`, `+timeout_ns=5000000`) ends as below.

    5000000 ns FAIL: run time-out after 5000000 ns at scenario line 77
    reset_media_tx_sweep         FAIL      293.1 s  simulation exit 1: %Error: tb/tb_top.v:265: Verilog $stop | Aborting...

Line 77 is the `D` after the reset. The last media writes in its log are
these.

    MWRITE 2754502 0 3 0 ...
    MWRITE 2879588 0 6 0 ...
    ...
    MWRITE 2953528 0 f 0 ...

## 2 Bound

After the reset ends the link trains again in about 150 us, and the scenarios
allow 200 us (Specification, section 2.2). The session opens after one SRAM
epoch update and a message round trip of a few microseconds (section 2.7).
A READ_READY follows its READ_REQ within 80 us and an 8-sector read is in
flight for at most 211.7 us at 3.6 Gb/s (section 8.6). Media reads must
therefore resume within about 290 us of the end of the reset (200 + 80 + one
frame of 8.9 us), and a read issued at the reset must complete within about
412 us (200 + 211.7).

In the failing run the first MEDIA_READ frame of the new session arrived
202 us after the reset ended, within the bound. The host read at LBA 30
completed after 418 us, 6 us over the estimate, which assumes a link that
carries no sweep frames beside the read. Reads resume, but the sweep stops
for good: two of its frames are lost and its stripe never completes. With the
fix of section 4 the case ends at 3.61 ms.

## 3 Cause

The media transport passes the MEDIA_READ frames of class 1 (host) and
class 2 (sweep) through one `frame_unpacker`, and changes class only between
frames (`rtl/sched/media_transport.v`, lines 352 to 353 and 377). The switch
is allowed by `can_switch` (line 703) when the frame consumer is idle, no item
waits and `at_boundary` says that the last beat taken ended a block.
`at_boundary` is a register loaded from the beat taken in the cycle before
(lines 714 to 716). In a cycle in which the unpacker takes the first beat of
the next frame of the current class, `at_boundary` still holds 1 from the
last beat of the previous frame, so the switch of lines 724 to 731 is made in
that same cycle. The unpacker keeps the two words of that beat (held words,
`rtl/sched/frame_unpacker.v`, line 160), and its next beats come from the
other class. A probe in a private build showed this at 2,741.099 us in the
short case. The first beat of the sweep frame of LBA 4 (header word
5240_0400) was taken as the class went to host, and the next header entry
joined it to the first beat of a host frame (5208_0500), which gave a header
with a foreign epoch.

    2741099 take  class 2  sof  held 0   5240040000000004   consumer idle, at_boundary 1
    2741110 take  class 1  sof  held 2   5208050000000035   class now 1
    2741166 header id 40 index 4 epoch 0500, not current, drained

The joined frame is drained. It holds 1,042 words of the host frame after the
sweep frame's two, so its last beat forms no entry, and the unpacker ends the
frame without any end item (`frame_unpacker.v`, lines 162 to 181 form the end
flags only on a beat that completes an entry). The drain therefore goes on
through the next frame of that class as well. Later the rest of the sweep
frame of LBA 4 is taken as a new frame, because every beat of a first block
carries the start-of-frame flag (line 62). That frame is also 2 words short,
also ends without an end item, and its drain swallows the sweep frame of
LBA 5.

    2747099 frame end, class 1, last block, no entry formed
    2756088 header 0000_6213 (rest of LBA 4), drained
    2762399 frame end, class 2, last block, no entry formed
    2762444 header 5240_0500 (LBA 5) taken inside the drain

A sector whose frame is lost stays in GRANT, which only a read result leaves
(`rtl/sweep/sweep_engine.v`, line 942), so stripe 0 never completes and its
lock stays. Host commands that meet the stripe wait behind the lock. When the
drain has no later frame of its class to end on, it waits indefinitely with
that class selected, the other class is never read again, and its RX FIFO
fills. That is the class 1 stop of `sweep_full` run 2, which ended only when
the next link loss flushed the unpacker.

The window is one cycle: the consumer must become idle in exactly the cycle
in which the next frame of its class begins, while the other class waits.
In steady streaming the unpacker takes the next frame's first beat while the
previous frame is still in the decrypt lane, so the flag is low long before
the consumer is idle. After a media link loss both classes are queued at once
and the old session's frames are drained at one entry a cycle, which makes
the coincidence likely. Nothing in it is particular to the TX reset: the same
scenario with a 3 us media link drop or a media RX reset in place of the TX
reset was also run (section 5). The fault is in the RTL of the media
transport and the frame unpacker, not in the partner or bridge models.

## 4 Proposed fix

The RTL is frozen, so the change below is not committed. It forbids a class
switch in a cycle that takes a beat, which leaves every other cycle as
before.

```diff
--- a/rtl/sched/media_transport.v
+++ b/rtl/sched/media_transport.v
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
```

With this change applied to a private copy of the RTL under `build/fix/`, the
short case ran to its end at 3.6 ms and the checker passed it (17 commands,
5 register reads, 64 media sectors).
