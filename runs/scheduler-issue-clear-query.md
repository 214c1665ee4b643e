# Scheduler: encrypt issue choice, volume clear and WRITE_DATA query

Three scheduler defects were repaired together on the shell.

The encrypt issue took a waiting sweep sector whenever the entry under its
pointer had nothing to issue, and the pointer moved only in idle cycles
without a sweep offer. A sweep that kept a sector offered held back host
writes elsewhere in the table, and their reserved slots held host reads back
too. The sweep is now taken only while no live host entry has a sector to
issue, or after HOST_ISSUES host sectors, and the pointer walks on meanwhile.

For 64 cycles after a core reset the clear of the volume registers took
their write port ahead of a register write, which was acknowledged and lost,
and a register read came from LUT RAM that the reset does not clear. Each
volume and each pair of key-name counts now has a stale flag set by the
reset. A register write goes ahead of the clear and writes a stale volume
whole, a stale volume reads as zero and names no slot, and the clear skips
what has been written.

A WRITE_DATA header right behind a stored frame of the same sector found the
sector open, because the open bit is cleared only when the frame's data
action is applied. The query now also refuses a sector whose data event is
at the head of the data skid or still held by the host transport, and a
data event enters the skid only while its head is empty. A first form
checked the head alone and relied on the skid's second entry staying empty,
which does not hold because the DATA action is the last of the fourteen
sources.

## Scratch runs

The inputs below were written under `build/` and are not kept. The duplicate frame needs a host model that resends
sector 0 with complemented data right after its last block, which the
committed model cannot do, so that run used a patched copy of it.

| Input | c605e4b | After |
|---|---|---|
| VOLUME_SIZE written in the first QSPI frame after a 2 us board reset | reads 0, model check fails | reads 0x1234, passes |
| volume 50 (0xABCD) read during the clear after a core reset | reads 0xABCD, fails | reads 0, passes |
| VOLUME_OLD_KEY written in the first frame after a core reset, then KEY_COMMAND on its slot | field reads 0 and the expansion is accepted, fails | field kept, expansion refused, passes |
| duplicate WRITE_DATA index 0 right behind the first frame | slot owner check stops the run (slot written while owed) | discarded, counter 10 reads 1, read-back passes |
| volume 5 sweep 2048 to 2248 beside one 8-sector read and write every 131 us for 1.5 ms | host write latency 293 to 481 us, rising | 262 to 288 us, steady |

In the last input the host reads take 331 to 450 us before and after, far
above the 211.7 us of the Specification, section 8.6, so a second limit
remains on the host read path that this change does not reach. The windowed
rates of 400 us show host writes at 1.64 to 2.05 Gb/s before and 1.97 to
2.05 after.

## Out-of-context runs

Each run is `make JOBS=1 VARIANT=x UNITS=scheduler flow-ooc`, seed 1, against
the 120 MHz harness clock.

| RTL | Achieved MHz | Worst path |
|---|---|---|
| c605e4b | 132.75 | |
| three repairs | 108.01 | count_slot, 64-way count_stale select, count adder, name count RAM data |
| update flag registered | 107.10 | action apply, abandoned_next, host_waiting |
| host_waiting from flops | 111.88 | volume_select, ctl_to_field, write_volume, volume_stale |
| stale vector cleared from its sources | 102.60 | build_next, phase_store, message builder decision |
| selected and clear flags registered, next address | 107.84 | ctl_valid, clear_step, clear address adder, stale select |
| flags registered with a late select (a18ea7f) | 110.71 | slot owner and held-slot update |
| data query with the held event (0635557) | 112.01 | wd_tag_q, owner match of 24 slots, wd_query_ok |

Three of the worst paths lie in logic that the repairs do not change, and
the last is the data query's owner match, to which the repair adds one term
of the final AND. The unit grew from 10,899 to 11,000 LUT4 in the harness.
The unit does not meet 120 MHz out of context, and no further change was
tried.

## Rates

`make RATE_JOBS=1 RATE_LIST=<list of rate_mixed alone> rates` on 048d079,
whose logic is that of 0635557, passed the model check in 1,363 s.

