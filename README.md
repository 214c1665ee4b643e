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
| `make test-flow` | implementation flow self-test, with the hold reading, the committed placement and its mismatch check, a unit placed again inside its region, regions, the boundary check's facing cases and the budget script |
| `make gcm-maps` | the G cipher's generated round maps checked against their generator |
| `make lint` | Verilator lint of the whole design in both variants |
| `make unit` | unit testbenches, the scheduler, unpacker, host transport and cipher_gcm included |
| `make link-unit` | link endpoint against the independent partner model |
| `make tb-ci` | variant X top-level cases, each checked by the reference model, with the slot-ownership and progress checks |
| `make tb-ci-g` | the variant G set (`tests/ci_cases_g.txt`) |
| `make tb-ctx2`, `make tb-ctx2-g` | the two-context cases of X and G (`tests/ctx2_cases*.txt`) |
| `make pack` | per-unit synthesis, boundary check of every unit netlist, stitching and nextpnr packing (`VARIANT=g` for G) |
| `make faults` | planted-fault table: every planted fault must be caught; each row runs the case that caught it first (`tests/fault_leads.txt`) and stops at its first failing case |
| `make model` | the Murphi models (outside CI; needs the `rumur` package) |
| `make formal-cipher_gcm` | k-induction proofs of the G write counters and of the 128-slot counter select on smtbmc z3 (outside CI) |
| `make ooc` | out-of-context place and route of every unit in its registered harness (setup only) |
| `make flow-reference REF_SEED=n`, `make flow-commit-placement REF_SEED=n` | a G run without the shell placement, and the committed placement, region table and floorplan picture written from it |
| `make flow-locked` | `VARIANT` on `SEEDS` with every shell and glue cell on its committed site (`constraints/shell_placement.tbl`), stopping before placement on any cell that differs |
| `make flow-replaced REPLACE=sweep` | the same with the named shell units placed again inside their regions of `flow/regions.tbl` |
| `make flow-regions` | the committed region table compared with the one drawn from the committed placement |
| `make release` | `release-flow` (X and G on seeds 1 to 4 with every shell and glue cell on its committed site, bitstreams, the seed report and the budget script of each variant, the region check) and `release-checks` (below, for both variants, with `tb-release` and `tb-ctx2-release`) |
| `make tb-release` | the long X cases kept out of CI (`tests/release_cases.txt`) |
| `make tb-ctx2-release` | the two-context whole-volume sweep and rate cases of the variant, and for G the two-context cases kept out of CI |
| `make rates` | the full-length rate cases, checked by the model and for their sector rates (`VARIANT=g` for G, `RATE_JOBS` at once) |
| `make sweep-full` | the whole-volume sweep case with colliding host traffic, link drops and a reset of every domain |
| `make coverage` | every CI and release-list case of the variant on a line-coverage build, failing below 90 % of the RTL's lines |
| `make netlist-smoke` | host_rw_sizes on the synthesized netlist of the variant |
| `make four-state` | one case in Icarus, failing on any unknown control output after reset |
| `make flow-io-budget` | external budgets and crossing bounds read from a routed run |

## Status

Release 1.4 is the implementation of main's RTL at commit cf86489. It adds
to release 1.3 the restart count: a media session restart is counted once,
where the scheduler starts it, in the field of the wait that started it
(`runs/restart-count.md`), with the case `restart_count_once` that failed on
commit 3ec9b8e and passes now. The scheduler and the sweep engine changed,
so the shell was placed again from seed 1 of a G reference run of cf86489
and committed (`constraints/shell_placement.tbl`, commit f9c98dc). The
simulation checks of the release ran in a checkout of commit ed37e9e, whose
RTL is that of cf86489, and place and route in a checkout of f9c98dc,
each with an empty build folder (`runs/release-1.4.md`). The locked G runs
of the release had not finished when this README was written, so G is
signed off on its reference run, whose seed 1 is the committed placement.
Every figure below names the run that made it.

What is met in release 1.4:

| Item | Result | Source |
|---|---|---|
| Shell placement and G | G reference of cf86489: seeds 1, 2 and 4 met every clock, setup and hold, worst hold slack 0.327 ns; core 96.97 to 103.58 MHz of 90 (seed 1, committed, 103.58), SRAM 208.42 to 215.01 of 150, link word clocks 167.08 to 205.85 of 150, QSPI 175.07 to 180.28 of 50; 74,966 TRELLIS_COMB (89.6 %), 152 DP16KD. Seed 3 missed the media TX word clock by 0.057 ns | `make VARIANT=g FLOW_DIR=build/flow/reference REGIONS= LOCK= SEEDS="1 2 3 4" flow-seeds`, `make REF_SEED=1 flow-commit-placement`, `runs/pnr-g.md` run 16 |
| Every clock of variant X, setup and hold | seeds 1 (committed) to 4 met every clock, worst hold slack 0.408 ns; core 93.33 to 103.69 MHz of 90, SRAM 207.13 to 214.32 of 150, link word clocks 180.21 to 201.53 of 150, QSPI 170.24 to 175.84 of 50; 68,278 TRELLIS_COMB (81.6 %); 0 shell cells moved or absent; bitstreams packed | `make release-flow`, `runs/pnr-x.md` run 15 |
| Locked G runs of the release | started with the X seeds in the checkout of f9c98dc; not finished when the release was recorded, so no locked G seed is counted (known issue 39) | `make release-flow`, `runs/pnr-g.md` run 17 |
| External budgets and crossings | G reference seed 1: SRAM write setup 0.428 ns, read setup 0.435 ns, every clock crossing within its bound; X seed 1 the same margins, every crossing within its bound; `make flow-regions` passed | `make flow-io-budget` |
| Rates, X | every case met but `rate_host_3g6_1s_limits` (3.58 written, 3.57 read, known issue 34) | `make rates`, `runs/release-1.4.md` |
| Rates, G | every case met but `g_rate_depth_3_limits` (3.56 read, known issue 34) | `make rates` |
| Two-context rates | `dual_rate_mixed`, `_limits` and `dual_rate_aimed` met in X and G | `make tb-ctx2-release` |
| Full sweeps | `sweep_full`, `g_sweep_full`, `dual_sweep_full` and `g_dual_sweep_full` passed under the model, each with 1,024 media sectors | `make sweep-full`, `make tb-ctx2-release` |
| Release lists | the 34 G cases of `make tb-ctx2-release` passed; `make tb-release` of X passed 5 of its 7 cases, and `sched_grant_media_loss` and `sched_send_host_loss` are listed misses (known issue 33); `g_restart_count_once` passed on the RTL of cf86489 by itself | `make tb-ctx2-release`, `make tb-release`, `runs/restart-count.md` |
| Line coverage | X 97.7 % of 5,639 RTL lines, G 97.1 % of 5,890 (limit 90 %), without the new restart cases | `make coverage` |
| Four-state runs | PASS in X and G, 54,801 samples after reset | `make four-state` |
| Netlist smoke test | `host_rw_sizes` and `g_host_rw_sizes` pass on the synthesized netlists of X and G | `make netlist-smoke` |
| CI lists | `make ci` of commit 891a441 passed every check, with 81 X cases; `.ci/run` of commit 1bf688a from a clean clone with an empty HOME passed every check in about 24 min | `make ci`, `.ci/run` |
| Units out of context, 120 MHz harness, seeds 1 / 2 / 3 | scheduler 129.82 / 122.44 / 122.31 MHz (commit 5a00a79), sweep engine 129.07 / 125.16 / 130.46, media transport 125.99 / 126.98 / 125.02, host transport 137.10 / 134.34 / 132.05, G cipher 120.35 / 121.91 / 120.39; the scheduler and sweep engine of cf86489 were not run out of context | `make ooc`, `runs/scheduler-issue-clear-query.md` |

Carried from earlier releases unchanged: the pin plan, the SRAM read
capture with the forwarded clock's lead (`runs/io-budgets.md` section 7),
the G round keys in block RAM (run 12 of `runs/pnr-g.md`), the message and
scheduler models (`make model`, `runs/murphi.md`) and the key slots shared
by two volumes (`runs/key-slot-sharing.md`). Earlier releases and their
figures are in `runs/release-1.0.md` to `runs/release-1.3.md` and
`runs/bounded-waits.md`; they describe earlier RTL and placements.

What is open is in the known issues below, among them the thin SRAM margins
(1), the G cipher region's fill and its routing time (2, 3), the two rate
misses (34), the waits that stay unbounded (8, 33), the liveness runs of the
scheduler model (9), the stripe-slot listed miss (31), the warm start of the
case runs (32), the thin scheduler margin out of context (36), the Icarus
reset (37), the region table of the new placement (38) and the locked G
runs of release 1.4 (39).

