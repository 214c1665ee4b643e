#!/bin/sh
# ============================================================================
# run_ooc.sh : out-of-context place and route of one link endpoint
# ============================================================================
# Usage: runs/link/ooc/run_ooc.sh [host|media][-pll] [nominal|fast] [seed]
# The -pll links take the transmit word clock from the PLL instead of
# CLKDIVF. The fast corner scales every clock by 4/3 through the oscillator
# and the forwarded clock, which gives 120 MHz core and 200 MHz link clocks.
set -eu
cd "$(dirname "$0")/../../.."

link=${1:-host}
corner=${2:-nominal}
seed=${3:-1}
out=build/link/ooc/$link-$corner-$seed
mkdir -p "$out"

case "$link" in
    host)      media=0; pll=0; lpf=runs/link/ooc/link_ooc.lpf ;;
    media)     media=1; pll=0; lpf=runs/link/ooc/link_ooc_media.lpf ;;
    host-pll)  media=0; pll=1; lpf=runs/link/ooc/link_ooc.lpf ;;
    media-pll) media=1; pll=1; lpf=runs/link/ooc/link_ooc_media.lpf ;;
    *)         echo "unknown link: $link" >&2; exit 2 ;;
esac

case "$corner" in
    nominal) osc=100;    forwarded=300 ;;
    fast)    osc=133.33; forwarded=400 ;;
    *)       echo "unknown corner: $corner" >&2; exit 2 ;;
esac

# synthesis
yosys -q -l "$out/synth.log" -p "
    read_verilog rtl/common/reset_sync.v rtl/common/sync_bit.v rtl/common/pulse_sync.v rtl/common/bus_handshake.v
    read_verilog rtl/link/link_crc32.v rtl/link/link_rx_phy.v rtl/link/link_tx_phy.v rtl/link/link_rx_train.v
    read_verilog rtl/link/link_rx.v rtl/link/link_rx_fifo.v rtl/link/link_tx_buffer.v rtl/link/link_tx.v rtl/link/link_endpoint.v
    read_verilog rtl/top/clock_reset.v runs/link/ooc/link_ooc_top.v
    chparam -set MEDIA $media -set PLL_SCLK $pll link_ooc_top
    synth_ecp5 -top link_ooc_top -nowidelut -json $out/ooc.json
    tee -q -o $out/synth_stat.txt stat"

# constraints for this corner
sed -e "s/^FREQUENCY PORT \"clk_osc\" .*/FREQUENCY PORT \"clk_osc\"       $osc MHZ;/" \
    -e "s/^FREQUENCY PORT \"link_rx_clk\" .*/FREQUENCY PORT \"link_rx_clk\"   $forwarded MHZ;/" \
    "$lpf" > "$out/link_ooc.lpf"
grep -q "\"clk_osc\" *$osc MHZ" "$out/link_ooc.lpf"
grep -q "\"link_rx_clk\" *$forwarded MHZ" "$out/link_ooc.lpf"

# place and route
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed "$seed" \
    --json "$out/ooc.json" --lpf "$out/link_ooc.lpf" --textcfg "$out/ooc.config" \
    --report "$out/report.json" --log "$out/pnr.log" || status=$?

grep -E "Promoted|Max frequency for clock|Max delay|ERROR" "$out/pnr.log" || true

# bitstream, only for a run that met timing
if [ "$status" -eq 0 ]; then
    ecppack "$out/ooc.config" "$out/ooc.bit"
fi
exit "$status"
