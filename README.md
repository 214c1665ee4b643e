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
Icarus Verilog and Python 3 with the `cryptography` package. `.ci/run`
installs what is missing and calls `make -j4 ci`. Everything is built under
`build/`, and each stage is redone when the content of its inputs changes.

| Target | What it does |
|---|---|
| `make ci` | every check below that CI runs |
| `make docs-check` | the documents parse |
| `make refmodel-test` | reference model unit tests, scenario files up to date |
| `make pins` | pin plan regenerated and checked against the Trellis database |
| `make test-flow` | implementation flow self-test |
| `make lint` | Verilator lint of the whole variant X design |
| `make unit` | unit testbenches |
| `make link-unit` | link endpoint against the independent partner model |
| `make tb-ci` | top-level testbench cases, each checked by the reference model |
| `make pack` | per-unit synthesis, boundary check of every unit netlist, stitching and nextpnr packing of variant X |
| `make faults` | planted-fault table: every planted fault must be caught |
| `make model` | both Murphi models (outside CI; needs the `rumur` package) |
| `make ooc` | out-of-context place and route of every unit in its registered harness |
| `make release` | place and route of variant X on seeds 1 to 4 with the bitstream, and the three checks below |
| `make four-state` | one case in Icarus, failing on any unknown control output after reset |
| `make coverage` | every CI case on a line-coverage build, failing below 90 % of the RTL's lines |
| `make netlist-smoke` | host_rw_sizes on the synthesized netlist of variant X |
| `make rates` | the two full-length rate cases, checked by the model and for their sector rates |

## Status

The figures below name the run that made them. The full-design figures come
from run 3 of `runs/pnr-x.md` (commit 997eab2, seeds 1 to 4), the unit
figures from `runs/ooc-units.md` (commit 119da1f) and the link endpoint
records, and the testbench results from `runs/tb-cases.md`.

What is met:

| Item | Result | Source |
|---|---|---|
| Every clock of the full design | met on all four seeds: core 102.2, 93.9, 109.4 and 97.8 MHz of 90; SRAM 195.7 to 223.3 of 150; link word clocks 164.6 to 215.8 of 150; QSPI 157.9 to 175.8 of 50; the bitstream packs | `runs/pnr-x.md`, run 3 |
| Pin and bank plan | every port on its pin, bank and I/O standard, checked against the Trellis database; 10 bad LPFs rejected | `make pins` |
| Unit boundaries | every core unit's outputs come from flip-flops or at most two levels behind them, checked on every unit netlist in CI; staging's arbitrated readies are the one listed exception | `make pack` |
| Core units out of context | every core unit meets 120 MHz (90 plus a third) in a harness that registers its ports, the lock client 200 MHz on the SRAM clock | `runs/ooc-units.md` |
| Murphi models | both pass with every fix; every fix-removed variant reaches its counterexample; the lock-client model follows the six-stage read pipe | `runs/murphi.md` |
| Reference model | 82 unit tests, IEEE Std 1619 and GCM vectors, checker fails on corrupted logs | `make refmodel-test` |
| cipher_xts | full width, 716.8 cycles per sector per lane (limit 819), 147.8 MHz in its harness | `runs/cipher_xts.md`, `runs/ooc-units.md` |
| Unit testbenches | cipher_xts, key_store, management_port, sector_staging, crossing library with a Gray-pointer proof | `make unit` |
| Link endpoint | trains, replays, empties its queues on a loss and survives domain resets, drift and clock loss against the independent partner; core flags checked every cycle | `make link-unit` |
| Sweep beside host traffic | the sweep sustains 1.89 Gb/s (1.2 needed) beside 2.09 Gb/s of host writes and 2.21 Gb/s of host reads | `make rates`, `runs/rates.md` |
| Top level | all 42 cases pass, checked bit-exactly by the model: host writes and reads of 1 to 8 sectors at full width, CRC errors with replay, stalls, drifting clocks, a reset of each domain with an access in the first cycle after it, key loads, the sweep with its failures, halt and resume, and every Murphi counterexample | `make tb-ci`, `runs/tb-cases.md` |
| Line coverage | 96.3 % of 4,813 RTL line points over the 42 CI cases, limit 90 %, at commit 87d6610 | `make coverage`, `runs/coverage.md` |
| Four-state run | no unknown control output in 60 us of host_rw_sizes after reset, in Icarus, at commit 87d6610 | `make four-state`, `runs/tb-cases.md` |
| Netlist smoke test | host_rw_sizes passed on the synthesized netlist of commit 87d6610 in 380 s | `make netlist-smoke` |
| Planted faults | five faults, one in the LPF and one in the link endpoint, all caught | `make faults`, `runs/planted-faults.md` |
| CI | `.ci/run` passed from a clean checkout with an empty HOME at commit 2fb4fd9 in 15 min 44 s, with all 42 cases and all five planted faults caught | `make -j4 ci` |

What is open:

| Item | State |
|---|---|
| Floorplan | no shell regions; the unit maps and their hashes are written by every run, but nothing locks them yet (known issue 18) |
| Variant G | not built |
| Host rate both ways | 3.07 Gb/s each way with both directions at once against 3.6; each direction alone 4.08 and 4.05 Gb/s (`runs/rates.md`, known issue 1) |
| Hold | nextpnr prints no hold figure (known issue 3) |

