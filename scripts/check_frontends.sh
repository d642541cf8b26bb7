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
if [ ${#modules[@]} -eq 0 ]; then
  modules=(mpla_chan_timebase mpla_chan_control mpla_chan_reader mpla_chan
           apb_core_bridge apb_regs chan_ctrl crossing_link pattern_fifo predictor readout
           stream_out skid_buffer rls_average rls_divider rls_intake rls_multiplier rls_scanner
           rls_engine rls_solver mpla_top)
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

# Cut point rewiring
# Every cell that reads a matched signal of either side is made to read the
# output of its equivalence cell instead, so that each equivalence is proven on
# its own cone with the matched signals as shared inputs. Without this the
# induction has to carry both copies of every datapath, and the engine's proof
# does not finish. Every equivalence is still proven, so a wrong pairing fails.
cut_script=$WORK_DIR/equiv_cut.py
cat > "$cut_script" <<'PYTHON'
import re, sys
src, dst = sys.argv[1], sys.argv[2]
lines = open(src).read().split('\n')
width = {}
for l in lines:
    s = l.strip()
    if s.startswith('wire '):
        t = s.split()
        w = int(t[t.index('width') + 1]) if 'width' in t else 1
        width[t[-1]] = w
tok = re.compile(r"\{|\}|\\\S+|\$\S+|\[\d+(?::\d+)?\]|\d+'[01xzm-]*|-?\d+")
def bits(sig):
    parts = []; ts = tok.findall(sig); i = 0
    while i < len(ts):
        t = ts[i]
        if t in '{}': i += 1; continue
        if t[0] in '\\$':
            if i + 1 < len(ts) and ts[i + 1].startswith('['):
                r = ts[i + 1][1:-1].split(':'); hi = int(r[0]); lo = int(r[-1]); i += 2
            else:
                hi = width[t] - 1; lo = 0; i += 1
            parts.append([(t, b) for b in range(lo, hi + 1)])
        elif "'" in t:
            v = t.split("'")[1]; parts.append([('const', c) for c in reversed(v)]); i += 1
        else:
            parts.append([('const', c) for c in reversed(format(int(t) & 0xffffffff, '032b'))]); i += 1
    return [x for p in reversed(parts) for x in p]
def text(bl):
    parts = []
    for n, b in reversed(bl):
        parts.append("1'" + b if n == 'const' else '%s [%d]' % (n, b))
    return parts[0] if len(parts) == 1 else '{ ' + ' '.join(parts) + ' }'
# Read cells and ports
cells = []; cur = None
for i, l in enumerate(lines):
    s = l.strip()
    if s.startswith('cell '):
        cur = {'type': s.split()[1], 'conns': {}}; cells.append(cur)
    elif s == 'end':
        cur = None
    elif cur is not None and s.startswith('connect '):
        p = s.split(None, 2); cur['conns'][p[1]] = (i, p[2])
parent = {}
def find(x):
    while parent.get(x, x) != x:
        x = parent[x]
    return x
# Join aliased bits
for l in lines:
    if l.startswith('  connect '):
        m = re.match(r"(\\\S+(?: \[\d+(?::\d+)?\])?|\$\S+(?: \[\d+(?::\d+)?\])?|\{[^}]*\})\s+(.*)$", l.strip()[8:])
        lb = bits(m.group(1)); rb = bits(m.group(2))
        for x, y in zip(lb, rb):
            if x[0] != 'const' and y[0] != 'const':
                fx, fy = find(x), find(y)
                if fx != fy: parent[fx] = fy
# Map both sides of every equivalence onto its output
cut = {}
for c in cells:
    if c['type'] == '$equiv':
        a = bits(c['conns']['\\A'][1]); b = bits(c['conns']['\\B'][1]); y = bits(c['conns']['\\Y'][1])
        for k in range(len(y)):
            if a[k][0] != 'const': cut[find(a[k])] = y[k]
            if b[k][0] != 'const': cut[find(b[k])] = y[k]
# Rewire the inputs of every other cell
outputs = {'\\Y', '\\Q', '\\X', '\\CO'}
changed = 0
for c in cells:
    if c['type'] == '$equiv':
        continue
    for port, (i, sig) in c['conns'].items():
        if port in outputs:
            continue
        bl = bits(sig); nb = [cut.get(find(x), x) if x[0] != 'const' else x for x in bl]
        if nb != bl:
            lines[i] = lines[i][:lines[i].index('connect')] + 'connect %s %s' % (port, text(nb)); changed += 1
open(dst, 'w').write('\n'.join(lines))
print('%d cut points, %d cell inputs rewired' % (len(cut), changed))
PYTHON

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
  # Arrays are mapped word by word without memory optimization on both sides.
  # read_slang keeps every array as a memory and the optimizer would widen its
  # words into one register, while Yosys's reader splits most arrays into
  # registers itself. Both sides then name each word array[index].
  cat > "$script" <<YOSYS
$liberty
read_verilog -defer -sv $sources
hierarchy -check -top $module
proc
memory_collect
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
memory_collect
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
write_rtlil $WORK_DIR/$module.equiv.il
! python3 $cut_script $WORK_DIR/$module.equiv.il $WORK_DIR/$module.cut.il
design -reset
read_rtlil $WORK_DIR/$module.cut.il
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