| Stream | Sectors | Gb/s | Needed |
|---|---|---|---|
| sweep | 256 | 1.77 | 1.2 |
| host writes beside the sweep | 512 | 2.01 | 2.0 |
| host reads beside the sweep | 512 | 2.01 | 2.0 |

The probe shows the encrypt lane 91.7 % busy and 0.44 commands waiting for
slots on average.

## Regressions

| Run | RTL | Result |
|---|---|---|
| `make lint` | 0635557 | clean in both variants |
| `make UNIT_JOBS=1 unit-command_scheduler` | 0635557 | 1,328 checks pass, four-state run passes |
| `make TB_JOBS=2 tb-ci` | 048d079 | 74 cases pass, 5,137 s of simulation cpu |
| duplicate WRITE_DATA input above | 0635557 | discarded, counter 10 reads 1, read-back passes |

048d079 differs from 0635557 only in comments and the order of two blocks.
The three register inputs of the first table ran on a18ea7f, whose volume
clear is that of 0635557.

## Not run

Seeds 2 and 3, the G out-of-context run, the placed design of either
variant, the netlist smoke test, the four-state run and coverage were not
run on the new RTL.

## Out-of-context repair after the reservation pacing

On cd13e8b, which adds the read and write room of the reservation pacing,
the unit missed 120 MHz out of context on all three seeds. Each run is
`make VARIANT=x UNITS=scheduler FLOW_DIR=build/flow/<run>-s<N> SEED=<N>
flow-ooc`, with the three seeds side by side. All three worst paths were
the same one. It starts at `volume_select` (seed 2 at the harness flop of
`sweep_volume`), passes the sweep lock compare `ctl_locked` into
`ctl_to_field` and the rename decision, selects `pair_next`, and ends
after the 64-way select of `count_stale` at `update_stale`.

```
seed 2  Info:    routing  1.70  5.04 Net u_unit.pair_next_LUT4_Z_1_A[3] (67,38) -> (40,32)
seed 2  Info:    routing  0.94  6.16 Net u_unit.pair_next[0] (40,32) -> (39,35)
seed 2  Info: 2.38 ns logic, 7.16 ns routing
seed 2  ERROR: Max frequency for clock 'clk_core': 104.85 MHz (FAIL at 120.00 MHz)
```

Three changes were made, each run on the three seeds.

1. The pair whose stale flag is registered is chosen by `name_drop`, a
   flop, instead of the rename decision. A drop comes only in the cycle
   after a rename, and register accesses are at least two cycles apart
   (Specification, section 5.7), so a rename and a drop never meet and the
   flag is read only with an update. A first form (db137c0) looked up both
   candidate pairs and picked one late, which needs no spacing but a second
   64-way select. 08f4ca4 replaced it with the single lookup.
2. A register write to a volume field holds the write port and stops the
   clear whether or not a running sweep locks the volume. The lock compare
   now reaches only the write enables, and the clear step, the write
   address select and the stale flags no longer wait for it. A refused
   write therefore delays a watermark update of the sweep by one cycle, as
   an accepted write already did, so the worst-case delay of a watermark
   update is unchanged. The clear runs only in the 64 cycles after a core
   reset, while no sweep runs.
3. `here_abandoned`, `after_abandoned`, `here_pending` and `after_pending`
   are reduced from the flops of the vectors, and the applied action joins
   after the 32-way reduce (5a00a79). The issue pointer is the one-hot form
   of `issue_next`, so the action meets the entry under it exactly when
   `act_tag` matches. With change 2 the path from the action apply through
   `abandoned_next` was the worst on seeds 2 and 3.

A scratch run with change 1 in its single-lookup form and without change 2
met seeds 1 and 2 but
failed seed 3 at 111.48 MHz on the `abandoned_next` path, so change 2 was
kept although it costs about 60 LUT4.

The table below gives the achieved frequency and setup slack of each seed,
and the LUT4 counts of the harness (`scheduler.txt`) and of the unit
netlist (`scheduler.stat`). Flip-flops stay at 6,349 in the harness and
4,386 in the unit.

