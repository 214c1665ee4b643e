# cipher_xts out-of-context runs

## 1 Flow

Every run synthesized the sources of `rtl/cipher_xts/` and placed and routed the netlist out of context on the LFE5U-85F-8 in CABGA756. The seeds ran side by side, one core each.

    yosys -p "read_verilog rtl/cipher_xts/*.v; synth_ecp5 -nowidelut -top cipher_xts -json cipher_xts.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json cipher_xts.json \
        --freq 120 --placer static --seed N --report runN_seedN.json

The nextpnr reports are kept beside this file in `cipher_xts/`, with source paths shortened to the repository. Synthesis took about 2 minutes and each seed 4 to 16 minutes.

## 2 Round unit alone

Before the full unit was written, single forward round units in a register harness were run with the default seed to choose the datapath. The harnesses were not kept.

| Datapath | Stage A | Stage B | LUT4 | Fmax (MHz) |
|---|---|---|---|---|
| Standard basis, S-box as a 256-entry table | SubBytes | ShiftRows, MixColumns, AddRoundKey | 5,507 | 181.9 |
| Standard basis, S-box in GF((2^4)^2) logic | SubBytes | ShiftRows, MixColumns, AddRoundKey | 1,882 | 122.1 |
| Tower basis, maps written as functions | inversion | every linear step | 1,676 | 176.9 |
| Tower basis, generated flat maps, forward | inversion | every linear step | 1,480 | 178.1 |
| Tower basis, generated flat maps, inverse | inversion | every linear step | 1,571 | 186.7 |

The table S-box is fast but would need about 55,000 LUT4 for the 11 round units, twice the estimate of the whole unit. The logic S-box is small but puts the basis changes and the affine step in series with the inversion, so stage A is twice as deep as stage B. Keeping the state in the tower basis moves every linear step into stage B, which balances the two stages and gives both the smallest and nearly the fastest unit. The generated flat maps were kept.

## 3 Full unit

Every netlist of the full unit contains the same datapath. The changes between runs are all in the FIFOs and the handshakes around them.

| Run | Change | LUT4 | DPR16X4 | CCU2C | FF | COMB packed | Fmax per seed (MHz) |
|---|---|---|---|---|---|---|---|
| 1 | baseline | 22,646 | 933 | 94 | 11,249 | 28,560 | 138.0, 138.1, 134.5 |
| 2 | FIFO counters select precomputed steps, tweak FIFO push registered | 22,665 | 933 | 118 | 11,511 | 28,659 | 155.4, 132.8, 152.8 |
| 3 | input and tweak FIFOs read asynchronously | 22,637 | 933 | 118 | 11,010 | 28,631 | 140.7, 142.6, 146.3, 148.8, 151.6 |
| 4 | input FIFO push registered, output FIFO read asynchronously | 22,694 | 933 | 118 | 11,017 | 28,688 | 152.4, 143.7, 127.8, 144.4, 151.0 |

Every seed of every run met 120 MHz. COMB packed is the `TRELLIS_COMB` count of nextpnr, which includes the LUTs that hold the distributed RAM (six sites for each DPR16X4). The requirements estimate 27,500 LUTs for this unit.

### 3.1 Run 1

The worst paths all started in lane control and ended in a FIFO counter. In seed 3, the output handshake reached the FIFO's read enable near its 129-bit head register and came back across the lane into the carry chain of the occupancy counter.

    clk-to-q 0.40 0.40 u_dec.u_out_fifo.stored_TRELLIS_FF_Q_1.Q
    routing  1.96 3.85 dec_out_ready_LUT4_C_Z[1]
    logic    0.18 4.03 u_dec.u_out_fifo.take_LUT4_Z.F
    routing  1.75 5.78 u_dec.u_out_fifo.take
    logic    0.35 6.93 u_dec.u_out_fifo.stored_TRELLIS_FF_Q_DI_CCU2C_S1_1$CCU2_COMB1.FCO
    setup    0.00 7.43 u_dec.u_out_fifo.stored_TRELLIS_FF_Q.DI

