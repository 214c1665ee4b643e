# Sweep share cases

## Sweep beside host reads at the link rate

`sweep_host_read_turns` and `g_sweep_host_read_turns` were run on the RTL of
commit c605e4b with the testbench of this change, which adds a drawn
READ_READY latency to the bridge (`+media_read_min_ns`, `+media_read_max_ns`)
and lets an `HD` line bound an `S` line. Each run used the CI plusargs,
`+warm_start +timeout_ns=9000000 +media_read_min_ns=2000
+media_read_max_ns=6000`, and the seed below.

    build/tb/verilator_x/tb_top +scenario=tests/cases/sweep_host_read_turns.scn \
        +log=<log> +media=tests/cases/sweep_host_read_turns.media +warm_start \
        +timeout_ns=9000000 +media_read_min_ns=2000 +media_read_max_ns=6000 +seed=<n>
    python3 -m khice.check --variant x --scenario tests/cases/sweep_host_read_turns.scn --log <log>

On five of the six X seeds the sweep stopped moving and the deadline of
the `HD` line ended the run 1 ms after the sweep start:

    1279000 ns FAIL: scenario line 103: the deadline of the HD line passed before its D or S line ended

On seed 4 five sweep sectors were stored by 371 us and the watermark stayed
at 0xC8. On seed 6, 23 of the 24 were stored by 704 us and the last never
was. The host reads ran on at 3.8 to 3.9 Gb/s meanwhile. On seed 2 the sweep
kept its turns, stopped about 530 us after its start, and the run and the
model check passed, so the case and the model pass where the class choice
does not stall.

| Variant | Seed | Result | Sweep sectors stored | CPU (s) |
|---|---|---|---|---|
| X | 2 | PASS, context stopped 471,630 ns ahead of the deadline | 24 | 152 |
| X | 4 | FAIL at the HD deadline | 5 | 92 |
| X | 5 | FAIL at the HD deadline | 5 | 83 |
| X | 6 | FAIL at the HD deadline | 23 | 85 |
| X | 7 | FAIL at the HD deadline | 8 | 115 |
| X | 8 | FAIL at the HD deadline | 5 | 101 |
| G | 1 | FAIL at the HD deadline (1,277,000 ns) | 6 | 93 |
| G | 4 | FAIL at the HD deadline (1,277,000 ns) | 6 | 96 |

Both CI lists run the case with seed 4. `make TB_JOBS=3 tb-ci` on the
testbench of this change and the RTL of c605e4b passed 74 cases and failed
sweep_host_read_turns alone, at its HD deadline in 118 s of CPU, with
4,728 s of simulation CPU in all. `make TB_JOBS=3 tb-ci-g` passed 15 cases
and failed g_sweep_host_read_turns alone, at its HD deadline in 112 s of
CPU. `make refmodel-test`, `make lint` and `make docs-check` passed. A first form of the case, with 96
reads and a deadline of 1.5 ms, failed in the same way on seeds 1 and 3 and
took 280 s of CPU where it passed, so the reads were cut to 48 and the
deadline to 1 ms, about twice the time of the passing sweep.

## Host traffic at 2.0 Gb/s beside a sweep

`rate_sweep_share` ran on the rate probe binary and `g_rate_sweep_share` on
the G testbench, both on the RTL of commit c605e4b with the plusargs of
their rate list lines. Both logs passed the model check, and
`scripts/rate_check.py` failed both.

    build/tb/rates_probe_x/tb_top +scenario=tests/cases/rate_sweep_share.scn +log=<log> \
        +media=tests/cases/rate_sweep_share.media +warm_start +timeout_ns=50000000 \
        +media_read_min_ns=2000 +media_read_max_ns=6000
    python3 scripts/rate_check.py rate_sweep_share <log>

The host offer starts at 220.5 us (the first T line), and the first
WRITE_GRANT came at 380.2 us, so the first host write waited 160 us behind
the sweep for its grant. The last command went at 744.5 us, and its last
sector came 319 us (write) and 396 us (read) later in X.

| Stream | X (Gb/s) | G (Gb/s) | Needed |
|---|---|---|---|
| sweep, last 400 us of the offer | 1.79 | 1.74 | 1.2 |
| host writes, last 400 us | 2.05 | 2.05 | 2.0 |
| host reads, last 400 us | 1.31 | 1.97 | 2.0 |
| last host write sector after the last command (us) | 319.2 | 291.2 | 262 at most |
| last host read sector after the last command (us) | 396.2 | 341.4 | 262 at most |

Both streams fell behind in both variants, so each is given its plain rate
over the last 400 us of the offer and fails. In X the probe showed the
encrypt lane 93.6 % busy and 4.06 Gb/s of media data beats over that
window against 1.38 Gb/s of host data beats.

The first form of the check took the offer's start from the first
WRITE_GRANT of the log. On c605e4b that grant is itself 160 us late, so the
window slid with the fault, and with the two-period limit the G log passed
both host rates. The check now reads
the offer times from the T lines of the scenario, and the scenario places
them 200 us after the sweep start so that a warm start, which begins the
scenario about 156 us after time 0, reaches them ahead of time.

A shorter CI form was not made. A deadline on a drain needs the sweep
stopped first, and a halt after the host offer also ends the sweep's claim
on the lanes, so the host backlog drains about as fast as a passing run
finishes, and the margin left between the two was below the spread of the
bridge latencies.

## Host rate at queue depths 3 to 8

The depth cases ran on the RTL of commit c605e4b with the plusargs of their
rate list lines, X on the rate probe binary and G on the G testbench. Every
log passed the model check. The rates are those of `scripts/rate_check.py`
over 350 us after 200 us of warm-up.

