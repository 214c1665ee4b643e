# Checks that can fail

## 1 Window cases

### Cause

`sched_send_host_loss`, `sched_grant_media_loss` and `media_loss_lookup`
printed a probe line for each trial and passed whether or not any trial
reached its window, so a change that moved the window went unseen.

### Fix

The testbench counts, at each link loss, whether the engine was inside the
window of a named event, and a new scenario line `M <event> <count>` fails
the run when fewer losses than count did so (Specification, appendix A.1).
The generator ends each case with an `M` line that asks for the number of
trials that reached the window when its offsets were set: 2 for `send`, 1
for `grant` and 4 for `lookup`. `reset_media_tx_encrypt_wait` asks for one
loss in the `encrypt` window, because planted-fault row 11 is caught only
there. The grant window is taken as a built WRITE_GRANT held for its
MESSAGE action, which is the window of the scheduler model.

### Runs

Each case was run on its committed scenario and on a copy with every `A`
delay 300 ns longer (not committed). An `M` line on an event without a
window was given to a dry run.

| Case | Input | Losses in window | Result |
|---|---|---|---|
| `sched_send_host_loss` | committed | 2 (7 and 9 cycles after the send) | PASS |
| `sched_send_host_loss` | delays +300 ns | 0 | FAIL, line 99 |
| `media_loss_lookup` | committed | 4 | PASS |
| `media_loss_lookup` | delays +300 ns | 0 | FAIL, line 81 |
| `sched_grant_media_loss` | committed | 0 | FAIL, line 81, listed miss |
| `sched_grant_media_loss` | `M record 1` | | FAIL in the dry run, no window for that event |

    3292814 ns windows: 0 link losses in the send window, at least 2 asked
    3292814 ns FAIL: scenario line 99: 0 link losses in the send window, fewer than the 2 the case needs
    3169893 ns FAIL: scenario line 81: 0 link losses in the lookup window, fewer than the 4 the case needs
    3177106 ns FAIL: scenario line 81: 0 link losses in the grant window, fewer than the 1 the case needs
    FAIL: scenario line 81: no window for that event (3 fields: M record 1  )

`sched_grant_media_loss` reaches no window, because a WRITE_GRANT is held in
the scheduler until its MESSAGE action is applied and leaves only then, so
a loss timed from the grant leaving always comes after the action. Its old
probe printed whatever message was pending and was read as a hit. The case
stays in `tests/known_misses.txt`.

## 2 Progress check

### Cause

The progress check followed the watermark of context 0 only, never timed a
command that met a host link disruption, and ran only while both links were
up, so a link that never came back stopped nothing but the run time-out.
Fault C of the record Media TX Reset That Stopped Media Traffic had no case.

### Fix

A stripe now moves when its sector states or the watermark of the context
that holds it change. A command that met a host link disruption is timed
from the start of the first command after the disruption (or from the links
coming up, whichever is later) until the engine answers a command of the
new session, because the engine takes no new host command before every
abandoned one has left its table (Specification, section 5.8). Links that
stay down for the bound fail the run. The bound stays 4 ms (`+progress_ns`),
above the longest wait of a case (write data held for 500 us, a read issued
at a media TX reset within about 412 us) and below the 9 ms run time-out.

