# Rate runs

## Probe runs of the two-way host rate

The six release rate cases ran in Verilator on a testbench built with the
rate probe (`tb/rate_probe.v`, placed with `RATE_PROBE` defined), first on
the RTL of commit 997eab2 (unchanged up to a561a34) with the testbench of
commit b4cdab5, then on the RTL of commit deeea73. The probe does not change
the engine, so the two runs differ only in the RTL. Each log was checked by
the reference model and every check passed. The rates and the probe summary
come from `scripts/rate_check.py`.

    make tb-verilator TB_OUT=build/probe \
        TB_VERILATOR="verilator --binary -j 6 --timing --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY -Wno-WIDTH +define+RATE_PROBE"
    build/probe/verilator_x/tb_top +scenario=tests/cases/<case>.scn +log=<case>.log [latency plusargs]
    python3 -m khice.check --variant x --scenario tests/cases/<case>.scn --log <case>.log
    python3 scripts/rate_check.py <case> <case>.log

`make rates` now builds the same binary and runs these steps for every case
of `tests/rate_cases.txt`. The `_limits` cases hold the bridge at the media
latency limits of the Specification, section 8.6, with `+media_read_ns=80000
+media_write_min_ns=50000 +media_write_max_ns=50000`, and the others use the
bridge defaults (2 us to READ_READY, 0.5 to 3 us to WRITE_ACK). The new case
`rate_host_3g6_1s` writes 512 sectors, reads them, then writes 256 and reads
256 at once, all in 1-sector commands offered one per 7.68 us in each
direction. The six runs of each RTL ran side by side on a shared machine,
in 25 to 61 min of wall time each (15 to 30 min of CPU).

### Cause

The probe shows two limits in the two-way phase, one for each command size.

| Figure, both directions at once | 8-sector | 1-sector |
|---|---|---|
| host slots held, mean (pool of 18) | 14.5 | 15.1 |
| commands waiting for slots, mean | 24.3 | 6.4 |
| staging reads per core cycle | 78.9 % | 91.9 % |
| staging read ports waiting, each | 14.4 % | 29.6 % |
| encrypt lane pop slots idle without a job | 25.4 % | 13.3 % |
| decrypt lane pop slots idle without a job | 24.6 % | 12.6 % |
| action pipe busy | 5.2 % | 14.0 % |
| rate, writes / reads (Gb/s) | 3.07 / 3.07 | 3.56 / 3.53 |

With 8-sector commands the host pool is the limit. A command reserves its 8
slots at once, so the oldest waiting command stands while 1 to 7 slots are
free, and 18 slots held only 14.5 on average, which is 18 less the mean of
(8 - 1)/2 = 3.5. Both lanes then lack a job for a quarter of their pop
slots. The slot budget of the Specification, section 8.5, needs 16.6 slots
for this case and did not count the 3.5.

With 1-sector commands the staging read path is the limit. The encrypt feed,
the host send and the read check each read 256 words per sector through the
one read path, 93.7 % of its cycles at 3.6 Gb/s each way. It ran 91.9 % busy
with both ports waiting 29.6 % of the cycles. In the 8-sector runs the same
path was 78.9 % busy and would have been the next limit.

The scheduler's action pipe is not a limit (at most 14 % busy, 2.1 actions
per microsecond). The key fetch and tweak of a new sector and the lanes'
output backpressure cost at most 2.2 % of the pop slots in any run.

### Fix

Two changes were made in commit deeea73 (Specification, sections 5.1 and
8.5). Host commands reserve from the 6 slots of the sweep pool while the
sweep is idle, and a sweep start or resume waits for its volume answer until
no host command holds a sweep slot. The banks of slots 0 to 11 and those of
slots 12 to 31 each got a read path of their own, so the two staging read
ports read in the same cycle unless they address the same half.

Commit cae97c2 then registered the pool test in front of the sweep's
volume answer, for timing (below). The CI cases on that RTL failed 7 of 42
(murphi_halt_issued_writes, murphi_halt_watermark_hold,
murphi_write_in_bridge_core_reset, session_core_reset, sweep_fail_parity,
sweep_halt_two_stripes, sweep_resume_core_reset), each on a SWEEP_STATUS
read:

    FAIL sweep_halt_two_stripes: R 20c 00000004 0000000f (line 64): log line 29 reads 00000001, expected 00000004 under mask 0000000f

The held-back volume answer left SWEEP_STATUS idle for up to 45 cycles after
SWEEP_CONTROL start, longer with lent slots held, so the testbench's drain
read the idle state, ended early, and the next status read found the sweep
still running. A host polling the status would be misled the same way. The
RTL of commit 851a5df therefore answers the start at once and holds back the
drain report instead: no drain set is reported empty until lending is shut and
every lent slot is back, so the sweep still takes its first slot with its
pool free, and SWEEP_STATUS shows it running meanwhile. Without a sweep the
final RTL lends exactly as deeea73 did, so the figures of the host cases
below stand for it. rate_mixed and rate_mixed_limits were not run again on
it.

### Out-of-context timing and size