The counters were changed to select a precomputed increment or decrement, so that the handshake meets only the last LUT. The push of the tweak FIFO, which sits near the output side of the lane, was registered.

### 3.2 Run 2

The carry chains left the paths, but the input FIFO pop still went to the read enable of the 129-bit head register and back to the counters, with about 2 ns of routing each way.

    clk-to-q 0.40 0.40 u_enc.in_ctx_TRELLIS_FF_Q.Q
    routing  1.99 4.41 enc_out_ready_LUT4_C_Z[0]
    logic    0.18 4.59 u_enc.u_in_fifo.take_LUT4_Z.F
    routing  1.99 6.58 u_enc.u_in_fifo.take
    setup    0.00 7.53 u_enc.u_in_fifo.stored_TRELLIS_FF_Q_3.DI

The input and tweak FIFOs were changed to an asynchronous head read from the distributed RAM, so that a pop only moves the read pointer.

### 3.3 Run 3

The same pattern moved to the write side. In seeds 1, 2, 4 and 5 the input handshake went to the write enables of the 33 or 66 RAM cells and back to the level counter. In seed 3 the output FIFO's head register enable was worst.

    clk-to-q 0.40 0.40 u_enc.u_in_fifo.level_TRELLIS_FF_Q_1.Q
    routing  1.87 3.70 enc_in_ready
    logic    0.18 3.88 u_enc.u_in_fifo.push_LUT4_Z.F
    routing  1.90 5.78 u_enc.u_in_fifo.push
    setup    0.00 7.11 u_enc.u_in_fifo.stored_TRELLIS_FF_Q_1.DI

The input FIFO's push was registered, with the level still counted at the handshake so that `in_ready` stays exact. The output FIFO was changed to the asynchronous head as well.

### 3.4 Run 4

In seeds 1, 3, 4 and 5 the worst path is now inside a round loop, which is the limit that the architecture expects. In seed 1 it is the byte inversion of stage A (6 LUT levels).

    clk-to-q 0.40 0.40 u_enc.g_unit[2].u_round.state_a_TRELLIS_FF_Q.Q
    routing  1.31 1.71 u_enc.g_unit[2].u_round.state_a[1]
    logic    0.18 6.44 u_enc.g_unit[2].u_round.g_byte[0].u_inv...$result_LUT4_Z_3.F
    setup    0.00 6.56 u_enc.g_unit[2].u_round.state_b_TRELLIS_FF_Q_1.DI
    1.48 ns logic, 5.09 ns routing

Seed 3 is the outlier at 127.8 MHz. Its stage B path starts at a `state_b` register that was placed 45 columns away from the rest of its round unit.

    clk-to-q 0.40 0.40 u_dec.g_unit[0].u_round.state_b_TRELLIS_FF_Q_10.Q
    routing  2.56 2.95 (45,20) -> (90,25)
    setup    0.00 7.82 u_dec.g_unit[0].u_round.state_a_TRELLIS_FF_Q_27.DI

Seed 2 is limited by the job handshake of the decrypt lane (`dec_job_ready` to the context flags, 143.7 MHz).

## 4 Result

Run 4 is the committed RTL. Its seeds range from 127.8 to 152.4 MHz with a median of 144.4 MHz. Run 3 had the best worst seed (140.7 MHz), but its limits were handshakes from the unit's ports to wide enables, which would lengthen beside the shell. The limits of run 4 are the round loops and placement spread. Run 2 seed 1 gave the highest single figure (155.4 MHz).

The following was not run or not checked:

* Timing in context beside the placed shell. Paths through the ports of the unit are not constrained out of context, and `enc_out_data` and `dec_out_data` leave the unit from distributed RAM without an output register.
* Hold timing was not reported separately.
* A fourth RTL change was not tried. The next candidates are the depth of the inversion (6 LUT levels, 4 would be enough in principle) and a placement constraint that keeps each round unit together.