## Known issues

Each item below is a failing test, a missed target or a weakness found by a
probe, a model or by reasoning.

1. `rate_host_3g6` fails its rate check (`make rates`, `runs/rates.md`):
   with host writes and reads at once, each direction moves 3.07 Gb/s
   against the required 3.6, although each alone reaches 4.08 and 4.05.
   That is 960 core cycles per sector per lane against the lane's 716.8.
   The host slot pool is the likeliest limit by reasoning: section 8.5 of
   the specification budgets 16.6 of its 18 slots for this case before
   queueing, and an 8-sector command reserves 8 slots at once, so at most
   two host commands hold slots at a time. The shared staging read port,
   the scheduler's six-cycle action and the lanes' shared round-key port
   and tweak engine are the other candidates; none was measured.
2. The link TX word clocks reach 177.9 to 183.0 MHz out of context at the
   fast corner, against 200 MHz (150 plus a third), limited by the replay
   RAM's 4.26 ns clock-to-out. The RAM's output register would need an
   instantiated DP16KD, which the netlist smoke test's RAM model does not
   cover yet. In the full design the TX word clocks reach 172.7 to 190.8 MHz.
3. nextpnr-ecp5 0.11 prints hold only when it finds a violation, so no hold
   figure exists for any run.
4. The TX word clocks come from PLL outputs instead of CLKDIVF, because
   nextpnr places both dividers of one side on one site. Whether ODDRX2F
   keeps its gearing with such a word clock is not checked on hardware.
5. The SRAM budget (Specification, section 9.1) has no routed figures yet.
   The capture at edge 4 was derived for a pipelined ZBT part with the
   assumed t_KQ of 3.5 ns and a 5.5 ns round trip, and the testbench model
   fails the sweep cases when its round trip is raised to 7.0 ns.
6. The 512-bit key expansion takes 229 core cycles (2.5 us); the reference
   model and the scenarios assume at most 2 us after the expand command.
   The scenarios leave more time in practice through their QSPI accesses.
7. The design is larger than the requirements estimate. Unit figures of
   commit 997eab2 (LUT4): scheduler 6,666, host transport 1,669, media
   transport 3,602 (together 11,937 against 2,000), sweep engine and lock
   client 3,744 against 2,500, link endpoints 3,621 and 3,892 against 3,000
   (Specification, section 8.1). The placed design of run 3 takes 63,291
   TRELLIS_COMB and 31,173 flip-flops against 43,500 LUTs. The skid buffers
   and registered outputs of the re-timing added about 1,700 LUT4 and 6,000
   flip-flops.
8. The link endpoints use 10 and 12 block RAMs against the estimate of 8
   each; the shell as built uses 108 against 112.
9. Staging has one shared read path, whose load is estimated at about 94 %
   at 3.6 Gb/s each way because each decrypted host sector is read back
   once before it is sent. The rate run (item 1) did not isolate its load.
10. A QSPI write cut in the first frame after a QSPI-domain reset sets no
    STATUS bit.
11. On a media link loss every command in flight completes LINK_LOST; the
    message model lets a command whose media access has not started wait
    for the new session.
12. Counters saturate after about 11 hours at full rate, and only a core
    reset clears them.
13. The Murphi message model was not run with two faults in one run, nor
    with a core reset and two commands on the wide layout: both exceed the
    five-minute limit (runs/murphi.md).
14. Scenario files cannot preset an SRAM word, so the stamp wrap-around
    counterexample is reached only through a clear cut by an SRAM reset.
15. The planted-fault table holds five faults, one in the LPF and one in the
    link endpoint; the scheduler, transports, sweep engine and lock client
    have none yet, because their only covering checks are the top-level
    cases.
16. The scheduler reads an entry's state and writes it six cycles later.
    The scanner, the queries and the message builder can see an update up
    to five cycles late. This was argued safe but has no Murphi model of the
    pipeline, and the action rate (15 million per second against an
    estimated 2.5 million needed) was not measured, so it is one of the
    candidates of item 1. The slot lookup of the queries takes the OR of
    the matching slot numbers, which is right only while each sector of a
    command owns at most one slot; nothing checks that invariant.
17. The sweep record's watermark word after an SRAM-domain restart is
    written after LINK_STATE[3] is set and after the resent requests
    (Specification, section 5.6). No case checks the record's contents.
18. No floorplan. With the shell at about 33,000 LUT positions against the
    16,000 of the estimate, a central cipher region sized for variant G at
    75 % fill (about 45,000 positions) leaves a ring of about 38,000 for the
    shell, over 85 % full once split into unit regions. The shell must
    shrink, or the G region run fuller, before the regions are drawn.
19. The netlist smoke test cannot apply a single domain reset, because
    synthesis merges the domain resets into the board reset, and it runs
    zero-delay and two-state. A netlist build from a working-tree snapshot
    taken during the re-timing, not from a commit, failed host_rw_sizes
    (writes stored, no completion returned) and was not traced.
20. The four-state run covers only the first 60 us of one case.
