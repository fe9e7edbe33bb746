#!/usr/bin/env bash
# Own checks on their bad inputs

set -u
cd "$(dirname "$0")/.."

work=build/checks/faults
mkdir -p "$work" || { echo "check_own_faults: cannot create $work"; echo "check_own_faults: FAIL"; exit 1; }
missed=0

# Run one check on a bad input and expect it to fail with the given line
# A failure for any other reason counts as missed, so that a broken case or
# a check that cannot run never passes here.
expect_failure() {
  local name=$1 expected=$2
  shift 2
  echo "check_own_faults: $name"
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qF -- "$expected" "$work/$name.log"; then
    echo "check_own_faults: $name detected: $(grep -F -m 1 -- "$expected" "$work/$name.log")"
  else
    echo "check_own_faults: ERROR $name missed (exit $status), see $work/$name.log"
    missed=$((missed + 1))
  fi
}

# Take the cases that need no layout, or with "layout" those that need
# every level's sign-off outputs
set_name=${1:-design}
total=0
if [ "$set_name" = design ]; then
total=10
expect_failure classes_no_guard "check_classes: ERROR EGRESS_CLASSES = 5 elaborates" \
  env CLASSES_PATCH=tests/cases/classes_no_guard.sed tests/check_classes.sh

expect_failure four_state_phase_reset "four_state: ERROR ahb_hreadyout unknown" \
  env FOUR_STATE_PATCH=tests/cases/four_state_phase_reset.sed tests/four_state/run.sh

expect_failure floorplan_pin_moved "check_floorplan: ERROR pins: desc_valid is on the east edge, expected north" \
  env LEVEL=adm_pipe FLOORPLAN_CASE=tests/cases/floorplan_pin_moved.tcl \
  openroad -no_init -no_splash -exit tests/check_floorplan.tcl

expect_failure floorplan_macro_moved "check_floorplan: ERROR macros: u_ledger/u_ledger/u_macro stands against none" \
  env LEVEL=adm_pipe FLOORPLAN_CASE=tests/cases/floorplan_macro_moved.tcl \
  openroad -no_init -no_splash -exit tests/check_floorplan.tcl

expect_failure floorplan_cells_added "of the free area is more than 2 points from 54%" \
  env LEVEL=adm_pipe FLOORPLAN_CASE=tests/cases/floorplan_cells_added.tcl \
  openroad -no_init -no_splash -exit tests/check_floorplan.tcl

expect_failure scan_shift_cut "scan_shift: ERROR scan_out never leaves X" \
  env LEVEL=adm_pipe SCAN_SHIFT_PATCH=tests/cases/scan_shift_cut.sed tests/scan_shift/run.sh

expect_failure cell_mix_slvt "cell_mix: ERROR SLVT share above 32%" \
  env LEVEL=adm_pipe CELL_MIX_CASE=tests/cases/cell_mix_slvt.tcl \
  openroad -no_init -no_splash -exit tests/cell_mix.tcl

expect_failure cell_mix_hold "cell_mix: ERROR hold buffer area at 10% or above" \
  env LEVEL=adm_pipe CELL_MIX_CASE=tests/cases/cell_mix_hold.tcl \
  openroad -no_init -no_splash -exit tests/cell_mix.tcl

expect_failure ir_top_over "ir_sum: ERROR VDD sum 3.170% is above the 3.0% limit" \
  python3 tests/ir_sum.py --top tests/cases/ir_top_over.json --pipe tests/cases/ir_pipe.json --pool tests/cases/ir_pool.json

expect_failure ir_pool_missing "ir_sum: ERROR adm_pool has no figure ir_drop_pct" \
  python3 tests/ir_sum.py --top tests/cases/ir_top.json --pipe tests/cases/ir_pipe.json --pool tests/cases/ir_pool_missing.json

elif [ "$set_name" = layout ]; then
total=4
expect_failure flat_spef_missing "loaded nets without parasitics, first u_pipe2/" \
  env FLAT_SESSIONS=func/slow FLAT_CASE=tests/cases/flat_spef_missing.tcl tests/flat_timing/run.sh timing

expect_failure flat_tap_delay "to u_pipe2), limit 30 ps" \
  env FLAT_SESSIONS=func/slow FLAT_CASE=tests/cases/flat_tap_delay.tcl tests/flat_timing/run.sh clocks

expect_failure clock_trunk_m3 "clock_report: ERROR layers: clknet_trunk_1 " \
  env FLAT_SESSIONS=layers FLAT_CASE=tests/cases/clock_trunk_m3.tcl tests/flat_timing/run.sh clocks

expect_failure flat_level_missing "flat_timing: ERROR func SS: missing tests/cases/layout/final.v" \
  env FLAT_POOL_DIR=tests/cases tests/flat_timing/run.sh timing

else
  echo "check_own_faults: unknown set $set_name, expected design or layout"
  echo "check_own_faults: FAIL"
  exit 1
fi

if [ $missed -ne 0 ]; then
  echo "check_own_faults: $missed of $total faults missed"
  echo "check_own_faults: FAIL"
  exit 1
fi
echo "check_own_faults: PASS"
