#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(realpath -m "${1:-$root/rtl}")
work=$(realpath -m "${WORK_DIR:-${BUILD_DIR:-build/fpr_engine}/own/link_skew}")
patch_file=${PATCH:+$(realpath -m "$PATCH")}
threads=${THREADS:-3}
seed=${SEED:-1}
draws=${DRAWS:-8}
step_ps=${STEP_PS:-100}
first_ps=-2000
last_ps=1000
cd "$root"

fail() {
  echo "FAIL link_skew: $1"
  exit 1
}

for tool in yosys yosys-config iverilog vvp python3 timeout patch; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
[ -d "$kit/sg13g2_sram/verilog" ] || fail "missing kit memory models under $kit"
simcells=$(yosys-config --datdir)/simcells.v
[ -f "$simcells" ] || fail "missing $simcells"
[ -d "$rtl_dir" ] || fail "missing RTL folder $rtl_dir"

rm -rf "$work"
mkdir -p "$work"

# bad input: the patch applies to a copy of the RTL folder
if [ -n "$patch_file" ]; then
  mkdir -p "$work/src/rtl"
  cp "$rtl_dir"/*.sv "$work/src/rtl/"
  (cd "$work/src" && patch -p1 -s --no-backup-if-mismatch < "$patch_file") > "$work/patch.log" 2>&1 \
    || fail "$patch_file does not apply to $rtl_dir, see $work/patch.log"
  diff -q -r "$rtl_dir" "$work/src/rtl" > /dev/null && fail "$patch_file changes nothing"
  rtl_dir=$work/src/rtl
fi
echo "INFO link_skew: RTL from $rtl_dir"

# RTL in design.json order, taken from the folder under test
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || fail "cannot read design.json"
files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  files+=("$rtl_dir/${file#rtl/}")
done
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# generic netlist, with the memories and clock gates kept as kit instances
sram_libs=""
sram_models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in $macros; do
  sram_libs="$sram_libs $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
  sram_models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
CELL_LIB=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib SRAM_LIBS="$sram_libs" TOP=$top \
  RTL_FILES="${files[*]}" NETLIST_JSON=$work/netlist.json STAT=$work/synth_stat.txt \
  yosys -q -l "$work/synth.log" -c scripts/link_skew_synth.tcl > /dev/null 2>&1 \
  || fail "synthesis failed, see $work/synth.log"

# a clear of its own for every held request flop
python3 scripts/link_skew_netlist.py --top "$top" "$work/netlist.json" "$work/netlist_skew.json" "$work/held.map" \
  > "$work/held.log" 2>&1 || { grep "^FAIL" "$work/held.log" || cat "$work/held.log"; fail "no held request flops to skew"; }
cleared=$(sed -n 's/^held request flops: 47, cleared by hresetn: \([0-9]*\)$/\1/p' "$work/held.log")
[ -n "$cleared" ] || fail "unparsed query result: $(head -1 "$work/held.log")"
if [ "$cleared" -eq 0 ]; then
  echo "INFO link_skew: none of the 47 held request flops is cleared by hresetn, so there is nothing to skew"
else
  echo "INFO link_skew: $cleared of the 47 held request flops are cleared by hresetn, each through its own delay"
fi
yosys -q -l "$work/write.log" -p "read_json $work/netlist_skew.json; write_verilog -noattr -noexpr $work/netlist.v" \
  > /dev/null 2>&1 || fail "cannot write the netlist, see $work/write.log"

iverilog -g2012 -DFUNCTIONAL -s fpr_link_skew_tb -o "$work/link_skew.vvp" "$simcells" scripts/clock_gate_cells.v \
  "${sram_models[@]}" "$work/netlist.v" tb/fpr_link_skew_tb.sv > "$work/compile.log" 2>&1 \
  || fail "iverilog failed, see $work/compile.log"

# one simulation for each access kind
kinds=(register table calibration)
printf '%s\n' 0 1 2 | xargs -P "$threads" -I{} sh -c \
  "timeout 300 vvp -n '$work/link_skew.vvp' +kind={} +seed=$seed +draws=$draws +first_ps=$first_ps \
   +last_ps=$last_ps +step_ps=$step_ps > '$work/kind{}.log' 2>&1; echo \$? > '$work/kind{}.rc'"

offsets=$(( (last_ps - first_ps) / step_ps + 1 ))
trials=0
failures=0
broken=0
for kind in 0 1 2; do
  log=$work/kind$kind.log
  name=${kinds[$kind]}
  rc=$(cat "$work/kind$kind.rc" 2>/dev/null || echo missing)
  if [ "$rc" != 0 ] || ! grep -q "^DONE trials" "$log"; then
    echo "FAIL link_skew: the $name simulation did not finish (status $rc), see $log"
    broken=1
    continue
  fi
  unparsed=$(grep -v -c -E '^(INFO|DELAYS|TRIAL|FAIL) |^DONE trials [0-9]+ failed [0-9]+$|: \$finish called at ' "$log")
  if [ "$unparsed" -ne 0 ]; then
    echo "FAIL link_skew: $unparsed unparsed lines in $log"
    grep -v -E '^(INFO|DELAYS|TRIAL|FAIL) |^DONE trials [0-9]+ failed [0-9]+$|: \$finish called at ' "$log" | head -5
    broken=1
  fi
  grep "^FAIL" "$log"
  done_trials=$(sed -n 's/^DONE trials \([0-9]*\) failed [0-9]*$/\1/p' "$log")
  done_failures=$(sed -n 's/^DONE trials [0-9]* failed \([0-9]*\)$/\1/p' "$log")
  passed=$(grep -c "^TRIAL " "$log")
  failed=$(grep -c -E "^FAIL .*, (draw [0-9]+|directed skew), hresetn at E" "$log")
  expected=$(((draws + 1) * offsets))
  if [ "$done_trials" != "$expected" ] || [ "$done_failures" != "$failed" ] || [ $((passed + failed)) -ne "$expected" ]; then
    echo "FAIL link_skew: the $name simulation gives $passed passing and $failed failing trials, expected $expected trials"
    broken=1
  fi
  trials=$((trials + passed + failed))
  failures=$((failures + failed))
done

settings="directed skew and $draws draws of seed $seed, hresetn at E-2.0 to E+1.0 ns in $step_ps ps steps"
if [ "$broken" -ne 0 ] || [ "$failures" -ne 0 ] || [ "$trials" -eq 0 ]; then
  echo "link_skew: FAIL, $failures of $trials trials performed an access that the host did not issue ($settings)"
  exit 1
fi
echo "link_skew: PASS, none of $trials trials performed an access that the host did not issue ($settings)"
