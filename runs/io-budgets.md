# External timing budgets and clock crossings, variant X

## 1 Runs

The budgets of Specification section 9 and the routed bounds of the clock
crossings were read from run 3 of the place-and-route record (commit
997eab2, seeds 1 to 4), the latest finished runs of the full design. Those
runs predate the SDF output of the flow, so each seed's SDF was written again
from its routed netlist, without placing or routing anything:

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json seedN/routed.json \
        --no-pack --no-place --no-route --sdf top.sdf

Each run folder then held the seed's own `routed.json`, `pnr.log` and
`report.json` beside the new `top.sdf`, and `flow/io_budget.py` of commit
9f6d267 read it with the clock table of commit 997eab2, in which the TX word
clocks are still the PLL nets `host_tx_sclk` and `media_tx_sclk`:

    python3 flow/io_budget.py build/run997s1 --clocks build/clocks-997.tbl

The script checks its own path search against nextpnr: for every pair of
clocks, the longest computed path plus its setup time must equal the
"Max delay" line of the seed's log within 0.011 ns. All 16 pairs agreed on
every seed, which also shows that the SDF written again matches the timing
of the original run. The script took 23 s and 1.1 GB on seed 1.

nextpnr-ecp5 0.11 writes no delay for the I/O buffers, none for the
clock-to-output of the I/O registers, and gives the primary and edge clock
networks zero delay. The script takes the I/O buffer and I/O register
figures from the Trellis timing database (`ECP5/timing/speed_8/cells.json`)
and prints them beside the routed ones:

    Output          Pins  Register  Clock arrival   Register to out  Routed to pad   Buffer          Clock edge to pad
    sram_clk        1     ODDRX1F   0.150 to 0.150  0.739 to 0.743   0.100 to 0.100  1.819 to 2.193  2.808 to 3.186
    sram_addr       20    OREG      0.150 to 0.150  1.018 to 1.018   0.100 to 0.100  1.819 to 2.193  3.087 to 3.461
    sram_dq enable  36    TSREG     0.150 to 0.150  0.763 to 0.763   0.050 to 0.050  2.113 to 2.542  3.076 to 3.505

LUT RAM is read combinationally, and nextpnr times no path from its write
clock to its output, so the storage of the SRAM client FIFOs would cross
untimed. The script launches every LUT RAM output from its write clock with
the database's 0.706 to 0.714 ns, so those paths appear as crossings.

The full design at the current commit (1fa1437, with unit regions) was
started on seed 1 in this worktree (`make VARIANT=x SEED=1 flow-pnr`) and
had not finished routing when this record was written, so no figure below
comes from it.

## 2 Interfaces

The interface figures are listed below, as the worst over the four seeds.
The SRAM and link figures are the same on every seed, because every one of
their registers sits in an I/O cell.

| Figure | Seeds 1 to 4 | Source |
|---|---|---|
| sram_clk edge to pad (c) | 2.808 to 3.186 ns | routed and device |
| SRAM address, control and write data to pad (a) | 3.087 to 3.461 ns | routed and device |
| SRAM data enable to pad (e) | 3.076 to 3.505 ns | routed and device |
| SRAM read data, pad to IREG (d) | 0.971 to 1.020 ns, setup 0.317, hold 0.258 | routed and device |
| SCK insertion, pad to registers | 2.427 to 2.585 ns, primary network not modelled | routed and device |
| QSPI SCK pad to data pad | 7.638 to 9.158, 8.466 to 10.364, 8.154 to 9.897, 5.865 to 6.945 ns | routed and device |
| QSPI SCK pad to enable at the pad | 9.250 to 11.000, 9.290 to 11.568, 10.267 to 12.345, 7.055 to 9.155 ns | routed and device |
| QSPI IO pad to SCK registers | 2.007 to 6.775 ns | routed and device |
| LVDS RX, pad to IDDRX2F and clock pad to ECLK | 0.587 and 0.787 ns on all 16 lanes | routed and device |
| LVDS TX, edge clock to pad | 2.280 to 2.286 ns on all 18 outputs | routed and device |

With the assumed part, board and clock-network figures of section 9 these
give the margins below.

| Budget | Margin |
|---|---|
| SRAM setup, address to data enable | 0.74 ns |
| SRAM hold | 2.32 ns |
| Read data setup at edge 4 | 0.33 ns |
| Read data hold at edge 4 | 1.94 ns |
| QSPI read data setup at the host, 50 MHz | 3.64 ns |
| QSPI output enable at the host | 1.66 ns |
| QSPI read data hold at the host | 5.27 ns |
| QSPI write data setup and hold at the FPGA | 2.35 and 7.89 ns |
| LVDS RX window after training | 0.570 ns on either side |
| LVDS TX skew against the forwarded clock | 0.106 ns of 3.0 ns |

The capture latency stays at 3: edge 3 misses setup by 6.34 ns and edge 5
misses hold by 4.73 ns. For design review finding 10, the routed FPGA path
of a QSPI read is 5.9 to 10.4 ns, plus up to 1.0 ns assumed for the primary
clock network, against the 15.0 ns that the host figures allow, which leaves
3.64 ns of setup margin at 50 MHz.

