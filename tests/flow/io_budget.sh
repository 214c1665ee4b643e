#!/usr/bin/env bash
# ============================================================================
# io_budget.sh : budget script regression on the I/O test design
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FLOW_TEST_DIR:-$root/build/flow/tests/io_budget}
cases=$root/tests/cases
rm -rf "$work"
mkdir -p "$work/good"
cd "$root"
failures=0

fail() {
    echo "io_budget: FAIL: $*" >&2
    failures=$((failures + 1))
}

# Run the script on a run folder and expect it to fail with the given text.
expect_failure() {
    local name=$1 text=$2 run=$3
    shift 3
    if python3 flow/io_budget.py "$run" --clocks "$cases/flow_io_clocks.tbl" --crossings "$cases/flow_io_crossings.tbl" \
            --links host "$@" > "$work/$name.out" 2>&1; then
        fail "$name passed"
    elif ! grep -qF -- "$text" "$work/$name.out"; then
        fail "$name failed without '$text':"
        cat "$work/$name.out" >&2
    else
        echo "io_budget: $name rejected as expected"
    fi
}

# Copy of the good run with one file replaced by the output of a command.
variant() {
    local name=$1 file=$2
    shift 2
    mkdir -p "$work/$name"
    for item in routed.json top.sdf pnr.log report.json; do
        ln -sf "$work/good/$item" "$work/$name/$item"
    done
    rm -f "$work/$name/$file"
    if [ "$#" -gt 0 ]; then
        "$@" < "$work/good/$file" > "$work/$name/$file"
    fi
}

# ----------------------------------------------------------------------------
# Reference run
# ----------------------------------------------------------------------------
yosys -q -l "$work/yosys.log" -p "read_verilog $cases/flow_io.v rtl/top/sram_phy.v rtl/link/link_rx_phy.v \
    rtl/link/link_tx_phy.v rtl/mgmt/qspi_target.v rtl/common/async_fifo.v rtl/common/sync_bit.v \
    rtl/common/reset_sync.v; synth_ecp5 -top flow_io -json $work/io.json"
# Seed 1 misses clk_sram by 1.3 MHz on the fabric path into sram_we_n of
# this small design, so the test design is placed with seed 2.
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$work/io.json" --lpf constraints/khardung.lpf \
    --placer static --seed 2 --report "$work/good/report.json" --detailed-timing-report \
    --sdf "$work/good/top.sdf" --write "$work/good/routed.json" -l "$work/good/pnr.log" -q 2> "$work/pnr.err" \
    || { cat "$work/pnr.err" >&2; fail "nextpnr failed on the test design"; exit 1; }

python3 flow/io_budget.py "$work/good" --clocks "$cases/flow_io_clocks.tbl" --crossings "$cases/flow_io_crossings.tbl" \
    --links host > "$work/good.txt" 2> "$work/good.err" \
    || { cat "$work/good.err" >&2; fail "the budget script rejected the reference run"; }
for text in "sram_addr       20    OREG" "sram_dq  36    IREG" "SCK pad to data pad" "host_tx_clk" \
        "host_rx_data[7]" "request_toggle         qspi -> core" "8 clock pairs compared" \
        "sram_clk leaves from clk_sram_forward, -0.208 ns against clk_sram" "Read data setup at the FPGA, edge 4"; do
    grep -qF -- "$text" "$work/good.txt" || fail "reference report has no '$text'"
done

# ----------------------------------------------------------------------------
# Missing files and sections
# ----------------------------------------------------------------------------
variant no_sdf top.sdf
expect_failure no_sdf "cannot read SDF" "$work/no_sdf"

variant no_log pnr.log grep -v "Program finished normally"
expect_failure no_log "did not finish" "$work/no_log"

variant unrouted pnr.log grep -v "Routing complete"
expect_failure unrouted "no routing section" "$work/unrouted"

variant no_fmax report.json python3 -c "import json, sys; r = json.load(sys.stdin); del r['fmax']; json.dump(r, sys.stdout)"
expect_failure no_fmax "no 'fmax' section" "$work/no_fmax"

variant no_netlist routed.json
expect_failure no_netlist "cannot read routed netlist" "$work/no_netlist"

variant no_port routed.json python3 -c "import json, sys; r = json.load(sys.stdin); del r['modules']['top']['ports']['sram_clk']; json.dump(r, sys.stdout)"
expect_failure no_port "no port sram_clk" "$work/no_port"

expect_failure no_database "no Trellis timing database" "$work/good" --trellis-db "$work/absent"

# ----------------------------------------------------------------------------
# Missing or unreadable paths
# ----------------------------------------------------------------------------
variant no_register top.sdf grep -vF 'sram_addr\[0\]\$tr_io/IOLDO'
expect_failure no_register "port sram_addr[0] has no register in its I/O cell" "$work/no_register"