## Known issues

Each item below is a failing test, a missed target or a weakness found by a
probe, a model or by reasoning.

1. The SRAM budget is balanced by the forwarded clock's lead, but both
   margins stay near 0.43 ns at the worst end of the assumed part and board
   ranges, with an assumed 0 to 0.1 ns skew between two PLL outputs. The
   capture cannot move inside the I/O cell, whose input and output
   registers share one clock. The section of the PLL usage guide cited for
   the fine phase step in Specification 6.1 was not checked against the
   document.
2. Placement with unit regions does not complete in nextpnr's static placer
   (runs 4 and 8), so the regions of `flow/regions.tbl` describe the
   committed placement and the lock fixes the shell. The management port is
   not beside its bank. The G cipher holds 94.3 % of its region (35,706 LUTs
   in 37,856 sites) against the 75 % of the architecture.
3. G closes on the committed placement only with the round keys of its ten
   round units in block RAM (run 12 of `runs/pnr-g.md`). With them in LUT
   RAM the design filled 90.4 % of the TRELLIS_COMB sites, and neither
   router1 nor router2 finished. At 89.5 % router1 needed 5,200 to 6,500 s
   per locked seed on a loaded machine (release 1.3), and the reference run
   of cf86489 at 89.6 % 3,286 to 8,526 s. G uses 152 block RAMs
   against the 116 of the estimate. The G rates hold 4.4 % (writes,
   3.76 Gb/s) and 5.8 % (reads, 3.81 Gb/s) over 3.6 Gb/s, the lane's own
   limit. The 1-sector host cases reach their two-way phase with a backlog
   of a few hundred commands, because their scenario times assume 7.7 us a
   sector against the 8.6 us of a G lane, and the closed host loop hides
   when the host paused. The mixed cases offer exactly 2.0 Gb/s each way,
   so their host rates read about 2.01 Gb/s.
4. Rate margins are thin in places (release 1.3): `rate_depth_3_limits`
   reads at 3.71 Gb/s and `rate_host_3g6_1s` at 3.94 in X, and the G host
   cases at 3.72 to 3.81. Earlier moves of these figures came from the order
   in which two streams reach a shared resource (`runs/rates.md`).
5. The link TX word clocks reach 177.9 to 183.0 MHz out of context against
   200 MHz, limited by the replay RAM's 4.26 ns clock-to-out. Out-of-context
   runs give setup only, because the harness clocks have no routed clock
   nets. On the RTL of commit 5a00a79, seeds 1 to 3, the scheduler reaches
   122.31 to 129.82 MHz, the sweep engine 125.16 to 130.46, the media
   transport 125.02 to 126.98, the host transport 132.05 to 137.10 and the
   G cipher 120.35 to 121.91, against the 120 MHz harness
   (`runs/scheduler-issue-clear-query.md`, known issue 36).
6. nextpnr times neither into the gearing primitives nor the skew between
   the two edge-clock buffers of a side, and the CLKDIVF TX clocking has not
   been tried on hardware. The hold reading recomputes the analyser from the
   SDF, because nextpnr-ecp5 0.11 reports no hold slack.
7. The design is larger than the estimates (Specification, section 8.1). At
   commit cf86489 the shell units take 30,256 LUT4: scheduler 8,496,
   sweep engine 3,984, media transport 3,766, link endpoints 2,965 and
   3,016, staging 2,493, key store 2,302, host transport 1,664, management
   port 909 and lock client 661. The G cipher takes 31,330 (with 44 block
   RAMs) and the X cipher 23,346.
   The link endpoints use 10 and 12 block RAMs against 8 each. The sweep
   read time limit cost the sweep engine more than its two reductions saved,
   and the 48-bit counters put the management port at 1,515 LUT positions
   against 1,200.
