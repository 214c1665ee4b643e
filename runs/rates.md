# Rate runs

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

## rate_host_3g6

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

## rate_mixed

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