The two changed units were synthesized and run out of context as in the run
record of the core units (`make build/flow/x/ooc/<unit>.routed.json`, seed
1, 120 MHz harness clock). The first scheduler run, on RTL deeea73, reached
119.80 MHz and failed. Its critical path ran from the borrowed-slot bits
through the sweep's volume read request and the read arbitration into the
volume register RAM:

    Info:   clk-to-q  0.40  0.40 Source u_unit.done_free_one_LUT4_D_Z_LUT4_C_D_LUT4_B_Z_TRELLIS_FF_CE.Q
    Info:      logic  0.18  1.42 Source u_unit.sv_valid_LUT4_D_Z_LUT4_Z_1.F
    Info:      logic  0.18  6.59 Source u_unit.volume_new.0.0$DPRAM_COMB1.F
    Info: 1.84 ns logic, 6.51 ns routing

With that test registered (cae97c2) the scheduler reached 125.98 MHz, and
on the final RTL of commit 851a5df 121.54 MHz. `flow/check_boundaries.py`
accepts both unit netlists. The cell counts are those of the unit
synthesis, before and after, with the baseline synthesized from the sources
of commit a561a34. The staging of 851a5df gave the same figures as that of
deeea73.

| Unit | LUT4 before | LUT4 after | FF before | FF after | MHz before | MHz after |
|---|---|---|---|---|---|---|
| command_scheduler | 6,666 | 7,030 | 3,740 | 3,799 | 131.65 (119da1f) | 121.54 |
| sector_staging | 1,846 | 2,493 | 877 | 1,160 | 136.05 (119da1f) | 122.62 |

The staging grows by 647 LUTs and 283 flip-flops for its second read path,
and now exceeds its 1,800-LUT line of the unit table by 693. Its limiting
path runs from the read port requests through the half arbitration into a
bank's read reset (8.15 ns).

Commit 851a5df also splits the staging halves at a fixed bank (6) instead
of at half the bank count. On the staging of deeea73 the planted fault 2
(`BANKS = 13`) was missed by `make unit-sector_staging`, because the
thirteenth bank then fell outside both halves and slots 24 and 25 still read
as zero. With the fixed split, `scripts/planted_faults.py run --only 2,3,4`
caught all three faults. Yosys proved the two staging versions equivalent
(`equiv_make`, `equiv_simple -seq 2`, `equiv_induct -seq 2`, submodules as
black boxes, 4,740 of 4,740 cells proven), and the same check on a copy
split at bank 5 left 16 cells unproven and failed. `make
unit-sector_staging` passed on the final staging (Verilator, four-state and
slot range).

### Results

The rates of each phase are given below, before (RTL 997eab2) and after (RTL
deeea73). The phases alone ran at the lane rate in every run, 4.07 to 4.08
Gb/s written and 4.05 Gb/s read, before and after.

| Case | Stream | Before (Gb/s) | After (Gb/s) | Needed | After |
|---|---|---|---|---|---|
| rate_host_3g6 | writes beside reads | 3.07 | 4.04 | 3.6 | pass |
| rate_host_3g6 | reads beside writes | 3.07 | 4.05 | 3.6 | pass |
| rate_host_3g6_limits | writes beside reads | 3.06 | 4.04 | 3.6 | pass |
| rate_host_3g6_limits | reads beside writes | 3.06 | 4.06 | 3.6 | pass |
| rate_host_3g6_1s | writes beside reads | 3.56 | 4.05 | 3.6 | pass |
| rate_host_3g6_1s | reads beside writes | 3.53 | 3.95 | 3.6 | pass |
| rate_host_3g6_1s_limits | writes beside reads | 3.37 | 3.60 | 3.6 | pass |
| rate_host_3g6_1s_limits | reads beside writes | 3.37 | 3.58 | 3.6 | FAIL |
| rate_mixed | sweep | 1.89 | 2.38 | 1.2 | pass |
| rate_mixed | host writes | 2.09 | 2.09 | 2.0 | pass |
| rate_mixed | host reads | 2.21 | 2.21 | 2.0 | pass |
| rate_mixed_limits | sweep | 1.50 | 1.56 | 1.2 | pass |
| rate_mixed_limits | host writes | 2.12 | 2.12 | 2.0 | pass |
| rate_mixed_limits | host reads | 2.19 | 2.19 | 2.0 | pass |

The probe figures of the two-way phase after the fix are these.

| Figure, both directions at once | 8-sector | 1-sector | 1-sector, limits |
|---|---|---|---|
| host slots held, mean (pool of 24) | 20.2 | 22.8 | 10.1 |
| sweep slots lent, mean | 4.9 | 5.6 | 0.2 |
| staging reads per core cycle, both paths | 104.1 % | 102.7 % | 91.4 % |
| staging read ports waiting, each | 14.8 % | 9.4 % | 22.1 % |
| encrypt lane pop slots used | 95.8 % | 95.8 % | 83.9 % |
| decrypt lane pop slots used | 97.0 % | 95.5 % | 86.0 % |
| read in flight, mean (us) | 1025.4 | 114.8 | 137.4 |
| write in flight, mean (us) | 968.6 | 102.3 | 102.7 |

A few lines of the 8-sector report after the fix:

    host writes beside reads          504     18351.3     22427.4    4.04     3.6  pass
    host reads beside writes          519     18338.1     22524.2    4.05     3.6  pass
    sweep slots lent to the host, mean                 5.2             5.5             4.9
    enc lane slots used (%)                           99.1             0.8            95.8
    dec lane slots used (%)                            0.0            98.5            97.0