Case `reset_media_tx_frame_begun` runs a sweep of LBAs 0 to 1F beside four
8-sector host reads, waits for the new `begun` event (a beat of a sweep read
frame's first block held 32 cycles while the host class is read) and resets
the media TX domain. Only the sweep class is watched, because the host
class is drained by the next host read's frame. Its `M begun 1` line checks
that the loss found the block still waiting.

### Runs

Fault C was planted in a copy of the RTL (the host, sweep and control input
buffers of `media_transport.v` flushed by `link_lost` again, not committed).

| Run | Result |
|---|---|
| `reset_media_tx_frame_begun`, unfaulted | window reached at 1,932,077 ns, PASS, model check PASS |
| the same, fault C planted | window reached at 1,932,077 ns, PASS, model check PASS, ends 450 ns later |
| `host_rw_sizes` with `L media 5000000` after its first commands | FAIL at 5,781,500 ns, link down for the bound |

    1932077 ns probe: media link lost with a begun first block of a sweep read frame waiting
    2948890 ns windows: 1 link losses in the begun window, at least 1 asked
    PASS: scenario ran to its end, log written to /tmp/ck/c_begun2.log
    5781500 ns FAIL: progress check: links not up again 4000100 ns after they went down (engine host 1 media 0, partners host 1 media 0)

Fault C does not stop the current RTL in this case, so the progress check
was not seen catching it. Why the rest of the begun block no longer opens a
frame that only a later sweep frame can end was not traced. The frame
unpacker's end-bad item for a frame that forms no entry and the sweep read
time limit have both come after the record, and either may end the drain.

A command that met a host link disruption was seen timed on `reset_host_rx`
with a bridge read latency of 500 us (`+media_read_ns=500000`), so that the
abandoned 8-sector read holds the scheduler's intake, the host's give-up
delayed to 2 ms and a bound of 300 us:

    2276300 ns FAIL: progress check: host command tag 1 (LBA 0, 8 sectors, met a host link disruption, and no later command answered) not complete after 300100 ns with both links up

The watermark of context 1 was not seen stopping a run, because no planted
fault stalls a context-1 stripe alone.

## 3 Slot-ownership checker

### Cause

The checker took no notice of which sector a host write frame belonged to,
so a host transport that wrote a slot of another owned sector passed. Sweep
frees were taken from the sweep engine's own flags and events.

### Fix

The tag and index of every WRITE_DATA header are taken as the host
transport unpacks the frame, apart from the scheduler's answer to its slot
query, and each staging write of host data must go to a slot that this
sector owns. A sweep slot is freed only by the end of its write frame as
the media transport reports it, or when it is granted or reserved again
while nothing is owed on it. A sector read again may not take a new slot
while its old one is still owed.

### Runs

Each fault below was planted in a copy of the RTL (not committed) and run
on `sweep_basic` or `host_rw_sizes`. Each run stopped at the named check
and at no other.

| Planted fault | Case | First failing check |
|---|---|---|
| host transport writes slot `wd_query_slot ^ 1` | `host_rw_sizes` | host write data into a slot that its frame's sector does not own, 1,784,788 ns |
| sweep grant without a planned grant (`grant_go = message_free && slot_free`) | `sweep_basic` | grant of a sector not requested, 1,750,166 ns |
| insert sets its stripe to STRIPE_WORK at once | `sweep_basic` | stripe in drain or work before its sector states are set, 1,770,921 ns |

    FAIL: 1784788 ns: slot owner check: host write data into a slot that its frame's sector does not own, slot 1
    FAIL: 1750166 ns: slot owner check: grant of a sector not requested, or of a stripe with no open request, slot 0
    FAIL: 1770921 ns: slot owner check: stripe in drain or work before its sector states are set, slot 0

The two sweep checks fail at the same times as in the record Sweep Unit
with Two Contexts, on the same faults.

Planted-fault row 11 (fault B, the recovery frees the slot of a waiting
encrypt request) was caught by `planted_faults.py run --only 3,4,11` in
394 s by `reset_media_tx_encrypt_wait`. The checker used to stop that run at
the encrypt job taken from the freed slot. It now keeps the slot owned,
since it takes no free of the engine, and the encrypt hold stops the run
when the slot is granted again under the waiting request, so the hold has
now been seen failing on its own (row 11 planted in a copy, same case):

    1854388 ns probe: media link lost with the sweep encrypt request of slot 21 waiting
    FAIL: 2017388 ns: slot owner check: slot reserved while a sweep encrypt request or job names it, slot 21 The new "sweep slot reserved while its data
is still owed" and "sector granted a second slot while the first is still
owed" checks were not seen failing on a planted fault.

## 4 CI runs with the new checks

The CI targets were run with the testbench of commit 63f73f1, unchanged since, with
at most four cores of a machine shared with other work (load average 22 to
28 on 15 cores), so the wall times are longer than on an idle machine.

| Target | Jobs | Result | Wall time |
|---|---|---|---|
| `make tb-ci` | 3 | 60 X cases passed, no listed miss | 3,572 s |
| `make tb-ci-g`, G build included | 1 | 10 G cases passed | 1,969 s |
| `make tb-ctx2` | 3 | 10 two-context cases passed | 872 s |
| `make faults` | `FAULT_JOBS=1` | 10 planted faults caught | 1,734 s |
| `make refmodel-test` | 1 | 145 unit tests, 219 scenario files up to date | 90 s |

Row 10 is still caught by the progress check and row 11 by the slot
checker. `reset_media_tx_frame_begun` passed in `make tb-ci` (177.7 s of
cpu). `make tb-ctx2-g`, `make tb-release` (which holds the three window
cases) and the rest of `make ci` were not run. The window cases were run
alone, as in section 1.

## 5 Not covered

Reservations and host frees are still the allocators' events, and sweep
read frames are checked against their stripe only. A late sweep frame
after a read time-out would now fail the checker, and no case sends one.
The progress check still reads the host model's and the sweep engine's
state, and a command that met a host link disruption is timed only once a
later command has started. Fault C is not shown caught.
