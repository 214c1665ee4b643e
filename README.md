# khardung-ice

khardung-ice is an inline volume-encryption engine for a storage DPU board,
as RTL and a closed implementation on an LFE5U-85F-8 in CABGA756. It sits
between the DPU's storage port (the host link) and the drive-side bridge (the
media link). Host-side sectors are plaintext and media-side sectors are
ciphertext with 64 bytes of metadata. A volume's key can be rotated online: a
sweep re-encrypts LBA ranges under the new key while host I/O goes on, ordered
by a lock table in an external SRAM.

Two variants share one shell. Variant X uses AES-256-XTS and variant G
AES-256-GCM. The shell holds both link endpoints, sector staging, the command
scheduler, the sweep engine with its SRAM lock-table client, the key store and
the QSPI management port.

The design is described in `doc/specification.rst`, what is seen at the ports
and registers in `doc/interface.rst`, the pins in `doc/pinout.rst` and the
review of the plan in `doc/design_review.rst`.

## Build and test

The test command is:

    make -j4 ci

It needs Yosys, nextpnr-ecp5 with ecppack and the Trellis database, Verilator,
Icarus Verilog and Python 3 with the `cryptography` and `docutils` packages.
`.ci/run` installs through apt any of these that is missing (and the Python
packages through pip), checks the tool versions that the flow was run with,
and calls `make -j4 ci`. Everything is built under `build/`, and each stage is
redone when the content of its inputs changes.

| Target | What it does |
|---|---|
| `make ci` | every check below that CI runs |
| `make docs-check` | the documents parse |
| `make refmodel-test` | reference model unit tests, scenario files up to date |
| `make pins` | pin plan regenerated and checked against the Trellis database |
| `make test-flow` | implementation flow self-test, with the hold reading, regions drawn and applied, locking with a changed cipher, and the budget script |
| `make lint` | Verilator lint of the whole design in both variants |
| `make unit` | unit testbenches, cipher_gcm included |
| `make link-unit` | link endpoint against the independent partner model |
| `make tb-ci` | variant X top-level cases, each checked by the reference model |
| `make tb-ci-g` | the short variant G set (`tests/ci_cases_g.txt`) |
| `make pack` | per-unit synthesis, boundary check of every unit netlist, stitching and nextpnr packing (`VARIANT=g` for G) |
| `make faults` | planted-fault table: every planted fault must be caught |
| `make model` | the Murphi models (outside CI; needs the `rumur` package) |
| `make formal-cipher_gcm` | k-induction proof of the G write counters on smtbmc z3 (outside CI) |
| `make ooc` | out-of-context place and route of every unit in its registered harness |
| `make release` | the G reference run that fixes the shell placement, variant X locked to it on seeds 1 to 4 with the bitstreams, the region table and budget checks, and the checks below |
| `make flow-reference`, `make flow-locked` | the shell reference run, and a run of `VARIANT` with every shell cell on its reference site |
| `make four-state` | one case in Icarus, failing on any unknown control output after reset |
| `make coverage` | every CI case on a line-coverage build, failing below 90 % of the RTL's lines |
| `make netlist-smoke` | host_rw_sizes on the synthesized netlist of variant X |
| `make rates` | the full-length rate cases, checked by the model and for their sector rates (`VARIANT=g` for G) |
| `make sweep-full` | the whole-volume sweep case with colliding host traffic, link drops and a reset of every domain |
| `make flow-io-budget` | external budgets and crossing bounds read from a routed run |

## Status

Release 1.0 is not cut. The figures below name the run that made them. The
full-design figures come from `runs/pnr-x.md`, the unit figures from the unit
records in `runs/`, and the testbench results from `runs/tb-cases.md`. The RTL, tests
and flow of this state are those of commit df3ff4a, on which CI last passed;
later commits change only records and this file.

What is met:

| Item | Result | Source |
|---|---|---|
| Every clock of variant X, setup and hold | run 6 (commit 96fabfa, placed without regions): every clock met on seeds 2, 3 and 4, worst hold slack 0.408 ns on every clock; core 101.0, 111.9 and 104.1 MHz of 90, SRAM 201.5 to 221.9 of 150, link word clocks 168.8 to 207.3 of 150, QSPI 172.0 to 178.4 of 50. Run 5 (commit 54fbd0f) met every clock on seeds 1, 2 and 3 | `runs/pnr-x.md` runs 5 and 6 |
| Hold figures | worst hold slack per clock read from nextpnr's SDF with its analyser's rules, every arrival compared with the analyser's report; the reading finds the -0.22 ns violation that nextpnr prints on a bad test design | `make test-flow`, `runs/pnr-x.md` run 4 |
| TX word clocks | each TX word clock through its own ECLKSYNCB and CLKDIVF, bound to ECLKSYNC1 and CLKDIV1 of its side; 167.8 to 189.4 MHz of 150 in run 5 | `runs/pnr-x.md` runs 4 and 5 |
| External budgets and crossings | SRAM, QSPI read and link lane budgets with routed figures of run 5 (assumed figures marked); every clock crossing listed and within its bound on seeds 1 to 4 | `make flow-io-budget`, `runs/io-budgets.md` |
| Pin and bank plan | every port on its pin, bank and I/O standard, checked against the Trellis database; 10 bad LPFs rejected | `make pins` |
| Unit boundaries | every core unit's outputs come from flip-flops or at most two levels behind them, checked on every unit netlist of both variants | `make pack` |
| Host rate both ways | `rate_host_3g6` 4.04 Gb/s written and 4.05 read at once (3.6 needed), 4.04 and 4.06 at the media latency limits; 1-sector commands 4.05 and 3.95 | `make rates`, `runs/rates.md` (RTL of deeea73) |
| Sweep beside host traffic | sweep 2.38 Gb/s (1.2 needed) beside 2.09 and 2.21 Gb/s of host writes and reads; 1.56 Gb/s at the media latency limits | `make rates`, `runs/rates.md` |
| Full sweep under the model | `sweep_full`: 1,024 sectors swept beside colliding host reads and writes, both links dropped once and each of the seven domains reset once; every host read bit-exact, every sector swept once or superseded, none skipped | `make sweep-full`, `runs/tb-cases.md` |
| cipher_xts | full width, 716.8 cycles per sector per lane (limit 819), 147.8 MHz in its harness | `runs/cipher_xts.md` |
| cipher_gcm | full width, two counter-mode lanes with a 43-bit digit-serial GHASH each, 774 cycles per sector per lane (3.81 Gb/s at 90 MHz), 139.7 to 143.0 MHz in its harness on three seeds; 30,338 LUT4, 4 DP16KD; write-counter proof on smtbmc z3 | `runs/cipher_gcm.md` |
| Variant G top level | packs with the shell unchanged; all 10 G cases pass against the model (sizes 1 to 8, tag failures, read slot reservation, sweep with collisions, a sweep read that fails its tag, never-written sectors, power loss with counter restore, reservation limit, core reset); the nonce check covers every media write of the run and fails on a restore below the checkpoint | `make tb-ci-g`, `runs/tb-cases.md`, `runs/pnr-g.md` |
| Murphi models | message and lock-client models pass with every fix; the scheduler pipeline model (six-cycle action, scanner, queries, builder) passes on the fixed RTL, and every variant with a stall removed reaches its counterexample | `make model`, `runs/murphi.md` |
| Slot ownership | a testbench checker on every top-level case: each staging slot has one owner and each sector at most one slot, borrowed sweep slots included | `tb/slot_owner_check.v` |
| Key expansion | 152 core cycles (1.69 us) for a 512-bit key against the specified 180 | `make unit-key_store` |
| Top level, variant X | all cases of `tests/ci_cases.txt` pass, checked bit-exactly by the model, with the slot ownership checker on: host writes and reads of 1 to 8 sectors, CRC errors with replay, stalls, drifting clocks, a reset of each domain with an access in the first cycle after it, key loads, the sweep with its failures, halt and resume, every Murphi counterexample, `sweep_full_ci` and `sweep_start_lent_slots` | `make tb-ci`, `runs/tb-cases.md` |
| Planted faults | nine active faults, one in the LPF, one each in the link endpoint, host transport, sweep engine, lock client and scheduler, all caught; one scheduler fault shown equivalent | `make faults`, `runs/planted-faults.md` |
| CI | `.ci/run` passed from a clean checkout with an empty HOME at commit df3ff4a in 18 min 36 s: 49 variant X cases and 4 variant G cases, all nine active planted faults caught | `make -j4 ci` |