## 3 Clock crossings

The routed figure of every crossing is listed below, in ns. A pointer row
gives the skew over its bits (latest arrival less earliest), and every other
row the longest path from the launching clock pin to the destination
register. No pointer path is longer than 1.39 ns. The bound is that of
Specification section 6.2.

| Crossing | Clocks | Kind | Measure | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound |
|---|---|---|---|---|---|---|---|---|
| host_rx_fifo_write_ptr | host_rx_word to core | async_fifo | skew | 0.498 | 0.725 | 0.520 | 0.696 | 11.11 |
| host_rx_fifo_read_ptr | core to host_rx_word | async_fifo | skew | 0.464 | 0.564 | 0.377 | 0.504 | 6.67 |
| host_tx_fifo_write_ptr | core to host_tx_word | async_fifo | skew | 0.411 | 0.529 | 0.337 | 0.398 | 6.67 |
| host_tx_fifo_read_ptr | host_tx_word to core | async_fifo | skew | 0.341 | 0.563 | 0.269 | 0.611 | 11.11 |
| host_header_toggle | host_rx_word to host_tx_word | bus_handshake | path | 0.927 | 1.035 | 1.108 | 1.169 | 6.67 |
| host_header_ack | host_tx_word to host_rx_word | bus_handshake | path | 0.939 | 1.214 | 0.973 | 0.939 | 6.67 |
| host_header_bus | host_rx_word to host_tx_word | bus_handshake | path | 1.436 | 1.637 | 1.327 | 1.636 | 13.33 |
| host_core_credits | core to host_tx_word | sync_bit | - | none | none | none | none | 6.67 |
| host_limit_toggle | host_rx_word to core | bus_handshake | path | 1.115 | 1.264 | 0.958 | 1.175 | 11.11 |
| host_limit_ack | core to host_rx_word | bus_handshake | path | 0.929 | 1.147 | 0.764 | 1.165 | 6.67 |
| host_limit_bus | host_rx_word to core | bus_handshake | path | 1.138 | 1.376 | 1.251 | 1.363 | 22.22 |
| host_state_to_rx | host_tx_word to host_rx_word | sync_bit | path | 1.195 | 1.433 | 1.464 | 1.211 | 6.67 |
| host_state_to_tx | RX word or core to host_tx_word | sync_bit | path | 1.416 | 1.473 | 1.160 | 1.353 | 6.67 |
| host_state_to_core | TX or RX word to core | sync_bit | path | 0.918 | 0.911 | 0.923 | 0.912 | 11.11 |
| host_events | RX or TX word to core | pulse_sync | path | 0.936 | 0.922 | 0.912 | 1.159 | 11.11 |
| host_activity | host_rx_word to core | sync_bit | path | 1.151 | 1.196 | 1.197 | 0.918 | 11.11 |
| media_rx_fifo_write_ptr | media_rx_word to core | async_fifo | skew | 0.520 | 0.706 | 0.388 | 0.506 | 11.11 |
| media_rx_fifo_read_ptr | core to media_rx_word | async_fifo | skew | 0.528 | 0.567 | 0.497 | 0.497 | 6.67 |
| media_tx_fifo_write_ptr | core to media_tx_word | async_fifo | skew | 0.359 | 0.618 | 0.400 | 0.371 | 6.67 |
| media_tx_fifo_read_ptr | media_tx_word to core | async_fifo | skew | 0.376 | 0.359 | 0.359 | 0.491 | 11.11 |
| media_header_toggle | media_rx_word to media_tx_word | bus_handshake | path | 1.174 | 0.994 | 0.785 | 1.111 | 6.67 |
| media_header_ack | media_tx_word to media_rx_word | bus_handshake | path | 1.351 | 0.943 | 1.196 | 1.124 | 6.67 |
| media_header_bus | media_rx_word to media_tx_word | bus_handshake | path | 1.442 | 1.445 | 1.686 | 1.623 | 13.33 |
| media_core_credits | core to media_tx_word | sync_bit | - | none | none | none | none | 6.67 |
| media_limit_toggle | media_rx_word to core | bus_handshake | path | 0.908 | 1.397 | 0.922 | 0.853 | 11.11 |
| media_limit_ack | core to media_rx_word | bus_handshake | path | 0.943 | 1.378 | 0.971 | 0.956 | 6.67 |
| media_limit_bus | media_rx_word to core | bus_handshake | path | 1.131 | 1.568 | 1.444 | 1.181 | 22.22 |
| media_state_to_rx | media_tx_word to media_rx_word | sync_bit | path | 1.475 | 1.376 | 1.191 | 1.379 | 6.67 |
| media_state_to_tx | RX word or core to media_tx_word | sync_bit | path | 1.362 | 1.335 | 1.639 | 1.394 | 6.67 |
| media_state_to_core | TX or RX word to core | sync_bit | path | 1.398 | 1.186 | 1.166 | 1.196 | 11.11 |
| media_events | RX or TX word to core | pulse_sync | path | 0.973 | 0.969 | 0.971 | 1.122 | 11.11 |
| media_activity | media_rx_word to core | sync_bit | path | 1.130 | 0.775 | 1.202 | 0.920 | 11.11 |
| sram_request_write_ptr | core to sram | async_fifo | skew | 0.285 | 0.173 | 0.361 | 0.171 | 6.67 |
| sram_request_read_ptr | sram to core | async_fifo | skew | 0.207 | 0.308 | 0.285 | 0.283 | 11.11 |
| sram_request_storage | core to sram | async_fifo | path | 0.832 | 0.832 | 0.832 | 0.832 | 13.33 |
| sram_answer_write_ptr | sram to core | async_fifo | skew | 0.168 | 0.154 | 0.302 | 0.159 | 11.11 |
| sram_answer_read_ptr | core to sram | async_fifo | skew | 0.294 | 0.161 | 0.178 | 0.192 | 6.67 |
| sram_answer_storage | sram to core | async_fifo | path | 2.110 | 2.010 | 2.273 | 1.812 | 22.22 |
| sram_status | sram to core | sync_bit | path | 0.911 | 0.924 | 0.915 | 0.914 | 11.11 |
| qspi_request_toggle | qspi to core | sync_bit | path | 0.956 | 1.221 | 1.140 | 1.164 | 11.11 |
| qspi_frame_toggle | qspi to core | sync_bit | path | 0.969 | 1.151 | 0.771 | 0.923 | 11.11 |
| qspi_taken_toggle | core to qspi | sync_bit | path | 1.390 | 0.908 | 0.914 | 0.918 | 20.00 |
| qspi_held_registers | qspi to core | held | path | 4.159 | 3.803 | 3.866 | 3.698 | 22.22 |
| qspi_read_answer | core to qspi | held | path | 1.539 | 1.430 | 1.629 | 1.539 | 160.00 |
| qspi_cs_n | pin to core | sync_bit | path | 5.039 | 5.791 | 5.127 | 2.361 | 11.11 |
| reset_synchronizers | any clock to a reset synchronizer | reset_sync | - | none | none | none | none | 6.67 |

