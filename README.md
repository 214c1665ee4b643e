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

Release 1.0 is commit 6c34ca3, whose RTL is that of commit 8c87b13. It was
cut by `make release` from a clean checkout, and every target passed
(`runs/release-1.0.md`). After it, commit a2eae04 fixes three faults of the
media read path found by two new cases (known issue 1); its RTL passes every
CI case, and its place-and-route figures are those of run 10. The RTL,
tests and flow of this state passed `.ci/run` from a clean checkout with an
empty HOME at commit 77f5581, in 25 min 14 s on a loaded machine (51 X
cases, 4 G cases, all nine planted faults caught); later commits change only
records and this file. Every figure below names the run that made it.

What is met in release 1.0:

| Item | Result | Source |
|---|---|---|
| Every clock of variant X, setup and hold, with the floorplan | release run: the shell locked to the G reference and X placed on seeds 1 to 4 (seed 1 committed), every clock met on every seed, worst hold slack 0.408 ns; core 97.8 to 99.6 MHz of 90, SRAM 228.8 to 232.1 of 150, link word clocks 184.9 to 202.8 of 150, QSPI 166.4 to 172.6 of 50; every seed's 100,984 arrivals equal the analyser's | `make release`, `runs/release-1.0.md`, `runs/pnr-x.md` run 9 |
| Shell placed once for both variants | G placed without regions met every clock at 88 % of the LUTs (run 7 of G, seed 2); X on four seeds and G on another seed kept every shell and glue cell on its reference site, and the X shell maps have equal hashes on every seed | `make flow-locked`, `runs/pnr-x.md` run 9, `runs/pnr-g.md` runs 7 and 9 |
| Floorplan | region table drawn from the reference and checked against it, fill of every region stated (Specification, section 8.12) | `make flow-regions`, `runs/floorplan-regions.png` |
| Bitstream | packed for each of the four X seeds | `make release` |
| Hold figures | worst hold slack per clock read from nextpnr's SDF with its analyser's rules, every arrival compared with the analyser's report; the reading finds the -0.22 ns violation that nextpnr prints on a bad test design | `make test-flow`, `runs/pnr-x.md` run 4 |
| TX word clocks | each TX word clock through its own ECLKSYNCB and CLKDIVF, bound to ECLKSYNC1 and CLKDIV1 of its side | `runs/pnr-x.md` runs 4 and 9 |
| External budgets and crossings | SRAM, QSPI read and link lane budgets with routed figures, assumed figures marked; every clock crossing listed and within its bound | `make flow-io-budget`, `runs/io-budgets.md` |
| Pin and bank plan | every port on its pin, bank and I/O standard, checked against the Trellis database; 10 bad LPFs rejected | `make pins` |
| Unit boundaries | every core unit's outputs come from flip-flops or at most two levels behind them, checked on every unit netlist of both variants | `make pack` |
| Host rate both ways | `rate_host_3g6` 4.04 Gb/s written and 4.06 read at once (3.6 needed), the same at the media latency limits; 1-sector commands 4.05 and 3.95, and 3.67 and 3.64 at the latency limits | `make rates`, `runs/rates.md` (RTL of 8c87b13) |
| Sweep beside host traffic | sweep 1.96 Gb/s (1.2 needed) beside 2.09 and 2.21 Gb/s of host writes and reads; 1.57 Gb/s at the media latency limits | `make rates`, `runs/rates.md` |
| Full sweep under the model | `sweep_full`: 1,024 sectors swept beside colliding host reads and writes, both links dropped once and each of the seven domains reset once; every host read bit-exact, every sector swept once or superseded, none skipped | `make sweep-full`, `runs/tb-cases.md` |
| Line coverage | 97.0 % of 4,844 line points over the 51 CI cases (90 % needed) | `make coverage`, `runs/coverage.md` |
| Netlist smoke test | `host_rw_sizes` passes on the synthesized X netlist | `make netlist-smoke` |
| Four-state run | 54,801 samples after reset without an unknown control output | `make four-state` |
| cipher_xts | full width, 716.8 cycles per sector per lane (limit 819), 147.8 MHz in its harness | `runs/cipher_xts.md` |
| cipher_gcm | full width, two counter-mode lanes with a 43-bit digit-serial GHASH each, 774 cycles per sector per lane (3.81 Gb/s at 90 MHz), 139.7 to 143.0 MHz in its harness; write-counter proof on smtbmc z3 | `runs/cipher_gcm.md` |
| Variant G top level | all 10 G cases pass against the model; G rates 3.74 and 3.78 Gb/s both ways, sweep 1.64 Gb/s beside 2.20 and 2.33 (commit 8c87b13) | `make tb-ci-g`, `make VARIANT=g rates`, `runs/rates.md` |
| Murphi models | message, lock-client and scheduler pipeline models give their expected results; the message model completes every command LINK_LOST at a media link loss, as the RTL does | `make model`, `runs/murphi.md` |
| Slot ownership | a testbench checker on every top-level case: each staging slot has one owner and each sector at most one slot | `tb/slot_owner_check.v` |
| Top level, variant X | 49 of the 51 CI cases pass, checked bit-exactly by the model; `reset_media_tx_sweep` and `reset_media_tx_sweep_plain` are listed misses in release 1.0 and pass after commit a2eae04 | `make tb-ci`, `runs/tb-cases.md` |
| Planted faults | nine active faults, one in the LPF, one each in the link endpoint, host transport, sweep engine, lock client and scheduler, all caught; one scheduler fault shown equivalent | `make faults`, `runs/planted-faults.md` |

