#!/usr/bin/env bash
set -uo pipefail

build_dir=${BUILD_DIR:-build/fpr_engine}
odb=${ODB:-$build_dir/6_final.odb}
work=${WORK_DIR:-$build_dir/own/power}
design=${DESIGN_JSON:-design.json}
threads=${THREADS:-4}
runs="workload idle partial"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

fail() {
  echo "FAIL power: $1"
  exit 1
}

[ -f "$odb" ] || fail "no database $odb"
case $(basename "$odb") in
  6_final.odb) ;;
  *) echo "INFO $(basename "$odb") is not the final layout: these figures are from an earlier stage" ;;
esac

# netlist, cell models and the list of nets to count
ODB=$odb NETLIST=$work/netlist.v openroad -no_init -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 \
  || fail "cannot write the netlist of $odb, see $work/netlist.log"
CELL_LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib CELL_MODELS=$work/cells.v \
  yosys -q -c scripts/cell_models.tcl > "$work/cells.log" 2>&1 || fail "cannot make cell models, see $work/cells.log"
python3 scripts/power_activity.py probe "$work/netlist.v" fpr_engine "$work/activity_nets.svh" "$work/nets.txt" \
  || exit 1

# The bench and the netlist are built once for the three runs, and again
# only when one of the sources changes.
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design"'"))["bench"]["files"]))') \
  || fail "cannot read $design"
sources=("$work/cells.v" scripts/clock_gate_cells.v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("'"$design"'"))["macros"]))'); do
  sources+=("$kit/sg13g2_sram/verilog/$macro.v")
done
sources+=("$work/netlist.v" $bench_files scripts/power_top.sv)
simulator=$work/obj/power_sim
sha256sum "${sources[@]}" "$work/activity_nets.svh" > "$work/build.sum.new"
if [ ! -x "$simulator" ] || ! cmp -s "$work/build.sum.new" "$work/build.sum"; then
  rm -f "$work/build.sum"
  verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -O1 \
    --top-module fpr_power_top -I"$work" --Mdir "$work/obj" -o power_sim "${sources[@]}" > "$work/build.log" 2>&1 \
    || fail "cannot build the simulation, see $work/build.log"
  mv "$work/build.sum.new" "$work/build.sum"
fi

# each run once to find its window, then again to count the window
period=$(python3 -c 'import json; print(json.load(open("'"$design"'"))["clocks"][0]["period_ns"])')
for run in $runs; do
  log=$work/$run.log
  timeout 600 "$simulator" +verilator+seed+1 +test=$run +period_ns=$period > "$log" 2>&1 \
    || fail "the $run run did not finish on the netlist, see $log"
  grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" || fail "the $run run did not pass on the netlist, see $log"
  start=$(sed -n 's/^FIGURE power_start_ns \([0-9.]*\)$/\1/p' "$log" | head -1)
  end=$(sed -n 's/^FIGURE power_end_ns \([0-9.]*\)$/\1/p' "$log" | head -1)
  [ -n "$start" ] && [ -n "$end" ] || fail "the $run run printed no power window, see $log"
  echo "$start to $end ns of test=$run" > "$work/$run.window"

  timeout 600 "$simulator" +verilator+seed+1 +test=$run +period_ns=$period +activity="$work/$run.counts" \
    +from_ns="$start" +to_ns="$end" > "$work/$run.count.log" 2>&1 \
    || fail "the $run run stopped before the end of its window, see $work/$run.count.log"
  python3 scripts/power_activity.py saif "$work/netlist.v" fpr_engine "$work/nets.txt" "$work/$run.counts" \
    "$work/$run.saif" || exit 1
done

rm -f "$work/power_figures.txt"
if ! ODB=$odb WORK_DIR=$work POWER_RUNS=$runs openroad -no_init -exit scripts/power_report.tcl > "$work/report.log" 2>&1; then
  grep "^FAIL" "$work/report.log" || fail "OpenSTA stopped, see $work/report.log"
  exit 1
fi
[ -f "$work/power_figures.txt" ] || fail "no figures, see $work/report.log"
tclsh scripts/power_ratios.tcl "$work/power_figures.txt"
