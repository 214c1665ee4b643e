# Committed shell placement

## Placement file from the reference of commit a2eae04

`constraints/shell_placement.tbl` was written by `flow/shell_placement.py`
from the unit maps of seed 3 of run 10 of G (`runs/pnr-g.md`), the reference
of the RTL with the media read fixes, whose RTL is that of this branch. That
run predates the run record that `make flow-reference` now writes, so its
`run.txt` was written from run 10's record (variant g, seed 3, commit
a2eae04, nextpnr-0.11.1, static placer). The X cells came from the packed X
netlist of the same RTL (`make VARIANT=x FLOW_DIR=build/flow/x-locked
flow-pack-only`). The command is the one that `make flow-commit-placement`
runs:

    python3 flow/shell_placement.py <run 10 seed 3>/maps --run <run 10 seed 3>/run.txt \
        --shell link_host link_media staging scheduler host_transport media_transport sweep lock_client keystore mgmt \
        --cipher cipher_gcm <--unit NAME INSTANCE of the X units> --netlist x=build/flow/x-locked/packed.json \
        --out constraints/shell_placement.tbl

| Unit            | Cells  | Only in G |
|-----------------|--------|-----------|
| link_host       | 6,555  | -         |
| link_media      | 7,026  | -         |
| staging         | 3,390  | -         |
| scheduler       | 13,022 | 6         |
| host_transport  | 3,748  | -         |
| media_transport | 7,275  | 232       |
| sweep           | 4,723  | -         |
| lock_client     | 1,885  | -         |
| keystore        | 4,814  | -         |
| mgmt            | 2,071  | -         |
| glue            | 348    | -         |

The 54,857 cells take 1,583,210 bytes with the shared name prefixes, against
5,831,111 bytes of the reference maps. Each unit's SHA-256 in the file is
that of run 10's map. The 238 cells of G only are the flip-flops of the
decrypt tag, nonce and job volume that X's synthesis removes.

## Locked X run, seed 1

The X netlist of the same RTL was placed and routed on seed 1 with every
shell and glue cell bound to the placement file. The flow files and the
placement file of the run have the content of commit b184a6a (the stamp
hashes agree), while its `run.txt` names commit b08458c with local changes,
because the run started before that commit was made.

    make VARIANT=x SEEDS=1 flow-locked

