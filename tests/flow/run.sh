#!/usr/bin/env bash
# ============================================================================
# run.sh : flow script regression on a small design
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FLOW_TEST_DIR:-$root/build/flow/tests/flow}
cases=$root/tests/cases
rm -rf "$work"
mkdir -p "$work"
cd "$root"
failures=0

fail() {
    echo "flow: FAIL: $*" >&2
    failures=$((failures + 1))
}

# Run a command that must fail and print the given text.
expect_failure() {
    local name=$1 text=$2
    shift 2
    if "$@" > "$work/$name.out" 2>&1; then
        fail "$name passed"
    elif ! grep -qF -- "$text" "$work/$name.out"; then
        fail "$name failed without '$text':"
        cat "$work/$name.out" >&2
    else
        echo "flow: $name rejected as expected"
    fi
}

device=(--85k --package CABGA756 --speed 8)

# ----------------------------------------------------------------------------
# Reference run
# ----------------------------------------------------------------------------
yosys -q -p "read_verilog $cases/flow_tiny.v; synth_ecp5 -nowidelut -top flow_tiny -json $work/tiny.json"
nextpnr-ecp5 "${device[@]}" --json "$work/tiny.json" --lpf "$cases/flow_tiny.lpf" --placer static \
    --report "$work/good.json" --detailed-timing-report --sdf "$work/good.sdf" \
    --placed-svg "$work/good.svg" -l "$work/good.log" -q
python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" --sdf "$work/good.sdf" --picture "$work/good.svg" \
    "$work/good.log" "$work/good.json" > "$work/good.txt" || fail "report rejected the reference run"
grep -qE "^  fast +clk_fast .* pass +[0-9.]+ +0\.[0-9]{3}$" "$work/good.txt" \
    || fail "reference report gives no positive hold slack for clk_fast"

# ----------------------------------------------------------------------------
# Report parser rejects bad input
# ----------------------------------------------------------------------------
nextpnr-ecp5 "${device[@]}" --json "$work/tiny.json" --lpf "$cases/flow_tiny.lpf" --pack-only \
    -l "$work/pack.log" -q
expect_failure report_unrouted "no routing section" \
    python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" --sdf "$work/good.sdf" "$work/pack.log" "$work/good.json"

sed '$d' "$work/good.log" | grep -v "Program finished normally" > "$work/truncated.log"
expect_failure report_truncated "did not finish" \
    python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" --sdf "$work/good.sdf" "$work/truncated.log" "$work/good.json"

sed 's/MHz (PASS at/MHz PASS at/' "$work/good.log" > "$work/garbled.log"
expect_failure report_garbled "cannot parse timing line" \
    python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" --sdf "$work/good.sdf" "$work/garbled.log" "$work/good.json"

python3 -c "import json, sys; r = json.load(open(sys.argv[1])); del r['fmax']; json.dump(r, open(sys.argv[2], 'w'))" \
    "$work/good.json" "$work/nofmax.json"
expect_failure report_no_fmax "no 'fmax' section" \
    python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" --sdf "$work/good.sdf" "$work/good.log" "$work/nofmax.json"

{ cat "$cases/flow_tiny_clocks.tbl"; echo "ghost     clk_ghost  10    lpf      fmax"; } > "$work/ghost.tbl"
expect_failure report_missing_clock "clock ghost (clk_ghost) missing from the report" \
    python3 flow/report.py --clocks "$work/ghost.tbl" --sdf "$work/good.sdf" "$work/good.log" "$work/good.json"

grep -v "^slow" "$cases/flow_tiny_clocks.tbl" > "$work/unlisted.tbl"
expect_failure report_unlisted_clock "not in the clock table" \
    python3 flow/report.py --clocks "$work/unlisted.tbl" --sdf "$work/good.sdf" "$work/good.log" "$work/good.json"

sed 's/^fast      clk_fast   200/fast      clk_fast   250/' "$cases/flow_tiny_clocks.tbl" > "$work/wrong.tbl"
expect_failure report_wrong_frequency "table says 250" \
    python3 flow/report.py --clocks "$work/wrong.tbl" --sdf "$work/good.sdf" "$work/good.log" "$work/good.json"

# ----------------------------------------------------------------------------
# Hold slack
# ----------------------------------------------------------------------------
expect_failure report_no_sdf "needs --sdf" \
    python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" "$work/good.log" "$work/good.json"

