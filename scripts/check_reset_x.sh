#!/usr/bin/env bash
set -uo pipefail

build_dir=${BUILD_DIR:-build/fpr_engine}
rtl_dir=${RTL_DIR:-rtl}
work=${WORK_DIR:-$build_dir/own/reset_x}
log=$work/check.log
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

fail() {
  echo "FAIL reset_x: $1"
  exit 1
}

# RTL from design.json, taken from the folder under test
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || fail "cannot read design.json"
files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  files+=("$rtl_dir/${file#rtl/}")
done
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Icarus rejects the RTL as written (enum ternaries without a cast, and a
# crash on the monitor's two-dimensional array read), so the RTL is first
# elaborated by read_slang, the synthesis front end. Its muxes pass an
# unknown select on as unknown, which is stricter than an if statement.
elaborated=$work/${top}_rtl.v
sram_libs=""
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  sram_libs="$sram_libs $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
done
CELL_LIB=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib SRAM_LIBS="$sram_libs" \
  RTL_FILES="${files[*]}" TOP=$top ELABORATED=$elaborated \
  yosys -q -l "$work/elaborate.log" -c scripts/elaborate_rtl.tcl > /dev/null 2>&1 \
  || fail "read_slang could not elaborate the RTL, see $work/elaborate.log"

models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$work/reset_x.vvp" "${models[@]}" "$elaborated" \
  scripts/reset_x_tb.sv > "$work/compile.log" 2>&1 || fail "iverilog failed, see $work/compile.log"

timeout 300 vvp -n "$work/reset_x.vvp" > "$log" 2>&1 || fail "simulation did not finish, see $log"
grep "^PASS\|^FAIL\|^INFO" "$log"
[ "$(grep -c '^PASS\|^FAIL' "$log")" -ge 12 ] || fail "expected 12 result lines, see $log"
if grep -q "^FAIL" "$log"; then
  echo "reset_x: $(grep -c '^FAIL' "$log") control outputs unknown after reset"
  exit 1
fi
echo "reset_x: every control output known after both resets"