The 8-sector times in flight include the wait in the host's queue of the
scenario, which offers every command at once. In the 8-sector run at the
bridge defaults 7 read sectors fell after the 256th completion, so the
phase split counted 1,017 sectors read alone and 519 read beside writes.

### CI cases and checks on the final RTL

On the RTL of commit 851a5df all 42 cases of `tests/ci_cases.txt` passed
(`make tb-ci TB_JOBS=5`, no listed misses), and `make lint`, `make
unit-sector_staging`, `make docs-check`, the reference model's unit tests and
`python3 -m khice.scenarios --check` passed.

    42 cases, 0 listed misses

### Misses and what was not run

`rate_host_3g6_1s_limits` reads reach 3.58 Gb/s and miss 3.6. Its lanes
were idle without a job for 12 to 15 % of their pop slots, and no port or
pool was full. A 1-sector read is in flight for 137 us at the latency
limits (85 us to READ_READY, 41 us from the grant to the end of the read
check, 9 us to the host), not the 100 us that section 8.6 estimates,
because the media link runs 85 % loaded and a frame waits behind others.
The scenario gives its reads 16 of the 32 tags in a fixed rotation, so at
most 16 reads are in flight, 16 x 32,768 bits / 137 us = 3.82 Gb/s, and
the host model also stops at a busy tag while later tags are free. The case
stays in `tests/rate_cases.txt` as a miss. A host that gives reads more of
its tags, or media latencies below the limits, would lift it; neither was
run.

The probe parser was seen to fail on a truncated window line and on an
unknown phase number. The probe also stops a run in which a staging slot is
held by the host and the sweep at once, and no run stopped. In rate_mixed
the host borrowed sweep slots before and after the sweep, but the set-up
had drained before the start, so the held-back start was exercised only by
the new case `sweep_start_lent_slots` (three 8-sector reads take all 24
slots, and the sweep is started 10 us later). On the probe binaries of RTL
deeea73 and cae97c2 the start waited about 250 us, until the last lent slot
was freed. On RTL 851a5df the sweep ran at once and its first stripe took
its first slot in the same 10 us window in which the last lent slot came
back, about 250 us after the start. The model check passed on all three:

    PASS sweep_start_lent_slots: 7 commands, 5 register reads, 48 media sectors

On a copy of RTL 851a5df whose drain report does not wait for the lent
slots, the same case stopped at once, as it did on a copy of cae97c2 whose
volume answer did not wait:

    [1791388000] %Fatal: rate_probe.v:154: Assertion failed in tb_top.u_rate_probe: rate probe: staging slots 000001 held by the host and the sweep

That copy was not run without the probe, so whether the model check alone
catches it was not seen. The case is not in `tests/ci_cases.txt`.

No rate case of variant G was run, and the CI cases do not run with the
probe.

## First runs on the RTL of commit 997eab2

The two release rate cases ran in Verilator on the top-level testbench
binary of the CI run of commit 87d6610 (RTL of commit 997eab2), each to its
end, and the reference model checked each log bit-exactly. The rates were
then taken from the logs by `scripts/rate_check.py`, which times each
stream of a phase from its first to its last event, so the fill and drain
of the phase do not count.

    tb_top +scenario=tests/cases/<case>.scn +log=<case>.log
    python3 -m khice.check --variant x --scenario tests/cases/<case>.scn --log <case>.log
    python3 scripts/rate_check.py <case> <case>.log

`make rates` runs the same steps.

### rate_host_3g6

The case writes 1,024 sectors in 8-sector commands, reads them back, and
then issues 64 writes and 64 reads together. The last phase is issued right
behind the reads without a drain, so the phases are split at the 128th and
256th completions, and the eight sectors written before the 256th
completion are left out of the last phase. It ran 23.9 ms of simulated
time in 26 min 24 s, and the model check passed (384 commands, 1,024 media
sectors).

| Stream | Sectors | From (us) | To (us) | Gb/s | Needed | Result |
|---|---|---|---|---|---|---|
| host writes alone | 1024 | 1797.6 | 10017.9 | 4.08 | 3.6 | pass |
| host reads alone | 1024 | 10110.1 | 18384.2 | 4.05 | 3.6 | pass |
| host writes beside reads | 504 | 18399.1 | 23773.3 | 3.07 | 3.6 | FAIL |
| host reads beside writes | 512 | 18423.9 | 23881.8 | 3.07 | 3.6 | FAIL |

Each direction alone runs at the rate of its cipher lane (4.11 Gb/s at
716.8 cycles per sector), but with both directions at once each falls to
3.07 Gb/s, which is 960 core cycles per sector per lane. The requirement of
3.6 Gb/s each way is therefore not met. The shared resources on that path
are the staging read port (the encrypt feed and the host send alternate on
it), the scheduler's action pipeline (one action every six cycles), the
round-key port and the tweak engine that both lanes share, the transports'
block scheduling, and the host slot pool. Which of them limits was not
measured. The slot pool is the likeliest by reasoning: the Specification,
section 8.5, budgets 16.6 of the 18 host slots for exactly this case before
any queueing, and an 8-sector command reserves its 8 slots at once, so at
most two host commands hold slots at a time. The log agrees with it: in the
last phase each command's sectors arrive at the link or lane rate (read data
every 7.68 us, media writes every 8.17 us), and consecutive commands of one
direction are separated by gaps of 27 to 34 us, 63 of them among the reads
and 62 among the writes, while the write grants come every 85.8 us (median).
Each direction then waits for its one command's slots to free before the
next command starts, so the grant, turnaround and first-sector time of
every command is paid in full. Letting host commands use the sweep's six
slots while no sweep runs, or reserving write slots sector by sector,
would remove the gaps; neither is built.