# A clock left on fabric routing skews the shift register enough for hold to fail.
if nextpnr-ecp5 "${device[@]}" --json "$work/tiny.json" --lpf "$cases/flow_tiny.lpf" --placer static \
        --no-promote-globals --report "$work/hold.json" --detailed-timing-report --sdf "$work/hold.sdf" \
        -l "$work/hold.log" -q > /dev/null 2>&1; then
    fail "nextpnr passed a run that should violate hold"
fi
expect_failure report_hold "hold slack of clk_fast (posedge) is -" \
    python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" --sdf "$work/hold.sdf" \
    "$work/hold.log" "$work/hold.json"

# The computed worst slack must be the one nextpnr printed for its worst violation.
printed=$(grep -m1 -E "^Info: +hold " "$work/hold.log" | awk '{print $4}')
computed=$(sed -n 's/^  clk_fast  posedge  [0-9]*  *\(-[0-9.]*\) .*/\1/p' "$work/report_hold.out")
python3 -c "import sys; sys.exit(abs(float('$printed') - float('$computed')) > 0.006)" 2>/dev/null \
    || fail "computed hold slack '$computed' is not nextpnr's printed '$printed'"

python3 -c "import json, sys; r = json.load(open(sys.argv[1])); del r['detailed_net_timings']; json.dump(r, open(sys.argv[2], 'w'))" \
    "$work/good.json" "$work/nodetail.json"
expect_failure report_no_detail "no detailed_net_timings" \
    python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" --sdf "$work/good.sdf" \
    "$work/good.log" "$work/nodetail.json"

# An SDF that is not the one of the run gives arrivals unlike the analyser's.
python3 - "$work/good.sdf" "$work/foreign.sdf" <<'EOF'
import re, sys
lines = open(sys.argv[1]).read().split("\n")
index = next(i for i, line in enumerate(lines) if re.search(r"INTERCONNECT shift_TRELLIS_FF_Q_\d+/Q ", line))
lines[index] = re.sub(r":(\d+)\)", lambda match: f":{int(match.group(1)) + 900})", lines[index])
open(sys.argv[2], "w").write("\n".join(lines))
EOF
cmp -s "$work/good.sdf" "$work/foreign.sdf" && fail "foreign SDF not changed"
expect_failure report_foreign_sdf "differ from nextpnr's analyser" \
    python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" --sdf "$work/foreign.sdf" \
    "$work/good.log" "$work/good.json"

sed 's/(TIMESCALE 1ps)/(TIMESCALE 1ns)/' "$work/good.sdf" > "$work/timescale.sdf"
expect_failure report_sdf_timescale "expected TIMESCALE 1ps" \
    python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" --sdf "$work/timescale.sdf" \
    "$work/good.log" "$work/good.json"

# A printed violation that the computation does not find is a failure too.
sed 's/^\(Info: Max frequency for clock *.clk_slow.*\)$/\1\nInfo: 1 Hold\/min time violations (showing 10 worst paths):\nERROR: Hold\/min time violation for clock '"'"'posedge clk_slow'"'"':\nInfo:       hold -0.23 -0.50 Source sync_TRELLIS_FF_Q_1.M/' \
    "$work/good.log" > "$work/printed.log"
expect_failure report_hold_disagrees "nextpnr printed a worst hold slack of -0.50 ns" \
    python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" --sdf "$work/good.sdf" \
    "$work/printed.log" "$work/good.json"

# ----------------------------------------------------------------------------
# Regions and locked shell sites
# ----------------------------------------------------------------------------
yosys -q -p "read_verilog $cases/flow_units.v; synth_ecp5 -nowidelut -noflatten -top flow_units -json $work/units.json"
units=(--unit left u_left --unit right u_right --unit cipher_test u_crypt)
floorplan() {
    local name=$1 regions=$2 seed=$3
    shift 3
    env KHICE_REGIONS="$regions" KHICE_UNITS="left=u_left right=u_right cipher_test=u_crypt" \
        KHICE_FLOORPLAN="$work/$name.floorplan" KHICE_VARIANT=t "$@" \
        nextpnr-ecp5 "${device[@]}" --json "${netlist:-$work/units.json}" --lpf "$cases/flow_units.lpf" --placer static \
        --seed "$seed" --pre-place flow/floorplan.py --write "$work/$name.json" -l "$work/$name.log" -q
}

