# cipher_gcm unit testbench

## 1 Design

The testbench runs both lanes of `cipher_gcm` at once against expected values written by `gen_cipher_gcm.py`. The generator computes every sector with the reference model (`refmodel/khice/crypto.py`, which uses AES-GCM of the Python `cryptography` package), keeps the write counter and limit of every slot as the Specification, section 4.4, defines them, and writes the register-window accesses that load and read them back. It also writes the round keys of 128 slots for the key-store model, with a parity-error flag and a dropped-response flag per round key.

The reference is checked against published figures before any file is written. The zero-key sector (slot 0, generation 0, counter 0, so the nonce and the AAD are zero) is built a second time from the project's own AES (`tests/unit/common/aes_keys.py`) and a bitwise GHASH, with H and E(K, Y0) typed in from The Galois/Counter Mode of Operation (GCM), McGrew and Viega, Appendix B, test case 14. Its first ciphertext block and the tag of that test case must come out, and the sector must match the reference bit for bit. A decrypt job under the key and IV of test case 15 carries that test case's ciphertext in its first 64 bytes and must return its plaintext.

The files are listed below.

| File | Contents |
|---|---|
| `gen_cipher_gcm.py` | test plan, reference sectors, counter model, window script, plan check |
| `cipher_gcm_tb.v` | unit, phases, window accesses, reset, rate and event checks |
| `gcm_lane_driver.v` | jobs, input words and backpressure of one lane, output and status checks |
| `gcm_key_port_model.v` | round-key port, response exactly three cycles after acceptance, random `rk_req_ready` stalls |

## 2 Phases

The phases run in the order below. Traffic gives the percentage of cycles without a job or input word offered, and of cycles with `out_ready`, `sts_ready` or `rk_req_ready` low.

| Phase | Encrypt / decrypt jobs | Traffic | Contents |
|---|---|---|---|
| setup | - | - | every slot invalid with a zero limit after reset, then counters and limits loaded and read back. COUNTER_HIGH reads the live counter while a high half is held, and a held LIMIT_HIGH loads nothing. |
| vectors | 2 / 2 | none | zero-key sector both ways, test case 15 on the decrypt lane |
| limits | 12 / 6 | 10 to 20 % | counter across the 32-bit carry, up to 2^64 - 2 under a limit of 2^64 - 1, across bit 63, an unloaded slot. The job at limit - 1 passes and the next is refused. |
| raise | 4 / 2 | 10 to 20 % | raised limits let the refused slots go on from their unchanged counters |
| race | 8 / 0 | none | counter loads written in the acceptance cycle, 1 to 20 and 21 to 60 cycles after an acceptance (drawn from the simulator seed), and while a third job waits for `enc_job_ready`. A limit lowered to the counter in the acceptance cycle refuses only the next job. |
| throughput | 12 / 12 | none | back-to-back jobs on both lanes, rate |
| stress | 48 / 48 | 20 to 40 % | input words one job ahead of acceptance, parity errors, missing responses, data errors, tag failures, exhaustion, and 40 loads of unused slots beside the traffic |
| reset | 3 / 3 | 10 % | reset for 16 cycles in the middle of the second job |
| restart | 2 / 2 | 10 % | jobs and a window read in the first cycle after reset, on the highest slot that was valid |
| recovery | 8 / 8 | 10 to 30 % | counters reloaded, mixed traffic |
| short | 3 / 3 | 10 % | reset for 3 cycles, the shortest that `reset_sync` gives |
| short_restart | 2 / 2 | none | as restart |

Every decrypt tag failure comes from one source: a flipped ciphertext bit, tag bit or nonce bit, or a changed LBA, generation or volume in the job. The generator stops with an error when the plan lacks any error case of section 3.

## 3 Checks

The checks are listed below with the document that fixes each. Where the Specification leaves a point open, the check follows the unit's own description (rtl/cipher_gcm, section 2).