variant no_sck top.sdf sed '/qspi_sck\\\$TRELLIS_IO_IN\/CLKI/d'
expect_failure no_sck "no register is clocked from the qspi_sck pad" "$work/no_sck"

variant garbled top.sdf sed '0,/(IOPATH CLK Q/s/(IOPATH CLK Q/(IOPATH CLK Q Q/'
expect_failure garbled "cannot parse SDF line" "$work/garbled"

variant timescale top.sdf sed 's/(TIMESCALE 1ps)/(TIMESCALE 1ns)/'
expect_failure timescale "expected TIMESCALE 1ps" "$work/timescale"

# An SDF that is not the run's gives a crossing unlike nextpnr's.
variant foreign top.sdf sed -E '/u_request_sync\.stage.*\/(DI|M) /s/\(([0-9]+):([0-9]+):([0-9]+)\)/(\1:\2:9000)/g'
expect_failure foreign "nextpnr gives" "$work/foreign"

# The longest SCK register to output path must be the one nextpnr printed.
variant output_delay pnr.log sed -E 's/(qspi_sck\$TRELLIS_IO_IN +-> <async> *: +)[0-9.]+/\19.99/'
cmp -s "$work/good/pnr.log" "$work/output_delay/pnr.log" && fail "output delay not changed"
expect_failure output_delay "nextpnr gives 9.99 ns from qspi_sck to the outputs" "$work/output_delay"

variant no_output_delay pnr.log grep -vE 'qspi_sck\$TRELLIS_IO_IN +-> <async>'
expect_failure no_output_delay "the log gives no longest path from qspi_sck to the outputs" "$work/no_output_delay"

# ----------------------------------------------------------------------------
# SRAM margins
# ----------------------------------------------------------------------------
# Without its phase lead the forwarded clock leaves the read capture thin.
variant no_lead routed.json python3 -c "import json, sys; r = json.load(sys.stdin); \
cells = r['modules']['top']['cells']; \
pll = next(c for c in cells.values() if c['type'] == 'EHXPLLL' and c['connections'].get('CLKOS3')); \
pll['parameters'].update(CLKOS3_CPHASE='1', CLKOS3_FPHASE='0'); json.dump(r, sys.stdout)"
expect_failure sram_thin "SRAM margin thin: Read data setup at the FPGA, edge 4" "$work/no_lead"

variant no_pll routed.json python3 -c "import json, sys; r = json.load(sys.stdin); \
cells = r['modules']['top']['cells']; \
[c.update(type='EHXPLLL_GONE') for c in cells.values() if c['type'] == 'EHXPLLL']; json.dump(r, sys.stdout)"
expect_failure sram_no_pll "no PLL drives both clk_sram_forward and clk_sram" "$work/no_pll"

# ----------------------------------------------------------------------------
# Crossing table
# ----------------------------------------------------------------------------
grep -v "^serving" "$cases/flow_io_crossings.tbl" > "$work/unlisted.tbl"
expect_failure table_unlisted "crossing groups are not listed" "$work/good" --crossings "$work/unlisted.tbl"

sed 's/^\(request_toggle .*\) 6\.00 /\1 0.50 /' "$cases/flow_io_crossings.tbl" > "$work/tight.tbl"
cmp -s "$work/tight.tbl" "$cases/flow_io_crossings.tbl" && fail "tight bound not written"
expect_failure table_bound "crossing request_toggle: path" "$work/good" --crossings "$work/tight.tbl"

# a pointer bound of one core period, looser than the 150 MHz source allows
sed 's/^\(rx_write_pointer .*\) 6\.67 /\1 11.11/' "$cases/flow_io_crossings.tbl" > "$work/loose.tbl"
cmp -s "$work/loose.tbl" "$cases/flow_io_crossings.tbl" && fail "loose bound not written"
expect_failure table_loose "crossing rx_write_pointer allows 11.11 ns" "$work/good" --crossings "$work/loose.tbl"

{ cat "$cases/flow_io_crossings.tbl"; echo "ghost  sram  core  sync_bit  path  required  11.11  .->u_ghost"; } > "$work/ghost.tbl"
expect_failure table_missing "crossing ghost has no path" "$work/good" --crossings "$work/ghost.tbl"

sed 's/^\(serving  *sram  *core  *sync_bit  *path  *\)required/\1unlisted/' "$cases/flow_io_crossings.tbl" > "$work/spec.tbl"
expect_failure table_not_in_spec "crossing serving is not in the specification's list" "$work/good" \
    --crossings "$work/spec.tbl"

{ cat "$cases/flow_io_crossings.tbl"; echo "broken  sram  core  sync_bit  path"; } > "$work/broken.tbl"
expect_failure table_syntax "cannot parse crossing line" "$work/good" --crossings "$work/broken.tbl"

if [ "$failures" -ne 0 ]; then
    echo "io_budget: $failures failure(s)" >&2
    exit 1
fi
echo "io_budget: all checks pass"