floorplan reference "$cases/flow_units_regions.tbl" 1 > "$work/reference.out" 2>&1 \
    || { cat "$work/reference.out" >&2; fail "floorplan rejected the reference regions"; }
python3 flow/placement_maps.py "$work/reference.json" "${units[@]}" --out "$work/reference.maps" \
    > "$work/reference.hashes" || fail "no maps of the reference run"
python3 - "$cases/flow_units_regions.tbl" "$work/reference.maps" <<'EOF' || fail "a unit cell lies outside its region"
import re, sys
boxes = {}
for line in open(sys.argv[1]):
    fields = line.split("#", 1)[0].split()
    if fields:
        boxes.setdefault(fields[0], []).append([int(value) for value in fields[1:]])
regions = {"left": boxes["left"], "right": boxes["right"], "cipher_test": boxes["cipher"],
           "glue": boxes["left"] + boxes["right"]}
outside = 0
for unit, rects in regions.items():
    for line in open(f"{sys.argv[2]}/{unit}.map"):
        cell, site = line.split()
        x, y, kind = re.match(r"X(\d+)/Y(\d+)/(\w+)", site).groups()
        if kind.startswith("SLICE"):
            if not any(x0 <= int(x) <= x1 and y0 <= int(y) <= y1 for x0, y0, x1, y1 in rects):
                outside += 1
sys.exit(outside != 0)
EOF

# Committed placement of the reference run
commit_placement() {
    local maps=$1 out=$2
    python3 flow/shell_placement.py "$maps" --run "$work/reference.run" --shell left right --cipher cipher_test \
        --out "$out"
}
printf '%s\n' "variant t" "seed 1" "commit $(printf '0%.0s' {1..40})" "nextpnr test" "placer static" \
    "router router1" > "$work/reference.run"
commit_placement "$work/reference.maps" "$work/reference.tbl" > "$work/commit.out" 2>&1 \
    || { cat "$work/commit.out" >&2; fail "no committed placement from the reference maps"; }
sed 's/^commit .*/commit 1234567-modified/' "$work/reference.run" > "$work/modified.run"
expect_failure placement_modified "not from a committed tree" \
    python3 flow/shell_placement.py "$work/reference.maps" --run "$work/modified.run" --shell left right \
    --cipher cipher_test --out "$work/modified.tbl"
grep -q '^run  *router  *router1$' "$work/reference.tbl" || fail "the committed placement lacks the reference run's router"
sed 's/^router .*/route router1/' "$work/reference.run" > "$work/unknown.run"
expect_failure placement_run_field "unparsed line 'route router1'" \
    python3 flow/shell_placement.py "$work/reference.maps" --run "$work/unknown.run" --shell left right \
    --cipher cipher_test --out "$work/unknown.tbl"
sed '$d' "$work/reference.tbl" > "$work/truncated.tbl"
expect_failure placement_truncated "cell count differs" python3 flow/shell_placement.py --summary "$work/truncated.tbl"

floorplan locked "$cases/flow_units_regions.tbl" 9 KHICE_LOCK="$work/reference.tbl" > "$work/locked.out" 2>&1 \
    || { cat "$work/locked.out" >&2; fail "locked run failed"; }
python3 flow/placement_maps.py "$work/locked.json" "${units[@]}" --out "$work/locked.maps" \
    --placement "$work/reference.tbl" --variant t > "$work/locked.hashes" || fail "the locked run moved a shell cell"
cp -r "$work/reference.maps" "$work/moved.maps"
sed -i '1s/SLICE\([A-D]\)/SLICEX\1/' "$work/moved.maps/left.map"
expect_failure map_moved "cells off their kept site" \
    python3 flow/placement_maps.py "$work/locked.json" "${units[@]}" --out "$work/moved.check" \
    --reference "$work/moved.maps"

# The lock alone, without regions
floorplan lock_only "" 5 KHICE_LOCK="$work/reference.tbl" > "$work/lock_only.out" 2>&1 \
    || { cat "$work/lock_only.out" >&2; fail "locked run without regions failed"; }
