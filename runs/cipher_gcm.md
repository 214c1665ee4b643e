# cipher_gcm out-of-context runs

## 1 Flow

Every run synthesized the sources of `rtl/cipher_gcm/` with the unit flow and placed and routed the netlist out of context inside the timing harness of `flow/ooc_harness.py`, on the LFE5U-85F-8 in CABGA756 at 120 MHz. Seeds 1 and 2 ran side by side through the flow's own target, one core each.

    make VARIANT=g SEED=1 build/flow/g/ooc/cipher_gcm.routed.json
    make VARIANT=g SEED=2 FLOW_DIR=build/gcm_rtl/flow_seed2 build/gcm_rtl/flow_seed2/ooc/cipher_gcm.routed.json

Seed 3 of runs 4 to 6 ran nextpnr by hand on the harnessed netlist of the same run with the options of the flow, and in run 4 with `--detailed-timing-report` as well. The nextpnr reports are kept beside this file in `cipher_gcm/`. On the shared machine synthesis took about 5 minutes and each seed 15 to 20 minutes.

## 2 GHASH unit alone

Before the lanes were written, `gcm_ghash` was run in a small Verilator bench against a GHASH written in Python over three random sectors. All three digests matched, and with a block always ready each sector took 774 cycles. That early version, in which the lane still held the hash keys, was then placed alone without a harness (seed 1): 5,111 LUT4, 837 FF and 137.3 MHz, limited by slot control and not by the multiplier loop. The bench and the netlist were not kept.

## 3 Full unit

The runs are listed below. LUT4, DPR16X4 and FF come from the unit synthesis, and COMB packed is the `TRELLIS_COMB` count of nextpnr, which includes the LUTs that hold the distributed RAM. Every run has 216 CCU2C and 4 DP16KD.

| Run | Commit | Change | LUT4 | DPR16X4 | FF | COMB packed | Fmax per seed (MHz) |
|---|---|---|---|---|---|---|---|
| 1 | e577390 | baseline | 30,101 | 1,322 | 12,003 | 38,927 | 99.98, 102.33 |
| 2 | 82d5c85 | valid flags of the selected slot registered in groups of eight | not kept | 1,322 | not kept | 39,153 | 121.55, 113.13 |
| 3 | dde4a87 | table loads and window reads in cycles of their own, status fields loaded while no status waits | 30,293 | 1,322 | 12,037 | 39,119 | 123.12, 116.47 |
| 4 | 3cea7cd | job acceptance from a register, job fields held | 30,314 | 1,322 | 12,423 | 39,140 | 122.01, 125.45, 142.29 |
| 5 | d69a72d | block kind and FIFO room kept as flags | 30,270 | 1,322 | 12,437 | 39,096 | 140.96, 138.62, 137.17 |
| 6 | 591bb6d | hold of the last word in a register | 30,338 | 1,322 | 12,439 | 39,164 | 141.02, 142.98, 139.74 |

The requirements estimate 2 x 12,000 LUTs for the counter-mode paths and 2 x 5,000 LUTs for GHASH, 34,000 in all. Section 4 splits the unit into those parts.

### 3.1 Run 1

Both seeds failed at about 100 MHz on the same path. The valid flags of the 128 slots are flip-flops, and the window read of GCM_SLOT_STATUS and the masking of a counter read selected one of 128 flags in the cycle of the read.

    clk-to-q 0.40 0.40 u_unit.u_nonce.slot_select_TRELLIS_FF_Q_6.Q
    routing  2.18 2.57 u_unit.u_nonce.limit_valid_TRELLIS_FF_Q_DI_LUT4_Z_93_D[0]
    setup    0.00 10.00 u_unit.u_nonce.creg_rdata_TRELLIS_FF_Q_31.DI
    1.84 ns logic, 8.17 ns routing

The flags of the selected slot and of the job's slot are now registered in groups of eight, and the last eight-way select is made in the next cycle. Every flag is read at least two cycles after its slot number and its last change.

### 3.2 Run 2