What is open:

| Item | State |
|---|---|
| Release 1.0 | not cut: the floorplan does not close and variant G is not placed |
| Floorplan | region table and shell locking built and self-tested; the region table of run 4 does not route, so the default placement is free (known issue 2) |
| 1-sector host reads at the media latency limits | 3.58 Gb/s against 3.6 (known issue 1) |
| Variant G closure | packed at 88 % of the logic positions; not placed and routed |

## Known issues

Each item below is a failing test, a missed target or a weakness found by a
probe, a model or by reasoning.

1. `rate_host_3g6_1s_limits` reads at 3.58 Gb/s against 3.6 (writes 3.60).
   With 1-sector commands at the media latency limits a read stays in flight
   137 us, not the 100 us of Specification, section 8.6, because both links
   run 85 to 95 % loaded; the case gives reads 16 of the 32 tags, which caps
   them near 3.82 Gb/s. The slot lending and the second staging read path
   were the first attempt; no other has been made.
2. The floorplan does not close. With the placeholder regions of
   `flow/regions.tbl` every seed missed the core clock after placement (65.0
   to 70.1 MHz estimated) and routing was stopped with 144,000 to 196,000 of
   288,000 arcs left (run 4); a later seed-1 run was stopped unrouted after
   2 h 12 min. The X cipher fills its region to 81.5 %, above the 75 % of the
   architecture. Locking is shown only on the flow test design; no locked run
   of the full design exists. The packer names some carry cells by a
   design-wide counter, so a locked G run could find shell cells renamed.
3. Variant G packs at 73,707 TRELLIS_COMB (88 %) and was not placed; its
   in-context timing is unknown. The shell units add up to 27,435 LUT4
   against 16,000 estimated and the G cipher to 30,338 LUT4 and 1,322
   DPR16X4 against 34,000, so G has no room for regions with margin until
   the shell shrinks (`runs/pnr-g.md`, `runs/shell-area.md`).
4. Seed 1, the committed seed, of run 6 was still routing after 2 h 20 min
   and has no figure; on run 5 it met every clock, while seed 4 of run 5
   missed the core clock (84.55 MHz) and the media RX word clock (145.65),
   both inside the media endpoint. The scheduler's link-loss fixes (commit
   50dab0a) came after run 6 and were not placed. No bitstream was packed
   from runs 5 and 6.
5. The link TX word clocks reach 177.9 to 183.0 MHz out of context against
   200 MHz, limited by the replay RAM's 4.26 ns clock-to-out; in the full
   design they reach 167.8 to 189.4 MHz of 150 (run 5).
6. nextpnr times neither into the gearing primitives nor the skew between
   the two edge-clock buffers of a side, and the CLKDIVF TX clocking has not
   been tried on hardware. The hold reading recomputes the analyser from the
   SDF, because nextpnr-ecp5 0.11 reports no hold slack.