python3 flow/placement_maps.py "$work/lock_only.json" "${units[@]}" --out "$work/lock_only.maps" \
    --placement "$work/reference.tbl" --variant t > "$work/lock_only.hashes" || fail "the lock alone moved a shell cell"
for unit in left right glue; do
    [ "$(grep -m1 "^$unit " "$work/reference.hashes")" = "$(grep -m1 "^$unit " "$work/locked.hashes")" ] \
        || fail "locked run moved shell unit $unit"
done

# Seed verdict: the committed seed and one other must meet every clock and
# keep the committed placement, with a bitstream each.
for seed in 1 2 3; do
    mkdir -p "$work/seeds/seed$seed"
    cp "$work/good.txt" "$work/seeds/seed$seed/report.txt"
    cp "$work/locked.hashes" "$work/seeds/seed$seed/maps.txt"
done
echo bitstream > "$work/seeds/seed1/khardung.bit"
sed -i '/^  slow /s/ pass / FAIL /' "$work/seeds/seed2/report.txt"
echo bitstream > "$work/seeds/seed2/khardung.bit"
expect_failure seeds_one_met "other seeds met: none" \
    python3 flow/seed_report.py "$work/seeds" 1 2 3 --variant t --committed 1
echo bitstream > "$work/seeds/seed3/khardung.bit"
sed -i -E 's/^(left +[0-9]+ +)0( +0)$/\13\2/' "$work/seeds/seed3/maps.txt"
expect_failure seeds_moved "maps check 3 moved" \
    python3 flow/seed_report.py "$work/seeds" 1 2 3 --variant t --committed 1
cp "$work/locked.hashes" "$work/seeds/seed3/maps.txt"
python3 flow/seed_report.py "$work/seeds" 1 2 3 --variant t --committed 1 > "$work/seeds.out" 2>&1 \
    || { cat "$work/seeds.out" >&2; fail "seed verdict rejected two seeds that meet every clock"; }
[ "$(grep "^cipher_test " "$work/reference.hashes")" != "$(grep "^cipher_test " "$work/locked.hashes")" ] \
    || fail "the cipher did not move under another seed, so the lock shows nothing"

# Regions drawn from the committed placement hold every unit. The left
# region, at 52 % fill as drawn, must grow to keep room for 30 % more LUTs
# at 55 % fill.
python3 flow/draw_regions.py "$work/reference.tbl" --shell left right --block 2 2 \
    --room left 0.30 --room-fill 0.55 --out "$work/drawn.tbl" > "$work/drawn.out" \
    || fail "no regions drawn from the committed placement"
python3 - "$work/drawn.out" <<'EOF' || fail "the left region did not grow to its room at 55 % fill"
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"^left grown by \d+ LUTs: \d+ LUTs in \d+ free LUT sites of (\d+), ([\d.]+)% fill$", text, re.M)
sys.exit(not match or int(match[1]) <= 544 or float(match[2]) > 55.0)
EOF
floorplan drawn "$work/drawn.tbl" 3 > "$work/drawn_run.out" 2>&1 \
    || { cat "$work/drawn_run.out" >&2; fail "floorplan rejected the drawn regions"; }
{ cat "$work/reference.tbl"; echo "u_left.extra_cell nowhere"; } > "$work/garbled.tbl"
expect_failure draw_garbled "unparsed line" \
    python3 flow/draw_regions.py "$work/garbled.tbl" --shell left right --out "$work/garbled_regions.tbl"

# A larger cipher renumbers the packer's own carry cells, and the shell must
# still land on the same sites.
grep -q '^\$chain:' "$work"/reference.maps/{left,right}.map || fail "no packer carry cell in the shell maps"
yosys -q -p "read_verilog $cases/flow_units.v; chparam -set CRYPT_DEPTH 64 flow_units; \
             synth_ecp5 -nowidelut -noflatten -top flow_units -json $work/bigger_units.json"
netlist=$work/bigger_units.json floorplan bigger "$cases/flow_units_regions.tbl" 9 KHICE_LOCK="$work/reference.tbl" > "$work/bigger.out" 2>&1 \
    || { cat "$work/bigger.out" >&2; fail "locked run with a larger cipher failed"; }
python3 flow/placement_maps.py "$work/bigger.json" "${units[@]}" --out "$work/bigger.maps" > "$work/bigger.hashes" \
    || fail "no maps of the run with a larger cipher"