Every crossing is within its bound on every seed, the closest being the
QSPI pin to its synchronizer (5.79 of 11.11 ns). The longest, 4.16 ns from
the QSPI held registers on seed 1, is the 4.16 ns from qspi_sck to clk_core
that Specification section 6.2 quotes from the log. No clock-launched path
ends in a reset synchronizer.

## 4 Findings

The netlist has crossings that Specification section 6.2 does not list, and
the list has one that the netlist lacks. Each link passes the partner's
credit limits from its RX word clock to the core through its own
`bus_handshake` (`u_limit_to_core`, toggle, acknowledge and a 24-bit bus),
and nothing in section 6.2 names it. The list's row "core to TX credits:
freed blocks per class, Gray coded" has no path: the freed-block pointers
go from the core to the RX word clock (`u_freed_sync`, the RX FIFO read
pointer above), and the RX side folds them into the limits that the header
handshake carries to the TX. `flow/crossings.tbl` marks the limit handshakes
`unlisted`, so `make flow-io-budget` fails with six lines like the one below
until the list has them, and keeps the credit rows as optional.

    io_budget: FAIL: crossing host_limit_toggle is not in the specification's list

The read data setup margin at edge 4 is 0.33 ns with the assumed part,
board and clock-network figures, and most of it is set by figures that no
tool here checks (t_KQ, t_BD and the skew of the clk_sram network). A
capture clock one PLL step later would give 1.99 ns of setup and 0.27 ns of
hold. That needs a fourth PLL output or a phase change in the clock plan,
which was not made.

## 5 Script self-test

`make flow-io-budget-test` (`tests/flow/io_budget.sh`) places the I/O test
design `tests/cases/flow_io.v` with the engine's own LPF, reads it, and then
feeds the script 17 bad inputs: broken copies of the run folder, a missing
database and broken tables. It passed, taking 20 s. Each bad input failed with its own message, for
example:

    io_budget: FAIL: cannot read SDF .../no_sdf/top.sdf: No such file or directory
    io_budget: FAIL: .../garbled/top.sdf:9652: cannot parse SDF line '(IOPATH CLK Q Q (329:362:395) (329:362:395))'
    io_budget: FAIL: port sram_addr[0] has no register in its I/O cell
    io_budget: FAIL: nextpnr gives 1.68 ns from qspi to core, computed 9.395 ns
    io_budget: FAIL: crossing request_toggle: path 0.914 ns, bound 0.50 ns
    io_budget: FAIL: 1 crossing groups are not listed in the crossing table

## 6 Not run or unchecked

- No run of the current commit (1fa1437) finished, so its placement, with
  unit regions, has no budget figure yet. The SRAM and link figures do not
  depend on placement. The QSPI and crossing figures do.
- The delays of the primary and edge clock networks, the DELAYF step and
  every part and board figure are assumed. The database has one LVCMOS33
  entry, whatever the drive strength and slew rate.
- The crossing bound of a FIFO pointer is checked as skew only. A Gray
  pointer also needs its skew to stay below one source period, which holds
  here with the same figures.
- Variant G was not read.
