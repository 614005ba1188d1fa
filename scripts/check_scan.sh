#!/usr/bin/env bash
set -uo pipefail

build_dir=${BUILD_DIR:-build/fpr_engine}
odb=${ODB:-$build_dir/6_final.odb}
chains=${CHAINS:-$build_dir/reports/scan_chains.txt}
work=${WORK_DIR:-$build_dir/own/scan}
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

fail() {
  echo "FAIL scan: $1"
  exit 1
}

# The chain lengths come from the stitch stage's listing, so that a link
# cut or crossed later changes what arrives at the scan outputs.
[ -f "$chains" ] || fail "no chain listing $chains"
lengths=""
for chain in 0 1 2 3 4; do
  count=$(awk -v chain=$chain '$1 == chain' "$chains" | wc -l)
  [ "$count" -gt 0 ] || fail "chain $chain is not in $chains"
  lengths="$lengths +length$chain=$count"
done

netlist=${NETLIST:-}
if [ -z "$netlist" ]; then
  [ -f "$odb" ] || fail "no database $odb"
  netlist=$work/netlist.v
  ODB=$odb NETLIST=$netlist openroad -no_init -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 \
    || fail "cannot write the netlist of $odb, see $work/netlist.log"
fi
echo "INFO netlist $netlist, chain lengths from $chains:$lengths"

CELL_LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib CELL_MODELS=$work/cells.v \
  yosys -q -c scripts/cell_models.tcl > "$work/cells.log" 2>&1 || fail "cannot make cell models, see $work/cells.log"
sources=("$work/cells.v" scripts/clock_gate_cells.v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  sources+=("$kit/sg13g2_sram/verilog/$macro.v")
done
sources+=("$netlist" scripts/scan_shift_tb.sv)
rm -rf "$work/obj"
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -Wno-UNOPTFLAT -DFUNCTIONAL --x-initial unique --x-assign unique -O1 --top-module scan_shift_tb \
  --Mdir "$work/obj" -o scan_sim "${sources[@]}" > "$work/build.log" 2>&1 \
  || fail "cannot build the simulation, see $work/build.log"

timeout 300 "$work/obj/scan_sim" +verilator+seed+1 $lengths > "$work/shift.log" 2>&1 \
  || fail "the shift simulation did not finish, see $work/shift.log"
grep "^PASS\|^FAIL" "$work/shift.log"
[ "$(grep -c '^PASS scan chain\|^FAIL scan chain' "$work/shift.log")" -eq 5 ] \
  || fail "expected a result for each of the five chains, see $work/shift.log"
if grep -q "^FAIL" "$work/shift.log"; then
  echo "scan: $(grep -c '^FAIL' "$work/shift.log") chains failed"
  exit 1
fi
echo "scan: every chain shifts intact"
