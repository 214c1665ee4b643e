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
| `make pack` | per-unit synthesis, stitching and nextpnr packing of variant X |
| `make faults` | planted-fault table: every planted fault must be caught |
| `make model` | both Murphi models (outside CI; needs the `rumur` package) |
| `make ooc` | out-of-context place and route of every unit |
| `make release` | place and route of variant X on seeds 1 to 4, and the bitstream |

## Status

The figures below name the run that made them. Unit figures come from the
out-of-context runs recorded in `runs/`, the full-design figures from the
place and route of commit d6cefb9 (`runs/pnr-x.md`), and the testbench results
from the runs of commits 5f887aa and 4c25d0e recorded in `runs/tb-cases.md`.

What is met:

| Item | Result | Source |
|---|---|---|
| Pin and bank plan | every port on its pin, bank and I/O standard, checked against the Trellis database; 10 bad LPFs rejected | `make pins` |
| Murphi models | both pass with every fix; every fix-removed variant reaches its counterexample (review findings 1, 2, 3 and 6, and the further fixes listed there) | `runs/murphi.md` |
| Reference model | 82 unit tests, IEEE Std 1619 and GCM vectors, checker fails on corrupted logs | `make refmodel-test` |
| cipher_xts | full width, 716.8 cycles per sector per lane (limit 819), 120 MHz out of context on every seed | `runs/cipher_xts.md` |
| Unit testbenches | cipher_xts, key_store, management_port, sector_staging, crossing library with a Gray-pointer proof | `make unit` |
| Link endpoint | trains, replays and survives domain resets, drift and clock loss against the independent partner | `make link-unit` |
| Top level | 41 of 42 cases pass, checked bit-exactly by the model: host writes and reads of 1 to 8 sectors at full width, CRC errors with replay, stalls, drifting clocks, a reset of each domain, key loads, the sweep with its failures, halt and resume, and every Murphi counterexample | `make tb-ci`, runs/tb-cases.md |
| Full design | synthesized per unit, stitched, packed, placed and routed once | `runs/pnr-x.md` |
| Planted faults | four faults, one in the LPF, all caught | `make faults`, runs/planted-faults.md |
| CI | `.ci/run` passed from a clean checkout with an empty HOME at commit 4c25d0e in 13 min 49 s, with all 42 cases | `make -j4 ci` |

What is open:

| Item | State |
|---|---|
| Core clock of the full design | 32.9 MHz of 90 (runs/pnr-x.md); SRAM clock 126.3 of 150; media RX word clock 140.3 of 150 |
| Out-of-context margin | staging (115 to 124 MHz) and the link clocks (media RX 151.7 MHz on its worst seed) are below a third faster than their clocks; scheduler, transports, sweep engine and lock client were never timed alone |
| Floorplan | no shell regions and no placement maps yet |
| Variant G | not built |
| Release runs | rate runs, coverage, netlist smoke test, four-state top-level run and seeds 2 to 4 not run |
| Top-level cases | `reset_host_rx` fails (first item of the known issues); `rate_host_3g6` and `rate_mixed` are release runs and were not run |

## Known issues

Each item below is a failing test, a missed target or a weakness found by a
probe, a model or by reasoning.

1. `reset_host_rx` fails (listed in `tests/known_misses.txt`). The link
   endpoint keeps its RX FIFOs and TX queue across a reset of its RX or TX
   domain, although the specification says that leaving UP empties them.
   Commands that reached the RX FIFO before the host link went down are
   therefore delivered after the loss, are not marked abandoned, and get a
   grant that the host, which has given them up, never answers. A read that
   overlaps such a write then waits for it, and the run times out. Blocks
   built before the loss (grants, read data, completions) are also sent
   after the link comes back.
2. The core clock misses 90 MHz by a factor of 2.7 in the full design: a
   combinational valid/ready path runs from the media RX FIFO through the
   media transport into the scheduler's table scan (runs/pnr-x.md).
3. The SRAM clock (126.3 MHz) and the media RX word clock (140.3 MHz) miss
   150 MHz in the full design.
4. nextpnr-ecp5 0.11 prints hold only when it finds a violation, so no hold
   figure exists for any run.
5. The TX word clocks come from PLL outputs instead of CLKDIVF, because
   nextpnr places both dividers of one side on one site. Whether ODDRX2F
   keeps its gearing with such a word clock is not checked on hardware.
6. The SRAM capture latency (edge 4 of clk_sram) was set against the
   testbench SRAM model with an assumed 5.5 ns round trip. The routed
   figures of the SRAM budget (Specification, section 9.1) are not filled in.
7. The 512-bit key expansion takes 229 core cycles (2.5 us); the reference
   model and the scenarios assume at most 2 us after the expand command.
   The scenarios leave more time in practice through their QSPI accesses.
8. The command scheduler with both transports is 10,550 LUT4 against the
   requirements' estimate of 2,000, and the sweep engine with its lock
   client 3,731 against 2,500. The whole design uses 60,374 TRELLIS_COMB
   against the 43,500 LUTs estimated for variant X.
9. The link endpoints use 10 and 12 block RAMs against the estimate of 8;
    the built shell uses about 118 against 112.
10. Staging has one shared read path, whose load is estimated at about 94 %
    at 3.6 Gb/s each way because each decrypted host sector is read back
    once before it is sent. No rate run measured it.
11. A QSPI write cut in the first frame after a QSPI-domain reset sets no
    STATUS bit.
12. The sweep engine does not write the watermark record word after a lock
    write-back, which the specification asks for.
13. On a media link loss every command in flight completes LINK_LOST; the
    message model lets a command whose media access has not started wait
    for the new session.
14. Counters saturate after about 11 hours at full rate, and only a core
    reset clears them.
15. The Murphi message model was not run with two faults in one run, nor
    with a core reset and two commands on the wide layout: both exceed the
    five-minute limit (runs/murphi.md).
16. Scenario files cannot preset an SRAM word, so the stamp wrap-around
    counterexample is reached only through a clear cut by an SRAM reset.
17. The planted-fault table holds four faults; the scheduler, transports,
    sweep engine, lock client and link endpoint have none yet, because their
    only covering checks are the top-level cases.
