# Host transport: grant numbers and the read credit limit

The host transport now numbers every WRITE_GRANT that leaves the host
message port and checks the number of every WRITE_DATA header against the
tag's last grant. It also times each READ_DATA send against HOST_READ_LIMIT,
which the scheduler sets with the internal 8'h7E message (Specification,
section 5.10).

The grant numbers of the 32 tags are held in LUT RAM and read through one
port, at the tag of the header while no frame is open and at the frame's own
tag while it is stored. One 16-bit down counter on a microsecond tick times
the send being sent. A send whose limit runs out before its first block is
flushed from the read packer, and the next send is taken only when the
timer is free, so the packer never holds blocks of two timed sends. The
first frame of a send enters the packer only after the last block of the
send before has gone.

## Unit netlist

The unit netlist was synthesized by `flow/synth_unit.tcl` before (f149192)
and after the change.

    make FLOW_DIR=build/flow/x build/flow/x/units/host_transport.json

| Cell | f149192 | After |
|---|---|---|
| LUT4 | 1,549 | 1,658 |
| CCU2C | 67 | 87 |
| TRELLIS_DPR16X4 | 62 | 70 |
| TRELLIS_FF | 1,579 | 1,656 |

The boundary check passes: every output is within two levels of a register.

## Out-of-context runs

Seeds 1 and 2 were placed and routed side by side, one core each.

    make FLOW_DIR=build/flow-s<N>/x SEED=<N> build/flow-s<N>/x/ooc/host_transport.routed.json

| Seed | Required MHz | Achieved MHz | Setup slack ns |
|---|---|---|---|
| 1 | 120 | 131.30 | 0.717 |
| 2 | 120 | 130.75 | 0.685 |

Seed 1 reached 131.04 MHz before the change (run record of the out-of-context
units, at an earlier commit).

## Unit testbench

`make unit-host_transport` drives the unit alone in Icarus, with the limit
set to 4 us by message after a first case that waits out the reset default.
It passes in 5 s of wall time. These results were seen:

    event 0: tag 1 index 1 after 90088 cycles
    event 1: tag 7 index 2 after 412 cycles
    event 4: tag 9 index 1 after 367 cycles
    event 6: tag 11 index 2 after 369 cycles
    event 7: tag 12 index 1 after 451 cycles

The bench was run on eight faulty copies of the unit, and each one failed:
grant number not inserted, header check removed, end-of-frame check removed,
limit message passed to the link, no late report, the limit one microsecond
short, no packer flush at a drop, and the first frame of a send let into the
packer behind the send before. The last two first hung the bench at a wait,
so it has a 3 ms limit of its own that fails the run.

## Top-level cases

The host model echoes the grant number in word 2 of every WRITE_DATA header.
No top-level case reaches the default limits, and the cases that time out
waits on peers are not part of this change. The variant X list ran on two
cores.

    make -j2 TB_JOBS=2 TB_BUILD_JOBS=2 tb-ci

All 59 cases passed, with no listed miss, in 8,905 s of simulation CPU.
`make tb-ctx2`, `make tb-ci-g` and the release rate cases were not run. The
first frame of a send now waits for the last block of the send before, which
leaves the host link's data class idle for about 20 core cycles between
sends, and only the rate cases can show whether the link's transmit buffer
covers that.
