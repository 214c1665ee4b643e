# cipher_gcm

## 1 Design

`cipher_gcm` is the variant G cipher unit. It has the port list of `cipher_xts` and contains two identical AES-256 counter-mode lanes (`gcm_lane`), one GHASH unit in each lane (`gcm_ghash`), the write counters and limits of the 128 key slots with the cipher register window (`gcm_nonce`), and the arbiter of the round-key port. Both lanes run AES forward. The encrypt lane takes plaintext from staging and returns ciphertext, and the decrypt lane takes ciphertext from the media link and returns plaintext.

For each job a lane encrypts 258 counter blocks under the slot's key: the zero block, whose result is the hash key H, then J0 = nonce || 0x00000001, whose result E(K, J0) masks the tag, and then inc32^i(J0) for i = 1 to 256, whose results are the keystream. GHASH runs over the AAD block, the 256 ciphertext words and the length block (len(A) = 128 and len(C) = 32,768 bits), as NIST SP 800-38D, section 7 describes.

Each lane has five round units, the same as a lane of `cipher_xts`. A round unit iterates the 14 rounds over two interleaved blocks in the tower basis GF((2^4)^2), so a block pair takes 28 cycles. The round unit and the basis maps are those of variant X. `gcm_aes_maps.py` writes the forward maps from the variant X generator, whose self-check against FIPS-197, Appendix C.3 it runs first, and `python3 rtl/cipher_gcm/gcm_aes_maps.py --check` fails if a committed map differs from its output.

The modules are listed below.

| Module | Contents |
|---|---|
| `cipher_gcm` | lanes, write counters, round-key arbiter, `cipher_event` |
| `gcm_lane` | sector contexts, key loading, counter blocks, five round units, input, output and GHASH FIFOs, tag check, status |
| `gcm_ghash` | hash keys H and H^2 of both contexts, two-chain GHASH with a 43-bit digit multiplier |
| `gcm_nonce` | counter and limit tables (four block RAMs), valid flags, window registers |
| `gcm_round_unit` | two-slot round loop with its 32-entry key RAM |
| `gcm_fifo` | distributed-RAM FIFO with an asynchronous head |
| `gcm_tower_inv`, `gcm_round_map`, `gcm_entry_map`, `gcm_exit_map`, `gcm_key_map` | generated maps |

## 2 Operation

### 2.1 Counter blocks

Each lane runs a free 28-cycle phase, and round unit u loads a block at lane phases 6u and 6u+1, as in variant X. A counter block is issued two cycles ahead of its load slot for whitening and the entry map. Its result leaves the round units 32 cycles after issue and is registered once more with the last round key. The result of block 0 goes to the GHASH unit as H, and the result of block 1 is kept with the context as E(K, J0). The result of every later block is XORed with the job's next input word. That word is popped from the input FIFO at this point and the sum is written to both the output FIFO and the GHASH FIFO. The decrypt lane writes the input word (the ciphertext) to the GHASH FIFO instead of the sum.

A keystream block is issued only when its input word is already in the input FIFO and both output FIFOs have room for its result, counted from issue to pop (16 blocks each). The round units therefore never stall, and the input word is always at the FIFO head when its keystream arrives.

### 2.2 GHASH

The GHASH unit takes one block every three cycles, so a sector of 258 blocks takes 774 cycles. Its multiplier forms A x B in three steps of Horner's rule over the digits of the hash key B, highest first, with A held for the block. Each step multiplies A by a 43-bit digit and adds the previous value times x^43. The previous value is kept as 128 low coefficients and 42 coefficients above x^127, so the loop only folds the previous value (x^128 = x^7 + x^2 + x + 1) and never reduces the partial product it has just formed.

Blocks alternate between two chains that each multiply by H^2. Block k of a sector (k = 0 for the AAD block) goes to chain k mod 2, and the length block, the last block of chain 1, is multiplied by H. The sum of the two chain values is then GHASH. A chain value is ready one slot before the chain's next block starts, so the addition of the next block is registered outside the loop. H^2 is formed by a squaring network when H arrives, and each context keeps its own H and H^2, so the next sector starts in the slot after the current length block.

The GHASH FIFO holds 16 blocks. A credit freed by GHASH returns as a block at the FIFO head at most 42 cycles later (up to 5 cycles to the next issue slot, 35 through the round units and the registered writes, 2 to the next GHASH choice), in which GHASH takes 14 blocks. The FIFO is therefore twice the eight blocks first estimated (Specification, section 8.4).

### 2.3 Jobs, round keys and write counters

Each lane has two sector contexts, and context c owns key bank c in every round unit. A job is accepted when the next context is free and no other job of that lane is being prepared. Preparation requests round keys 0 to 14 of the job's slot and, in the encrypt lane, the slot's write counter. It ends when all 15 responses and the counter are in. The next job is prepared while the previous sector runs.

The arbiter alternates between the lanes when both request, and a three-stage pipeline matches every response to its request, so the response is taken exactly three cycles after the request was accepted. The use of the round keys is shown below.

| Key | Use |
|---|---|
| rk0 | whitening of the counter block |
| rk1 to rk13 | key RAM of every round unit, mapped into the tower basis |
| rk14 | added to the exit of the last round |