### rate_mixed

The case fills two volumes, starts a sweep of 256 sectors of volume 0, and
offers host reads and writes of volume 1 at 2.0 Gb/s each way during it. It
ran 12.0 ms of simulated time in 13 min 52 s, and the model check passed
(160 commands, 768 media sectors).

| Stream | Sectors | From (us) | To (us) | Gb/s | Needed | Result |
|---|---|---|---|---|---|---|
| sweep | 256 | 5974.9 | 10386.0 | 1.89 | 1.2 | pass |
| host writes beside the sweep | 384 | 5964.9 | 11979.0 | 2.09 | 2.0 | pass |
| host reads beside the sweep | 384 | 6358.6 | 12032.6 | 2.21 | 2.0 | pass |

The host rates are taken over the whole host phase, because the host offers
its traffic at a fixed 2.0 Gb/s; the check fails if the sweep runs outside
that phase. Taken only over the sweep's own window, host writes show
1.92 Gb/s, because the window cuts the 8-sector bursts at its edges.

Not run: either case with the bridge model at its latency limits, and any
rate case of variant G.

## Release runs of commit 8c87b13

`make release` ran the six X rate cases again on the RTL of commit 8c87b13,
the RTL of the release place-and-route runs, two at a time on a shared
machine. Every model check passed and every rate was met, including the
1-sector case at the latency limits that missed on deeea73.

    make rates

| Case | Writes alone | Reads alone | Writes beside reads | Reads beside writes | Needed |
|---|---|---|---|---|---|
| rate_host_3g6 | 4.08 | 4.05 | 4.04 | 4.06 | 3.6 |
| rate_host_3g6_limits | 4.08 | 4.05 | 4.04 | 4.06 | 3.6 |
| rate_host_3g6_1s | 4.07 | 4.05 | 4.05 | 3.95 | 3.6 |
| rate_host_3g6_1s_limits | 4.07 | 4.05 | 3.67 | 3.64 | 3.6 |

| Case | Sweep | Host writes | Host reads | Needed |
|---|---|---|---|---|
| rate_mixed | 1.96 | 2.09 | 2.21 | 1.2, 2.0, 2.0 |
| rate_mixed_limits | 1.57 | 2.12 | 2.17 | 1.2, 2.0, 2.0 |

In the two-way phase of `rate_host_3g6_1s_limits` the lanes used 85.4 and
87.5 % of their pop slots (83.9 and 86.0 % on deeea73), the two staging read
paths were 93.0 % busy and each read port waited 23.5 % of the cycles. Between
deeea73 and 8c87b13 the RTL changed the media transport's frame packer
(552b78f), the sweep start with lent slots (851a5df) and the scheduler's
link-loss handling. Which of these moved the 1-sector figure was not
measured, and its margin is 1.1 % for reads. The sweep of `rate_mixed` reads
1.96 Gb/s against 2.38 on deeea73, still above 1.2, and the drop was not
traced. Commit 851a5df, which holds the first drain report back until the
lent slots return, is one candidate.

## Variant G

`g_rate_host_3g6` and `g_rate_mixed` repeat the traffic of `rate_host_3g6`
and `rate_mixed` with the G keys and write counters. Both ran once in
Verilator on the probe binary of commit 8b52863, each to its end, and the
model check passed (384 commands and 1,024 media sectors, 160 commands and
768 media sectors). The host case took 33 min 20 s of wall time and the mixed
case 16 min 31 s on a shared machine.

    make VARIANT=g rates

| Case | Stream | Sectors | Gb/s | Needed | Result |
|---|---|---|---|---|---|
| g_rate_host_3g6 | host writes alone | 1,024 | 3.75 | 3.6 | pass |
| g_rate_host_3g6 | host reads alone | 1,017 | 3.81 | 3.6 | pass |
| g_rate_host_3g6 | host writes beside reads | 504 | 3.74 | 3.6 | pass |
| g_rate_host_3g6 | host reads beside writes | 519 | 3.78 | 3.6 | pass |
| g_rate_mixed | sweep | 256 | 1.64 | 1.2 | pass |
| g_rate_mixed | host writes beside the sweep | 384 | 2.20 | 2.0 | pass |
| g_rate_mixed | host reads beside the sweep | 384 | 2.33 | 2.0 | pass |

The G lanes run at 774 cycles per sector (3.81 Gb/s at 90 MHz), the figure
of the unit record, so each direction alone is lane-bound, and with both
directions at once the host keeps 3.74 and 3.78 Gb/s. The probe shows the
pool of 24 held at 20.3 slots on average with 5.3 sweep slots lent, and the
two staging read paths 97.2 % busy together. In G the probe takes each
lane's idle reason from its input port, because the G lanes have no fixed
pop slots. Neither case was run at the media latency limits, nor with
1-sector commands.

Both G cases ran again on the probe binary of commit 8c87b13, and every
figure of the table above came out the same, to the last digit.