8. The waits on a peer are bounded (Specification, section 5.10), so a host
   that keeps its link up and stops no longer keeps the media session
   closed: `wait_write_data_media_loss` reopens it once HOST_WRITE_LIMIT has
   passed, and `wait_write_data_sweep` shows the sweep going on beside a
   held write. What is still unbounded: a host that stops inside a
   WRITE_DATA frame and never sends another frame keeps that one slot held
   (the command itself completes); a read whose credit stops after its
   first block is not cut, because the link endpoint has no input that
   takes its link down and its netlist must stay qualified, so its frames
   and COMPLETION wait for the host's credit while the media session and
   the sweep go on; SESSION_READY has no limit; and a MEDIA_READ frame that
   the bridge leaves unfinished with the link up holds the media
   transport's idle report, and so the next session, without a limit.
9. The scheduler model's liveness runs (`sched_pipe`, `media_loss_live`,
   `sweep`) ran past 300 s on a loaded machine with every state explored and
   no error, so liveness with the two holds is not shown.
   `message_answer_at_once` does not reach its window, because the bridge's
   round trip (about 117 cycles) is longer than the longest MESSAGE wait
   seen (31 cycles), so the message hold is shown only by the model. The
   window cases `sched_send_host_loss` and `media_loss_lookup` fail when
   fewer than 2 and 4 of their trials reach the window, the counts of the
   RTL that their offsets were set on, and `reset_media_tx_encrypt_wait`
   fails when its loss misses the waiting encrypt request.
   `sched_grant_media_loss` reaches its window in no trial and is a listed
   miss, because a WRITE_GRANT leaves only after its MESSAGE action, so the
   grant window of the scheduler model has no case. `message_answer_at_once`
   has no such minimum. After a host link loss a sector that the issue
   sequence already holds still goes to the lane and its frame is aborted.
10. The sweep read time limit has no Murphi model, and a timed-out staging
    slot stays unused until its frame ends or the media transport reports
    idle. The waits on the bridge are timed (Specification, section 5.10),
    and the cases `wait_read_ready_late`, `wait_write_ack_late`,
    `wait_media_under_limit`, `sweep_read_late_frame`, `sweep_abort_ack_late`
    and `sweep_abort_ack_status` pass with their G forms. Whether a WRITE_ACK
    of status 0 for an aborted sweep write still ends that sector's wait is
    left open by the Specification, and the model allows both. At a session
    restart a WRITE_ACK of the old session that arrives before the new epoch
    has been taken is accepted: in `wait_write_ack_late` the held sweep
    write's acknowledgement came at the new SESSION_OPEN, its sector counted
    as stored, which it was, and was not read again. Only the wait that
    triggers a restart is counted, and a held READ_REQ is timed per stripe
    slot, not per request run.
11. Key slots: at a media link loss a LINK_LOST completion can come before
    the lane's outcome for a sector that it has taken, and the slot stays
    bound until that outcome, so a key load right after such a completion
    can be refused. The name counts are right only while volume-register
    writes are at least 2 cycles apart (the management port gives 3), and
    the reference model binds a slot by its names only.
12. The slot-ownership checker checks every staging write of host data
    against the sector named by its WRITE_DATA frame header, and frees a
    sweep slot only by the end of its write frame as the media transport
    reports it, or when the slot is given out again with nothing owed on
    it, so no free of the sweep engine is believed. It still takes
    reservations from the scheduler's allocator and the sweep engine's
    grants and host frees from the scheduler, not from the staging ports
    and link frames alone, and it checks sweep read frames against the
    stripe only. A sweep frame that arrives after its read timed out would
    now find its old slot free in the checker and fail the run, and no
    case sends one (known issue 10). The progress check follows the
    watermark of the context that holds each stripe, times a command that
    met a host link disruption from the start of a later command until the
    engine answers one, and fails a link that stays down for its bound of
    4 ms, but it still reads the host model's and the sweep engine's
    state. Fault C of the media TX reset stall was planted again (the
    three input buffers of the media transport flushed by the loss pulse)
    and `reset_media_tx_frame_begun` lands a media TX reset on a begun
    first block of a sweep read frame, yet the run passed on the planted
    copy, so no case shows the progress check catching fault C
    (`runs/checks.md`). Planted-fault row 11 is caught by
    `reset_media_tx_encrypt_wait` only because `+media_stall=60` and the
    scheduler's present timing put a sweep encrypt request in the waiting
    state at the link loss, where the checker's encrypt hold stops the run
    at the next grant of the freed slot. The case now fails when its loss
    misses that window, and `reset_media_tx_sweep_plain` no longer reaches
    the window it was written for. Two sweep checks of the slot
    checker, a sweep slot reserved while its data is still owed and a sector
    granted a second slot while the first is still owed, have not been seen
    failing. The stale-slot check of a write past its data limit was seen
    failing on a planted fault (`runs/bounded-waits.md`).
