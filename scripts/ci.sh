#!/usr/bin/env bash
# Manitoulin-PLA continuous integration checks
set -u
cd "$(dirname "$0")/.."
threads="${NUM_CORES:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# Run one named step, logging to build/ci/NAME.log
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
    tail -n 25 "$out/${name}.log" | sed 's/^/     /'
  fi
}

# Require a SIGNOFF verdict line that is not FAIL or ERROR
signoff_step() {
  local log="$1"
  shift
  signoff run "$@" >"$log" 2>&1
  local rc=$?
  cat "$log"
  [ $rc -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

for tool in signoff verilator yosys openroad iverilog python3; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

step model_tests python3 -m unittest discover -s tests -v
step signoff_chan signoff_step "$out/signoff_chan.txt" signoff/mpla_chan.toml --only lock,design,bench,mutants --out build/signoff/ci_mpla_chan
step signoff_top signoff_step "$out/signoff_top.txt" signoff/mpla_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_mpla_top
step chan_place make chan-ci NUM_CORES="$threads"
step early_chan signoff_step "$out/early_chan.txt" signoff/mpla_chan.toml --early build/mpla_chan/3_place.odb
step top_synth make top-synth NUM_CORES="$threads"
step early_top signoff_step "$out/early_top.txt" signoff/mpla_top.toml --early build/mpla_top/1_synth.v
step scan_order make check-scan-order-fault
step stop_pins make check-stop-pins NUM_CORES="$threads"
step stop_pins_fault make check-stop-pins-fault NUM_CORES="$threads"
step xcheck make xcheck
step frontends make check-frontends
step frontends_fault make check-frontends-fault

echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ] || { echo "failed steps:${failures}"; exit 1; }