The encrypt lane requests the counter in the cycle the job is accepted, and `gcm_nonce` serves counter requests and window accesses one at a time in arrival order, with a job first when both arrive in the same cycle. A job reads the counter and the limit, and if the counter is valid and below the limit it writes back the counter plus one. The nonce is the slot, 8'h00, the generation and the counter, as the Specification, section 4.3 gives. A refused job (status 3) leaves the counter unchanged, gives zero words and pulses `cipher_event[0]`. The decrypt lane takes the nonce and the expected tag from the job.

### 2.4 Status

The tag is GHASH XOR E(K, J0). It is formed a few cycles after the product of the length block and checked against `dec_job_auth` in the decrypt lane. The last output word of a job is held until its status is known, and the status is valid in the cycle after that word was accepted. The codes are given below in order of precedence.

| Code | Lane | Condition |
|---|---|---|
| 3 | encrypt | the slot's counter was invalid or not below its limit |
| 2 | both | a round-key response of the job had `rk_rsp_parity_error` set, or `rk_rsp_valid` was low in the cycle it was due |
| 4 | encrypt | `enc_in_error` was set on an input word of the job |
| 1 | decrypt | the computed tag differs from `dec_job_auth` |
| 0 | both | otherwise |

The 256 output words of the job are produced in every case. They are zero for code 3, and for code 3 `sts_nonce` and `sts_auth` are zero as well.

### 2.5 Reset and register window

The reset `rst_n` is synchronous. While it is low, every valid and ready output and `creg_ack` are held low directly by `rst_n`, and the next rising edge clears the control state, the FIFOs, the blocks in flight and every valid flag of the counter and limit tables. The tables themselves are not cleared. A counter that is not valid reads as zero and refuses every job, and a limit that was never written reads as zero.

The window registers are those of the Specification, section 4.4. GCM_LIMIT_HIGH and GCM_LIMIT_LOW read the live limit of the selected slot, GCM_SLOT reads back the selected slot, and the two holding registers are cleared by reset. Addresses 0x18 to 0xFC read zero and ignore writes. Reads come from a copy of the selected slot's counter, limit and valid flags, which every table write to that slot updates, so they never wait for the tables. An access that meets an encrypt job's counter request is served in the job's last cycle and sees its result.

## 3 Interface behaviour

The points that the port list leaves open are fixed as below. They are the facts that a testbench may rely on.

| Point | Behaviour |
|---|---|
| Job acceptance | `job_ready` is high when the next of the lane's two sector contexts is free and no other job of the lane is being prepared. A context is freed when the last output word of its job is accepted. |
| Input words | may arrive before their job is accepted. `in_ready` depends only on the input FIFO, which holds 32 words in each lane. |
| Round-key fetch | indices 0 to 14 in order. The arbiter alternates between the lanes when both request, and each response is taken exactly three cycles after its request was accepted. `rk_rsp_valid` low in the cycle a response is due gives status 2. |
| Keys before data | a job's counter blocks enter the round units only after all 15 of its round keys have arrived and, in the encrypt lane, its write counter has been taken. |
| Write counter | taken for an encrypt job after its acceptance, in the order of acceptance and window accesses. A window write in the same cycle as an acceptance applies after that job. |
| Refused job | counter invalid or not below the limit. The job gives 256 zero words and status 3 with zero nonce and tag, the counter is left as it was, and `cipher_event[0]` pulses once before the job's first output word. |
| Status precedence | encrypt lane 3, then 2, then 4. Decrypt lane 2, then 1. |
| Status timing | the last output word of a job is offered only once the job's tag is known, and the status is valid in the cycle after that word was accepted. The last word of the next job is held until that status has been accepted. |
| Status fields | `sts_nonce` is the nonce of the job (encrypt: the one issued, decrypt: `dec_job_nonce`). `sts_auth` is the tag that the lane computed, so on a decrypt tag failure it differs from `dec_job_auth`. |
| Register window | every access is acknowledged 4 cycles after `creg_valid`, or 5 or 6 cycles when it meets an encrypt job's counter request, with read data valid in the same cycle as `creg_ack`. The next access must wait for the acknowledgement. |
| Reset | while `rst_n` is low every valid and ready output and `creg_ack` are low. After reset every counter is invalid and every limit is zero. |

## 4 Performance

The figures below were measured by the smoke bench (`tests/unit/cipher_gcm_smoke`) with 16 back-to-back jobs on both lanes at once and no backpressure. Every output word, nonce, tag and status of the run matched the reference model's AES-GCM.

| Figure | Value |
|---|---|
| GHASH bound | 258 blocks x 3 cycles = 774 cycles per sector, 42.3 bits per cycle, 3.81 Gb/s at 90 MHz |
| Counter-mode bound | 258 blocks x 28 / 10 = 722.4 cycles per sector |
| Steady state, both lanes, jobs 3 to 15 | 774 cycles per sector on every job of both lanes |
| First sector on an idle lane, first input word to last output word | 858 cycles (encrypt), 855 cycles (decrypt) |

GHASH sets the pace, so a lane gives 3.81 Gb/s against the 3.6 Gb/s of the requirements, a margin of 5.8 %. Resources and the out-of-context timing of each run are recorded in `runs/cipher_gcm.md`.