Seed 1 met 120 MHz. Seed 2 failed on the write port of the counter table, whose address and enable came from the choice between a pending job and a pending window access.

    clk-to-q 0.40 0.40 u_unit.u_nonce.job_pending_TRELLIS_FF_Q.Q
    routing  2.21 6.07 u_unit.u_nonce.load_counter
    routing  2.30 8.55 u_unit.u_nonce.increment_LUT4_D_Z[2]
    setup    0.29 8.84 u_unit.u_nonce.counter_table.0.0_ADA7_LUT4_C_Z_TRELLIS_FF_Q_1.LSR

In seed 1 the limit was the block RAM output (4.26 ns clock to output) feeding the read-data select. Table loads now take a cycle of their own with the port driven from registers, and the table outputs are registered before any select. A window access is therefore answered within 7 cycles instead of 6.

### 3.3 Run 3

Both seeds were limited by the job handshake of the decrypt lane. `dec_job_ready` went through the acceptance into the context flags and the context RAM write enables, with 7.0 ns of routing across the lane.

    clk-to-q 0.40 0.40 clk_scan_TRELLIS_FF_Q_264.Q
    routing  2.29 2.68 clk_scan[0]
    logic    0.18 4.12 u_unit.u_dec.job_take_LUT4_Z.F
    setup    0.00 8.59 u_unit.u_dec.ctx_key_error_TRELLIS_FF_Q_1.DI
    1.12 ns logic, 7.47 ns routing

`job_ready` now comes from a register, the job fields are held while it is high, and the contexts are written in the cycle after the acceptance. Only the write-counter request is made in the cycle of the handshake, so that a window write in the same cycle still applies after the job.

### 3.4 Run 4

All three seeds met 120 MHz, seeds 1 and 2 by under 5 %. Their limit was the issue decision of a lane, which compared the block index with 257 and the FIFO counters with their limits before the issue could fan out.

    clk-to-q 0.40 0.40 u_unit.u_enc.issue_index_TRELLIS_FF_Q_4.Q
    logic    0.18 4.60 u_unit.u_enc.issue_LUT4_Z.F
    routing  2.37 6.96 u_unit.u_enc.issue
    setup    0.00 8.20 u_unit.u_enc.issue_last_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI.DI
    1.65 ns logic, 6.54 ns routing

Seed 3 was limited by the 64-bit compare and increment of the write counter (3.35 ns logic, 3.67 ns routing). The block kind (first, second, data, last) and the room in the input, output and GHASH FIFOs are now flags kept beside their counters, updated by precomputed steps.

### 3.5 Run 5

Every seed gained 13 to 17 MHz. In seeds 1 and 3 the worst path is now the GHASH multiplier loop, which the architecture expects to be the critical loop of G. It has 7 LUT levels and 5.6 ns of routing.

    clk-to-q 0.40 0.40 u_unit.u_enc.u_ghash.multiplicand_TRELLIS_FF_Q_27.Q
    routing  1.92 2.31 u_unit.u_enc.u_ghash.low_next_LUT4_Z_10_D_LUT4_Z_2_D_LUT4_Z_D_LUT4_Z_D[1]
    setup    0.00 7.09 u_unit.u_enc.u_ghash.low_poly_TRELLIS_FF_Q_53.DI
    1.48 ns logic, 5.62 ns routing

Seed 2 is limited by the issue decision into the input-word counter (1.88 ns logic, 5.34 ns routing). The boundary check of the flow (`flow/check_boundaries.py`) then failed on this netlist, because `enc_out_valid` and `dec_out_valid` lay 3 levels behind a register. The hold of a job's last word was moved into a register of its own.

### 3.6 Run 6

Every seed met 120 MHz by at least 16 %, and the netlist passes the boundary check. The limits are now inside the GHASH unit of the decrypt lane. In seeds 1 and 2 it is the choice of the next block (block index to the multiplicand select, about 1.3 ns logic and 5.7 ns routing), and in seed 3 the multiplier loop.

    clk-to-q 0.40 0.40 u_unit.u_dec.u_ghash.operand_shift_TRELLIS_FF_Q_50.Q
    routing  2.51 2.90 u_unit.u_dec.u_ghash.digit[8]
    setup    0.00 7.16 u_unit.u_dec.u_ghash.low_poly_TRELLIS_FF_Q_62.DI
    1.48 ns logic, 5.68 ns routing