| RTL | Seed 1 | Seed 2 | Seed 3 | Harness LUT4 | Unit LUT4 |
|---|---|---|---|---|---|
| cd13e8b | 112.44 MHz, -0.560 ns | 104.85 MHz, -1.204 ns | 110.56 MHz, -0.712 ns | 11,364 | 8,341 |
| db137c0, changes 1 (two lookups) and 2 | 121.64 MHz, +0.112 ns | 121.21 MHz, +0.083 ns | 124.95 MHz, +0.330 ns | 11,491 | 8,468 |
| 08f4ca4, one lookup | 125.71 MHz, +0.379 ns | 124.69 MHz, +0.313 ns | 122.16 MHz, +0.147 ns | 11,469 | 8,446 |
| change 1 alone (scratch) | 124.63 MHz, +0.310 ns | 123.06 MHz, +0.207 ns | 111.48 MHz, -0.637 ns | 11,410 | 8,387 |
| 5a00a79, change 3 | 129.82 MHz, +0.630 ns | 122.44 MHz, +0.166 ns | 122.31 MHz, +0.157 ns | 11,451 | 8,428 |

On 5a00a79 the worst paths are the host read query of seed 3, from
`rq_id_q` through the `open_bits` read and the owner match to `hq_ok`, and
on seed 2 the owner index of a checked slot into `act_index`. Seed 1 ends
at the rename path behind `volume_select`.

```
seed 3  Info:   clk-to-q  0.40  0.40 Source u_unit.rq_id_q_TRELLIS_FF_Q_7.Q
seed 3  Info:      setup  0.00  8.18 Source u_unit.hq_ok_TRELLIS_FF_Q.DI
seed 3  Info: 1.84 ns logic, 6.34 ns routing
seed 2  Info:      setup  0.00  8.17 Source u_unit.act_index_TRELLIS_FF_Q_1.DI
```

The margin is 0.16 ns on seeds 2 and 3. No cycle was added on any path, so
no bound of the Specification changes.

### Checks

| Run | RTL | Result |
|---|---|---|
| `make lint` | 5a00a79 | clean in both variants |
| `make UNIT_JOBS=2 unit-command_scheduler` | 5a00a79 | 1,328 checks pass, four-state run passes |
| `make TB_JOBS=6 tb-ci` | 5a00a79 | 80 cases pass, 5,751 s of simulation cpu |
| `make TB_JOBS=4 tb-ci-g` | 5a00a79 | 17 cases pass, 1,613 s of simulation cpu |
| `make TB_JOBS=6 tb-ci` | 08f4ca4 | 80 cases pass, 5,003 s of simulation cpu |
| `make TB_JOBS=4 tb-ci-g` | 08f4ca4 | 17 cases pass, 1,341 s of simulation cpu |

Scratch checks under `build/`, not kept, compared the RTL with its
predecessor in one Verilator testbench. Random inputs with register
accesses two or more cycles apart and no sweep running gave no output
difference between cd13e8b and 08f4ca4 in 400,000 cycles on each of three
seeds. The same comparison missed planted faults in the issue flags, so
change 3 was checked instead by a probe in the unit testbench that compares the four
registered flags with the reduction of `pending_next` and `abandoned_next`
every cycle and checks that `issue_point` is the one-hot form of
`issue_next`. It found no difference in 8,135 cycles with 86 actions on
the pointed entries, on each of five seeds. A planted fault that drops the
action term of `here_pending` was caught by the probe on every seed. A
planted fault that swaps the pair choice was caught by the random
comparison on one seed of three only, so that comparison is weak.

The same probe, with a second check that compares `update_stale` with its
form on cd13e8b whenever a count update uses it, was built into a copy of
the top-level testbench and run on nine cases of the CI list
(host_rw_sizes, key_load_core_reset, key_slot_rebind,
read_slot_reservation, reset_core, reset_first_register_write,
sweep_basic, sweep_drain_two_writes, sweep_shared_slots_traffic). All nine
pass with no difference in 520,651 cycles of the issue flags. The stale
flag was checked on only 36 count updates, none of them on a stale pair,
because no case renames a key field during the clear after a core reset.

### Not run

The placed design of either variant with the locked shell, the netlist
smoke test, coverage and the rate cases were not run on the new RTL. A
fourth seed was not run. No proof shows the three changes equivalent to
cd13e8b. The random comparison with a running sweep shows the expected
one-cycle shift of `wm_ready` and was not checked further.