The lock bound 54,619 cells (the file's 54,857 less the 238 of G only) and
moved the data of 150 flip-flops from DI to M. The maps check found no shell
or glue cell off its committed site and no committed cell absent. Every
clock is met, setup and hold, and the 100,984 arrivals equal the analyser's.

| Clock                        | Required (MHz) | Achieved (MHz) | Setup (ns) | Hold (ns) |
|------------------------------|----------------|----------------|------------|-----------|
| clk_core                     | 90             | 92.58          | 0.310      | 0.408     |
| clk_sram                     | 150            | 212.68         | 1.964      | 0.408     |
| u_shell.u_host_link.rx_sclk  | 150            | 197.82         | 1.611      | 0.408     |
| u_shell.u_host_link.tx_sclk  | 150            | 195.92         | 1.562      | 0.408     |
| u_shell.u_media_link.rx_sclk | 150            | 196.35         | 1.573      | 0.408     |
| u_shell.u_media_link.tx_sclk | 150            | 191.09         | 1.433      | 0.408     |
| qspi_sck                     | 50             | 170.04         | 14.119     | 0.408     |

The figures and the bitstream size (1,509,804 bytes) are those of seed 1 of
run 10 of `runs/pnr-x.md`, which was locked to the same sites through the
map folder, so binding the shell from the placement file changes nothing
for the same sites. The shell map hashes equal the file's for every unit but
the scheduler and the media transport, which lack the cells of G only. The
budget script passed on this seed (`make VARIANT=x FLOW_DIR=build/flow/x-locked
SEED=1 REGIONS= LOCK=constraints/shell_placement.tbl flow-io-budget`), every
crossing within its bound.

## Netlist that does not match

The same X netlist was given to the lock as variant G
(`KHICE_VARIANT=g`, nextpnr called directly with the flow's options). The
run stopped after packing, before placement, and wrote no placed netlist:

    floorplan.py: the shell netlist of variant g does not match the committed placement constraints/shell_placement.tbl:
      media_transport: 232 committed cells missing from the netlist, first u_shell.u_media_transport.dec_job_auth_TRELLIS_FF_Q, ...
      scheduler: 6 committed cells missing from the netlist, first u_shell.u_scheduler.enc_job_volume_TRELLIS_FF_Q, ...
    RuntimeError: floorplan.py: 2 differences from the committed placement, listed above

## Regions

`make flow-floorplan` drew `flow/regions.tbl` and `runs/floorplan-regions.png`
from the placement file. Drawn as before, the sweep region holds 3,562 LUTs
in 3,808 sites (93.5 %). With room for a second context (476 LUTs, a tenth of
the sweep engine and lock client) it has 5,872 LUT sites, of which 4,487 are
free of other units' committed LUTs, so the sweep engine fills 79.4 % of them
with one context and 90.0 % with two. The region is enclosed by nearly full
scheduler, staging and media transport tiles, so it grows through scheduler
tiles, and the scheduler region rises to 103.8 %. The cipher region falls
from 43,168 to 42,424 LUT sites, which puts the G cipher (38,778 LUTs) at
91.4 % instead of 89.8 %, and the X cipher (28,682) at 67.6 %.

## Locked G run, seed 1

G was placed and routed on seed 1 with the shell locked to the same file.
As for X, the stamped flow files and the placement file have the content of
commit b184a6a.

    make VARIANT=g SEEDS=1 flow-locked

The lock bound all 54,857 cells of the file and moved no flip-flop's data to
M, since G is the variant of the reference. The maps check found no shell or
glue cell off its committed site and none absent, and every shell map keeps
the hash that the file gives. Every clock is met, setup and hold, the
108,657 arrivals equal the analyser's, and nextpnr printed no hold
violation. `ecppack` packed the bitstream through make (1,648,888 bytes),
and the budget script passed on this seed with every crossing within its
bound.

| Clock                        | Required (MHz) | Achieved (MHz) | Setup (ns) | Hold (ns) |
|------------------------------|----------------|----------------|------------|-----------|
| clk_core                     | 90             | 105.15         | 1.601      | 0.408     |
| clk_sram                     | 150            | 230.15         | 2.321      | 0.408     |
| u_shell.u_host_link.rx_sclk  | 150            | 196.93         | 1.588      | 0.408     |
| u_shell.u_host_link.tx_sclk  | 150            | 197.01         | 1.590      | 0.408     |
| u_shell.u_media_link.rx_sclk | 150            | 196.35         | 1.573      | 0.408     |
| u_shell.u_media_link.tx_sclk | 150            | 191.09         | 1.433      | 0.408     |
| qspi_sck                     | 50             | 170.65         | 14.140     | 0.408     |

The core clock keeps 1.601 ns here, against 0.984 ns in the free reference
run (seed 3 of run 10) whose shell sites it keeps. Only seed 1 of each
variant was run, so `flow/seed_report.py` fails both variants on "other
seeds met: none", as the release rule requires.

## Placement file of release 1.1

The placement file was written again from the reference of the release RTL,
seed 2 of run 11 of G (`runs/pnr-g.md`, commit 781142a, every clock met),
with the packed X netlist of the same commit:

    make REF_SEED=2 flow-commit-placement

It holds 57,008 cells in 1,635,125 bytes. The X netlist lacks 1,140 of
them, most of them registers of the boundary buffers that carry G-only job
fields (the decrypt tag and nonce and the job volume), which X's synthesis
removes.

| Unit            | Cells  | Only in G |
|-----------------|--------|-----------|
| link_host       | 6,555  | -         |
| link_media      | 7,019  | -         |
| staging         | 3,390  | -         |
| scheduler       | 12,617 | 6         |
| host_transport  | 3,747  | -         |
| media_transport | 8,316  | 999       |
| sweep           | 5,333  | -         |
| lock_client     | 1,765  | -         |
| keystore        | 4,709  | -         |
| mgmt            | 2,520  | -         |
| glue            | 1,037  | 135       |

The region table and the picture were drawn from it in the same command.
Without the room for a second context the sweep region holds 4,082 LUTs in
4,312 sites (94.7 %). With the room it has 6,480 sites, 5,112 of them free
of other units' cells, for 79.9 % fill with one context and 90.0 % with the
unit 518 LUTs larger. The room passes through scheduler tiles, which takes
the scheduler region from 86.8 to 90.8 % and the G cipher from 93.0 to
95.4 % of its region (41,760 LUT sites for 39,843 LUTs).

## Placing one unit again

A change confined to one shell unit, such as the sweep engine's second
context, is placed again without a new reference run. The units named in
`REPLACE` lose their committed sites and are constrained to their regions of
`flow/regions.tbl`, while every other shell and glue cell is matched and
bound as in a locked run:

    make VARIANT=g SEEDS="1 2 3 4" REPLACE=sweep flow-replaced
    python3 flow/seed_report.py build/flow/g-replaced 1 2 3 4 --variant g --committed 1 --replaced sweep
    make VARIANT=g FLOW_DIR=build/flow/g-replaced SEED=1 REGIONS=flow/regions.tbl \
        LOCK=constraints/shell_placement.tbl REPLACE=sweep flow-io-budget

The budget command must repeat the settings of the run, or the changed
stamp places and routes the seed again.

The committed cells of other units inside the sweep region keep their
sites, so the fill is taken over the sites that they leave free. The G
netlist of commit 8c33e74's RTL was packed and given to `flow/floorplan.py`
with `REPLACE=sweep`, and nextpnr was stopped right after that script, so
nothing was placed. Every kept unit and the glue matched the placement
file, 51,675 cells were bound and the 5,333 sweep cells were freed. The
fill of the sweep region is given below.

| Site   | In region | Held by kept cells | Free  | Sweep cells | Fill   |
|--------|-----------|--------------------|-------|-------------|--------|
| LUT    | 6,480     | 1,368              | 5,112 | 4,082       | 79.9 % |
| FF     | 6,480     | 768                | 5,712 | 1,229       | 21.5 % |
| DP16KD | 0         | 0                  | 0     | 0           | -      |

The LUT figures equal those of the region table (Specification 8.12), and
the 518 LUTs of a second context would bring the fill to 90.0 %.

The first version of the script freed the sweep cells and nothing else. On
the small design of the flow self-test the static placer then left eight
flip-flops unplaced, each one paired by the packer with a glue LUT that
kept its site, and nextpnr aborted in global routing
(`Assertion failure: bel != BelId()`). Such a flip-flop now takes its data
on M and is bound alone to the tile of its region nearest its driver that no
kept cell uses, since slices of one tile can share their clock and set or
reset. In G this applies to two sweep registers:

    u_shell.u_sweep.ctl_ack_TRELLIS_FF_Q (fed by u_shell.sweep_select_LUT4_Z at X97/Y13/SLICEA.K0) bound to X97/Y12/SLICEA.FF0
    u_shell.u_sweep.u_reset.chain_TRELLIS_FF_Q (fed by $PACKER_VCC at X44/Y2/SLICEA.K0) bound to X51/Y7/SLICEA.FF0

The second driver lies in the scheduler region, so that register could not
have been placed inside the sweep region at all. The reverse pairing, a
kept flip-flop fed by a replaced LUT, made nextpnr abort during placement
on the small design (`Assertion failure: slot == nullptr`), so it stops the
run before placement. G has no such pairing with the sweep engine.

`make test-flow` covers the run on the small design: the grown right unit
placed again in a region over committed left sites (1,080 LUT sites, 115 of
them held by left), a region whose 432 LUT sites would hold its 332 LUTs but
whose 224 free ones do not, a changed unit that is not named, a glue
register paired with a right LUT, a right cell moved outside its region,
and the seed report on a replaced unit that is not named, a cell outside
and a kept hash that differs between seeds.

No place-and-route run of the full design was made with `REPLACE`, and no
sweep netlist with a second context exists yet, so there is no timing
figure, bitstream or seed report for it. The sweep placement of such a run
differs between seeds and variants, and `flow/shell_placement.py` does not
yet accept its run record, so the new sweep sites cannot be committed from
it.

## Placement file of the port-mend RTL

The link endpoints' netlists changed with the forwarded-clock fix of the
port mends, and most of their cells were renamed, so no unit could be placed
again against the release 1.2 placement (`flow/floorplan.py` also refuses to
place again a unit that holds CLKDIVF, ECLKSYNCB or TRELLIS_ECLKBUF cells).
The placement file was written again from seed 2 of run 14 of G
(`runs/pnr-g.md`), with the packed X netlist of the same commit:

    make REF_SEED=2 flow-reference
    make REF_SEED=2 flow-commit-placement

The second command first failed in the writer, because the run record
gained a `router` line when the full runs moved to router1 and
`flow/shell_placement.py` rejected it. The writer now accepts the line and
carries it into the file, and the flow self-test rejects an unknown field
(`placement_run_field`).

The writer's first output came from the maps of the first seed 2 run, whose
run record had been overwritten; the run of commit b72b28d repeated it, and
the command above on that tree wrote a byte-identical file. It holds 62,065
cells in 1,794,713 bytes. The X netlist lacks 1,141 of them.

| Unit            | Cells  | Only in G |
|-----------------|--------|-----------|
| link_host       | 6,556  | -         |
| link_media      | 7,023  | -         |
| staging         | 3,390  | -         |
| scheduler       | 15,883 | 6         |
| host_transport  | 4,050  | -         |
| media_transport | 8,368  | 1,000     |
| sweep           | 6,761  | -         |
| lock_client     | 1,768  | -         |
| keystore        | 4,709  | -         |
| mgmt            | 2,520  | -         |
| glue            | 1,037  | 135       |

The free placement mixes the units more than run 11 did. With the room of
10 % of the sweep engine and lock client at 90 % fill, the region drawing
took tiles of full neighbours and left the scheduler region at 197.6 %, the
lock client at 183.2 % and the host link at 133.5 % of their LUT sites, with
only 45.4 % of the scheduler's LUTs inside its region, while the table's
header said that no shell region was above 100 %. The room step now takes a
tile from a shell region only while that region stays within its fill, and
the script fails on any region above it after the room. On this placement it
then fails (`no tile left beside sweep for its room`). The second context is
in the placed netlist, so the region table is now drawn without a room
(Specification 8.12): every region is within 100 %, the sweep engine at
98.8 %. Regions matter only to `flow-replaced`; the release binds every
shell and glue cell.

## Placement file of the restart-count RTL

The restart count (`runs/restart-count.md`) changed the scheduler and the
sweep engine, and with them most of their cell names, so the placement file
was written again from seed 1 of run 16 of G (`runs/pnr-g.md`), with the
packed X netlist of the same commit (cf86489):

    make VARIANT=g FLOW_DIR=build/flow/reference REGIONS= LOCK= SEEDS="1 2 3 4" -j4 flow-seeds
    make REF_SEED=1 flow-commit-placement

The file holds 62,160 cells in 1,801,005 bytes. The X netlist lacks 1,141 of
them, as before.

| Unit            | Cells  | Only in G |
|-----------------|--------|-----------|
| link_host       | 6,556  | -         |
| link_media      | 7,023  | -         |
| staging         | 3,390  | -         |
| scheduler       | 15,951 | 6         |
| host_transport  | 4,050  | -         |
| media_transport | 8,368  | 1,000     |
| sweep           | 6,788  | -         |
| lock_client     | 1,768  | -         |
| keystore        | 4,709  | -         |
| mgmt            | 2,520  | -         |
| glue            | 1,037  | 135       |

The region table was drawn from it without a room. Every shell region is
within its LUT sites, the sweep engine at 94.9 % and the scheduler at
91.8 %, with 89.9 % and 90.0 % of their LUTs inside their regions.
