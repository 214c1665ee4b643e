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

## Timing work after 43f2d62

The out-of-context miss was worked on in seven steps, each run on seeds 1 to
3 side by side in the harness at 120 MHz (`make VARIANT=x SEED=<s>
FLOW_DIR=build/ooc-<step>-s<s> build/ooc-<step>-s<s>/ooc/sweep.routed.json`).
Each step took the worst paths of the step before and moved logic off them;
none changes what the engine does at its ports, apart from the register
read answered one cycle later (still within the 8 cycles of Interface,
section 6.1) and a failure taken one cycle later.

| Step | Change | LUT4 | Seed 1 | Seed 2 | Seed 3 | Worst path after the step |
|---|---|---|---|---|---|---|
| 43f2d62 | | 3,685 | 116.74 | 118.23 | 116.24 | recovery term, grant decision, sector state enable |
| 1 | grant planned only without link loss, no second look at the request in the cycle of the grant; time-out terms after the sector decode | n/a | 114.86 | 111.81 | 115.01 | insert decision into the sector states |
| 2 | release and insert set the sector states a cycle after their message | n/a | 118.33 | 118.47 | 114.31 | register bus and failure place into the failed LBA |
| 3 | failure place followed every cycle until a failure holds it | 3,708 | 120.63 | 112.80 | 114.82 | register read, focus, next-stripe compare |
| 4 | register read answered a cycle later, focus straight from a register | 3,730 | 115.89 | 120.13 | 114.32 | failure place; encrypt slot through the slot search |
| 5 | encrypt slot looked up from the planned sector | 3,701 | 121.18 | 116.75 | 116.65 | insert decision into the released sector mask |
| 6 | insert flag and mask registered apart | 3,716 | 119.98 | 120.69 | 120.24 | planned sector state into the encrypt request |
| 7 | encrypt request fields loaded while no request is held; the time-out terms of step 1 restored | 3,674 | 123.64 | 112.89 | 122.22 | bridge event, failure detection, failure flags |
| 8 | failures, their places and time-outs registered and taken a cycle later, the end of a sweep waiting while one is taken | 3,644 | 132.43 | 129.45 | 121.77 | planned sector state into the encrypt request valid |

Steps 1 to 7 are commit 0446b15 and step 8 is commit 00c7f30. The figures
are the clk_core maximum frequencies in MHz that nextpnr printed. Step 8
meets 120 MHz on all three seeds. The worst path of seed 3 (8.21 ns) runs
from a harness input into the enable of a sector state.

The delayed sector update of a release or insert is checked by the
testbench's slot owner check, which fails a stripe that drains or works
before its sector states are set, and a grant now checks nothing of its
request in its own cycle, so the same check fails a grant of a sector that
is not requested or of a stripe whose request is not open. Each check was
seen to fail once in `sweep_basic` on a copy of the RTL with a planted fault,
not committed: with a grant allowed whenever no message was waiting, the
grant check failed at 1,750,166 ns, and with an insert that set its stripe
to STRIPE_WORK at once, the sector-state check failed at 1,770,921 ns.

## Size at commit 00c7f30

