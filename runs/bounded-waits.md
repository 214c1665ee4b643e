# Bounded waits on peers

Every wait of the engine on the host or the bridge now has a limit register,
a default and an outcome (Specification, section 5.10, and interface,
section 6.5). The scheduler times host writes from WRITE_GRANT to their last
WRITE_DATA frame, reads waiting to be sent, and host READ_REQs and media
writes with LUT-RAM time stamps checked by a walker, one entry a cycle. The
host transport numbers every WRITE_GRANT, drops a WRITE_DATA frame with
another number at its header and times each READ_DATA send. The sweep
engine times its READ_REQs and media writes and asks for a session restart
with an internal message, which the media transport passes to the scheduler
as control id 8'h7F. A restart closes the session as a media link loss does
while the link stays up.

The unit records are `runs/scheduler-wait-timing.md`,
`runs/host-transport-limits.md` and `runs/sweep-contexts.md`.

## Units kept

The netlists of both link endpoints, the management port and the shell glue
were synthesized from commit f149192 and from commit 6e54e65 (the CI run
below, X) and from the merged RTL of the same units (G), and compared by
SHA-256.

| Netlist | X | G |
|---|---|---|
| `units/link_host.json` | equal (0c985d846f4ccabe) | equal (0c985d846f4ccabe) |
| `units/link_media.json` | equal (6b004aabbfe6bfcd) | equal (6b004aabbfe6bfcd) |
| `units/mgmt.json` | equal (7f982e981bbcc165) | equal (7f982e981bbcc165) |
| `glue.json` | equal (47fde75bbcb85da3) | equal (6b19824eba05ccae) |

## Units changed

Out-of-context runs against the 120 MHz harness clock, seeds run side by
side, from the unit records. The RTL of each unit is that of the merged
commit.

| Unit | LUT4 before | LUT4 after | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| scheduler | 6,688 | 7,671 | 132.75 | 127.21 | 125.49 |
| host transport | 1,549 | 1,658 | 131.30 | 130.75 | not run |
| media transport | 3,723 | 3,771 | 124.08 | 125.58 | not run |
| sweep engine, two contexts | 3,644 | 3,935 | 126.86 | 125.74 | 128.40 |

The sweep unit with the lock client (661 LUT4) takes 4,596 LUT4 with two
contexts against 4,226 with one, 1.0876 times (bound 1.10), with no block
RAM. The scheduler's first form missed its harness on seed 1 (119.20 MHz):
the longer routes of a larger unit, not new logic, set the volume-key read,
the issue pointer and the background scan, each of which now looks its
entry up a cycle ahead.

## Cases

The wait cases were written from the Specification before the RTL and
failed on it, each listed as a miss, and each passes on the merged RTL.
`wait_write_ack_late` first ran to the time-out, because its `A request`
line waited for a host READ_REQ that the case never sends; it now waits for
the sweep's lock insert. `wait_write_mid_frame` reads past the limit while
the timed-out frame is stopped, and with the expire action planted to free
the held slot at once the slot checker stopped the run at 341,555 ns.

The `.ci/run` of commit 0c85bec from a clean clone with an empty HOME
passed every check in 15 min 53 s, and that of commit 2292291 in 20 min
52 s with the coverage and release runs beside it. The first, of commit
6e54e65, ran 18 min 59 s, with the one-context rate runs beside it, and
failed one case:

    dual_sweep_resume_order  FAIL  sector 1:4a was stored 3 times (MWRITE status 0), model expects 2

Context 1 swept the sector before the host write reached it, the halt
released the stripe, the host wrote it under the old key and the resumed
sweep wrote it again. The model has no branch for that order, and the case
is a listed miss. Every other list passed: 74 X CI cases, 15 G CI cases,
10 X and 2 G two-context cases, and all 10 planted faults were caught.

## Rates

From a clean clone of commit c345ce8, with the rate check of commit
1485927, which reads the bridge's new SESSION lines.

| Case | Release 1.2 | Now |
|---|---|---|
| `rate_host_3g6` X, writes / reads beside each other | 4.04 / 4.06 | 4.04 / 4.06 |
| `rate_host_3g6_1s` X | 4.05 / 3.95 | 4.05 / 3.95 |
| `rate_host_3g6_1s_limits` X | 3.65 / 3.62 | 3.65 / 3.63 |
| `rate_mixed` X, `_limits` sweep | 1.84, 1.98 | 1.85, 1.98 |
| `rate_host_3g6` G | 3.75 / 3.80 | 3.76 / 3.80 |
| `g_rate_mixed`, `_limits` sweep | 1.72, 1.62 | 1.72, 1.62 |
| `dual_rate_mixed` X, both contexts | 1.73 | 1.76 |
| `dual_rate_mixed_limits` X | 1.73 | 1.64 (0.94 and 0.87) |
| `dual_rate_aimed` X, context 1 | 0.74 | 0.79 |

