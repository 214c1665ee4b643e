# Out-of-context runs of the core units in their timing harness

Each unit netlist of the full flow was placed and routed alone inside the
harness that `flow/ooc_harness.py` writes. The harness drives every input
from a register and folds every output into registers, so the paths from and
to the unit's ports are timed against registered neighbours. The clocks are
a third above the design clocks (120 MHz core, 200 MHz SRAM, 67 MHz QSPI).
The inputs were those of commit 119da1f, seed 1.

    make -j4 VARIANT=x flow-ooc

The bare out-of-context runs used before this left every port path
unconstrained. They showed the scheduler at 39.1 MHz but could not show the
path of about 40 levels that crossed the media transport into the scheduler
in the full design.

## Results

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Clock | MHz, before | MHz, 119da1f |
|---|---|---|---|---|---|---|---|---|
| command_scheduler | 6,639 | 242 | 253 | 3,713 | 2 | core | 39.1 (bare) | 131.65 |
| host_transport | 1,668 | 62 | 62 | 1,824 | 0 | core | 101.4 | 131.04 |
| media_transport | 3,595 | 39 | 92 | 3,692 | 0 | core | 103.1 (bare) | 135.61 |
| sweep_engine | 3,016 | 141 | 29 | 1,132 | 0 | core | 81.9 | 135.92 |
| lock_client | 720 | 35 | 67 | 615 | 0 | SRAM, core | 117.5, 121.7 | 230.57, 182.82 |
| sector_staging | 1,846 | 0 | 0 | 877 | 52 | core | 115.3 to 123.6 | 136.05 |
| key_store | 2,087 | 3 | 64 | 1,936 | 32 | core | 134.2 to 140.2 | 134.10 |
| management_port | 866 | 207 | 0 | 731 | 0 | QSPI, core | 161.8 to 172.9, 169.2 to 197.5 | 171.35, 161.84 |
| cipher_xts | 22,706 | 118 | 933 | 11,017 | 0 | core | 120 on every seed (bare) | 147.78 |

Every unit meets its harness clock. The key store is placed with HeAP,
because the static placer left half of its block RAMs overlapping after
15,000 iterations. The "before" figures of staging, key store and management
port come from their earlier harness (run record Shell Units), the others
from the first harnessed runs of this flow.

## Cause and fix

Every output of a core unit now comes from a flip-flop or at most two LUT
levels behind one, input streams pass a two-entry skid buffer with a
registered ready, and the query ports answer one cycle after the request.
`flow/check_boundaries.py` checks this on every unit netlist. The scheduler
decides an action in six cycles instead of one. The limiting paths are now
short and mostly routing, for example the scheduler's volume read port:

    Info:   clk-to-q  0.40  0.40 Source u_unit.read_grant_LUT4_Z_1_D_LUT4_Z_A_TRELLIS_FF_Q.Q
    Info: 1.84 ns logic, 5.76 ns routing

The staging is still limited by the block RAM output into the bank merge:

    Info:   clk-to-q  4.26  4.26 Source u_unit.g_bank[11].u_bank.ram.0.2.DOB1
    Info: 4.62 ns logic, 2.73 ns routing

## Not run

Seeds 2 to 4 of this flow were not run. The link endpoints have no run in
this flow, because their I/O primitives need the top-level pins; their
figures are in the run record of the link endpoint runs.
