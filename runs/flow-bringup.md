# Flow bring-up on a stand-in top

The flow was brought up on a stand-in top of about 4,700 LUTs with the real
top-level ports, the committed LPF, the real `clock_reset.v` PLL settings
(with two changes, below) and the real `sram_phy.v`. Two stand-in link
endpoints carry IDDRX2F, ODDRX2F, ECLKSYNCB and CLKDIVF on all 36 lanes, and a
stand-in cipher fills the core clock. The stand-in lives in the build folder
and is not part of the repository. It was synthesized as four units, stitched,
placed and routed on seeds 1 to 4 side by side, and packed.

    make -j4 -f <stand-in Makefile> UNITS_FILE=<stand-in units.mk> CLOCKS=<stand-in clocks.tbl> \
        SEEDS="1 2 3 4" flow-seeds flow-bit

All four seeds met every clock and reported no hold violation. The whole run
took 1 min 24 s of wall time, and the bitstream packed.

| Cell       | Used | Available |
|------------|------|-----------|
| LUT4       | 4655 | 83640     |
| TRELLIS_FF | 3269 | 83640     |
| DP16KD     | 2    | 208       |
| EHXPLLL    | 3    | 4         |
| TRELLIS_IO | 110  | 365       |
| SIOLOGIC   | 65   | 141       |

| Clock (MHz achieved) | Required | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|----------------------|----------|--------|--------|--------|--------|
| clk_core             | 90       | 154.1  | 153.5  | 143.7  | 153.5  |
| clk_sram             | 150      | 233.8  | 239.1  | 211.8  | 218.0  |
| host_rx word clock   | 150      | 172.9  | 172.1  | 172.2  | 182.3  |
| host_tx word clock   | 150      | 205.4  | 211.3  | 193.7  | 188.5  |
| media_rx word clock  | 150      | 166.6  | 172.6  | 174.8  | 187.5  |
| media_tx word clock  | 150      | 188.7  | 215.2  | 197.1  | 201.1  |
| qspi_sck             | 50       | 348.0  | 321.4  | 326.9  | 353.9  |

## Edge clock dividers

With the architecture's clocking, each side of the die needs two CLKDIVF, one
for the RX and one for the TX of its link. nextpnr-ecp5 0.11 gives the first
edge clock of every bank ECLK0 and places a CLKDIVF on the CLKDIV whose index
equals that ECLK, without checking that the site is free. Both dividers of a
side then land on CLKDIV0:

    ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI

Passing a TX edge clock through ECLKBRIDGECS makes nextpnr take ECLK1, but only
on the left side. With the PLLs held on their own sites, the right-side bridge
yields ECLK0 again and the same error follows for the media link. Without PLL
sites, both bridges land on the left bridge and placement fails instead
(`cannot be bound to bel 'X0/Y46/BRGECLKSYNC1'`, and an assertion in the static
placer). The stand-in therefore takes each TX word clock from a second 150 MHz
output of its PLL, with no TX CLKDIVF. A second build with the host TX on the
left bridge and CLKDIVF, and the media TX on a PLL output, also placed, routed
and packed. Whether an ODDRX2F keeps its gearing with a word clock from the PLL
rather than from CLKDIVF was not checked on hardware.

The PLLs carry BEL attributes in the stand-in, because nextpnr places PLLs that
share one input pin in the order of its cell list, not by instance name.

| Case                                   | Before                  | After                |
|----------------------------------------|-------------------------|----------------------|
| RX and TX CLKDIVF on both sides        | pack fails (bank 2)     | TX clock from PLL, routed and packed |
| Both TX edge clocks through a bridge   | pack fails (bank 2)     | not used             |
| PLLs without BEL attributes            | bridges share one bel   | BEL on each PLL      |

## Other findings

An earlier `sram_phy.v` drove the IOLOGIC of every data pin with two reset
signals, and packing stopped with `IOLOGIC ... has conflicting LSR signals`.
The current file uses one constant reset per pin and packs, with 65 SIOLOGIC.

A constraint added by the pre-pack script on a PLL output wins over the one
that nextpnr derives from the PLL. A 95 MHz script constraint on `clk_core`
was used for timing although the PLL makes 90 MHz, and nextpnr's warning
prints the two figures the other way round. The clock table marks PLL and
divider outputs as derived, and the report compares every derived figure with
the table, so a PLL set to the wrong frequency fails the report.

Glue cell names first changed when only a unit changed (32 glue cells renamed
after a change to the stand-in cipher), because the unit files read as black
boxes shift Yosys's internal counter. The glue is now elaborated, bound to
port-only stubs and renumbered before synthesis, and the same change renames
no glue cell.

Out-of-context runs are not possible for the link endpoints, because nextpnr
places their I/O primitives only against top-level pins. The real units
present at the time ran out of context at 90 MHz, listed below.

| Unit            | LUT4   | DP16KD | Worst clock, MHz |
|-----------------|--------|--------|------------------|
| sector_staging  | 1,934  | 52     | 118.7            |
| key_store       | 2,238  | 32     | 97.1             |
| management_port | 1,055  | 0      | 177.3            |
| cipher_xts      | 28,499 | 0      | 155.4            |

## Not checked

The real top level was not yet present, so the clock-table net names of the
real design are those of the interface contract and must be confirmed. The
routed clock-crossing delays are listed by the report but not compared with a
bound. nextpnr prints its hold check only when it finds a violation, so a clean
run shows no hold figures. The flow test shows the check firing on a clock
left on fabric routing.
