# Reset port and cipher window cases on c605e4b

Three checks were added to the testbench and the reference model: the TX pin
check of `tb_top` (forwarded clock and lanes low in a TX domain reset),
`reset_first_register_write` (a register access in the first QSPI frames after
a QSPI, core and board reset) and `g_window_reads_traffic` (G cipher window
reads beside encrypting writes, checked against the model's new counter
bounds). Every run below is a Verilator run with `+warm_start` followed by the
reference model check, on the RTL of commit c605e4b unless the table says
otherwise.

The TX check fails every case of c605e4b at 100 ns, in the power-up reset,
because the clock lane's ODDRX2F is fed constants. The per-line failures were
therefore seen on a scratch copy of `tb_top` without the power-up window, and
the passes on a scratch copy of the RTL in which D0 and D2 of the clock lane
are driven from `rst_tx_n` of the link endpoint. Neither scratch change is
committed.

| Case | Build | Result | CPU (s) | First failure |
|---|---|---|---|---|
| reset_board | c605e4b, TX check | FAIL | not noted | 100 ns: host TX in reset, forwarded clock 1 and lanes 00 not held low |
| reset_board | c605e4b, no power-up window | FAIL | not noted | 226,843 ns, line 55 (`X board`): host TX, clock 1, lanes 00 |
| reset_host_tx | c605e4b, no power-up window | FAIL | not noted | 227,175 ns, line 57 (`X host_tx`): host TX, clock 1, lanes 00 |
| reset_media_tx | c605e4b, no power-up window | FAIL | not noted | 227,175 ns, line 57 (`X media_tx`): media TX, clock 1, lanes 00 |
| reset_board | TX clock repair | PASS | 42 | |
| reset_host_tx | TX clock repair | PASS | 132 | |
| reset_media_tx | TX clock repair | PASS | 82 | |
| reset_first_register_write | c605e4b | FAIL | 19 | line 82: VOLUME_SIZE reads 00000000, expected 00001234 (after `X core`) |
| g_window_reads_traffic, 1,000 reads | c605e4b | FAIL | 63 | line 238: GCM_COUNTER_LOW reads 00000000 at 266 us, 1 zero in 876 counter reads |
| g_window_reads_traffic, 2,000 reads | c605e4b | FAIL | 112 | the same read, and a second zero at 1,085 us, 2 in 1,751 |

The log of `reset_first_register_write` also shows the write lost after the
board reset, and volume 0x32 reading ABCD in the second frame after the core
and the board reset. The QSPI segments read as expected.

The 1,000-read form of `g_window_reads_traffic` met only one late answer, so
the committed case reads 2,000 times. No zero status or limit read was seen.

The CI lists ran on the TX clock repair build with the committed testbench
and model (`make TB_JOBS=2 tb-ci`, `make TB_JOBS=1 tb-ci-g`).

| List | Cases | Pass | Fail | Failing case |
|---|---|---|---|---|
| tb-ci (X) | 76 | 75 | 1 | reset_first_register_write, as above |
| tb-ci-g | 16 | 15 | 1 | g_window_reads_traffic, as above |

The two-context lists, the release lists, the netlist smoke test and the
four-state run were not run. The Icarus build of `tb_top` stops on c605e4b
with three elaboration errors outside the new code (`tb_top.v` line 592 and
`bridge_model.v` line 739), so the TX check was tried in Icarus only in a
small module of its own, where it fired at 100 ns as in Verilator.
