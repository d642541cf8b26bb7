#!/usr/bin/env bash
# Stop and restart latencies at the partition pins
set -uo pipefail
cd "$(dirname "$0")/.."

out=${STOP_PINS_OUT:-build/checks/stop_pins}
threads=${STOP_PINS_THREADS:-3}
chan_netlist=${CHAN_NETLIST:-build/mpla_chan/6_final.v}
top_netlist=${TOP_NETLIST:-build/mpla_top/6_final.v}
plusargs=(${STOP_PINS_PLUSARGS:-})
defines=(${STOP_PINS_DEFINES:-})
levels=("$@")
[ ${#levels[@]} -eq 0 ] && levels=(rtl)
status=0
start=$(date +%s)

fail() {
  echo "FAIL stop_pins: $*"
  status=1
}

finish() {
  echo "stop_pins: done in $(( $(date +%s) - start )) s"
  if [ $status -eq 0 ]; then
    echo "STOP PINS PASS"
  else
    echo "STOP PINS FAIL"
  fi
  exit $status
}

# Check the tools
for tool in verilator patch python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for level in "${levels[@]}"; do
  case $level in
    rtl) ;;
    netlist) command -v yosys > /dev/null || fail "yosys is not installed" ;;
    *) fail "unknown level $level, expected rtl or netlist" ;;
  esac
done
[ $status -eq 0 ] || finish

# Copy the bench and add the pin probes
rm -rf "$out"
mkdir -p "$out"
cp -r tb "$out/tb"
echo "stop_pins: patching a copy of tb/ with scripts/stop_pins/probes.patch"
if ! patch -d "$out" -p1 --fuzz=0 --no-backup-if-mismatch < scripts/stop_pins/probes.patch > "$out/patch.log" 2>&1; then
  cat "$out/patch.log"
  fail "the probe patch does not apply to tb/"
  finish
fi

# Read the bench settings and the runs of stop_restart from the design file
design() {
  python3 -c "import json; design = json.load(open('designs/mpla_top.json')); bench = design['bench']; $1"
}
rtl_files=($(design "print(' '.join(design['files']))"))
bench_top=$(design "print(bench['top'])")
bench_files=($(design "print(' '.join(bench['files']))"))
bench_includes=($(design "print(' '.join('-I$out/' + folder for folder in bench['inc']))"))
timescale=$(design "print(bench['timescale'])")
period=$(design "print(next(clock['period_ns'] for clock in design['clocks'] if clock['port'] == 'ch0_clk'))")
mapfile -t runs < <(design "print('\n'.join(run for run in bench['plusargs'] if '+test=stop_restart' in run.split()))")
if [ ${#rtl_files[@]} -eq 0 ] || [ -z "$bench_top" ] || [ ${#runs[@]} -eq 0 ]; then
  fail "designs/mpla_top.json gives no RTL files, bench top or stop_restart run"
  finish
fi
bench_sources=()
for file in "${bench_files[@]}"; do
  bench_sources+=("$out/$file")
done
echo "stop_pins: ${#runs[@]} stop_restart run(s): ${runs[*]}"

# Memory and clock gate models
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" scripts/scan_shift/sg13g2_lgcp_1.v)
for model in "${models[@]}"; do
  [ -s "$model" ] || fail "model $model is missing"
done
[ $status -eq 0 ] || finish

# Build one level of the design with the patched bench
build() {
  local level=$1
  shift
  echo "stop_pins: compiling the $level with Verilator"
  verilator --binary --timing -j "$threads" --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" \
    --x-initial unique --x-assign unique --top-module "$bench_top" -o bench "${bench_includes[@]}" \
    -Mdir "$out/$level/obj" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$@" "${bench_sources[@]}" > "$out/$level/compile.log" 2>&1
}

# Run stop_restart from each start state and read its pin events. The test holds every channel twice,
# before its stop and after its restart, so each channel gives two stop and two restart events.
simulate() {
  local level=$1
  shift
  local run
  local state
  local name
  local code
  for run in "${runs[@]}"; do
    for state in "$@"; do
      name=$(echo "$run ${state%%:*}" | tr -d '+' | tr ' =' '_-')
      echo "stop_pins: $level $run, registers start as ${state%%:*}"
      timeout 900 "$out/$level/obj/bench" ${state#*:} $run +period_ns="$period" "${plusargs[@]}" \
        > "$out/$level/$name.log" 2>&1
      code=$?
      [ $code -eq 0 ] || fail "$level $run: the simulation ended with code $code"
      python3 scripts/stop_pins/read_log.py "$out/$level/$name.log" "$level $run ${state%%:*}" --per-channel 2 \
        --stop-limit 5 --restart-limit 7 || status=1
    done
  done
}

for level in "${levels[@]}"; do
  mkdir -p "$out/$level"
  case $level in
    rtl)
      if build rtl "${models[@]}" "${rtl_files[@]}"; then
        simulate rtl "zeros:+verilator+seed+1"
      else
        grep -i error "$out/rtl/compile.log" | head -20
        fail "the RTL bench does not build"
      fi
      ;;

    netlist)
      # Copy the netlists, so that a flow that rewrites them meanwhile does no harm
      netlists=()
      for source in "$chan_netlist" "$top_netlist"; do
        copy=$out/netlist/$(basename "$(dirname "$source")")_$(basename "$source")
        if [ ! -s "$source" ]; then
          fail "netlist $source is missing"
        elif ! cp "$source" "$copy" || [ "$(grep -v '^\s*$' "$copy" | tail -n 1 | tr -d '[:space:]')" != endmodule ]; then
          fail "netlist $source ends before its last endmodule"
        else
          netlists+=("$copy")
        fi
      done
      [ ${#netlists[@]} -eq 2 ] || continue
      echo "stop_pins: netlists $chan_netlist and $top_netlist"

      # Check that the netlists use no register or latch other than those modelled here
      registers=scripts/stop_pins/sg13g2_sdfrbpq.v
      unmodelled=$(grep -ohE '^\s*sg13g2_(s?df|dl[hlr]|s?lgcp)[a-z0-9_]*' "${netlists[@]}" | tr -d ' ' | sort -u |
        grep -vxE 'sg13g2_sdfrbpq_[12]|sg13g2_lgcp_1')
      if [ -n "$unmodelled" ]; then
        fail "no power-on model for $(echo $unmodelled)"
        continue
      fi

      # Write the other standard cells from the kit's Liberty functions
      liberty=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
      echo "stop_pins: writing cell models from the kit's Liberty"
      if ! yosys -q -l "$out/netlist/cells.log" -p "
          read_liberty -ignore_miss_func -ignore_miss_data_latch $liberty
          delete sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
          write_verilog -noattr $out/netlist/cells.v" > /dev/null 2>&1; then
        fail "no cell models from $liberty"
        continue
      fi
      if build netlist "$out/netlist/cells.v" "$registers" "${models[@]}" "${netlists[@]}"; then
        simulate netlist "ones:+verilator+rand+reset+1 +verilator+seed+1" "random-1:+verilator+rand+reset+2 +verilator+seed+1" \
          "random-2:+verilator+rand+reset+2 +verilator+seed+2" "random-3:+verilator+rand+reset+2 +verilator+seed+3"
      else
        grep -i error "$out/netlist/compile.log" | head -20
        fail "the netlist bench does not build"
      fi
      ;;
  esac
done

finish
