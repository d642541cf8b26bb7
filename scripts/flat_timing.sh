#!/usr/bin/env bash
# Flat timing of the top with its partitions, one corner a session
set -euo pipefail
cd "$(dirname "$0")/.."

top_db=${TOP_DB:-build/mpla_top/6_final.odb}
chan_netlist=${CHAN_NETLIST:-build/mpla_chan/6_final.v}
chan_views=${CHAN_VIEWS:-build/mpla_chan/views}
top_sdc=${TOP_SDC:-flow/top/mpla_top_func.sdc}
chan_sdc=${CHAN_SDC:-flow/chan/mpla_chan_func.sdc}
out=${FLAT_OUT:-build/checks/flat_timing}
threads=${FLAT_THREADS:-3}
corners=${*:-slow fast}
start=$(date +%s)

# Copy the inputs, so that a flow that rewrites them meanwhile does no harm
rm -rf "$out"
mkdir -p "$out/inputs"
inputs=("$top_db" "$chan_netlist" "$top_sdc" "$chan_sdc")
for corner in $corners; do
  inputs+=("$chan_views/mpla_chan_$corner.spef" "$chan_views/mpla_chan_$corner.lib")
done
for input in "${inputs[@]}"; do
  if [ ! -s "$input" ]; then
    echo "FAIL flat: $input is missing"
    echo "FLAT TIMING FAIL"
    exit 1
  fi
  cp "$input" "$out/inputs/"
done
echo "flat: top $top_db, partition $chan_netlist with $chan_views, corners $corners"

failed=0
for corner in $corners; do
  # Write the top's netlist and wires from its database
  common=(FLAT_CORNER=$corner FLAT_OUT=$out PROJECT_ROOT=$PWD)
  env "${common[@]}" FLAT_STAGE=parasitics FLAT_TOP_DB="$out/inputs/$(basename "$top_db")" \
    FLAT_CHAN_LIB="$out/inputs/mpla_chan_$corner.lib" \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
    > "$out/parasitics_$corner.log" 2>&1 || {
      tail -n 5 "$out/parasitics_$corner.log"
      echo "FAIL flat: the top's parasitics at $corner could not be written"
      failed=1
      continue
    }
  wires=$(grep -q 'extracted from the routed wires' "$out/parasitics_$corner.log" && echo extracted || echo "estimated from the placement")
  grep '^flat:' "$out/parasitics_$corner.log"

  # Time both levels flat
  env "${common[@]}" FLAT_STAGE=timing FLAT_TOP_NETLIST="$out/mpla_top_$corner.v" FLAT_TOP_SPEF="$out/mpla_top_$corner.spef" \
    FLAT_TOP_WIRES="$wires" FLAT_CHAN_NETLIST="$out/inputs/$(basename "$chan_netlist")" \
    FLAT_CHAN_SPEF="$out/inputs/mpla_chan_$corner.spef" FLAT_TOP_SDC="$out/inputs/$(basename "$top_sdc")" \
    FLAT_CHAN_SDC="$out/inputs/$(basename "$chan_sdc")" \
    timeout "${FLAT_TIMEOUT:-1800}" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
    > "$out/timing_$corner.log" 2>&1 || failed=1
  grep -v '^Warning' "$out/timing_$corner.log" | sed -n '/^flat:/,$p'
  grep -q "^flat $corner: .* 0 failed$" "$out/timing_$corner.log" || failed=1
done

echo "flat: $(( $(date +%s) - start )) s"
if [ $failed -eq 0 ]; then
  echo "FLAT TIMING PASS"
else
  echo "FLAT TIMING FAIL"
  exit 1
fi
