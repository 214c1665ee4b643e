#!/bin/sh
# ============================================================================
# ooc.sh : synthesis and out-of-context place and route of shell units
# ============================================================================
set -eu

cd "$(dirname "$0")/../.."
out=build/shell-a/ooc
mkdir -p "$out"

common="rtl/common/reset_sync.v rtl/common/sync_bit.v rtl/common/secded_72.v flow/ooc_fold.v"
staging="rtl/staging/staging_bank.v rtl/staging/staging_meta.v rtl/staging/sector_staging.v"
keystore="rtl/keystore/aes_key_expand.v rtl/keystore/key_store.v"
mgmt="rtl/mgmt/qspi_target.v rtl/mgmt/management_port.v"
seed=${SEED:-1}

# unit alone, for the resource figures
yosys -q -l $out/sector_staging.yosys.log  -p "read_verilog $common $staging;  synth_ecp5 -nowidelut -top sector_staging;  tee -o $out/sector_staging.stat stat"
yosys -q -l $out/key_store.yosys.log       -p "read_verilog $common $keystore; synth_ecp5 -nowidelut -top key_store;       tee -o $out/key_store.stat stat"
yosys -q -l $out/management_port.yosys.log -p "read_verilog $common $mgmt;     synth_ecp5 -nowidelut -top management_port; tee -o $out/management_port.stat stat"

# harness, for timing
yosys -q -l $out/ooc_sector_staging.yosys.log  -p "read_verilog $common $staging  runs/shell/ooc_sector_staging.v;  synth_ecp5 -nowidelut -top ooc_sector_staging  -json $out/ooc_sector_staging.json"
yosys -q -l $out/ooc_key_store.yosys.log       -p "read_verilog $common $keystore runs/shell/ooc_key_store.v;       synth_ecp5 -nowidelut -top ooc_key_store       -json $out/ooc_key_store.json"
yosys -q -l $out/ooc_management_port.yosys.log -p "read_verilog $common $mgmt     runs/shell/ooc_management_port.v; synth_ecp5 -nowidelut -top ooc_management_port -json $out/ooc_management_port.json"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed "$seed" \
    --json $out/ooc_sector_staging.json --lpf runs/shell/ooc_core.lpf \
    --report $out/ooc_sector_staging.seed$seed.json --log $out/ooc_sector_staging.seed$seed.log
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed "$seed" \
    --json $out/ooc_key_store.json --lpf runs/shell/ooc_core.lpf \
    --report $out/ooc_key_store.seed$seed.json --log $out/ooc_key_store.seed$seed.log
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed "$seed" \
    --json $out/ooc_management_port.json --lpf runs/shell/ooc_core.lpf --lpf runs/shell/ooc_qspi.lpf \
    --report $out/ooc_management_port.seed$seed.json --log $out/ooc_management_port.seed$seed.log
