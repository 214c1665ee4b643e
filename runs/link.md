# Link endpoint runs

## 1 Design under test

The runs cover `link_endpoint` of rtl/link in its two configurations. The
host endpoint has two receive classes of 24 and 72 blocks and two transmit
classes. The media endpoint has three receive classes of 32, 48 and 48
blocks and two transmit classes. Synthesis is Yosys 0.69 with
`synth_ecp5 -nowidelut`. Place and route is nextpnr-ecp5 0.11 on
LFE5U-85F-8 CABGA756, started by `runs/link/ooc/run_ooc.sh LINK CORNER SEED`.
The script wraps the endpoint with rtl/top/clock_reset.v and a small core
stub (link_ooc_top.v), which sends pseudo-random blocks against the credits
and folds every receive port into one output pin, and it packs a bitstream
when timing is met. The host pins are in banks 6 and 7 and the media pins in
banks 3 and 2, as listed in the two LPF files. All clocks are derived by
nextpnr from the 100 MHz oscillator and the 300 MHz forwarded clock, through
the PLLs, ECLKSYNCB and CLKDIVF.

The transmit word clock comes either from a CLKDIVF behind an ECLKBRIDGECS
(`host`, `media`) or from the PLL (`host-pll`, `media-pll`, parameter
`TX_SCLK_PLL`).

## 2 Resources

The cell counts below are those of `link_endpoint` alone.

| Configuration    | LUT4  | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD |
|------------------|-------|-------|-----------------|------------|--------|
| host             | 2,849 | 257   | 16              | 2,361      | 10     |
| media            | 2,936 | 290   | 16              | 2,695      | 12     |
| media, PLL clock | 2,943 | 293   | 16              | 2,695      | 12     |
| estimate         | 3,000 |       |                 |            | 8      |

Each CCU2C holds two LUT4, and each DPR16X4 takes four RAM LUT4 and two
RAMW LUT4, so the host endpoint fills about 3,460 LUT4 sites. The training
block is the largest part (991 LUT4 and the 32 x 32 comparison memory),
followed by the receive FIFO (545), the transmitter (403) and the two CRC
networks (283 each).

The block RAM count follows from the block sizes. The replay buffer holds 64
blocks of 16 entries of 72 bits (two payload words and a spare byte for
class and flags), which is 1,024 x 72 bits or 4 DP16KD. The receive FIFO
uses the same entry format. The capacities of the contract give 88 host
blocks (1,408 entries) and 112 media blocks (1,792 entries), which round up
to 1,536 and 2,048 entries, that is 6 and 8 DP16KD. Class 0 was therefore
raised to 24 blocks on the host link and to 32 on the media link at no cost.
Neither endpoint meets the estimate of 8 RAMs.

## 3 Timing

Each configuration was placed and routed on several seeds at the nominal
clocks, and once with every clock 4/3 faster (the fast corner). The table
gives the worst and best Fmax over the nominal seeds.

| Run                  | Seeds | rx_sclk (MHz)  | tx_sclk (MHz)  | clk_core (MHz) | Result            |
|----------------------|-------|----------------|----------------|----------------|-------------------|
| host, nominal        | 1-4   | 161.6 to 174.1 | 163.2 to 182.0 | 132.7 to 138.1 | pass on 4 of 4    |
| host, fast           | 1     | 174.1          | 173.0          | 138.1          | fail, link clocks |
| media-pll, nominal   | 1-6   | 151.7 to 159.8 | 167.6 to 170.1 | 114.3 to 121.5 | pass on 6 of 6    |
| media-pll, fast      | 1     | 151.7          | 168.5          | 114.3          | fail, all clocks  |
| media, nominal       | 1     |                |                |                | packing fails     |
| target (nominal)     |       | 150.0          | 150.0          | 90.0           |                   |
| target (fast)        |       | 200.0          | 200.0          | 120.0          |                   |

Seed 1 of the host and media-pll runs packed to a bitstream. The pictures
runs/link/host_placement.png and runs/link/media_placement.png, drawn from
the `--placed-svg` output of nextpnr for seed 1, show each endpoint placed
as one block beside its banks.

The largest routed delays between clock domains, over the nominal seeds, are
given below. Every one of them ends at the first flop of a synchronizer or
at a bus_handshake data register.