13. The reference model allows the previous record's state after a core
    reset that may land before a start's record writes, takes a resume's
    volume and end after a core reset from SWEEP_VOLUME and SWEEP_END, and
    leaves the CRC, replay and protocol-error counters unbounded after a
    link loss or core reset. COUNTER_HIGH is non-zero only in the unit
    testbench. A bad-CRC counter at one event per block wraps after 1.9
    years, and an event every core cycle wraps a counter in 36 days.
14. The glue registers between the shell and the cipher are outside the
    boundary check, which reads unit netlists only, and the four cipher
    output and status readies are a listed exception at 5 LUT levels.
15. Slot lending relies on the sweep engine holding no slot while no sweep
    runs, which the slot checker and `sweep_start_lent_slots` check. With
    two staging read paths, more than three ECC events of one kind in one
    burst are counted as three. The host send ignores an uncorrectable
    error that appears after the read check.
16. nextpnr does not time paths out of LUT RAM storage or give I/O cell
    delays; the budget script adds them from the Trellis timing database.
    The crossing table matches crossings by netlist names. After an
    SRAM-domain restart only the sweep record's watermark word is
    rewritten, and the record before its rewrite is not checked.
17. The Murphi message model was not run with two faults in one run, nor
    with a core reset and two commands on the wide layout, because both
    exceed five minutes. The scheduler model covers two commands, no tag
    reuse, no core or SRAM-domain reset and one link loss per run.
18. The G cipher unit meets the rate bound of 774 cycles per sector exactly,
    5.8 % above 3.6 Gb/s, and its window answers 2 cycles later behind the
    boundary registers. The select proof reaches the tables through
    hierarchical references.
19. Scenario files cannot preset an SRAM word, so the stamp wrap-around
    counterexample is reached only through a clear cut by an SRAM reset.
20. The netlist smoke test cannot apply a single domain reset, because
    synthesis merges the domain resets into the board reset, and it runs
    zero-delay and two-state, and only one case runs on each netlist. Its
    simulator is built at -O1, because the -Os build had not finished after
    70 minutes and the -O0 build ran past the case's time-out. The four-state
    run covers 60 us of one case. G line coverage counts the G cipher's
    files over the G CI cases, the shell is counted over the X cases, and no
    two-context case is in the coverage lists. Toggle coverage is not
    measured.
21. CI time: case runs now start warm (known issue 32), which took the
    simulation CPU of the 59 X CI cases from 148 to 55 min. `.ci/run` of
    commit 0c85bec passed every check in 15 min 53 s, with 15 more X cases,
    10 more two-context cases and 5 more G cases than before, on a machine
    that ran the tail of a coverage run for its first minutes, and
    `.ci/run` of commit 6e54e65 ran 18 min 59 s with 195 min of CPU beside
    the one-context rate runs of both variants. Before that,
    `.ci/run` of commit cbf9a39 from a clean clone with an empty
    HOME passed every check in 25 min 13 s, against the twenty minutes that
    CI aims at, with the last release checks (G coverage and the four-state
    runs) beside it for its first quarter hour, and in 25 min 18 s again
    for commit 3c5bd82 on the otherwise idle machine. Its processes took 275 min
    of CPU, about 18 min of 15 cores if they packed perfectly, which they do
    not: the four case runners each start one simulation per core, and the
    longest case (`dual_sweep_disruptions`) took 685 s of wall time against
    the 1,200 s limit. The testbench model is built with -O2 (about a fifth
    less CPU per case), six long X cases run only in `make tb-release`, and
    eight G two-context cases only in `make tb-ctx2-release`. A fault case
    that reaches the runner's wall-time limit still counts as a catch, a
    caught row reports only its first failing case, and
    `tests/fault_leads.txt` must follow the cases when an RTL change moves a
    catch. A change of build flags in `tb/tb.mk` alone does not rebuild an
    existing testbench.
22. `.ci/run` installs missing tools through apt, but Debian 13's yosys
    0.52, nextpnr-ecp5 0.7 and iverilog 12.0 are older than the checked
    versions, so an apt-only machine stops at the version check, and SBY
    has no Debian 13 package. The install path was tried only as dry runs.