### 3.7 Result

Run 6 is the committed RTL. Its three seeds range from 139.74 to 142.98 MHz, so the GHASH loops and the round units meet the out-of-context target of 120 MHz on every seed. No round unit is on the worst path of any seed of runs 5 and 6.

## 4 Resources against the estimates

The split below comes from a hierarchical synthesis of commit 591bb6d (`synth_ecp5 -nowidelut -noflatten`), so it lacks the optimization across module boundaries of the flattened unit in section 3. A lane's counter-mode path is the lane without its GHASH unit and GHASH FIFO.

| Part | LUT4 | DPR16X4 | FF | DP16KD | Estimate |
|---|---|---|---|---|---|
| Counter-mode path, encrypt lane | 9,723 | 549 | 4,579 | 0 | 12,000 LUTs |
| Counter-mode path, decrypt lane | 9,771 | 581 | 4,815 | 0 | 12,000 LUTs |
| GHASH and its FIFO, encrypt lane | 5,044 | 96 | 1,122 | 0 | 5,000 LUTs, 2 RAMs |
| GHASH and its FIFO, decrypt lane | 5,044 | 96 | 1,122 | 0 | 5,000 LUTs, 2 RAMs |
| Write counters and window (`gcm_nonce`) | 1,175 | 0 | 915 | 4 | |
| Round-key arbiter and events | 28 | 0 | 169 | 0 | |
| Total | 30,785 | 1,322 | 12,722 | 4 | 34,000 LUTs, 4 RAMs |

The LUT4 of every part is within its estimate except GHASH, which is 1 % over. The write-counter tables take the 4 block RAMs that the estimate gives to the two GHASH units, and their logic (`gcm_nonce`) has no line of its own in the estimate. Counted with the LUTs that hold distributed RAM (COMB packed), the unit is 15 % over the 34,000 LUTs of the estimate. Most of that RAM is the key RAM of the round units (640 DPR16X4), the same as in variant X.

## 5 Rate and checks

The smoke bench (`make smoke-cipher_gcm`, fragment `tests/unit/cipher_gcm_smoke/smoke.mk`) runs 16 back-to-back jobs on both lanes at once and checks every word, nonce, tag and status against the reference model's AES-GCM. Its results at commit 591bb6d are listed below.

| Figure | Value |
|---|---|
| Steady state, jobs 3 to 15 | 774 cycles per sector on every job of both lanes (GHASH bound 774) |
| First sector on an idle lane, first input word to last output word | 858 cycles (encrypt), 855 cycles (decrypt) |
| Window acknowledgement | at most 4 cycles in the bench, at most 7 by proof |

774 cycles is 42.3 bits per cycle, 3.81 Gb/s at 90 MHz, against the 3.6 Gb/s of the requirements. A copy of the unit with 8 GHASH credits instead of 16 (build copy, not kept) ran at 1,263 to 1,269 cycles per sector. That is 32 credit loops of about 39.6 cycles, within the 42 cycles derived in `rtl/cipher_gcm/README.md`, so the 16 credits are needed. A copy with a wrong length block (32,767 instead of 32,768 bits) failed the smoke bench at its first decrypt status. The unit testbench written from the specification (`make unit-cipher_gcm`) passed on commit 591bb6d and also measured 774.0 cycles per sector.

The write counters are proved by `make formal-cipher_gcm` (fragment `tests/formal/formal.mk`), with two slots and full 64-bit counters. On commit 591bb6d the k-induction proof on smtbmc with z3 passed at depth 10 in 77 s, the cover passed in 9 s, and each of three broken copies of `gcm_nonce.v` failed the 24-step bmc (limit compared with `<=` in 8 s, no write-back in 46 s, write-back on a refused job in 7 s). A first attempt with abc pdr and no invariants ran 20 minutes without an answer and was stopped. With the basecase at depth 20 the proof took 8 min 52 s, so it runs at depth 10 and the broken copies get the deeper bmc.