for unit in left right glue; do
    [ "$(grep "^$unit " "$work/reference.hashes")" = "$(grep "^$unit " "$work/bigger.hashes")" ] \
        || fail "a larger cipher moved shell unit $unit"
done

{ cat "$cases/flow_units_regions.tbl"; echo "right  19  19  30  30"; } > "$work/overlap.tbl"
expect_failure floorplan_overlap "overlap at X19/Y19" floorplan overlap "$work/overlap.tbl" 1

sed 's/^left .*/left       10   10   12   12/' "$cases/flow_units_regions.tbl" > "$work/small.tbl"
expect_failure floorplan_full "left needs" floorplan small "$work/small.tbl" 1

grep -v "^right" "$cases/flow_units_regions.tbl" > "$work/missing.tbl"
expect_failure floorplan_missing "units without a region: right" floorplan missing "$work/missing.tbl" 1

# A shell that no longer matches the committed placement stops the run
# before placement: a left cell without a site, a committed right cell that
# the netlist lacks, and a left flip-flop committed to a LUT site.
cp -r "$work/reference.maps" "$work/changed.maps"
sed -i '1d' "$work/changed.maps/left.map"
echo "u_right.stage[99]_TRELLIS_FF_Q X30/Y10/SLICEA.FF0" >> "$work/changed.maps/right.map"
sed -i '0,/\.FF0$/s/\.FF0$/.K0/' "$work/changed.maps/left.map"
commit_placement "$work/changed.maps" "$work/changed.tbl" > /dev/null || fail "no placement from the changed maps"
expect_failure floorplan_changed "does not match the committed placement" \
    floorplan changed "$cases/flow_units_regions.tbl" 9 KHICE_LOCK="$work/changed.tbl"
for text in "left: 1 cells without a committed site" \
            "right: 1 committed cells missing from the netlist, first u_right.stage[99]_TRELLIS_FF_Q" \
            "left: 1 cells of another type than their site"; do
    grep -qF -- "$text" "$work/floorplan_changed.out" || fail "the mismatch list lacks '$text'"
done
[ ! -e "$work/changed.json" ] || fail "a run that does not match the committed placement wrote a placed netlist"

# ----------------------------------------------------------------------------
# Shell unit placed again
# ----------------------------------------------------------------------------
# The right unit grows by four stages and is placed again inside its region,
# which also covers committed left sites. Left and glue keep their sites, and
# the right input register, paired with glue LUTs beside the region, is bound
# inside it.
yosys -q -p "read_verilog $cases/flow_units.v; chparam -set RIGHT_DEPTH 28 flow_units; \
             synth_ecp5 -nowidelut -noflatten -top flow_units -json $work/grown_units.json"
netlist=$work/grown_units.json floorplan replaced "$cases/flow_units_replace.tbl" 7 \
    KHICE_LOCK="$work/reference.tbl" KHICE_REPLACE=right > "$work/replaced.out" 2>&1 \
    || { cat "$work/replaced.out" >&2; fail "run with right placed again failed"; }
awk '$1 == "right" && $2 == "LUT" { found = $4 > 0 && $5 == $3 - $4 } END { exit !found }' \
    "$work/replaced.floorplan" || fail "the floorplan report counts no kept left site in the right region"
grep -qE '^u_right\.captured_TRELLIS_FF_Q.* bound to X[0-9]+/Y[0-9]+/SLICE[A-D]\.FF0$' "$work/replaced.floorplan" \
    || fail "no right flip-flop fed by a glue LUT was bound inside the right region"
python3 flow/placement_maps.py "$work/replaced.json" "${units[@]}" --out "$work/replaced.maps" \
    --placement "$work/reference.tbl" --variant t --replaced right --regions "$cases/flow_units_replace.tbl" \
    > "$work/replaced.hashes" || fail "maps check rejected right placed again inside its region"
for unit in left glue; do
    [ "$(grep -m1 "^$unit " "$work/reference.hashes")" = "$(grep -m1 "^$unit " "$work/replaced.hashes")" ] \
        || fail "placing right again moved kept unit $unit"
done
[ "$(grep -m1 "^right " "$work/reference.hashes")" != "$(grep -m1 "^right " "$work/replaced.hashes")" ] \
    || fail "right kept its reference map, so it was not placed again"