23. The release case runners start their own parallel processes outside
    make's job count, and each new committed placement adds about 1.6 MB to
    the history.
24. Release 1.2 (place and route of commit 633df49) placed the sweep engine
    and the lock client again inside their regions
    (`RELEASE_REPLACE="sweep lock_client"`); release 1.3 binds every shell
    and glue cell. The `flow-replaced` path stays in the tree and in the
    flow self-test for a unit whose netlist changes alone, with these
    limits: the fit check counts sites, not the slices that kept cells
    share; the cipher may take a region's free sites first; registers that
    the packer pairs with kept LUTs are bound by the script, not by the
    placer; the placement of a replaced unit differs between seeds and
    variants and cannot be committed (`flow/shell_placement.py` refuses a run
    record with a replaced unit); and a unit that holds CLKDIVF, ECLKSYNCB
    or TRELLIS_ECLKBUF cells, a link endpoint, cannot be placed again, so a
    change to one needs a new reference run.
25. The converted placement picture of a routed run (`placed.png`) can run
    past its 300 s limit on a loaded machine. In the first release run of
    commit ad8c879 that failed the report, which discarded the routed X
    seeds 1 to 3. The report now notes the missing picture and keeps the
    run, and `units.png`, drawn from the maps, is the picture kept in
    `runs/`.
26. The two-context sweep unit meets its size bound by 52 LUT4 (4,596
    against 1.10 times 4,226, with the wait limits), where it had 5 LUT4 in
    release 1.2. The timing rework answers a register read
    of the sweep window one cycle later and takes a failure one cycle after
    its event, and the new slot-owner checks that guard the delayed sector
    update and the grant without a second look were seen failing on their
    own on planted faults (`runs/checks.md`). When both contexts are busy,
    record writes, watermark updates and inserts can wait a cycle for the
    shared focus, and context 1's record words wait behind context 0's
    (bounded, not measured).
27. Two-context rules that users may trip over: after a refused restored
    record both contexts refuse a resume until context 1 is started on
    another volume, and a done context keeps its volume from the other
    context until it is started elsewhere. A core reset reads 8 record
    words, so a random SRAM word at 0x40014 after a power loss can restore
    a spurious context-1 record (one chance in 256, as for context 0). A
    sweep frame delayed past two read time-outs of one stripe slot can
    match the slot's next id, which may belong to the other context, whose
    sweep then fails with KEY_ERROR.
28. Two-context cases: the double-bit error of `dual_sweep_ecc_reread` is
    aimed at context 0 by timing, because the one-shot DEBUG_INJECT can be
    taken by either context, and the case shows from the log which sector it
    hit. The restore and resume refusals are reached only through the SRAM
    preset file, the `A record` event counts both records together, the
    insert order after a resume (`I` line) does not tell the fewer-slots
    rule from the tie rule in `dual_sweep_resume_order`, and eighteen of the
    twenty G two-context cases run only in `make release` (their X forms run
    in CI). The message
    model leaves out lost record words, a done context, the order of
    SWEEP_CONTROL decisions, the staging pool, lending, credit class, lanes,
    volume table and watermark port, and two commands with a core reset;
    the one-context runs `messages_three_cmds` and `messages_link_loss` ran
    past 300 s on 2 threads. Specification 5.6 says that only LOOKUP and
    INSERT are resent after an SRAM restart, while the lock client resends
    every unanswered request.
29. A sweep start reads only the valid bits of the key registers
    (Specification 5.6). A volume that names slots before their keys are
    loaded blocks those loads for every volume (STATUS[2] only), and a sweep
    on it is then accepted and fails at its first written sector
    (SWEEP_STATUS 0xA) rather than being refused, so the host must load keys
    before it names their slots and check KEY_SLOT_INFO
    (`sweep_shared_slots_unloaded`, `runs/key-slot-sharing.md`). Two volumes
    on the same loaded slots sweep as one does (`sweep_shared_slots`).