## RTL of commit a2eae04

The six X rate cases ran again on the RTL with the media read fixes of
commit a2eae04 (`make rates TB_OUT=build/tb-fix`). Every model check passed,
every rate was met, and every figure of the release table above came out
the same, so the fixes cost no rate in these cases.

## Two moves between the RTL of commits deeea73 and 8c87b13

Two figures of the release runs moved between the RTL of commit deeea73
and that of commit 8c87b13 with no change aimed at them. The sweep of
`rate_mixed` fell from 2.38 to 1.96 Gb/s, and the reads of
`rate_host_3g6_1s_limits` rose from 3.58 to 3.64 Gb/s. Neither move changes
a capacity. In each, frames and scheduler events moved by one or a few link
blocks (0.21 us), which changed the order in which two waiting streams
reached a shared resource.

Each run below built the probe binary of `make rates` in a worktree of its
commit, with that commit's testbench, scenario files and reference model,
and ran the case to its end with the plusargs of `tests/rate_cases.txt`.
The scenario files of both cases are the same at every commit that was run.
Every log passed its commit's model check, and the rates and probe figures
come from its commit's `scripts/rate_check.py`. The end points gave
exactly the figures recorded above for them. The runs took 13 to 17 min of
wall time each, at most four at once on a shared machine.

    make build/tb/rates_probe_x/tb_top
    build/tb/rates_probe_x/tb_top +scenario=tests/cases/<case>.scn +log=<case>.log [case plusargs] +timeout_ns=50000000
    PYTHONPATH=refmodel python3 -m khice.check --variant x --scenario tests/cases/<case>.scn --log <case>.log
    python3 scripts/rate_check.py <case> <case>.log

The testbench changes between the two end points move no event. Those up
to e641621 (SRAM power reset, metadata on the MWRITE lines) lie between two
runs below with identical event times, deeea73 and the copy of e641621 with
the PLL word clocks, and those after it (slot ownership checker, G probe
inputs) lie between 109f9a6 and 8c87b13, whose event times are identical
too.

### Sweep of rate_mixed

The sweep and the host writes of volume 1 share the encrypt lane, which was
92.4 to 92.7 % used over the sweep's span in every run. What moved is the
share of each. Over the sweep's span the host writes counted in the log came
to 1.43 Gb/s on deeea73 and 1.85 Gb/s on 8c87b13, so the sweep and the host
writes together made 3.81 Gb/s in both. Over the whole host phase the host
keeps 2.09 and 2.21 Gb/s in every run, because it offers a fixed load and
catches up after the sweep.

The move comes with commit 851a5df. On the RTL of cae97c2 the log and the
probe's phase records are identical to those of deeea73, and the RTL of
851a5df gives 1.96 Gb/s, as do e641621 and 8c87b13. Commit 851a5df answers
the sweep start at once and shuts lending once the sweep runs, where
cae97c2 shut lending at the start request and held back the volume answer
until no lent slot was held. In this case the start falls
beside the first host commands of the phase, which enter at 5,942.5 us.
The first difference in the phase records is their lock check, which tag 0
leaves at 5,943.466 us on 851a5df and at 5,943.599 us on cae97c2, 12 core
cycles earlier. Which cycle of the start causes the 12 cycles was not
traced. Host grants and sweep writes then differ by one or two blocks
until 6,527 us, where the sweep's LBA 0x33 of volume 0 and the 8-sector
host write of LBAs 0x110 to 0x117 of volume 1 reach the encrypt lane in the
opposite order. On deeea73 LBA 0x33 is written at 6,527.3 us, ahead of the
host write. On 851a5df it waits behind all eight host sectors and is written
at 6,600.7 us. From there the sweep waits behind a host write about every
six sectors, with 36 gaps of more than 30 us between sweep writes against
21 on deeea73.

The probe figures over the sweep's span, deeea73 first and then 851a5df:

    host slots held, mean                             14.0
    commands waiting for slots, mean                 10.83
    write issue pending (%)                           76.0
    enc lane slots used (%)                           92.7
    host data beats (Gb/s)                            1.51
    Span           Kind    Cmds         lock check  READ_REQ to READY          slot wait              grant             active            to host         completion     total
    sweep          write     48                0.9                0.0              507.6                0.3              137.7                0.0                0.3     646.8

    host slots held, mean                             14.6
    commands waiting for slots, mean                  6.26
    write issue pending (%)                           61.7
    enc lane slots used (%)                           92.4
    host data beats (Gb/s)                            1.94
    Span           Kind    Cmds         lock check  READ_REQ to READY          slot wait              grant             active            to host         completion     total
    sweep          write     48                0.9                0.0              307.7                0.3              131.4                0.0                0.3     440.6

On deeea73 a host write found the lane taken more often, so host writes held
their slots longer, and host commands waited 486 to 508 us for slots against
285 to 308 us. The encrypt issue of `command_scheduler.v` takes a sweep
sector whenever the host tag at its scan pointer has no sector pending or
two host sectors have gone first, and the pointer moves on only in a cycle
without a sweep request, so which stream holds the lane depends on where the
pointer stands when both wait. That reading of the RTL was not measured by
the probe. The sweep rate of this case is therefore not a measure of the
sweep's capacity, and a shift of 12 cycles at the start moved it by 18 %.
Both figures are above the 1.2 Gb/s required.

