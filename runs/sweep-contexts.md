# Sweep unit with two contexts: size and out-of-context timing

## Method

The sweep engine is built with its parameter `CONTEXTS` at 1 and at 2 from
the same commit and the same unit synthesis (`flow/synth_unit.tcl`,
Yosys 0.69, `synth_ecp5 -nowidelut`). The two-context netlist is the one of
the flow, because the shell instance takes the default of 2. The
one-context netlist is the same recipe with the parameter set:

    make VARIANT=x build/flow/x/units/sweep.json build/flow/x/units/lock_client.json
    make VARIANT=x FLOW_DIR=build/size/c1 sweep.params=CONTEXTS=1 build/size/c1/units/sweep.json

The sweep unit is the sweep engine and the lock-table client, whose RTL does
not change. Its size bound is 1.10 times the unit with one context, in LUT4,
with no more block RAMs.

## Size at commit 43f2d62

The cell counts of the three netlists are given below.

| Netlist                 | LUT4  | CCU2C | DPR16X4 | FF    | DP16KD |
|-------------------------|-------|-------|---------|-------|--------|
| sweep, CONTEXTS = 1     | 3,321 | 161   | 22      | 1,314 | 0      |
| sweep, CONTEXTS = 2     | 3,685 | 161   | 22      | 1,505 | 0      |
| lock_client             | 673   | 50    | 53      | 616   | 0      |

The unit takes 3,994 LUT4 with one context and 4,358 with two, 364 more
(9.1 %) against the bound of 4,393. No block RAM is used in either. The
release RTL (commit c79204b) gives 3,476 LUT4 for the sweep engine in the
same flow, so the one-context build is 155 LUT4 smaller than it. The
watermark's stripe became a flag per stripe, the next stripe is taken from
the held stripes, and the compares with the stripe's last sector left the
carry chains.

The growth was split by synthesizing the two-context engine again with one
part tied to context 0. The parts overlap after mapping, so the shares are
approximate. Removing the same-volume refusal left the count at 3,685.

| Part tied to context 0 or removed                                                              | LUT4  | Share |
|------------------------------------------------------------------------------------------------|-------|-------|
| none                                                                                           | 3,685 |       |
| the focus: views, focus choice and what context 1's wide registers feed                        | 3,426 | 259   |
| of it, only the four 32-bit views (watermark, end, SWEEP_END, failed LBA)                      | 3,576 | 109   |
| rest, against one context: per-context states, record flags, failures, start entries, hand-off |       | 105   |

Edits that do not change the logic of one context moved its netlist by up
to 33 LUT4 (3,308 to 3,341) between commits, which is about the margin
left under the bound.

## Out-of-context timing

The two-context netlist was placed and routed in its harness at 120 MHz on
seed 1, the flow's default, and on seeds 2 and 3. The release RTL was run
the same way on seed 1 for comparison.

    make VARIANT=x build/flow/x/ooc/sweep.routed.json
    make VARIANT=x SEED=2 FLOW_DIR=build/ooc_s2 build/ooc_s2/ooc/sweep.routed.json

| Netlist               | Seed | MHz    | Setup slack, ns |
|-----------------------|------|--------|-----------------|
| release RTL, c79204b  | 1    | 120.93 | 0.064           |
| two contexts, 43f2d62 | 1    | 116.74 | -0.233          |
| two contexts, 43f2d62 | 2    | 118.23 | -0.125          |
| two contexts, 43f2d62 | 3    | 116.24 | -0.270          |

The harness clock of 120 MHz is missed on every seed. The worst path of seed
1 runs from a registered link-loss term of the query answer through the
grant decision into the enable of a sector-state register, 9 LUT levels with
1.84 ns of logic and 6.73 ns of routing (8.57 ns). It lies in the shared
stripe pipeline. The release RTL's worst path ran through the choice of the
next decrypted sector into the encryption job, 8 levels in 8.26 ns. Out of
context the worst seed still runs 29 % above the core clock of 90 MHz. A
first run before the focus was chosen a cycle ahead reached 86.36 MHz,
because the register bus inputs reached the next-stripe compare through the
focus choice and a stripe-number incrementer.

## Simulation with context 1 idle

The top-level cases of both variants were run on the two-context RTL of
commit 43f2d62, with context 1 never started, each case checked by the
reference model with the slot-ownership and progress checks.

    make TB_JOBS=2 tb-ci
    make TB_JOBS=1 tb-ci-g

All 62 X cases passed in 82 min and all 9 G cases in 25 min, on a loaded
machine with two cases at a time for X and one for G. No two-context case
is in these lists, so the second context is not checked by them.