What is open:

| Item | State |
|---|---|
| Media read faults | fixed after release 1.0 (commit a2eae04): all 51 CI cases and every rate case pass; in run 10 G met every clock on seeds 2 and 3 and X, locked to G seed 3, on seeds 1, 3 and 4, while X seed 2 missed the core clock by 0.083 ns; bitstreams of X seeds 1, 3 and 4; four-state, coverage (96.8 %), netlist smoke and `sweep_full` pass on it; no `make release` run of this RTL (known issues 1 and 22) |
| Regions that constrain placement | the static placer does not complete with unit regions, so the regions are drawn from the reference and the lock fixes the shell (known issue 2) |
| Architecture floorplan rules | the host link's receive side and the management port are not beside their banks, and the cipher region holds G at 92.9 %, not 75 % (known issue 2) |
| Design size | larger than the estimates (known issue 7) |

## Known issues

Each item below is a failing test, a missed target or a weakness found by a
probe, a model or by reasoning.

1. Three faults of the media read path after a media link loss, found by
   `reset_media_tx_sweep` and `reset_media_tx_sweep_plain`
   (`runs/tx-reset-stall.md`), are in release 1.0, where the two cases are
   listed misses. The media transport could switch its read class in the
   cycle that took the first beat of the next frame and join two frames
   (A). The sweep's stripe recovery freed the slot of a sector whose encrypt
   request was pending, so the slot was freed twice (B). The rest of a block
   that the RX FIFO had begun before the loss reached the unpacker after its
   flush and opened a frame mid-block (C), the likeliest cause of the 1.5 ms
   stop once seen in `sweep_full`. Commit a2eae04 fixes all three, and both
   cases and every other CI case pass on it, but no case shows fault C on
   the current RTL. The slot checker missed fault B, because it follows the
   engine's own flags, and the testbench's drain check counts IDLE blocks,
   so it cannot see a stall while the link is up. The sweep has no time
   limit on a granted read whose frame never arrives.
