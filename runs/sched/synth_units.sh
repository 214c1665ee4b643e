#!/bin/sh
# ============================================================================
# synth_units.sh : resource figures of the scheduler and sweep units
# ============================================================================
# Run from the repository root. Products go to build/sched/synth/.
set -e
out=build/sched/synth
mkdir -p $out

synth() {
    unit=$1
    shift
    yosys -q -l $out/$unit.log \
        -p "read_verilog -lib +/lattice/cells_bb_ecp5.v" \
        -p "read_verilog $*" \
        -p "synth_ecp5 -nowidelut -top $unit" \
        -p "tee -q -o $out/$unit.stat stat"
    printf '%-18s' $unit
    for cell in LUT4 CCU2C TRELLIS_FF TRELLIS_DPR16X4 DP16KD; do
        count=$(awk -v c=$cell '$2 == c { print $1 }' $out/$unit.stat)
        printf ' %s %s' $cell ${count:-0}
    done
    echo
}

synth command_scheduler rtl/sched/command_scheduler.v rtl/sched/sched_fifo.v rtl/common/reset_sync.v
synth host_transport rtl/sched/host_transport.v rtl/sched/frame_packer.v rtl/sched/frame_unpacker.v \
    rtl/sched/control_packer.v rtl/sched/sched_fifo.v rtl/common/reset_sync.v
synth media_transport rtl/sched/media_transport.v rtl/sched/frame_packer.v rtl/sched/frame_unpacker.v \
    rtl/sched/control_packer.v rtl/sched/sched_fifo.v rtl/common/reset_sync.v
synth sweep_engine rtl/sweep/sweep_engine.v rtl/sched/sched_fifo.v rtl/common/reset_sync.v
synth lock_client rtl/sweep/lock_client.v rtl/common/async_fifo.v rtl/common/sync_bit.v rtl/common/reset_sync.v