Each cell gives the written and read rate in Gb/s. The default lines answer
READ_READY after 2 to 6 us and WRITE_ACK after 1 to 4 us, the limit lines
at 80 and 50 us. Each run took 137 to 204 s of CPU.

| Depth | X default | X limits | G default | G limits |
|---|---|---|---|---|
| 3 | 3.89 / 3.87 pass | 3.83 / 3.27 FAIL | 3.64 / 3.60 pass | 3.64 / 3.03 FAIL |
| 4 | 3.14 / 3.46 FAIL | 3.13 / 3.51 FAIL | 2.92 / 3.31 FAIL | 2.89 / 3.87 FAIL |
| 5 | 2.96 / 3.43 FAIL | 2.36 / 4.08 FAIL | 2.77 / 3.81 FAIL | 2.13 / 3.84 FAIL |
| 6 | 2.93 / 4.03 FAIL | 2.29 / 4.03 FAIL | 2.75 / 3.77 FAIL | 2.13 / 3.85 FAIL |
| 7 | 2.86 / 4.00 FAIL | 2.28 / 4.03 FAIL | 2.65 / 3.77 FAIL | 2.13 / 3.84 FAIL |
| 8 | 2.85 / 4.00 FAIL | 2.29 / 4.03 FAIL | 2.66 / 3.77 FAIL | 2.13 / 3.84 FAIL |

Only depth 3 at the default latencies meets 3.6 Gb/s each way, in both
variants, and the G read rate there is 3.60 Gb/s, no margin at all.

In rate_depth_5 the host pool held 20.6 of its 24 slots on average with 6.4
commands waiting for slots, and the mean command spent about 205 us
(write) and 203 us (read) waiting for slots, against 112 and 85 us active.
At depth 8 with the latency limits the slot wait grew to 381 and 328 us.

The first runs started the host commands strictly in order. A read whose
tag was still in flight then held back the write queued behind it, and
rate_depth_3 and rate_depth_5 read 2.88 and 2.84 Gb/s written with the
reads at 4.00 Gb/s, a limit of the host model rather than of the engine.
The host model now takes `+host_any_order`, with which the first queued
command whose tag is free, and whose range meets no command ahead of it,
starts first. With it rate_depth_3 passes and rate_depth_5 fails on both
ways, as in the defect report (3.46 and 2.90 Gb/s). g_rate_depth_8_limits
gave the same figures with and without it.

## Offer times of rate_sweep_share and the 1-sector two-way rate

### rate_sweep_share

The T lines of a scenario count from the moment the engine is ready, which
a warm start reaches at 156.2 us, but `scripts/rate_check.py` read them as
absolute times. The first command of the case therefore entered the
scheduler at 377.5 us and was granted at 379.3 us, not 160 us after an offer
at 220.5 us. Every command entered 157 us after its T line. The testbench
now logs `START <t>` at that moment, and the check places the offers from it
and fails on a log without one (seen on the log of cd13e8b).

    rate_check: rate_sweep_share: FAIL, 0 START lines in the log, 1 expected

The rate binary of commit 420dd66 (RTL of 5a00a79) ran the case with the
plusargs of its list line and `+warm_start`. The model check passed
(10 commands, 280 media sectors). The event times equal those of cd13e8b.

| Figure | cd13e8b, old check | 420dd66 | Needed |
|---|---|---|---|
| sweep, last 400 us of the offer (Gb/s) | 1.82 | 1.80 | 1.2 |
| host writes (Gb/s) | 2.05 | 2.08 | 2.0 |
| host reads (Gb/s) | 1.47 | 2.00 | 2.0 |
| last write sector after the last command (us) | 269.3 | 113.1 | 262 |
| last read sector after the last command (us) | 378.7 | 222.5 | 262 |

The reads take 212 to 215 us in flight from the third command on and do not
fall further behind. The read figure is 24 sectors over three periods,
which any stream that keeps pace gives, so the margin of the case is the
39.5 us under the two-period bound.

### rate_host_3g6_1s_limits

The case ran from a cold start (no `+warm_start`) on archived trees of each
commit, so the rows below compare with each other and not with `make rates`.

| RTL | Written (Gb/s) | Read (Gb/s) |
|---|---|---|
| 80f2568 | 3.63 | 3.62 |
| 3ceaa02 (issue choice, volume clear, data query) | 3.63 | 3.62 |
| e2dd76f (all but the reservation pacing) | 3.63 | 3.62 |
| 5a00a79 | 3.59 | 3.58 |
| 5a00a79 with 1-sector commands never paced (private) | 3.63 | 3.62 |

The logs of 80f2568 and 3ceaa02 are identical, and so are those of e2dd76f
and the private copy, so the issue choice moves nothing here and the
pacing of f15a509 and 4c922a4 takes the 1 %. With pacing, 5 writes wait 14
to 42 us and 6 reads 2 to 36 us for slots at the start of the two-way
phase (10,204 and 10,288 us), where none waited more than 2 us before.
From there the completions differ by up to 33 us either way and the phase
ends 33 us later. The mean read stays 136.4 to 136.7 us in flight, so the
case stays bound by 16 reads in flight at about 94 % of
16 x 32,768 bits / 136.7 us = 3.83 Gb/s. A warm start on 5a00a79 gave
3.58 and 3.57.

Not run: the private copy with `+warm_start`, the depth and mixed cases on
it, `make lint`, the unit tests, `tb-ci` and the whole rate list. No RTL
was changed, so no out-of-context run was made.
