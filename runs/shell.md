# Shell units: sector staging, key store, management port

## 1 Runs

Each unit was synthesized alone with `synth_ecp5 -nowidelut` for its resource figures, and placed and routed out of context in a harness (`sh runs/shell/ooc.sh`, seed from `SEED`, products in `build/shell-a/ooc/`). The harness drives every unit input from a scan register and folds every output into one registered pin, so the unit sees registered neighbours. The harness pins are chosen for these runs only and are not the project's pin plan. clk_core is constrained to 120 MHz and qspi_sck to 67 MHz, which is 90 MHz and 50 MHz plus a third. No option allowing failed timing or unconstrained ports was used. The script stops at the first unit that fails, so seeds 2 to 4 of the key store and the management port were placed with the same nextpnr command by hand.

## 2 Resources

The unit figures from Yosys 0.69 are listed below beside the estimates of the requirements. A CCU2C is a carry cell that occupies two LUT positions.

| Unit | LUT4 | CCU2C | FF | DP16KD | DPR16X4 | Estimate (LUTs, RAMs) |
|---|---|---|---|---|---|---|
| sector_staging  | 1,851 |   0 |   876 | 52 |  0 | 1,800, 50 |
| key_store       | 2,087 |   3 | 1,936 | 32 | 64 | 2,500, 32 |
| management_port |   858 | 207 |   728 |  0 |  0 | 1,200, 2 |

The staging uses 52 RAMs and not 50. Two 36-bit RAMs deliver 72 bits a cycle, so the second half of a 144-bit metadata word would leave the RAM one cycle before the 3-cycle response, with 4.26 ns of RAM clock-to-out and a SECDED decode still to go. The metadata RAM is therefore as wide as a bank. The management port needs no RAM, because its twelve counters are registers.

## 3 Timing

The final figures from nextpnr-ecp5 0.11 on four seeds are listed below, in MHz.

| Unit, clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| sector_staging, clk_core  | 123.62 | 115.27 | 118.58 | 117.14 |
| key_store, clk_core       | 137.74 | 135.96 | 140.19 | 134.23 |
| management_port, clk_core | 197.51 | 178.79 | 195.08 | 169.18 |
| management_port, qspi_sck | 172.86 | 168.12 | 161.79 | 172.32 |

The staging meets 120 MHz on seed 1 only and reaches 115 to 119 MHz on the others, all well above 90 MHz. Its limit is the bank read, where the RAM output crosses the device to the OR that merges the twelve banks:

```
Info:   clk-to-q  4.26  4.26 Source u_unit.g_bank[10].u_bank.ram.0.0.DOB1
Info:      logic  0.18  8.56 Source u_unit.bank_merge_LUT4_Z.F
Info: 4.62 ns logic, 4.05 ns routing
```

Registering a partial merge moves the same delay into the decode (111.8 to 117.3 MHz over the same seeds), so it was not kept. The 3-cycle response leaves two stages for the RAM, the merge and the decode. A fourth cycle of latency would allow the RAM output register, with 0.68 ns clock-to-out instead of 4.26 ns. This was not tried, because the response latency is fixed by the port list.

The routed crossing delays of the management port are at most 4.09 ns from qspi_sck to clk_core (the request registers into the bus registers) and 2.28 ns from clk_core to qspi_sck (the answer register into the output shifter) over the four seeds.

## 4 Sector staging closure

The first build ran at 63 MHz. Each step below changed one cause and moved the limit to the next path.

| Step | Limiting path after the step | Seed 1 |
|---|---|---|
| First build, metadata in two RAMs, decoder flags taken from the flip vector | metadata RAM output through the full decode | 62.98 |
| Metadata RAM as wide as a bank, flags from a syndrome table | read hazard compare to the bank read enable | 99.92 |
| Staged word forwarded instead of a stall | forwarding multiplexer in front of the decoder | 92.83 |
| Stall kept, but the RAM reads for the winner whatever the hazard, events one cycle later | corrected flag | 111.09 |
| Corrected flag computed in the event stage | uncorrectable flag | 115.11 |
| Uncorrectable taken as nonzero syndrome with even codeword parity | bank RAM output to merge | 123.62 |

The last step gives up detection of odd-weight syndromes that name no column, which only three or more errors in one 72-bit word produce.

## 5 Key store closure and size

The first key store took 3,454 LUT4 and ran at 83 MHz. A written key word was selected by a variable part-select, which built a multiplexer for every staging bit (528 LUT4 against 20 with one enable per word). The engine window now loads the key once and rotates through it, so the first two round keys leave through the same path as the others. Timing was limited by the slot_bound lookup in the cycle of the expand decision and the engine start. The command is now decided two cycles after its write, and the S-box output is registered byte by byte.

A version with the loaded flags in LUT RAM, scrubbed for 128 cycles after a reset, took 1,734 LUT4. It failed the unit testbench, because the specification requires KEY_STATUS to read idle and every slot to read zero in the first access after a reset. The flags are registers again.

| Figure | First build | LUT RAM flags | Final |
|---|---|---|---|
| LUT4 | 3,454 | 1,734 | 2,087 |
| DPR16X4 | 64 | 80 | 64 |
| Fmax, seed 1 (MHz) | 83.03 | 133.56 | 137.74 |
| 512-bit expansion (cycles) | 203 | 229 | 229 |

## 6 Management port read timing

The answer to a read crosses without a synchronizer and is sampled on the launch edge of the first nibble, 8 SCK periods (160 ns) after the request toggle on edge 6. The core clears the answer register when the request arrives and loads it only with an answer that comes within 9 cycles of the arrival. The worst case below uses the largest routed delays of section 3.

| Step | Time (ns) |
|---|---|
| Request toggle to the first synchronizer flop | 4.09 |
| First core edge, second flop, take, bus request (3 cycles) | 33.33 |
| Target answer, at most 8 cycles after the request | 88.89 |
| Answer register loaded at the next edge | 11.11 |
| Answer register to the output shifter | 2.28 |
| Total | 139.70 |

This leaves 20.3 ns before the launch edge at 160 ns. Seven dummy clocks (140 ns) would leave 0.3 ns, so 8 is the minimum at 50 MHz. A first version with two synchronizer flops on the return path needed 10. In simulation without routing delays, 8 dummy clocks passed with targets answering in 8 cycles and failed with 9, as intended.

## 7 Not checked

Hold time was not reported by these runs. No QSPI pad timing budget was computed, and the harness pins are not the final pins. The units were not run in the full design. The counter saturation case of the unit testbench (plusarg `saturate`, 2^32 cycles) was not run.