### Reads of rate_host_3g6_1s_limits

The limit of this case stays what the release runs found. At most 16
reads are in flight, the lanes lack a job for 11 to 16 % of their pop
slots, and the read rate follows 16 x 32,768 bits over the mean time a read
is in flight, about 94 % of that bound in every run. The time in flight
moved by 0.8 us and then by 2.5 us as frames shifted by whole blocks, and
the rate moved with it. Two commits moved it, one down and one up.

The merge commit e641621 brings commit ed41f66 to the RTL of 851a5df, and
with it TX word clocks from their own ECLKSYNCB and CLKDIVF instead of the
PLL. In simulation the TX word clocks then come from the CLKDIVF model
instead of the PLL model. The first event to move is the media write of
LBA 4 in the phase of writes alone, at 1,879.562 us against 1,879.348 us,
one block later. The phases alone kept
their rates, and the two-way phase fell to 3.57 and 3.56 Gb/s. A private
copy of e641621 with `TX_SCLK_PLL` set back to 1 for both links in
`rtl/top/shell.v` gave event times identical to deeea73 over the whole run,
so the other commits of that merge (a83b048, 8b7f4c7, 5233790) move nothing
in this case.

The rise to 3.64 Gb/s comes with commit 552b78f (media transport job fields,
one metadata CRC-32, frame packer word banks), merged in 109f9a6. The RTL of
109f9a6 gives event times identical to those of 8c87b13, so the scheduler's
link-loss fixes merged in 50dab0a move nothing here. The RTL of d68d786
differs from that of 109f9a6 by exactly the files of 1374108 and 552b78f,
and two private copies of d68d786 took those of one commit each. With the
link endpoint of 1374108 the event times are identical to those of e641621,
and with the media transport and frame packer of 552b78f they are identical
to those of 8c87b13. The writes alone and the reads alone keep their event
times, and the first event to move is a completion 30 us into the two-way
phase, at 10,308.702 us against 10,308.489 us. Of the three parts of 552b78f
only the shared CRC-32 acts differently when read and write frames pass at
once, because a write frame's metadata CRC waits in a cycle in which a read
frame's metadata word is due. That fits the place of the first difference,
but the parts were not run apart.

The read and write phase times of the two-way phase, e641621 first and then
552b78f in the copy of d68d786:

    Span           Kind    Cmds         lock check  READ_REQ to READY          slot wait              grant             active            to host         completion     total
    both ways      write    256                1.3                0.0                0.6                0.3              100.7                0.0                0.3     103.3
    both ways      read     256                1.2               84.8                0.6                0.3               41.8                9.2                0.3     138.2

    Span           Kind    Cmds         lock check  READ_REQ to READY          slot wait              grant             active            to host         completion     total
    both ways      write    256                1.2                0.0                0.6                0.3               98.5                0.0                0.3     101.0
    both ways      read     256                1.2               84.4                0.6                0.3               40.0                8.9                0.3     135.7

Most of the 2.5 us falls between a read's grant and the end of its read
check (41.8 against 40.0 us). The margin of 1.1 % that the release runs
give for reads is of the same size as these moves, so it can be lost again
to a change that only moves frames by a block.

### Figures of each run

The sweep runs of `rate_mixed` gave the figures below, each taken over the
sweep's span. The host write rate over that span is counted from the log,
and the slot wait is the mean of the host writes.

| RTL | Sweep (Gb/s) | Last sweep write (us) | Host writes (Gb/s) | Slot wait (us) | Write issue pending | Encrypt lane used |
|---|---|---|---|---|---|---|
| deeea73 | 2.38 | 9,481.0 | 1.43 | 507.6 | 76.0 % | 92.7 % |
| cae97c2 | 2.38 | 9,481.0 | 1.43 | 507.6 | 76.0 % | 92.7 % |
| 851a5df | 1.96 | 10,248.2 | 1.85 | 307.7 | 61.7 % | 92.4 % |
| e641621 | 1.96 | 10,248.7 | 1.85 | 307.8 | 61.7 % | 92.4 % |
| 8c87b13 | 1.96 | 10,248.7 | 1.85 | 307.8 | 61.7 % | 92.4 % |

The runs of `rate_host_3g6_1s_limits` gave the figures below for the
two-way phase. The times are the means per command from the probe.

| RTL | Writes (Gb/s) | Reads (Gb/s) | Read in flight (us) | Grant to read check end (us) | Write in flight (us) | Lanes used, encrypt / decrypt |
|---|---|---|---|---|---|---|
| deeea73 | 3.60 | 3.58 | 137.4 | 41.0 | 102.7 | 83.9 / 86.0 % |
| cae97c2 | 3.60 | 3.58 | 137.4 | 41.0 | 102.7 | 83.9 / 86.0 % |
| 851a5df | 3.60 | 3.58 | 137.4 | 41.0 | 102.7 | 83.9 / 86.0 % |
| e641621 | 3.57 | 3.56 | 138.2 | 41.8 | 103.3 | 83.2 / 85.3 % |
| e641621, TX word clocks from the PLL (private) | 3.60 | 3.58 | 137.4 | 41.0 | 102.7 | 83.9 / 86.0 % |
| d68d786 with 1374108's link endpoint (private) | 3.57 | 3.56 | 138.2 | 41.8 | 103.3 | 83.2 / 85.3 % |
| d68d786 with 552b78f's media transport (private) | 3.67 | 3.64 | 135.7 | 40.0 | 101.0 | 85.4 / 87.5 % |
| 109f9a6 | 3.67 | 3.64 | 135.7 | 40.0 | 101.0 | 85.4 / 87.5 % |
| 8c87b13 | 3.67 | 3.64 | 135.7 | 40.0 | 101.0 | 85.4 / 87.5 % |

