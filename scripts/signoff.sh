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
  "$@" >"$out/${name}.log" 2>&1
  tally "$name" $? "$start"
}

# Count a finished step
tally() {
  local name="$1" rc="$2" start="$3"
  if [ "$rc" -eq 0 ]; then
    passed=$((passed + 1))
    echo "   PASS ${name} ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="${failures} ${name}"
    echo "   FAIL ${name} ($(( $(date +%s) - start )) s); last lines of $out/${name}.log:"
    tail -n 15 "$out/${name}.log" | sed 's/^/     /'
  fi
}

# Start a step in the background; finish_step waits for it
start_step() {
  local name="$1"
  shift
  echo "== ${name} (in the background): $*"
  eval "${name}_start=$(date +%s)"
  "$@" >"$out/${name}.log" 2>&1 &
  eval "${name}_pid=$!"
}

finish_step() {
  local name="$1"
  local pid_var="${name}_pid" start_var="${name}_start"
  wait "${!pid_var}"
  tally "$name" $? "${!start_var}"
}

# Run the sign-off command and keep its verdict line
verdict() {
  signoff run "$@"
}

for tool in signoff openroad yosys klayout verilator iverilog python3; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# Build the partition, then sign it off while the top builds, since the
# top's level check reads the partition's run
step chan_build make chan-final chan-views NUM_CORES="$threads"
start_step signoff_chan verdict signoff/mpla_chan.toml --record -j "${SIGNOFF_CHAN_JOBS:-6}"
step top_build make top-final NUM_CORES="$threads"
finish_step signoff_chan

# Sign off the top, and meanwhile check what the sign-off command does not
# measure
start_step signoff_top verdict signoff/mpla_top.toml --record -j "${SIGNOFF_TOP_JOBS:-10}"
step handoff make handoff NUM_CORES=3
step clock_tree_chan make chan-clock-check
step flat_timing make check-flat-timing NUM_CORES=3
step layout make check-layout
step scan_shift make check-scan NUM_CORES=3
step stop_pins make check-stop-pins NETLIST=1 NUM_CORES=3
step four_state make xcheck
finish_step signoff_top

grep -H '^SIGNOFF' "$out"/signoff_chan.log "$out"/signoff_top.log
echo "signoff: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ] || { echo "failed steps:${failures}"; exit 1; }
