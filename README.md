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

    make ci

It needs Yosys, nextpnr-ecp5 with ecppack and the Trellis database, Verilator,
Icarus Verilog and Python 3 with the `cryptography` package. `.ci/run`
installs what is missing and calls `make ci`. Everything is built under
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

STATUS_PLACEHOLDER

## Known issues

KNOWN_ISSUES_PLACEHOLDER