| Check | Source |
|---|---|
| Every output word of status 0 jobs, and 256 zero words for status 3 | Specification, sections 1.3 and 4.3 |
| Status tag and code of every job, including the precedence 3 over 2 over 4 (encrypt) and 2 over 1 (decrypt) | Specification, sections 1.3 and 3.2 |
| `sts_nonce` of every job, zero for a refused job | Specification, section 1.3, unit description |
| `sts_auth` of status 0 and 1 jobs (the computed tag), zero for a refused job | unit description |
| Counter taken at acceptance and incremented for status 0, 2 and 4, unchanged by a refusal | Specification, section 4.4 |
| A load in the acceptance cycle or later applies to the next job | Specification, section 4.4, unit description |
| Window read-back of GCM_SLOT, counters, limits and SLOT_STATUS, unmapped window addresses read zero | Specification, section 4.4, Interface, section 6.1 |
| `creg_ack` within 6 cycles of every `creg_valid`, never without one | Specification, section 1.3 |
| One cycle of `cipher_event[0]` per refused job, before its first output word is taken | Specification, section 1.3, unit description |
| Status in the cycle after the last output word, last word of a job only after the previous status | Specification, section 1.4, unit description |
| Round-key index 0 to 14 only, response taken exactly three cycles after the request | Specification, sections 1.3 and 5.7 |
| Every valid and ready output and `creg_ack` low while `rst_n` is low | Specification, section 1.3 |
| Mean cycles per sector per lane at most 774 | Specification, section 8.4 |
| No X on any handshake, output word, status tag or code, or window read data | four-state run |

The rate bound is the GHASH figure of the Specification, section 8.4: 258 blocks (AAD, 256 data blocks and the length block) of 3 cycles, 774 cycles per sector or 3.81 Gb/s at 90 MHz. The key fetch, H and E(K, J0) are specified to overlap the previous sector, so the Specification allows no cycles beyond these. The mean is taken from the status of the fourth job to that of the twelfth. The testbench also prints the bound of the requirement, 32,768 / 40 = 819 cycles for 3.6 Gb/s.

Not compared are the words and tag of status 1, 2 and 4 jobs and the tag of status 2 and 4 jobs, whose content the Specification leaves open, `cipher_event[7:1]`, a LIMIT_HIGH read while a high half is held, and counter reads of a slot while it is in use, which the Specification, section 4.4, does not make consistent.

## 4 Running

`make unit-cipher_gcm` generates the files with seed 38, builds the testbench with Verilator and runs it with `UNIT_SEED` as the simulator seed, which sets the stalls. `make unit-cipher_gcm-four-state` runs the smoke set (setup, vectors and one reset with the decrypt vectors in flight) in Icarus and is kept out of the unit set. The run options are given below.

| Option | Effect |
|---|---|
| `gen_cipher_gcm.py --seed N` | another test plan with the same phases |
| `+keep_going` | counts every mismatch and shows the first 20 of each lane, then fails |
| `+enc_corrupt_word=N`, `+dec_corrupt_word=N` | expects output word N of the lane with bit 0 flipped. A word that is not compared fails at once. |
| `+enc_corrupt_auth=J`, `+dec_corrupt_auth=J` | expects the tag of job J with bit 0 flipped |
| `+smoke` | the four-state smoke set |

## 5 Results

The runs below used the commands of `make unit-cipher_gcm` (generator seed 38 and simulator seed 1 unless named) on the testbench and unit commits given.

| Run | Testbench | Unit | Result |
|---|---|---|---|
| `make unit-cipher_gcm` | 8e7a3a8 | 82d5c85 | PASS in 8 s, 85,113 cycles. 774.0 cycles per sector on both lanes (774 to 774). Encrypt statuses 66, 0, 8, 19, 7 and decrypt statuses 59, 17, 8, 0, 0 for codes 0 to 4. |
| generator seeds 38 and 1 to 9, simulator seeds 1 to 3 | 8e7a3a8 | 82d5c85 | 30 of 30 PASS, 774.0 cycles per sector on both lanes in every run |
| the same | 81cc1a2 | e577390 | 30 of 30 PASS, 774.0 cycles per sector on both lanes in every run |
| `make unit-cipher_gcm-four-state` | 81cc1a2 | 82d5c85 | PASS in 396 s, 6,200 cycles |
| `+enc_corrupt_word=17` | 8e7a3a8 | 82d5c85 | FAIL, exit status 1: `encrypt lane: job 0 (phase 0, slot 0, lba 00000000, code 0) word 17: expected 46537276611bc766955c587d301ba846, got 46537276611bc766955c587d301ba847` |
| `+dec_corrupt_auth=3` | 8e7a3a8 | 82d5c85 | FAIL, exit status 1: `decrypt lane: job 3 (phase 1, slot 126, lba 6f3ded84, code 0): expected tag 2700932049aefea84cd421ff1734ff10, got 2700932049aefea84cd421ff1734ff11` |

The plan check was seen to fail on a copy of the generator without the fixed positions of the data errors, with `test plan lacks: data error on word 0, data error on word 255` on generator seed 2. The measured rate meets the bound of 774 cycles with no cycle to spare.
