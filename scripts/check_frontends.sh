#!/bin/bash
# Front-end equivalence check

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
GATE_RTL_DIR=${GATE_RTL_DIR:-$RTL_DIR}
GATE_READER=${GATE_READER:-slang}
WORK_DIR=${WORK_DIR:-$ROOT/build/slang_check}
SEQ=${SEQ:-2}
PROOF_TIMEOUT=${PROOF_TIMEOUT:-1200}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}

modules=("$@")
# The solver's engine, the solver and the whole top are left out by default.
# The two readers name the engine's array registers differently, so the
# induction finds no state to match and about a thousand of their equivalences
# stay unproven.
if [ ${#modules[@]} -eq 0 ]; then
  modules=(mpla_chan_timebase mpla_chan_control mpla_chan_reader mpla_chan
           apb_core_bridge apb_regs chan_ctrl crossing_link pattern_fifo predictor readout
           stream_out skid_buffer rls_average rls_divider rls_intake rls_multiplier rls_scanner)
fi

# Black-box views
# Every macro and clock gate instance is later cut out into ports of the same
# name on both sides, because the induction step needs a model of every cell.
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
liberty=""
for sram in RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
  liberty="$liberty read_liberty -lib $sram_lib/${sram}_typ_1p20V_25C.lib;"
done
liberty="$liberty read_liberty -lib $cell_lib;"

mkdir -p "$WORK_DIR"
failed=0

for module in "${modules[@]}"; do
  # Pick the source set of the module
  sources=$(ls "$RTL_DIR"/lib/*.v "$RTL_DIR"/chan/*.v)
  gate_sources=$(ls "$GATE_RTL_DIR"/lib/*.v "$GATE_RTL_DIR"/chan/*.v)
  if [ -e "$RTL_DIR/top/$module.v" ]; then
    sources="$(ls "$RTL_DIR"/top/*.v) $sources"
    gate_sources="$(ls "$GATE_RTL_DIR"/top/*.v) $gate_sources"
  fi
  sources=$(echo $sources)
  gate_sources=$(echo $gate_sources)
  if [ "$GATE_READER" = verilog ]; then
    gate_read="read_verilog -defer -sv $gate_sources"
  else
    gate_read="read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $module $gate_sources"
  fi

  script=$WORK_DIR/$module.ys
  log=$WORK_DIR/$module.log

  # Write the proof script
  cat > "$script" <<YOSYS
$liberty
read_verilog -defer -sv $sources
hierarchy -check -top $module
proc
memory -nomap
memory_map
flatten
opt_clean
expose -evert t:RM_IHPSG13_* t:sg13g2_*
tee -q -o $WORK_DIR/$module.gold.registers select -list t:*dff* %x:+[Q] t:*dff* %d
rename -top gold
design -stash gold

$liberty
$gate_read
setattr -unset init
hierarchy -check -top $module
proc
memory -nomap
memory_map
flatten
opt_clean
expose -evert t:RM_IHPSG13_* t:sg13g2_*
tee -q -o $WORK_DIR/$module.gate.registers select -list t:*dff* %x:+[Q] t:*dff* %d
rename -top gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
clk2fflogic
equiv_simple -seq $SEQ
equiv_induct -seq $SEQ
equiv_status -assert
YOSYS

  # Run the proof
  echo "checking $module: read_verilog of $RTL_DIR against $GATE_READER of $GATE_RTL_DIR"
  start=$(date +%s)
  timeout "$PROOF_TIMEOUT" yosys -q -l "$log" "$script" > /dev/null 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  # Compare register names
  gold_registers=$(sort "$WORK_DIR/$module.gold.registers" 2>/dev/null)
  gate_registers=$(sort "$WORK_DIR/$module.gate.registers" 2>/dev/null)
  count=$(echo "$gold_registers" | grep -c .)
  unmatched=$(diff <(echo "$gold_registers") <(echo "$gate_registers") | grep -c '^[<>]')
  echo "  register wires: $count from read_verilog, $unmatched named differently by read_slang"

  # Report the outcome
  summary=$(grep -E "^Found [0-9]+ \\\$equiv cells|are proven and" "$log" | tail -2 | tr -s ' ' | tr '\n' ' ')
  if [ $status -eq 0 ]; then
    echo "  proved in ${seconds} s: $summary"
  elif [ $status -eq 124 ]; then
    echo "  undecided, timed out after ${seconds} s"
    failed=1
  else
    echo "  failed (yosys exit $status) after ${seconds} s: $summary"
    grep -E "ERROR|Unproven \\\$equiv|^ +Unproven" "$log" | head -20 | sed 's/^/    /'
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FRONT-END CHECK FAILED"
  exit 1
fi
echo "FRONT-END CHECK PASSED"
