#!/usr/bin/env bash
# Scan shift simulation of a gate netlist
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-chan}
[ $# -gt 0 ] && shift
chan_netlist=${CHAN_NETLIST:-build/mpla_chan/6_final.v}
top_netlist=${TOP_NETLIST:-build/mpla_top/6_final.v}
case $level in
  chan)
    design=mpla_chan
    sdc=${SCAN_SDC:-flow/chan/mpla_chan_shift.sdc}
    sources=("$chan_netlist")
    timed=1
    ;;
  top)
    design=mpla_top
    sdc=${SCAN_SDC:-flow/top/mpla_top_shift.sdc}
    sources=("$chan_netlist" "$top_netlist")
    timed=1
    ;;
  order)
    design=scan_order
    sdc=${SCAN_SDC:-tests/scan_order/scan_order.sdc}
    sources=(tests/scan_order/scan_order.v)
    # The test chains' constraints time no port, so they shift on default times
    timed=0
    ;;
  *)
    echo "usage: $0 chan|top|order" >&2
    exit 2
    ;;
esac
out=${SCAN_OUT:-build/checks/scan_$level}
margin=${SCAN_MARGIN:-64}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libs=$(printf "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%s_typ_1p20V_25C.lib " \
  RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist)
start=$(date +%s)

# Copy the netlists, so that a flow that rewrites them meanwhile does no harm
rm -rf "$out"
mkdir -p "$out/inputs"
netlists=()
for source in "${sources[@]}"; do
  if [ ! -s "$source" ]; then
    echo "FAIL scan: netlist $source is missing"
    echo "SCAN FAIL"
    exit 1
  fi
  copy=$out/inputs/$(basename "$(dirname "$source")")_$(basename "$source")
  cp "$source" "$copy"
  if [ "$(grep -v '^\s*$' "$copy" | tail -n 1 | tr -d '[:space:]')" != endmodule ]; then
    echo "FAIL scan: netlist $source ends before its last endmodule"
    echo "SCAN FAIL"
    exit 1
  fi
  netlists+=("$copy")
done
echo "scan: $design from ${sources[*]}, shift clocks from $sdc"

# Trace the chains in the netlist
traced=0
SCAN_OUT=$out SCAN_DESIGN=$design SCAN_SDC=$sdc SCAN_MARGIN=$margin SCAN_NETLISTS="${netlists[*]}" SCAN_TIMED=$timed \
SCAN_HIGH="${SCAN_HIGH:-scan_en test_mode *rst_n presetn}" \
  sta -no_init -no_splash -exit scripts/scan_shift/chains.tcl > "$out/chains.log" 2>&1 || traced=1
grep -v '^Warning' "$out/chains.log"
if grep -q '^FAIL' "$out/chains.log" || ! grep -q '^scan: chain' "$out/chains.log"; then
  traced=1
fi
if [ ! -s "$out/chains.txt" ]; then
  echo "FAIL scan: no chain to simulate"
  echo "SCAN FAIL"
  exit 1
fi

# Simulate in Verilator with cell models from the kit's Liberty, or in
# Icarus with the kit's own Verilog models
simulator=${SCAN_SIMULATOR:-verilator}
shifted=$(awk '{total += $2} END {print total}' "$out/chains.txt")
case $simulator in
  verilator)
    # Build the cell models from their Liberty functions. That leaves out the
    # clock gate, which has a model of its own, and the memories are black
    # boxes, since no chain passes through them.
    echo "scan: writing cell models from the kit's Liberty"
    yosys -q -l "$out/models.log" -p "
      read_liberty -ignore_miss_func -ignore_miss_data_latch $liberty
      write_verilog -noattr $out/cells.v
      design -reset
      read_liberty -lib $sram_libs
      write_verilog -noattr -blackboxes $out/srams.v" || {
        echo "FAIL scan: no cell models from $liberty"
        echo "SCAN FAIL"
        exit 1
      }
    echo "scan: compiling with Verilator"
    verilator --binary --timing -j "${SCAN_THREADS:-3}" --timescale 1ns/10ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-MULTIDRIVEN --top-module scan_shift_tb -I"$out" -Mdir "$out/obj" -CFLAGS -O1 \
      "$out/cells.v" "$out/srams.v" scripts/scan_shift/sg13g2_lgcp_1.v "${netlists[@]}" \
      scripts/scan_shift/scan_shift_tb.v > "$out/compile.log" 2>&1 || {
        grep -i error "$out/compile.log" | head -20
        echo "SCAN FAIL"
        exit 1
      }
    run=("$out/obj/Vscan_shift_tb")
    ;;
  icarus)
    # Give the kit's registers a small clock-to-output delay. Their models
    # have none, so a register behind more clock buffers than its driver can
    # take the new value in the same time step, and the chain loses a bit.
    sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
        -e 's/buf (Q_N, int_fwire_IQN);/buf #0.1 (Q_N, int_fwire_IQN);/' \
        "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_delayed.v"
    if [ "$(grep -c 'buf #0.1 (Q' "$out/sg13g2_stdcell_delayed.v")" -lt 10 ]; then
      echo "FAIL scan: the kit's register models no longer match the delay edit"
      echo "SCAN FAIL"
      exit 1
    fi
    echo "scan: compiling with Icarus"
    iverilog -g2012 -DFUNCTIONAL -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
      "$cells/sg13g2_udp.v" "$out/sg13g2_stdcell_delayed.v" \
      "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      "$srams/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
      "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
      "${netlists[@]}" scripts/scan_shift/scan_shift_tb.v > "$out/compile.log" 2>&1 || {
        grep -v sorry "$out/compile.log" | head -20
        echo "SCAN FAIL"
        exit 1
      }
    run=(vvp -n "$out/scan_shift.vvp")
    ;;
  *)
    echo "FAIL scan: unknown simulator $simulator"
    echo "SCAN FAIL"
    exit 1
    ;;
esac

# Shift the pattern through
echo "scan: shifting $shifted registers in $simulator, $margin bits beyond each chain's length"
timeout "${SCAN_TIMEOUT:-900}" "${run[@]}" "$@" > "$out/simulation.log" 2>&1 || true
grep -E '^(PASS|FAIL|SHIFT)' "$out/simulation.log" || tail -n 5 "$out/simulation.log"
echo "scan: $(( $(date +%s) - start )) s"
if [ $traced -eq 0 ] && grep -q '^SHIFT PASS$' "$out/simulation.log"; then
  echo "SCAN PASS"
else
  echo "SCAN FAIL"
  exit 1
fi