The same two commands as above, with the lock client built from its own
source only (commit 9bc2048; it read every file of `rtl/sweep` before, and
its netlist changed with the sweep engine's text).

| Netlist                 | LUT4  | CCU2C | DPR16X4 | FF    | DP16KD |
|-------------------------|-------|-------|---------|-------|--------|
| sweep, CONTEXTS = 1     | 3,258 | 161   | 22      | 1,353 | 0      |
| sweep, CONTEXTS = 2     | 3,644 | 161   | 22      | 1,553 | 0      |
| lock_client             | 661   | 50    | 53      | 616   | 0      |

The unit takes 3,919 LUT4 with one context and 4,305 with two, 386 more
(9.85 %) against the bound of 4,310: the bound is met by 5 LUT4. Edits that
leave the logic alone have moved a netlist by up to 33 LUT4, so the margin
lies within the mapping's own scatter. Against the release 1.1 engine in
the same flow (3,476 LUT4 with the lock client at 661, 4,137 in all), the
two-context unit is 1.041 times as large. No block RAM is used.

## Simulation with context 1 idle

The top-level cases of both variants were run on the two-context RTL of
commit 43f2d62, with context 1 never started, each case checked by the
reference model with the slot-ownership and progress checks.

    make TB_JOBS=2 tb-ci
    make TB_JOBS=1 tb-ci-g

All 62 X cases passed in 82 min and all 9 G cases in 25 min, on a loaded
machine with two cases at a time for X and one for G. No two-context case
is in these lists, so the second context is not checked by them.

## Size and timing with the wait limits

The wait limits of the sweep (Specification, section 5.10) add to the
engine the shared registers SWEEP_READ_LIMIT, SWEEP_MEDIA_LIMIT and
SWEEP_TIMEOUTS, a microsecond clock of open-session time, 16-bit granted
read timers in place of the 9-bit ones, a READ_REQ timer per stripe and a
LUT-RAM stamp per sector for the WRITE_ACK wait, checked one sector a
cycle (commit 0ce8fbe). The two commands of the method give the figures
below, beside those of commit 242a629 before the change, built the same way.

| Netlist                      | LUT4  | CCU2C | DPR16X4 | FF    | DP16KD |
|------------------------------|-------|-------|---------|-------|--------|
| sweep, CONTEXTS = 1, 242a629 | 3,258 | 161   | 22      | 1,353 | 0      |
| sweep, CONTEXTS = 2, 242a629 | 3,644 | 161   | 22      | 1,553 | 0      |
| sweep, CONTEXTS = 1, 0ce8fbe | 3,565 | 310   | 26      | 1,603 | 0      |
| sweep, CONTEXTS = 2, 0ce8fbe | 3,935 | 312   | 26      | 1,803 | 0      |

With the lock client at 661 LUT4 (its source is that of commit 9bc2048),
the unit takes 4,226 LUT4 with one context and 4,596 with two, 1.0876
times, against the bound of 4,648. The new logic is shared by the
contexts, so the ratio fell from 1.0985. No block RAM is used.

Two earlier forms of the same logic were built and dropped. The first
gave 3,943 and 3,525 LUT4 (1.0999, 0.6 LUT4 inside the bound). In the
second the read data of the limit registers was registered a cycle ahead,
which gave 3,981 and 3,545 LUT4 (1.1037) and missed the bound. The form
kept loads the restart message only in a cycle without a grant or
READ_REQ, and the failed-read check keeps its link-loss term, which leaves
370 LUT4 between the two builds against 386 before. The margin of 52 LUT4
is above the scatter of 33 LUT4 seen from edits that leave the logic alone.

The two-context netlist of commit 0ce8fbe was placed and routed in its
harness at 120 MHz on seeds 1 to 3, and the media transport of commit
488b59a on seeds 1 and 2, each seed in its own flow folder.

    make FLOW_DIR=build/flow-s<N>/x SEED=<N> build/flow-s<N>/x/ooc/sweep.routed.json
    make FLOW_DIR=build/flow-s<N>/x SEED=<N> build/flow-s<N>/x/ooc/media_transport.routed.json

| Netlist                  | Seed | MHz    | Setup slack, ns |
|--------------------------|------|--------|-----------------|
| sweep, 0ce8fbe           | 1    | 126.86 | 0.451           |
| sweep, 0ce8fbe           | 2    | 125.74 | 0.380           |
| sweep, 0ce8fbe           | 3    | 128.40 | 0.545           |
| media_transport, 488b59a | 1    | 124.08 | 0.274           |
| media_transport, 488b59a | 2    | 125.58 | 0.370           |

Every run meets its harness clock. The worst paths of the sweep run
through the insert decision and the focus on every seed, and those of the
media transport through the write packer, logic that the change did not
touch. The media transport grew from 3,723 to 3,771 LUT4, for the compare
of the sweep header's LBA and volume, which is registered ahead of the
header's take, the restart relay and the close of a session.

The top-level cases were run on the RTL of commit ae20c74, where no case
reaches a limit at the reset values, so they check that the change keeps
every earlier outcome. The restart paths themselves are checked by the unit
benches `unit-sweep_engine` and `unit-media_transport`.

    make -j3 TB_JOBS=3 tb-ci
    make TB_JOBS=2 tb-ctx2

All 59 X cases and all 10 two-context cases passed (9,055 s and 2,393 s of
simulation CPU). Of the G list only g_host_rw_sizes, g_tag_fail,
g_sweep_read_timeout and g_media_loss_held_write_data were run, and they
passed. A restart of the session at the top level was not run, because the
scheduler's side of the restart is not in this commit.

## Size and timing with the restart count and hand-off repairs

Commit d80de9e counts a sweep session restart once, when its request is
sent, in place of adding every wait found past SWEEP_MEDIA_LIMIT, and plans
no stripe insert while a running context's next stripe is not settled. The
two commands of the method give the figures below, beside those of commit
c605e4b before the change, built the same way. The lock client was built
again from its own source and gave 661 LUT4, as before.

| Netlist                      | LUT4  | CCU2C | DPR16X4 | FF    | DP16KD |
|------------------------------|-------|-------|---------|-------|--------|
| sweep, CONTEXTS = 1, c605e4b | 3,565 | 310   | 26      | 1,603 | 0      |
| sweep, CONTEXTS = 2, c605e4b | 3,935 | 312   | 26      | 1,803 | 0      |
| sweep, CONTEXTS = 1, d80de9e | 3,520 | 313   | 26      | 1,603 | 0      |
| sweep, CONTEXTS = 2, d80de9e | 3,913 | 310   | 26      | 1,803 | 0      |

The unit takes 4,181 LUT4 with one context and 4,574 with two, 1.0940
times, against the bound of 4,599. The one-context netlist lost more than
the two-context one (45 against 22 LUT4), so the ratio rose from 1.0876 and
the margin fell from 52 to 25 LUT4. That is below the scatter of 33 LUT4
seen from edits that leave the logic alone, so a later edit of the engine
can miss the bound without adding logic. No block RAM is used.

The two-context netlist was placed and routed in its harness at 120 MHz on
seeds 1 to 3 (`make JOBS=1 VARIANT=x UNITS=sweep flow-ooc` for seed 1, and
the seed commands of the section above), and that of c605e4b on seed 2.
The netlist of commit b52cd7c, which changes only a comment, is the same
file, so the flow did not run it again.

| Netlist        | Seed | MHz    | Setup slack, ns |
|----------------|------|--------|-----------------|
| sweep, c605e4b | 2    | 125.74 | 0.380           |
| sweep, d80de9e | 1    | 128.07 | 0.525           |
| sweep, d80de9e | 2    | 118.61 | -0.098          |
| sweep, d80de9e | 3    | 124.58 | 0.306           |

Seed 2 misses the harness clock. Its worst path (8.43 ns, 1.84 ns of logic)
runs from a registered read result through the read time-out of a sweep
slot (`slot_timeout`) to the clock enable of a register whose mapped name
comes from the `run_plan_first` logic. The change touched none of it, and
the same netlist meets the clock on seeds 1 and 3.

## Timing repair of the read time-out and the next-stripe compare

Commit 84372c4 mends the seed-2 miss of d80de9e. The worst paths of the
three seeds of d80de9e were read from their nextpnr logs.

| Seed | MHz    | Worst path                                                                      |
|------|--------|---------------------------------------------------------------------------------|
| 1    | 128.07 | a slot's stripe and index through the sector_timeout decode into a sector state |
| 2    | 118.61 | registered read result, slot_timeout, sector_timeout, clock enable of timed_out  |
| 3    | 124.58 | sweep_running through mark_step and the message choice into a clock enable      |

Yosys built the write of `sector_timeout` at a variable index as a shifter
with a carry chain, and the slot compare of the read result sat in front of
`slot_timeout`. The read result's slot is now registered one-hot
(`read_slot`), `sector_timeout` is an explicit compare of each slot's place,
and `slot_timeout` tests `media_link_lost` in place of `session_lost`, whose
close term is false while `session_open` is set. With only these changes the
three seeds gave 120.76, 114.74 and 116.75 MHz, every one limited by the
same path:

    routing  1.01  5.94 Net u_unit.focus_next[5]
    logic    0.35  6.30 ... CCU2C ...  (next_more, focus_next < focus_end)
    setup    0.00  8.72 ... plan_mask ...

It takes four to five LUT levels from the stripe phases to `focus_next`
and then a 32-bit carry chain. The next stripe's start and the end of the
context in focus are now registered and compared a cycle later, and a copy
taken in a cycle of a restored end, start, release or insert settles
nothing, so `next_settled` rises one core cycle later than before and never
stands on a range from before a change. `focus_holds` reads `stripe_held`,
which is set exactly while a stripe is not STRIPE_FREE. The only change at
the ports is that an insert planned after a release, and the end of a
sweep, come one core cycle later. The Specification's stated steps (insert
and release each about 1 us in section 8.11, `held_valid` low for at least
one cycle in section 5.9.1) do not change. Section 8.11 now says that those
steps include the two compare cycles.