30. On seed 3 of G in release 1.2 one LUT of the sweep engine (a decode of
    three bits of the register bus's write data, between the management
    port's registers and the sweep region) was placed outside the sweep
    region, so the maps check failed the seed before its report and
    bitstream, although nextpnr's figures met every clock. `flow/floorplan.py`
    constrains every cell of a replaced unit to its region, and X99/Y23 lies
    in none of the sweep region's rectangles, so the static placer left the
    constraint for this cell. Why was not traced. Release 1.3 places no unit
    again, so this concerns `make flow-replaced` only.
31. `dual_sweep_resume_order` is a listed miss, because the reference model
    bounds the stores of a sector at two where a sweep pass ahead of a host
    write, a halt and a resume store it three times. The stripe-slot
    hand-off of Specification 5.9.1, rule 2, is checked by
    `dual_sweep_slot_return`.
32. Case runs start warm (`+warm_start`, `tb/README.rst`): the SRAM model
    holds a cleared lock table and the testbench forces the lock client's
    clear request off during the power-up reset, so most cases no longer run
    the 1.75 ms table clear or start from random SRAM contents. The clear is
    run only by the netlist smoke test, the four-state run and every
    `X power` line. The force names an internal flop of the lock client.
33. Wait limits: the internal messages that carry the read limit (8'h7E) and
    the sweep's restart request (8'h7F) use opcodes of the unit ports, not of
    the links, and the scheduler's held-slot rule frees a slot held for a
    frame cut at a write's limit only at the next stored frame or a host link
    loss. The read-credit limit after a read's first block does not cut the
    frame, because the link endpoint has no input that takes its link down
    and its netlist is kept (known issue 8). A limit is between its value
    and about 1 us plus 32 cycles above it, and the sweep's limits can fire
    up to 1 us early at 65,535.
34. Two rates miss 3.6 Gb/s in releases 1.3 and 1.4: `rate_host_3g6_1s_limits`
    in X (3.58 written, 3.57 read) and `g_rate_depth_3_limits` reads in G
    (3.56).
    The host pool reservations are paced by the lane backlog
    (Specification 5.1), which mends the host reads that stopped the sweep,
    and the X case lost its margin with it (3.65 written and 3.62 read in
    release 1.2). Exempting
    1-sector commands from the pacing gave 3.63 / 3.62 on a private copy;
    it was not adopted, because 1-sector host reads would then reserve past
    the backlog bound that keeps the sweep going, and no case was run to
    show that they do not. In `g_rate_depth_3_limits` a read takes 230 us
    from command to completion (82 us to READ_READY at the latency limit,
    16 slot wait, 75 in the lane, 55 to the host) against 201 us in
    `g_rate_depth_3`, and only three reads are in flight; the decrypt lane
    idles 18.2 % for lack of an input word. The sweep-share cases run on three periods of
    8-sector commands, so a stream at pace always reads 2.00.
35. Counter 11 is the OR of the media transport, scheduler and sweep error
    pulses, so two in one cycle count once.
36. The scheduler meets its out-of-context clock by 0.16 ns on seeds 2 and 3,
    and its count-pair choice relies on register accesses at least two
    cycles apart, which nothing in the unit asserts. No top-level case renames
    a key field during the volume clear after a core reset. The G cipher
    meets 120 MHz by 0.024 to 0.131 ns.
37. In Icarus `board_rst_n` never falls (the reset pin and the PLL lock both
    start at 0), so a whole Icarus case fails with unknown SRAM control and
    unreset QSPI synchronizers, and the four-state run, a 60 us cold start
    in which no register read completes, does not see it
    (`runs/icarus-tb.md`). `g_window_reads_traffic` reaches its window in
    only 2 of 2,000 reads.
38. The region table of the present placement keeps no room: the free
    reference run mixes the units, so with the former room of 10 % for the
    sweep engine the drawing took tiles of full neighbours (the scheduler
    region at 197.6 %), and with the guard against that it finds no tile
    for the room. In the placement of cf86489 the sweep engine fills 94.9 %
    of its region, only 69.6 % of the host transport's LUTs lie inside its
    region, and a shell unit that grows needs a new reference run rather
    than `make flow-replaced` (`runs/shell-placement.md`).
39. The locked G runs of release 1.4 (`make release-flow` in a checkout of
    f9c98dc) had not finished routing when the release was recorded, so G
    is signed off on its reference run alone: seeds 1 (the committed
    placement), 2 and 4 of run 16 of `runs/pnr-g.md` met every clock, setup
    and hold, and seed 3 missed the media TX word clock by 0.057 ns. No G
    bitstream of the locked flow exists for this release, and the G budget
    script ran on reference seed 1.
