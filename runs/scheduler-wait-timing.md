# Scheduler timing with the wait limits, and the read send wait

The wait limits grew the scheduler from 6,688 LUT4 (commit 781142a) to
7,304, and its out-of-context run at 120 MHz failed on every seed at commit
9bc38b7. The failing paths were the volume key read, whose address is chosen
by the priority of five requesters and which then passed the 4:1 bank mux of
the 64-entry LUT RAM before its first register, and the issue pointer, whose
32:1 mux of `issue_pending` and `abandoned` fed the issue decision across
the unit. Their logic was unchanged. The new logic lengthened their routes,
because the unit is larger and more spread out.

    make FLOW_DIR=build/flow-s<N>/x SEED=<N> build/flow-s<N>/x/ooc/scheduler.routed.json

## Changes

The key fields are kept in four banks of 16 volumes, each with its own first
register, and the bank is chosen between the first and second registers, so
the read data still comes two cycles after the grant. The issue pointer and
the background scan pointer look up their entry one cycle ahead, from the
next state of the vectors they test, at the pointer and at the entry after
it. The decision picks one of the two flops by whether the pointer moved.
A copy of the unit with an assertion that the looked-up bits equal the
direct ones ran the unit bench without a mismatch.

The first two changes alone gave 123.98, 119.86 and 118.88 MHz, with the
message builder's and the background scan's pointer muxes on the worst
paths of seeds 2 and 3. The scan's look-ahead closed seed 3.

## Results

| Seed | 9bc38b7 MHz | slack ns | 471c218 MHz | slack ns |
|---|---|---|---|---|
| 1 | 117.72 | -0.161 | 132.75 | 0.800 |
| 2 | 109.55 | -0.795 | 127.21 | 0.472 |
| 3 | 119.59 | -0.029 | 125.49 | 0.365 |

The unit netlist was counted in `build/flow-s1/x/units/scheduler.stat`.

| Cell | 9bc38b7 | 471c218 |
|---|---|---|
| LUT4 | 7,304 | 7,671 |
| TRELLIS_FF | 3,937 | 4,079 |
| TRELLIS_DPR16X4 | 313 | 313 |
| CCU2C | 337 | 337 |

The scan's look-ahead costs about 210 LUT4, because its next-state terms
are not shared with the class flops. The read send wait and the first two
timing changes cost about 150.

## Not checked

The variant X CI list (`make -j3 TB_JOBS=3 tb-ci`) ran on commit ebef3c4,
before the background scan's look-ahead. All 59 earlier cases passed. Of the
14 listed misses, `wait_host_under_limit`, `wait_read_credit_mid_frame` and
`wait_write_data_media_loss` passed, so the run ends on unexpected results,
and 11 still fail. `make lint` and `make unit` passed on 471c218. The message builder's pointer mux is still a 32:1 mux of
flops and LUT RAM into the build decision.
