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

Both CI lists run the case with seed 4. A first form of the case, with 96
reads and a deadline of 1.5 ms, failed in the same way on seeds 1 and 3 and
took 280 s of CPU where it passed, so the reads were cut to 48 and the
deadline to 1 ms, about twice the time of the passing sweep.
