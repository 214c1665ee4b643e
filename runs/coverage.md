# Line coverage of the top-level cases

Every case of `tests/ci_cases.txt` ran on a Verilator build with line
coverage of the RTL (`make COVERAGE_JOBS=5 coverage`) at commit 87d6610,
whose RTL is that of commit 997eab2. All 42 cases passed their model check,
and the merged coverage was 96.3 % of the Verilator line points, against
the 90 % of the requirements.

    coverage: 96.3 % of 4813 RTL lines hit (limit 90 %), table in build/coverage/coverage.txt

The files below 95 % are listed. Files of instances and continuous
assignments only have no line points and are not counted.

| File | Lines | Hit | % |
|---|---|---|---|
| rtl/link/link_crc32.v | 29 | 0 | 0.0 |
| rtl/staging/staging_meta.v | 6 | 4 | 66.7 |
| rtl/link/link_tx.v | 207 | 189 | 91.3 |
| rtl/mgmt/management_port.v | 128 | 120 | 93.8 |
| rtl/sched/frame_unpacker.v | 88 | 83 | 94.3 |
| rtl/sched/command_scheduler.v | 1,263 | 1,199 | 94.9 |
| Total | 4,813 | 4,637 | 96.3 |

The lines of `link_crc32.v` are a function that runs only while the design
is elaborated, so they can never be hit, and they are counted as missed.
An earlier run in this session, on the RTL before the last re-timing
commits, gave 96.3 % of 4,722 points. Toggle coverage was not measured.

## Release run of commit 8c87b13

`make release` ran the coverage build again on the RTL of commit 8c87b13
with the 49 cases of `tests/ci_cases.txt`. Every case passed its model
check, and the merged coverage was 96.8 % of 4,844 line points.

    coverage: 96.8 % of 4844 RTL lines hit (limit 90 %), table in build/coverage/coverage.txt

The files below 95 % are listed.

| File | Lines | Hit | % |
|---|---|---|---|
| rtl/link/link_crc32.v | 29 | 0 | 0.0 |
| rtl/staging/staging_meta.v | 6 | 4 | 66.7 |
| rtl/link/link_tx.v | 205 | 187 | 91.2 |
| rtl/sched/frame_unpacker.v | 88 | 83 | 94.3 |

The G build was not measured for coverage, and toggle coverage was not
measured.