# A region whose sites would hold the grown unit, but not once the committed
# left sites in it are taken, stops the run before placement.
netlist=$work/grown_units.json expect_failure replaced_full "a replaced unit does not fit its region: right needs" \
    floorplan tight "$cases/flow_units_tight.tbl" 7 KHICE_LOCK="$work/reference.tbl" KHICE_REPLACE=right
awk '$1 == "right" && $2 == "LUT" { found = $3 >= $6 && $6 > $5 } END { exit !found }' \
    "$work/tight.floorplan" || fail "the tight right region does not hold more sites than cells"
[ ! -e "$work/tight.json" ] || fail "a replaced unit that does not fit its region was placed"

# A changed unit that is not named for placing again still stops the run.
netlist=$work/grown_units.json expect_failure replaced_kept_changed "does not match the committed placement" \
    floorplan kept_changed "$cases/flow_units_replace.tbl" 7 KHICE_LOCK="$work/reference.tbl" KHICE_REPLACE=left
grep -qE "^  right: [0-9]+ cells without a committed site" "$work/replaced_kept_changed.out" \
    || fail "the mismatch list lacks the changed right cells"
[ ! -e "$work/kept_changed.json" ] || fail "a changed unit that is not placed again was placed"
expect_failure replaced_cipher "KHICE_REPLACE names cipher_test, not shell units" \
    floorplan replaced_cipher "$cases/flow_units_replace.tbl" 7 KHICE_LOCK="$work/reference.tbl" KHICE_REPLACE=cipher_test
expect_failure replaced_no_regions "KHICE_REPLACE needs KHICE_LOCK and KHICE_REGIONS" \
    floorplan replaced_no_regions "" 7 KHICE_LOCK="$work/reference.tbl" KHICE_REPLACE=right

# A glue register that the packer paired with a right LUT cannot keep its
# site while right is placed again, so the run stops before placement.
yosys -q -p "read_verilog $cases/flow_units.v; chparam -set GLUE_OUTPUT 1 flow_units; \
             synth_ecp5 -nowidelut -noflatten -top flow_units -json $work/glue_units.json"
netlist=$work/glue_units.json floorplan glue_reference "$cases/flow_units_regions.tbl" 1 \
    > "$work/glue_reference.out" 2>&1 || { cat "$work/glue_reference.out" >&2; fail "no reference with a glue register"; }
python3 flow/placement_maps.py "$work/glue_reference.json" "${units[@]}" --out "$work/glue_reference.maps" \
    > /dev/null || fail "no maps of the reference with a glue register"
commit_placement "$work/glue_reference.maps" "$work/glue_reference.tbl" > /dev/null \
    || fail "no placement from the reference with a glue register"
netlist=$work/glue_units.json expect_failure replaced_paired_glue "locked flip-flops are fed on DI by a replaced LUT" \
    floorplan glue_replaced "$cases/flow_units_replace.tbl" 7 KHICE_LOCK="$work/glue_reference.tbl" KHICE_REPLACE=right
[ ! -e "$work/glue_replaced.json" ] || fail "a glue register paired with a replaced LUT was placed"

# A right cell moved outside its region fails the maps check.
python3 - "$work/replaced.json" "$work/outside.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
top = next(module for module in design["modules"].values() if "top" in module.get("attributes", {}))
cell = next(body for name, body in sorted(top["cells"].items())
            if name.startswith("u_right.") and body["type"] == "TRELLIS_COMB")
cell["attributes"]["NEXTPNR_BEL"] = "X12/Y12/SLICEA.K0"
json.dump(design, open(sys.argv[2], "w"))
EOF
expect_failure maps_outside "right: 1 cells outside its region" \
    python3 flow/placement_maps.py "$work/outside.json" "${units[@]}" --out "$work/outside.maps" \
    --placement "$work/reference.tbl" --variant t --replaced right --regions "$cases/flow_units_replace.tbl"
expect_failure maps_not_replaced "cells off their kept site" \
    python3 flow/placement_maps.py "$work/replaced.json" "${units[@]}" --out "$work/not_replaced.maps" \
    --placement "$work/reference.tbl" --variant t

