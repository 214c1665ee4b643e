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
    --report "$work/good.json" --placed-svg "$work/good.svg" -l "$work/good.log" -q
python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" --picture "$work/good.svg" \
    "$work/good.log" "$work/good.json" > "$work/good.txt" || fail "report rejected the reference run"

# ----------------------------------------------------------------------------
# Report parser rejects bad input
# ----------------------------------------------------------------------------
nextpnr-ecp5 "${device[@]}" --json "$work/tiny.json" --lpf "$cases/flow_tiny.lpf" --pack-only \
    -l "$work/pack.log" -q
expect_failure report_unrouted "no routing section" \
    python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" "$work/pack.log" "$work/good.json"

sed '$d' "$work/good.log" | grep -v "Program finished normally" > "$work/truncated.log"
expect_failure report_truncated "did not finish" \
    python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" "$work/truncated.log" "$work/good.json"

sed 's/MHz (PASS at/MHz PASS at/' "$work/good.log" > "$work/garbled.log"
expect_failure report_garbled "cannot parse timing line" \
    python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" "$work/garbled.log" "$work/good.json"

python3 -c "import json, sys; r = json.load(open(sys.argv[1])); del r['fmax']; json.dump(r, open(sys.argv[2], 'w'))" \
    "$work/good.json" "$work/nofmax.json"
expect_failure report_no_fmax "no 'fmax' section" \
    python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" "$work/good.log" "$work/nofmax.json"

{ cat "$cases/flow_tiny_clocks.tbl"; echo "ghost     clk_ghost  10    lpf      fmax"; } > "$work/ghost.tbl"
expect_failure report_missing_clock "clock ghost (clk_ghost) missing from the report" \
    python3 flow/report.py --clocks "$work/ghost.tbl" "$work/good.log" "$work/good.json"

grep -v "^slow" "$cases/flow_tiny_clocks.tbl" > "$work/unlisted.tbl"
expect_failure report_unlisted_clock "not in the clock table" \
    python3 flow/report.py --clocks "$work/unlisted.tbl" "$work/good.log" "$work/good.json"

sed 's/^fast      clk_fast   200/fast      clk_fast   250/' "$cases/flow_tiny_clocks.tbl" > "$work/wrong.tbl"
expect_failure report_wrong_frequency "table says 250" \
    python3 flow/report.py --clocks "$work/wrong.tbl" "$work/good.log" "$work/good.json"

# A clock left on fabric routing skews the shift register enough for hold to fail.
if nextpnr-ecp5 "${device[@]}" --json "$work/tiny.json" --lpf "$cases/flow_tiny.lpf" --placer static \
        --no-promote-globals --report "$work/hold.json" -l "$work/hold.log" -q > /dev/null 2>&1; then
    fail "nextpnr passed a run that should violate hold"
fi
expect_failure report_hold "hold violations" \
    python3 flow/report.py --clocks "$cases/flow_tiny_clocks.tbl" "$work/hold.log" "$work/hold.json"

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
