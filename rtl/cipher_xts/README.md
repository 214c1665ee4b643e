# cipher_xts

## 1 Design

`cipher_xts` is the variant X cipher unit. It contains an encrypt lane and a decrypt lane (`xts_lane`), the tweak engine that serves both (`xts_tweak_engine`), the arbiter of the round-key port and the cipher register window. Each lane has five round units (`xts_round_unit`). A round unit iterates the 14 rounds of AES-256 over two interleaved blocks, so a block pair takes 28 cycles and the loop has one register stage per half round.

The AES state inside a round unit is kept in a tower basis, GF((2^4)^2). One stage of the loop holds only the byte inversion. The other holds the affine step of SubBytes, ShiftRows, MixColumns, both changes of basis and AddRoundKey. All of these are affine over GF(2), so they merge into one XOR network per state bit. The decrypt lane uses the same inversion with InvShiftRows, InvMixColumns and the inverse affine step folded in the same way, and it applies the forward key schedule in reverse (round keys 14 down to 0). Round keys are mapped into the tower basis when they are loaded, and blocks are mapped in and out by each lane on entry and exit.

The inversion and the linear maps are written by `xts_aes_maps.py`, which first checks them against the AES-256 example of FIPS-197, Appendix C.3. The command `python3 rtl/cipher_xts/xts_aes_maps.py --check` fails if a committed map differs from the generator output.

The modules are listed below.

| Module | Contents |
|---|---|
| `cipher_xts` | lanes, tweak engine, round-key arbiter, register window |
| `xts_lane` | sector contexts, key loading, whitening, five round units, output FIFO, status |
| `xts_round_unit` | two-slot round loop with its 32-entry key RAM |
| `xts_tweak_engine` | one forward round unit under K2 for both lanes |
| `xts_fifo` | distributed-RAM FIFO with an asynchronous head |
| `xts_tower_inv`, `xts_round_map`, `xts_entry_map`, `xts_exit_map`, `xts_key_map` | generated maps |

## 2 Operation

### 2.1 Schedule

Each lane runs a free 28-cycle phase. Round unit u loads a block at lane phases 6u and 6u+1, in the same cycle in which its previous block leaves, so the lane accepts up to 10 blocks in every 28 cycles and sector boundaries cost no cycles. A block is taken from the input FIFO two cycles ahead of its load slot, for whitening (P xor T xor round key) and the entry map. It is written to the output FIFO 32 cycles after it was taken, where the exit map, the last round key and T are applied. Tweaks wait in a FIFO of their own between these two points.

A block is taken only if fewer than 16 blocks of the lane are between the input FIFO and the output port. The output FIFO holds 16 words, so it never overflows and the round units never stall.

### 2.2 Jobs and round keys

Each lane has two sector contexts, and context c owns key bank c in every round unit of the lane. A job is accepted when the next context is free and no other job of that lane is being prepared. Preparation requests K2 (indices 16 to 30) and then K1 (indices 0 to 14), starts the tweak engine as soon as the 15 K2 responses are in, and ends when T0 and all K1 responses are in. The next job is prepared while the previous sector runs. A context is freed when its last block is written to the output FIFO.

The arbiter alternates between the lanes when both request. A three-stage pipeline matches every response to its request, so the response is taken exactly three cycles after the request was accepted. The round-key word is assumed to carry byte 0 of the round key in bits 127:120, as the data words do.

The use of the round keys is shown below.

| Key | Encrypt lane | Decrypt lane | Tweak engine |
|---|---|---|---|
| Whitening | rk0 | rk14 | rk16 |
| Key RAM, in unit round order | rk1 to rk13 | rk13 to rk1 | rk17 to rk29 |
| Exit | rk14 | rk0 | rk30 |

The tweak engine takes a request at its phases 26 and 27 and returns T0 = E_K2(LBA as a 128-bit little-endian integer) 33 cycles later. The lane then multiplies the tweak by alpha for each block, as IEEE Std 1619-2018, 5.2 describes.

### 2.3 Status

One status is returned per job, in the cycle after the job's last output word was accepted. The last word of the following job is held back until that status has been accepted. The codes are given below.

| Code | Condition |
|---|---|
| 2 | a round-key response of the job (K1 or K2) had `rk_rsp_parity_error` set, or `rk_rsp_valid` was low in the cycle it was due |
| 4 | `enc_in_error` was set on an input word of the job (encrypt lane only) |
| 0 | otherwise |

Code 2 takes precedence over code 4. The 256 output words of the job are produced in every case. Because a job's blocks are taken only after its preparation has ended, every round key of the job has been checked before its first block enters, and a parity error can never arrive after data has started.

### 2.4 Reset and register window

The reset `rst_n` is synchronous. While it is low, every valid and ready output and `creg_ack` is held low directly by `rst_n`, and the next rising edge clears the control state, the FIFOs and the blocks in flight. Every access to the register window is acknowledged one cycle after `creg_valid` with read data 0, and `cipher_event` is 0.

`enc_out_data` and `dec_out_data` are read from distributed RAM with a registered address and no output register, to keep `out_ready` off the wide register enables.

## 3 Performance

The figures below were measured in the smoke testbench with back-to-back jobs on both lanes at once and no backpressure.

| Figure | Value |
|---|---|
| Lane peak | 10 blocks per 28 cycles, 716.8 cycles per sector |
| Steady state, both lanes | 716 to 718 cycles per sector, mean 716.8 (45.7 bits per cycle) |
| Decrypt lane, each descriptor 20 cycles after the previous sector's last input word | 728 cycles per sector |
| First input word to last output word of a sector on an idle lane | 836 cycles (encrypt), 837 cycles (decrypt) |

The decrypt lane's input FIFO holds 32 words (the encrypt lane's holds 16), so that a descriptor which follows the previous sector's data still has its keys and tweak ready before that FIFO runs dry. Resources and the out-of-context timing of each run are recorded in `runs/cipher_xts.md`.
