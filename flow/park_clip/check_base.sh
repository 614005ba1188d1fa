#!/usr/bin/env bash
set -uo pipefail

base_dir=${BASE_DIR:-build/fpr_engine_spares}
sums=${BASE_SUMS:-eco/release_1_2.sha256}
config=${RECORD_NAME:-fpr_engine_spares}
release=${BASE_RELEASE:-1.2}
record=${RECORD:-runs/signoff.csv}

fail() {
  echo "FAIL base: $1"
  exit 1
}

# the netlist and layout of the release run, byte for byte
[ -f "$sums" ] || fail "no checksums $sums"
while read -r expected name; do
  [ -f "$base_dir/$name" ] || fail "no $base_dir/$name"
  actual=$(sha256sum < "$base_dir/$name" | cut -d' ' -f1)
  [ "$actual" = "$expected" ] || fail "$name differs from release $release's"
  echo "PASS base $name equals release $release's"
done < "$sums"

# figures of the release run's record
recorded() {
  local value
  value=$(awk -F, -v config="$config" -v figure="$1" '$1 == config && $2 == figure {print $3}' "$record")
  [ -n "$value" ] || fail "no figure $1 in $record"
  echo "$value"
}
[ -f "$base_dir/reports/6_final_cells.rpt" ] && [ -f "$base_dir/reports/6_final_func_timing.rpt" ] \
  || fail "no final reports in $base_dir/reports"
area=$(awk '$1 == "cell_area_um2" {print $2}' "$base_dir/reports/6_final_cells.rpt")
setup=$(awk '$1 == "slow" && $2 == "setup" {print $3}' "$base_dir/reports/6_final_func_timing.rpt")
hold=$(awk '$1 == "fast" && $2 == "hold" {print $3}' "$base_dir/reports/6_final_func_timing.rpt")
[ -n "$area" ] && [ -n "$setup" ] && [ -n "$hold" ] || fail "cannot read the final reports in $base_dir/reports"
python3 - "$area" "$(recorded cell_area_um2)" "$setup" "$(recorded setup_slack_ns)" "$hold" "$(recorded hold_slack_ns)" <<'PY' || exit 1
import sys
area, recorded_area, setup, recorded_setup, hold, recorded_hold = map(float, sys.argv[1:])
# The flow's report rounds to 1 ps and 1 um2, and its fast-corner hold
# read 1.8 ps under sign-off's on the release 1.1 layout.
checks = [("cell_area_um2", area, recorded_area, 1.0), ("setup_slack_ns", setup, recorded_setup, 0.001),
          ("hold_slack_ns", hold, recorded_hold, 0.002)]
failed = 0
for name, value, expected, tolerance in checks:
    state = "PASS" if abs(value - expected) <= tolerance else "FAIL"
    failed += state == "FAIL"
    print(f"{state} base {name} {value:g}, release run {expected:g}")
sys.exit(1 if failed else 0)
PY
echo "base: the layout is release $release's"