| `g_dual_rate_mixed`, both contexts | 1.66 | 1.65 (1.10 and 0.87) |
| `g_dual_rate_mixed_limits` | 1.48 | 1.49 (0.98 and 0.80) |
| `g_dual_rate_aimed`, context 1 | 0.72 | 0.66 |

Every rate case met its rates. The aimed G case lost 0.06 Gb/s on context
1, which the probe was not run to trace.

## Release lists and coverage

The release lists ran from a clean clone of commit 78a4292. All 28 G
two-context and wait cases of `tests/ctx2_release_cases_g.txt` without the
whole-volume sweep and the rates passed, `g_dual_sweep_resume_order`
among them. `make tb-release` of X passed 5 of its 7 cases.
`sched_grant_media_loss` is a listed miss, and `sched_send_host_loss` first
stopped in the slot checker, whose frame tracking cleared a frame's sector
at the host link loss while two of its words were still on their way. With
that fixed (commit 0c85bec) the case reaches its send window in 1 of the 2
trials that it needs and is a listed miss. No passing case therefore
reaches a media link loss at a WRITE_GRANT or a host link loss during a
READ_DATA send.

Line coverage from a clean clone of commit 453ebea, each variant on its
whole RTL over its CI, release and two-context lists without the
whole-volume sweeps and the rates:

| Figure | X | G |
|---|---|---|
| Cases | 101 | 45 |
| Lines hit | 5,383 of 5,528, 97.4 % | 5,585 of 5,762, 96.9 % |
| `command_scheduler.v` | 97.4 % | 96.8 % |
| `host_transport.v` | 97.8 % | 96.8 % |
| `media_transport.v` | 96.9 % | 97.1 % |
| `sweep_engine.v` | 99.4 % | 99.4 % |

The X run reported one problem, `sched_send_host_loss` failing in the
slot checker as above, and so failed its target although its figure is
above 90 %.

## Unit sources

The host and media transports read every file of `rtl/sched`, and the
sweep unit both files of `rtl/sweep`. Each now reads its own file and the
modules that it instantiates (`flow/units.mk`), so a change to the
scheduler's or the lock client's text can no longer reach their netlists.
The X shell units were synthesized three times with the new source lists:
from the merged RTL, with a comment of `command_scheduler.v` edited, and
with the scheduler's HOST_WRITE_LIMIT reset value changed from 1,000 to
1,001.

| Change | Scheduler | Every other shell unit |
|---|---|---|
| comment of `command_scheduler.v` | equal | equal, all nine |
| reset value 1,000 to 1,001 | differs | host and media transports equal |

With the old source lists the same value change also left the transports'
netlists equal, so this change did not show the renaming that known issue
24 describes for the lock client. The new lists close that path by
construction. The transports' netlists under the new lists differ from
those under the old ones, as their RTL does anyway, so they are placed
again with the next committed shell placement.

## Sweep restart count

SWEEP_TIMEOUTS[31:16] rose by two for one restart when both stripe slots'
READ_REQs passed SWEEP_MEDIA_LIMIT before the session closed, because the
sweep engine added every wait found past its limit while it sends one
restart request a session. Commit d80de9e counts the request in the cycle
in which it is sent. A bench built from `tests/unit/sweep_engine` and not
committed ran a 16-sector sweep four times with SWEEP_MEDIA_LIMIT at 20 and
no READ_READY until the next session, in Icarus.

| Round | Restart requests | SWEEP_TIMEOUTS, c605e4b | SWEEP_TIMEOUTS, d80de9e |
|---|---|---|---|
| 1 | 1 | 0x0002_0000 | 0x0001_0000 |
| 2 | 2 | 0x0004_0000 | 0x0002_0000 |
| 3 | 3 | 0x0006_0000 | 0x0003_0000 |
| 4 | 4 | 0x0008_0000 | 0x0004_0000 |

The unit bench has both READ_REQs pass their limit in one microsecond tick,
so the old RTL counted two from the first round on. When a host wait and a
sweep wait pass their limits within the few cycles that a restart takes to
close the session, MEDIA_TIMEOUTS and SWEEP_TIMEOUTS both count the one
restart, because the sweep engine does not see which request the scheduler
acted on. That case was not run.