# Seed verdict of runs with right placed again
for seed in 1 2; do
    mkdir -p "$work/replaced_seeds/seed$seed"
    cp "$work/good.txt" "$work/replaced_seeds/seed$seed/report.txt"
    cp "$work/replaced.hashes" "$work/replaced_seeds/seed$seed/maps.txt"
    echo bitstream > "$work/replaced_seeds/seed$seed/khardung.bit"
done
python3 flow/seed_report.py "$work/replaced_seeds" 1 2 --variant t --committed 1 --replaced right \
    > "$work/replaced_seeds.out" 2>&1 \
    || { cat "$work/replaced_seeds.out" >&2; fail "seed verdict rejected two seeds with right placed again"; }
expect_failure seeds_replaced_unnamed "right placed again, expected none" \
    python3 flow/seed_report.py "$work/replaced_seeds" 1 2 --variant t --committed 1
sed -i -E 's/^(right +[0-9]+ +)0$/\12/' "$work/replaced_seeds/seed2/maps.txt"
expect_failure seeds_replaced_outside "right 2 outside its region" \
    python3 flow/seed_report.py "$work/replaced_seeds" 1 2 --variant t --committed 1 --replaced right
cp "$work/replaced.hashes" "$work/replaced_seeds/seed2/maps.txt"
sed -i -E 's/^(left +[0-9]+ +)[0-9a-f]([0-9a-f]{63})$/\1x\2/' "$work/replaced_seeds/seed2/maps.txt"
expect_failure seeds_kept_hash "the maps of kept units left differ between seeds" \
    python3 flow/seed_report.py "$work/replaced_seeds" 1 2 --variant t --committed 1 --replaced right

# ----------------------------------------------------------------------------
# Clock script fails on a missing net
# ----------------------------------------------------------------------------
{ cat "$cases/flow_tiny_clocks.tbl"; echo "ghost     clk_ghost  10    script   fmax"; } > "$work/script.tbl"
expect_failure clocks_missing_net "clock nets missing from the netlist" \
    env KHICE_CLOCKS="$work/script.tbl" nextpnr-ecp5 "${device[@]}" --json "$work/tiny.json" \
    --lpf "$cases/flow_tiny.lpf" --pre-pack flow/clocks.py --pack-only -q

# ----------------------------------------------------------------------------
# Boundary check
# ----------------------------------------------------------------------------
yosys -q -p "read_verilog $cases/flow_boundary.v; synth_ecp5 -nowidelut -top flow_boundary; \
    rename flow_boundary unit_boundary; write_json $work/boundary.json"
python3 flow/check_boundaries.py "$work/boundary.json" --registered rst_n --allow "through deep" \
    > "$work/boundary_good.out" 2>&1 || { cat "$work/boundary_good.out" >&2; fail "boundary check rejected allowed ports"; }
expect_failure boundary_through "output through depends combinationally on an input port" \
    python3 flow/check_boundaries.py "$work/boundary.json" --registered rst_n --allow deep
expect_failure boundary_deep "output deep lies" \
    python3 flow/check_boundaries.py "$work/boundary.json" --registered rst_n --allow through
expect_failure boundary_reset "output gated depends combinationally on an input port" \
    python3 flow/check_boundaries.py "$work/boundary.json" --allow "through deep"
expect_failure boundary_unknown_port "listed port ghost does not exist" \
    python3 flow/check_boundaries.py "$work/boundary.json" --registered rst_n --allow "through deep ghost"

# Ports on the shell and cipher boundary
yosys -q -p "read_verilog $cases/flow_facing.v rtl/common/register_slice.v; synth_ecp5 -nowidelut -top flow_facing; \
    rename flow_facing unit_facing; write_json $work/facing.json"
python3 flow/check_boundaries.py "$work/facing.json" --registered rst_n --allow "pass_ready_out flag_out" \
    --facing "slice_*" > "$work/facing_good.out" 2>&1 \
    || { cat "$work/facing_good.out" >&2; fail "facing check rejected a register slice"; }
expect_failure facing_through "port pass_ready_in: facing input reaches output pass_ready_out combinationally" \
    python3 flow/check_boundaries.py "$work/facing.json" --registered rst_n --allow "pass_ready_out flag_out" \
    --facing "slice_* pass_ready_in"
expect_failure facing_output "port flag_out: facing output is not straight from a register (1 levels" \
    python3 flow/check_boundaries.py "$work/facing.json" --registered rst_n --allow "pass_ready_out flag_out" \
    --facing "slice_* flag_out"