Equal rows of the second table come from logs with identical event times,
apart from the metadata that the later testbench adds to MWRITE lines, as
do the rows of deeea73 and cae97c2 in the first. The `rate_mixed` logs of
e641621 and 8c87b13 differ by a block here and there and give the same
figures.

### Not run

`rate_mixed` was not run on the private copies, on d68d786 or on 109f9a6,
and `rate_host_3g6_1s_limits` not on d68d786 unchanged, whose RTL differs
from e641621 only in when a sweep read failure counts. The other four rate
cases were not run on any commit between the end points. The cycle in
which the sweep start of 851a5df shortens the first lock check, the part
of 552b78f that moves the two-way phase, and the encrypt issue's scan
pointer were not traced or probed. The private copies were built in
worktrees of their base commits and are not committed. No case of variant
G was run.

## Variant G with 1-sector commands and the mixed window

### Cause of the 1-sector overflow

In the release check of commit 3d958cf, `g_rate_host_3g6_1s` and
`g_rate_host_3g6_1s_limits` stopped at the host model's queue of 256
commands waiting for tags, and `g_rate_mixed_limits` failed its rate check
because its sweep outlasted the host traffic. G does not fall behind 3.6 Gb/s
with 1-sector commands. The overflow comes from the time base of the case.
Its T lines are absolute, and the generator places each phase after the one
before it at 7.7 us a sector (`SECTOR_NS`), while the G lanes take 8.6 us a
sector (774 cycles at 90 MHz). The two 512-sector phases alone therefore end
1.02 ms (bridge defaults) and 1.15 ms (latency limits) later than the T
lines assume, and the commands of that span, about 265 and 300, are due at
once when the two-way phase begins. The phase then offers 4.27 Gb/s each
way against the 3.8 that the lanes take, so the queue of waiting commands
reached 256 at 11,085 us and 10,805 us in the closed-loop runs below, where
the old host model stopped the run. The 8-sector case cannot overflow,
because it offers the 128 commands of a phase at once. In X the lanes take
about 8.05 us a sector, so the two-way phase begins about 0.4 ms late and
about 100 commands arrive at once. That figure is estimated from the X rates
of the release run and was not measured.

A shortened copy of the case, `g_rate_host_3g6_1s_short` (96 sectors each
way alone, then 96 each way at once, generated with the others), ran on the
probe binary of commit c79204b from a scenario identical to the committed one
apart from its header. It needs no closed loop, because the two-way phase
begins only 0.24 ms late. Each run took about 5 min of wall time and passed
the model check (384 commands, 192 media sectors).

    build/tb/rates_probe_g/tb_top +scenario=tests/cases/g_rate_host_3g6_1s_short.scn +log=<log> +timeout_ns=50000000 [latency plusargs]
    PYTHONPATH=refmodel python3 -m khice.check --variant g --scenario tests/cases/g_rate_host_3g6_1s_short.scn --log <log>
    python3 scripts/rate_check.py g_rate_host_3g6_1s_short <log>

| Bridge | Writes alone | Reads alone | Writes beside reads | Reads beside writes | Needed |
|---|---|---|---|---|---|
| defaults | 3.76 | 3.80 | 3.75 | 3.80 | 3.6 |
| latency limits | 3.75 | 3.80 | 3.76 | 3.81 | 3.6 |

Each lane runs at its GHASH bound, 256 words in 774 cycles or 33.1 % of the
cycles. With both ways at once at the bridge defaults the encrypt lane took
a word in 32.4 % of the cycles and the decrypt lane in 32.2 %, and both
lanes' jobs were always ready (no idle cycle for want of a job or key). The
encrypt lane lacked an input word in 0.7 % of the cycles and the decrypt
lane in 10.4 %. The two staging read paths were 97.7 % busy and each read
port waited 2.1 % of the cycles. The sector set-up of `cipher_gcm` (round
keys and the write counter) overlaps the sector before it, and neither the
counter reservation nor the shell's tag path shows in the rate. Nothing in
the shell or the cipher unit was changed.

### Closed host loop

Commit 7167ddd lets a rate case run with `+host_closed_loop` (set for every
case of `tests/rate_cases.txt` and `tests/rate_cases_g.txt`). The scenario
then waits for room before it pushes a command into a full queue, and the
host model notes the first pause on its output. Without the plusarg the
overflow still stops the run. Both were shown on a private scenario of 300
1-sector writes pushed at once, on the probe binary of that commit.

    [1768128000] %Fatal: host_model.v:116: Assertion failed in tb_top.u_host: host: more than 256 commands waiting for tags
    1768127 ns host: 256 commands waiting for tags, offer paused until one starts
    PASS g_burst_1s: 300 commands, 27 register reads, 300 media sectors

