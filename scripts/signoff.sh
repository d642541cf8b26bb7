#!/usr/bin/env bash
# Manitoulin-PLA sign-off of both levels
set -u
cd "$(dirname "$0")/.."
threads="${NUM_CORES:-8}"
out=build/signoff_all
mkdir -p "$out"
passed=0
failed=0
failures=""

# Run one named step, logging to build/signoff_all/NAME.log
step() {
  local name="$1"
  shift
  echo "== ${name}: $*"
  local start
  start=$(date +%s)
  if "$@" >"$out/${name}.log" 2>&1; then
    passed=$((passed + 1))
    echo "   PASS ${name} ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="${failures} ${name}"
    echo "   FAIL ${name} ($(( $(date +%s) - start )) s); last lines of $out/${name}.log:"
    tail -n 15 "$out/${name}.log" | sed 's/^/     /'
  fi
}

# Run the sign-off command and keep its verdict line
verdict() {
  local config="$1"
  signoff run "$config"
  local rc=$?
  [ $rc -eq 0 ]
}

for tool in signoff openroad yosys klayout verilator iverilog python3; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# Build both levels to GDS with their hand-off views
step chan_build make chan-handoff NUM_CORES="$threads"
step top_build make top-handoff NUM_CORES="$threads"

# Sign off the partition first, since the top's level check reads its run
step signoff_chan verdict signoff/mpla_chan.toml
step signoff_top verdict signoff/mpla_top.toml

# Check what the sign-off command does not measure
step clock_tree_chan make chan-clock-check
step flat_timing make check-flat-timing
step layout make check-layout
step scan_shift make check-scan
step four_state make xcheck

grep -H '^SIGNOFF' "$out"/signoff_chan.log "$out"/signoff_top.log
echo "signoff: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ] || { echo "failed steps:${failures}"; exit 1; }