7. The design is larger than the estimates (Specification, section 8.1):
   scheduler 7,030 LUT4, staging 2,493, the transports 3,386 and 1,552, the
   sweep engine and lock client 3,024 and 720, the link endpoints 2,954 and
   3,010. The link endpoints use 10 and 12 block RAMs against 8 each.
   `runs/shell-area.md` lists further reductions (scheduler key-slot binding
   vectors in LUT RAM, the sweep engine's frame-table rotation, the lock
   client's stripe field) that are not built.
8. The scheduler releases a key slot only when its binding scan comes round
   (3.83 us on average, up to 6.54 us), while the specification binds a slot
   only while something names or uses it. A media transport change that
   moved a scenario's timing by under 1 us made `key_reload_generation`
   refuse a key load, so that change was not kept.
9. The scheduler's link-loss faults found by its Murphi model are fixed,
   but three assumptions remain. The media session can reopen before every
   lost command has left the table, which is safe only while the host starts
   a granted write's data within about 75 us. A partner is assumed to answer
   a message no sooner than 0.4 us, while an action can take 0.79 us with
   all ten higher-priority sources waiting. After a host link loss a sector
   that the issue sequence already holds still goes to the lane and its
   frame is aborted (Specification, section 5.8). Two of the faults, a send
   that revived a freed entry and a grant that completed before its data,
   have windows of a few cycles and no top-level case.
10. In `sweep_full` a reset of the media TX domain alone stopped all media
    traffic for 1.5 ms: the link came back with full credits, but the engine
    freed no class 1 block until the next disruption. The cause, in the core
    side of the RX FIFO or the media transport's read frames, is not traced,
    and the model has no time limit that would fail it.
11. The reference model predicts SWEEP_STATUS 0 after a core reset where the
    RTL reads 0x2 (halted, as Specification 5.6 says), leaves the failed bit
    open after a halt, matches a possibly lost command to the next log entry
    of its tag (so the cases never reuse such a tag), accepts any nonce
    counter between the lowest value and highest limit ever loaded for a
    slot, skips an all-zero nonce, and does not predict a sweep failure from
    an exhausted counter. Of the counters it checks only the two
    protocol-error counters, and only in runs without a reset, link loss or
    block error.
12. `sweep_full` aims its host commands at an estimated watermark: 58 of its
    268 commands during the sweep fall within one stripe behind to two
    ahead of the sweep. `g_nonce_power_loss` ends at 4.19 ms of the 5 ms
    limit.
13. Slot lending relies on the sweep engine holding no slot while no sweep
    runs, which only the slot checker and `sweep_start_lent_slots` check.
    With two staging read paths, more than three ECC events of one kind in
    one burst are counted as three. The host send ignores an uncorrectable
    error that appears after the read check.
14. The read-data capture at edge 4 has 0.33 ns of setup margin, and the
    QSPI output enable 0.90 ns, both on assumed part and board figures.
    nextpnr does not time paths out of LUT RAM storage or give I/O cell
    delays; the budget script adds them from the Trellis timing database.
    The crossing table matches crossings by netlist names.
15. After an SRAM-domain restart only the sweep record's watermark word is
    rewritten; the state word and the record before its rewrite are not
    checked (`sweep_sram_reset.record` checks the final contents).
16. At a media link loss every command in the table completes LINK_LOST.
    The Murphi message model still lets a command without a media access
    wait for the new session and was not rerun with the RTL's rule. The
    message model was not run with two faults in one run, nor with a core
    reset and two commands on the wide layout, because both exceed five
    minutes. The scheduler model covers two commands, no tag reuse, no core
    or SRAM-domain reset and one link loss per run.
17. The G cipher unit meets the rate bound of 774 cycles per sector exactly,
    5.8 % above 3.6 Gb/s, answers its register window in 7 of the allowed 8
    cycles, and its proof covers 2 of the 128 slots; the 128-slot select is
    checked only in simulation. `gcm_aes_maps.py --check` is not in a make
    target.
18. Counters saturate after about 11 hours at full rate, and only a core
    reset clears them.
19. Scenario files cannot preset an SRAM word, so the stamp wrap-around
    counterexample is reached only through a clear cut by an SRAM reset.
20. The netlist smoke test cannot apply a single domain reset, because
    synthesis merges the domain resets into the board reset, and it runs
    zero-delay and two-state. It, the four-state run (60 us of one case) and
    line coverage were not rerun on this state; their figures are those of
    commit 87d6610 (`runs/coverage.md`, `runs/tb-cases.md`).
21. `.ci/run` installs missing tools through apt, but Debian 13's yosys
    0.52, nextpnr-ecp5 0.7 and iverilog 12.0 are older than the checked
    versions, so an apt-only machine stops at the version check, and SBY
    has no Debian 13 package. The install path was tried only as dry runs.