The rate check was seen to fail on a run below the target: the shortened
case on the same binary with the bridge answering READ_REQ after 300 us, far
beyond the 80 us assumed, so that 32 and then 16 read tags bound the rate.
The model check passed, and the rate check printed every figure and failed.

    build/tb/rates_probe_g/tb_top +scenario=tests/cases/g_rate_host_3g6_1s_short.scn +log=<log> +timeout_ns=50000000 \
        +host_closed_loop +media_read_ns=300000 +media_write_min_ns=50000 +media_write_max_ns=50000

    Stream                        Sectors   From (us)     To (us)    Gb/s  Needed  Result
    host writes alone                  96      1840.3      2671.0    3.75     3.6  pass
    host reads alone                   96      3001.2      3940.9    3.31     3.6  FAIL
    host writes beside reads           96      4017.6      5813.4    1.73     3.6  FAIL
    host reads beside writes           96      4269.7      6078.1    1.72     3.6  FAIL
    rate_check: g_rate_host_3g6_1s_short: FAIL, 3 rates below the requirement

The writes beside reads fall with the reads, because the host starts its
commands in order and each write waits behind the read before it.

### Mixed window

In `rate_mixed` and its G and `_limits` copies (commits 755dcd7 and
0ebf90b) the host offers 64 periods of one 8-sector read and one 8-sector
write (131 us each, 2.0 Gb/s each way) against 48 before, and the sweep
starts in the third period. A sweep of 256 sectors at the required 1.2 Gb/s
takes 6.99 ms and ends about 0.9 ms before the host traffic does. The host
phase is placed 1.5 ms behind the fill estimate, so it is offered at
2.0 Gb/s from its first period. Before, the G fills ended 0.65 ms after
their T lines, and the host offered its first five periods at once.
`rate_check.py` now takes the host window as the span in which both ways
run, prints every figure, and fails when the sweep lies outside that window.
It was seen to fail on a copy of the `g_rate_mixed_limits` log below with
the host write and read lines after 12,000 us removed:

    rate_check: g_rate_mixed_limits: FAIL, the sweep ran from 7513.9 to 12664.6 us, outside the host traffic of both ways from 7395.8 to 11965.7 us

### Full-length runs

The three G cases ran to their end once, `g_rate_host_3g6_1s` and
`g_rate_host_3g6_1s_limits` on the probe binary of commit 7167ddd with the
plusargs of `tests/rate_cases_g.txt`, and `g_rate_mixed_limits` on the probe
binary of commit c79204b with the scenario of commit 0ebf90b. That binary
has no closed loop, which this case never needs (at most two commands are
due at once). Every model check passed (1,536 commands and 768 media
sectors, 1,536 and 768, 192 and 768). They took 16 min 55 s, 14 min 42 s
and 17 min 19 s of wall time, two at a time on a shared machine.

| Case | Writes alone | Reads alone | Writes beside reads | Reads beside writes | Needed |
|---|---|---|---|---|---|
| g_rate_host_3g6_1s | 3.76 | 3.81 | 3.76 | 3.80 | 3.6 |
| g_rate_host_3g6_1s_limits | 3.76 | 3.81 | 3.76 | 3.81 | 3.6 |

| Case | Sweep | Sweep span (us) | Host writes | Host reads | Host span, both ways (us) | Needed |
|---|---|---|---|---|---|---|
| g_rate_mixed_limits | 1.62 | 7,513.9 to 12,664.6 | 2.01 | 2.01 | 7,395.8 to 15,617.8 | 1.2, 2.0, 2.0 |
| g_rate_mixed | 1.72 | 7,387.9 to 12,252.6 | 2.01 | 2.01 | 7,317.1 to 15,576.2 | 1.2, 2.0, 2.0 |
| rate_mixed_limits (X) | 1.98 | 7,516.3 to 11,740.0 | 2.01 | 2.01 | 7,395.0 to 15,616.1 | 1.2, 2.0, 2.0 |

`g_rate_mixed` (18 min 15 s) and the X case `rate_mixed_limits`
(17 min 32 s) ran afterwards, one beside the other, on the probe binaries of
commit 7167ddd with the plusargs of their lists, and both model checks
passed (192 commands, 768 media sectors). The X sweep at the limits reads
1.98 Gb/s against 1.57 with the old traffic in the release run of commit
8c87b13. The move was not traced.

In the two-way phase at the latency limits the reads were in flight for
134.8 us on average, so the 16 read tags bound the reads at
16 x 32,768 bits / 134.8 us = 3.89 Gb/s, above the 3.81 of the lane. The
host rates of the mixed case are those of the offered load, 511 sector
intervals over 63 periods and the last burst, about 2.01 Gb/s for an engine
that keeps up. In `g_rate_mixed` before the lead they were 2.20 and
2.33 Gb/s, because the host caught up on the periods that the slow fills had
made due at once.

### Not run

The X cases `rate_host_3g6`, `rate_host_3g6_limits`, `rate_host_3g6_1s`,
`rate_host_3g6_1s_limits` and `rate_mixed`, and the G cases
`g_rate_host_3g6` and `g_rate_host_3g6_limits`, were not run with the closed
loop or the new traffic. Neither CI set was run. Of the CI cases only
`g_host_rw_sizes` ran, on the G probe binary of commit 7167ddd, and passed
its model check (24 commands, 40 media sectors), and the Icarus testbench of
variant G was compiled.

