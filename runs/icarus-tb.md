# Icarus build of the testbench

## Cause

On commit c605e4b the Icarus build of `tb_top` (`make tb-icarus` and the
four-state build) stopped in elaboration in both variants:

    tb/tb_top.v:592: error: Unable to bind wire/reg/memory `token['sd1]' in `tb_top.check_windows'
    tb/tb_top.v:595: error: Unable to bind wire/reg/memory `token['sd1]' in `tb_top.check_windows'
    tb/bridge_model.v:739: error: Data types bool and string of ternary do not match.

The task `check_windows` prints the event name of its `M` line from the
scenario token array, which is declared about 50 lines further down. Icarus 13
does not bind a memory that a task uses ahead of its declaration, and a
four-line test gave the same error with the note "Check for declaration after
use". The bridge model chose the end of its held-frame message with a ternary
of a string literal and a `$sformatf` result. Icarus refuses the mixed operand
types, and a ternary of two string operands (a cast literal or two
`$sformatf` calls) compiles but prints an empty string, so a cast is no cure.

## Fix

`check_windows` names the array by its full path (`tb_top.token`), which both
tools bind. The bridge prints each of the two held-frame messages from its own
`$display` under an `if`, with the text unchanged. No declaration was moved.
Icarus accepted every RTL file of both variants, so the RTL is unchanged.

## Runs

Every run used at most two cores. The Verilator runs before the fix used a
binary built from c605e4b, and every run after it used the testbench of
commit 631c114.

| Run | c605e4b | After the fix |
|---|---|---|
| `make VARIANT=x tb-icarus` | 3 elaboration errors | builds, no warning |
| `make VARIANT=g tb-icarus` | not run | builds, no warning |
| `make VARIANT=x four-state` | not run, same build errors | PASS, 54,801 samples without an unknown control output |
| `make VARIANT=g four-state` | not run, same build errors | PASS, 54,801 samples without an unknown control output |
| `host_rw_sizes` (X, Verilator, `tb-check`, warm) | not run | PASS, 24 commands, 36 register reads, 40 media sectors |
| `g_host_rw_sizes` (G, Verilator, `tb-check`, warm) | not run | PASS, 24 commands, 46 register reads, 40 media sectors |
| `sweep_read_late_frame` (X, Verilator, warm) | PASS, 6 commands, 47 register reads, 48 media sectors | the same, log identical |
| `reset_media_tx_frame_begun` (X, Verilator, warm) | PASS, 12 commands, 29 register reads, 64 media sectors | the same, log identical |

`sweep_read_late_frame` prints both forms of the held-frame message, and
`reset_media_tx_frame_begun` ends with an `M begun 1` line. For both cases the
console output of the two binaries differs only in the log path and the
run-time figures:

    185828 ns bridge: sweep read frame of LBA 5 (id 40 index 5) held 210000 ns
    532922 ns bridge: sweep read frame of LBA 10 (id 42 index 0) held until the next grant of its id and index
    1353807 ns windows: 1 link losses in the begun window, at least 1 asked

A copy of `reset_media_tx_frame_begun` under `/tmp` with `M begun 2` (not
committed) failed on the fixed binary, so the failing branch of
`check_windows` still reads the token:

    1353807 ns FAIL: scenario line 72: 1 link losses in the begun window, fewer than the 2 the case needs

The four-state monitor was seen failing once on a planted fault. An extra
module compiled beside the X build (not committed) forced `irq_n` to X for
10 ns at 30 us, and the run ended with "four-state: FAIL, 10 of 54801 samples
with an unknown control output".

## Found in Icarus, not fixed

A whole case does not pass in Icarus. `make VARIANT=x CASE=host_rw_sizes
TB_PLUSARGS=+warm_start tb-run-icarus` ran to its end at 213 us, against
932 us in Verilator. Every register read returned `ffffffff`, every command
completed with status 7, and the run failed:

    21 ns SRAM: unknown control ce_n=x adv_ld=0 oe_n=0
    FATAL: tb/tb_top.v:1251: FAIL: 1 SRAM interface errors, 0 register reads with unknown bits

Two causes were seen, both at the start of simulation:

* `arst_core_n` and `arst_qspi_n` are both `board_rst_n`, the AND of the
  reset pin and the PLL lock, and both of those start at 0 (`tb_top` declares
  `rst_n` with the value 0, and the PLL model sets `LOCK` to 0 at time 0). No
  process sees the reset fall. A probe showed the core-side synchronizers of
  the management port at X until the first core clock edge (21 ns) took
  their reset branch. SCK does not run during the board reset, so the
  SCK-side synchronizer behind `arst_qspi_n & arst_core_n` and
  `request_toggle` of `qspi_target` are never reset. `request_toggle` stayed
  X through the first register read at 178 us, so no read reaches the core.
  Falling edges forced on `rst_n` or on `arst_qspi_n` alone at 6 ns did not
  help, because the PLL lock and `arst_core_n` kept the ANDs at 0. Under
  Verilator every register starts at 0, and in the device the global
  set/reset sets them at configuration. A fix needs `board_rst_n` to fall
  after time 0, in `tb_top` or in the PLL model, and was not tried.
* The SRAM model counts unknown control at every SRAM clock edge, board reset
  included. `sram_ce_n` is X at the first edge (21 ns) and known after 25 ns,
  which is inside the 200 ns board reset.

The four-state run does not see either one. It is a cold start of 60 us, so
the lock table clear is still running at its end, no register read or host
command completes, and its case log stays empty. A QSPI read that returns all
ones would also pass it, because the monitor checks only for unknown values.
