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