| From          | To            | host (ns) | media-pll (ns) |
|---------------|---------------|-----------|----------------|
| clk_core      | rx_sclk       | 1.26      | 1.39           |
| clk_core      | tx_sclk       | 1.01      | 1.39           |
| rx_sclk       | clk_core      | 1.26      | 1.39           |
| rx_sclk       | tx_sclk       | 1.26      | 1.19           |
| tx_sclk       | clk_core      | 1.26      | 1.26           |
| tx_sclk       | rx_sclk       | 1.39      | 0.92           |

## 4 Run history

The first host run failed both link clocks.

    ERROR: Max frequency for clock '$glbnet$u_host_link.rx_sclk': 117.33 MHz (FAIL at 150.01 MHz)
    ERROR: Max frequency for clock '$glbnet$u_host_link.tx_sclk': 114.92 MHz (FAIL at 150.01 MHz)

In the transmitter the CRC-32 update, written bit-serially, mapped to eight
LUT levels, and the unregistered DP16KD output (4.26 ns clock to output)
fed the word multiplexer directly. The CRC is now a flat parity per output
bit, with the taps worked out at elaboration (three levels, 283 instead of
194 LUT4), the replay RAM output is registered once more in the fabric, and
each word's source is chosen a cycle ahead. The next block is planned a
cycle before its decision, and the acknowledgement test is split into
registered steps, because both had mapped to chains of seven and more LUTs.
In the receiver the Gray decoders were chains and are now flat parities with
registered outputs, the block outcome except the commit is taken a cycle
after word 31, and the pattern comparisons, marker hits and lane strobes are
registered. An intermediate version found the largest lane stamp with an
eight-lane loop (108.7 MHz); it now takes one lane a cycle. The training
state machine, whose next-state logic was nine levels deep on the right side
of the chip, is now one-hot. Levels that enter synchronizers (link_up,
retrain_request, trained) were decodes of state registers and now come from
flops, which brought the receive to transmit delay from 3.17 ns to 1.26 ns.

| Seed 1, nominal | rx_sclk (MHz) | tx_sclk (MHz) | clk_core (MHz) |
|-----------------|---------------|---------------|----------------|
| first run       | 117.3         | 114.9         | 113.2          |
| final           | 174.1         | 173.0         | 138.1          |

The media endpoint with CLKDIVF transmit clocking does not pack.

    Info: Promoted 'u_link.u_tx_phy.tx_eclk' to bank 2 ECLK0.
    Info: Promoted 'u_link.u_rx_phy.rx_eclk' to bank 3 ECLK0.
    ERROR: failed to route bank 3 ECLK0 to X126/Y46/CLKDIV0.CLKI

Each chip side has two CLKDIVF. CLKDIV0 takes ECLK0 of either bank of its
side and CLKDIV1 takes ECLK1. nextpnr gives the first edge clock of a bank
ECLK0, so the receive and transmit dividers of one side both need CLKDIV0.
Only an ECLKBRIDGECS on the left side makes nextpnr choose ECLK1, which is
why the host transmit edge clock passes through one (bank 7 ECLK1, CLKDIV1).
On the right side the bridge gives ECLK0 again. The media endpoint therefore
takes its word clock from the PLL (media-pll), which packs and routes, and a
test design with one transmit clock for both links (one PLL output, the left
ECLKBRIDGECS, one ECLKSYNCB and one CLKDIVF driving banks 7 and 2 on ECLK1)
packed and routed as well.

## 5 Not run or not checked

- nextpnr-ecp5 0.11 reports no hold analysis, so hold is unchecked.
- The phase of a PLL word clock against its edge clock at the ODDRX2F is
  not analysed by any tool.
- The fast corner misses 200 MHz on both link clocks (best 174 and 182 MHz)
  and, for the media endpoint, 120 MHz on the core clock (114 MHz).
- The media receive clock passes with 1.1 % margin on its worst seed.
- The endpoint has not been run against the project's link partner models.
  A loopback of two endpoints in Icarus, with the primitive models of
  tb/primitives and a stand-in for ECLKBRIDGECS, passed its 13 checks
  (training, traffic, CRC errors with replay, resets of each domain, a
  stopped forwarded clock) with both transmit clockings; that testbench is
  not in the repository.