## 6 Not run or not checked

* Timing in context beside the placed shell. The full variant G flow (`synth`, `pack`, place and route) was not run.
* Hold timing was not reported separately. nextpnr printed no hold violation in any run.
* The four-state run of the unit (`unit-cipher_gcm-four-state`) was not run.
* A key parity error and a missing round-key response were not exercised by the smoke bench. The unit testbench covers them.
* `python3 rtl/cipher_gcm/gcm_aes_maps.py --check` passes but is not part of any make target.

## 7 Window answer time

A G window read could return zero when it met an encrypt job's counter request. The management port loads its answer register only from an answer within 9 cycles of the request's arrival (8 cycles after the bus request, the QSPI read budget of the Specification, section 8.10), and the G path answered up to 11 cycles after the bus request (10 were seen). `gcm_nonce` answered 2 to 7 cycles after its request, 7 when a read waited for a job's read, compare and write-back and then went through the table read and its two registers. The unit's request and answer registers added 2 cycles and the shell registers 2 more.

The management port was left as it is. Taking answers up to 11 cycles after the bus request would move the last change of the answer register to 173.0 ns after the request toggle, past the launch of the first data nibble at 160 ns, so the read would need a ninth dummy clock. `gcm_nonce` now keeps a copy of the selected slot's counter, limit and valid flags, updated by every table write to that slot and reloaded from the tables after a GCM_SLOT write. Reads are answered from the copy in the cycle after they are served, and an access that arrives behind a job is served in the job's decide cycle, with the job's new counter passed straight to a read of the same slot. Table loads keep their own cycle after the acknowledgement, and a slot change takes two more cycles to reload the copy, which end before the next access can arrive.

Every run below was made on the RTL of the commit that adds this section. The window answer time at the unit's ports, from the unit testbench with every access timed (a build copy of `make unit-cipher_gcm`, not kept), is given below.

| Figure | c605e4b | After |
|---|---|---|
| Bench with a 6-cycle bound | failed on a GCM_COUNTER_LOW read in the race stage | passed, 2,016 accesses |
| Accesses answered in 4, 5 and 6 cycles | not reached | 2,012, 1 and 3 |

A top-level G scratch scenario (not kept) loaded slot 1, kept six 8-sector host writes under it in flight and read GCM_COUNTER_LOW, GCM_SLOT_STATUS and GCM_LIMIT_LOW back to back over QSPI at 50 MHz for 245 us. All 500 reads returned the live value (COUNTER_LOW rising from 0x1000 to 0x101C, never zero), and the reference model check passed. On c605e4b the same scenario returned zero for one GCM_COUNTER_LOW read, at 1,803 us.

`make formal-cipher_gcm` passed with the checkers changed to the new pipeline. The two-slot proof now asserts an answer within 4 cycles of the request at `gcm_nonce`, and that a read answered together with a job sees its result. The k-induction passed at depth 10 in 72 s, and all five broken copies were caught.

The unit synthesizes to 31,330 LUT4, 224 CCU2C, 682 DPR16X4, 14,348 flip-flops and 44 DP16KD. Out of context on seed 1 it reached 120.35 MHz against 120 MHz (slack 0.024 ns), on a path from a round-key block RAM of the decrypt lane through four LUTs into a round unit's state register.

    clk-to-q  4.10 4.10 u_unit.u_dec.g_unit[0].u_round.key_ram.0.1.DOA2
    routing   0.83 8.01 u_unit.u_dec.g_unit[0].u_round.key_ram.0.2_DOA3_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_9_D[2]
    setup     0.00 8.31 u_unit.u_dec.g_unit[0].u_round.state_a_TRELLIS_FF_Q_123.DI
    5.00 ns logic, 3.31 ns routing

Seeds 2 to 4 were not run, and no out-of-context figure of the unit at c605e4b with its round keys in block RAM is recorded, so the run gives no before-and-after comparison of Fmax. The full variant G flow was not run.
