# Planted faults

The table `tests/planted_faults.tsv` was drawn by `scripts/planted_faults.py`
and committed before its first run. Each fault is applied to a copy of the
tree and its named check must fail.

| Id | Line | Operator | Check | First run | After the fix |
|---|---|---|---|---|---|
| 1 | `rtl/cipher_xts/xts_lane.v`, pop condition | logic-swap | `make unit-cipher_xts` | caught | caught |
| 2 | `rtl/staging/sector_staging.v`, `BANKS = 12` | constant-step | `make unit-sector_staging` | missed | caught |
| 3 | `rtl/keystore/key_store.v`, `ADDR_GENERATION` | hex-flip | `make unit-key_store` | caught | caught |
| 4 | `constraints/khardung.lpf`, oscillator frequency | frequency-halve | `make pins` | caught | caught |
| 5 | `rtl/link/link_rx.v`, `sync_lost` cleared on reset | bit-swap | `make link-unit` | caught | caught in CI of 2fb4fd9 |

Fault 2 widened staging to 13 banks. It changes only what slot numbers 24
and 25 do, which neither the specification nor any test stated, so it was
not an equivalent fault but a gap. The specification now says that slot
numbers 24 to 31 hold nothing, and `tests/unit/sector_staging/slot_range_tb.v`
checks it. The second run caught all four faults, and so did the CI run of
commit 5f887aa.

Fault 5 was drawn with seed 26 from the link endpoint's receive block, RX
FIFO and TX buffer, committed at a4b2f05, and caught on its first run
(`planted_faults.py run --only 3,4,5`, since a run needs three faults): the
endpoint testbench stops at its link-state check. The scheduler,
transports, sweep engine and lock client have no planted fault yet.