The flow was run as before, each seed in its own folder, three side by
side, on the same netlist.

| Netlist        | Seed | MHz    | Setup slack, ns |
|----------------|------|--------|-----------------|
| sweep, d80de9e | 1    | 128.07 | 0.525           |
| sweep, d80de9e | 2    | 118.61 | -0.098          |
| sweep, d80de9e | 3    | 124.58 | 0.306           |
| sweep, 84372c4 | 1    | 129.07 | 0.586           |
| sweep, 84372c4 | 2    | 125.16 | 0.344           |
| sweep, 84372c4 | 3    | 130.46 | 0.668           |

The worst path of seed 2 (7.99 ns, 8 LUT levels) now runs from the
harness's `media_link_lost` through `slot_timeout` and `sector_timeout` into
a sector state, and those of seeds 1 and 3 (7.75 and 7.66 ns) from sector
and message state into a clock enable and a sector state.

The two commands of the method give the sizes below.

| Netlist                      | LUT4  | CCU2C | DPR16X4 | FF    | DP16KD |
|------------------------------|-------|-------|---------|-------|--------|
| sweep, CONTEXTS = 1, d80de9e | 3,520 | 313   | 26      | 1,603 | 0      |
| sweep, CONTEXTS = 2, d80de9e | 3,913 | 310   | 26      | 1,803 | 0      |
| sweep, CONTEXTS = 1, 84372c4 | 3,578 | 295   | 26      | 1,703 | 0      |
| sweep, CONTEXTS = 2, 84372c4 | 3,957 | 295   | 26      | 1,904 | 0      |

With the lock client at 661 LUT4 the unit takes 4,239 LUT4 with one context
and 4,618 with two, 1.0894 times, against the bound of 4,663. A form that
cleared only the changed context's copy, with a per-context change term,
gave 3,552 and 3,989 LUT4 (1.1037) and missed the bound. The form kept
drops the copy on a change to either context, which delays the other
context's flag by a cycle at most. No block RAM is used.

`make UNIT_JOBS=1 unit-sweep_engine` passed, Verilator and four-state, and
`make lint` was clean in both variants.
