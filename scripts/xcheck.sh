#!/usr/bin/env bash
# Four-state reset check in Icarus: no control output is unknown after reset
set -eu
cd "$(dirname "$0")/.."
out=build/xcheck
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/mpla_top.json"))["files"]))')

echo "xcheck: compiling mpla_top with Icarus"
iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s mpla_xcheck_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  $rtl tests/xcheck/mpla_xcheck_tb.v

echo "xcheck: simulating $*"
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/xcheck.log"
grep -q '^XCHECK PASS$' "$out/xcheck.log"