2. Placement with unit regions does not complete: the static placer stalled
   in routing (run 4) or in legalisation and annealing at 76 to 85 % shell
   fill (run 8). The shell is therefore fixed by the maps of the G
   reference, and the region table only describes where each unit lies
   (74.9 to 94.5 % of each unit's LUTs inside its region). The host link's
   receive side lies 25 to 46 rows above bank 6 and the management port
   about 38 rows above bank 4, against the architecture's plan. The cipher
   holds G at 92.9 % of its region, against the 75 % of the architecture,
   which would need the shell below 31,936 LUTs (34,802 now). The X shell
   is the G shell less 237 cells that feed only G cipher inputs, and 149
   locked X flip-flops take their data on M where G's use DI, so the slice
   routing of those cells differs between the variants. The release's
   reference run relies on nextpnr placing G seed 2 again exactly as in run
   7, which `make flow-regions` checks.
3. Variant G placed without regions met every clock on seed 2 of run 7 and
   on seeds 2 and 3 of run 10, but seeds 1 and 3 of run 7 and seed 4 of run
   10 still had 100,000 to 160,000 arcs to route after 40 to 45 minutes and
   were stopped, so a G reference run takes about an hour and not every
   seed finishes. G bitstreams were packed with ecppack directly, outside
   make. G was not run at the media latency limits nor with 1-sector
   commands.
4. Rate margins are thin in places. `rate_host_3g6_1s_limits` reads at 3.64
   Gb/s (1.1 % above 3.6); it missed at 3.58 on commit deeea73, and which
   later change moved it was not measured. The sweep of `rate_mixed` fell
   from 2.38 to 1.96 Gb/s between deeea73 and 8c87b13, not traced.
5. The link TX word clocks reach 177.9 to 183.0 MHz out of context against
   200 MHz, limited by the replay RAM's 4.26 ns clock-to-out; in the full
   design they reach 184.9 to 195.4 MHz of 150 (run 9).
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
10. The bridge model keeps the read frames that it queued before a
    SESSION_OPEN and sends them after it, taking the epoch, LBA and count of
    a frame from its request id when it is sent, so an old frame can count
    against a new request with the same id (seen once, id 40). The
    unpacker ends a frame that is not a whole number of entries without an
    end item.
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
14. The SRAM read-data capture at edge 4 has 0.33 ns of setup margin, on
    assumed part and board figures.
    nextpnr does not time paths out of LUT RAM storage or give I/O cell
    delays; the budget script adds them from the Trellis timing database.
    The crossing table matches crossings by netlist names.
15. After an SRAM-domain restart only the sweep record's watermark word is
    rewritten; the state word and the record before its rewrite are not
    checked (`sweep_sram_reset.record` checks the final contents).
16. At a media link loss every command in the table completes LINK_LOST,
    and the Murphi message model follows this rule, with a command that is
    still waiting for its lookup answer completing when the answer arrives,
    as in the RTL. All 17 message-model configurations give their expected
    results, but the model does not check that the status is LINK_LOST,
    liveness is not checked with a link loss, and no testbench case drops
    the media link between a lookup and its answer. The model sends the
    lookup of a command that arrives while no session is open at once,
    where the RTL holds it until SESSION_READY. The message model was not
    run with two faults in one run, nor with a core reset and two commands
    on the wide layout, because both exceed five minutes, and
    `messages_three_cmds` takes 256 s of the 300 s limit on a loaded
    machine. The scheduler model covers two commands, no tag reuse, no core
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
    zero-delay and two-state. The four-state run covers 60 us of one case.
    Line coverage covers X only, and toggle coverage is not measured.
21. `.ci/run` installs missing tools through apt, but Debian 13's yosys
    0.52, nextpnr-ecp5 0.7 and iverilog 12.0 are older than the checked
    versions, so an apt-only machine stops at the version check, and SBY
    has no Debian 13 package. The install path was tried only as dry runs.
22. On the fixed RTL of commit a2eae04 the core clock keeps only 0.19 to
    0.36 ns of slack on the passing X seeds of run 10, and seed 2 misses it
    by 0.083 ns. The path runs from the X cipher's decrypt input FIFO
    through its combinational `dec_in_ready` and five levels of the media
    transport, so it depends on where a seed puts that FIFO. The shell of
    this RTL has a reference of its own (seed 3 of run 10 of G), while
    `REF_SEED` and `flow/regions.tbl` still give the reference of release
    1.0, so `make release` on this state would place G on seed 2 and stop
    at the region-table check. The CI check allows each case 1,200 s of
    wall time; under heavy load two cases took more than 600 s.