expect_failure facing_entry "port wide_in: facing input passes" \
    python3 flow/check_boundaries.py "$work/facing.json" --registered rst_n --allow "pass_ready_out flag_out" \
    --facing "slice_* wide_in"
python3 flow/check_boundaries.py "$work/facing.json" --registered rst_n --allow "pass_ready_out flag_out" \
    --facing "slice_* wide_in" --deep wide_in > "$work/facing_deep.out" 2>&1 \
    || { cat "$work/facing_deep.out" >&2; fail "facing check rejected a listed deep input"; }
expect_failure facing_deep_through "port pass_ready_in: facing input reaches output pass_ready_out combinationally" \
    python3 flow/check_boundaries.py "$work/facing.json" --registered rst_n --allow "pass_ready_out flag_out" \
    --facing "slice_* pass_ready_in" --deep pass_ready_in
expect_failure facing_unknown_port "listed port ghost_* does not exist" \
    python3 flow/check_boundaries.py "$work/facing.json" --registered rst_n --allow "pass_ready_out flag_out" \
    --facing "slice_* ghost_*"

# ----------------------------------------------------------------------------
# Stamps follow content, not dates
# ----------------------------------------------------------------------------
echo one > "$work/input.txt"
python3 flow/stamp.py "$work/stage.inputs" "$work/input.txt"
before=$(stat -c %Y "$work/stage.inputs")
sleep 1
touch "$work/input.txt"
python3 flow/stamp.py "$work/stage.inputs" "$work/input.txt"
[ "$(stat -c %Y "$work/stage.inputs")" = "$before" ] || fail "stamp rewritten for a date change"
echo two > "$work/input.txt"
python3 flow/stamp.py "$work/stage.inputs" "$work/input.txt"
[ "$(stat -c %Y "$work/stage.inputs")" != "$before" ] || fail "stamp kept after a content change"
expect_failure stamp_missing_input "cannot read input" \
    python3 flow/stamp.py "$work/stage.inputs" "$work/absent.txt"

# ----------------------------------------------------------------------------
# Unit binding checks instances and parameters
# ----------------------------------------------------------------------------
cat > "$work/glue.json" <<'EOF'
{"modules": {"top": {"attributes": {}, "ports": {}, "netnames": {}, "cells": {
  "u_shell.u_link_host": {"type": "$paramod\\link_endpoint\\NUM_RX_CLASSES=2", "parameters": {"NUM_RX_CLASSES": "00000000000000000000000000000010"}, "connections": {}},
  "u_shell.u_link_media": {"type": "$paramod\\link_endpoint\\NUM_RX_CLASSES=3", "parameters": {"NUM_RX_CLASSES": "00000000000000000000000000000011"}, "connections": {}}
}}}}
EOF
python3 flow/bind_units.py --top top \
    --unit link_host link_endpoint u_shell.u_link_host NUM_RX_CLASSES=2 \
    --unit link_media link_endpoint u_shell.u_link_media NUM_RX_CLASSES=3 \
    "$work/glue.json" "$work/bound.json" || fail "binding rejected a correct unit list"
grep -q '"unit_link_media"' "$work/bound.json" || fail "binding did not retype the media link"
expect_failure bind_parameters "has parameters" \
    python3 flow/bind_units.py --top top \
    --unit link_host link_endpoint u_shell.u_link_host NUM_RX_CLASSES=2 \
    --unit link_media link_endpoint u_shell.u_link_media NUM_RX_CLASSES=2 \
    "$work/glue.json" "$work/bound.json"
expect_failure bind_unlisted "belongs to no unit" \
    python3 flow/bind_units.py --top top \
    --unit link_host link_endpoint u_shell.u_link_host NUM_RX_CLASSES=2 \
    "$work/glue.json" "$work/bound.json"
expect_failure bind_missing "not found" \
    python3 flow/bind_units.py --top top \
    --unit link_host link_endpoint u_shell.u_link_host NUM_RX_CLASSES=2 \
    --unit link_media link_endpoint u_link_media NUM_RX_CLASSES=3 \
    "$work/glue.json" "$work/bound.json"

if [ "$failures" -ne 0 ]; then
    echo "flow: $failures failure(s)" >&2
    exit 1
fi
echo "flow: all checks pass"
