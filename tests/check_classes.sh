#!/usr/bin/env bash
# Egress class range check

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "check_classes: $*"
  echo "check_classes: FAIL"
  exit 1
}

# An optional sed script edits every RTL file of the copy
patch=${CLASSES_PATCH:-}
if [ -n "$patch" ]; then
  work=build/checks/$(basename "$patch" .sed)
else
  work=build/checks/classes
fi
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
echo "check_classes: working in $work"

liberty=${FLOW_HOME:-}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
[ -f "$liberty" ] || fail "no kit Liberty file at $liberty"

errors=0
for classes in 1 2 3 4 5; do
  rtl=$work/rtl_$classes
  log=$work/elaborate_$classes.log

  # Copy the RTL and set the class count in the package
  cp -r rtl "$rtl" || fail "cannot copy rtl/"
  sed -i "s/^\(  localparam int EGRESS_CLASSES = \)[0-9]*;/\1$classes;/" "$rtl/adm_pkg.sv"
  grep -q "^  localparam int EGRESS_CLASSES = $classes;" "$rtl/adm_pkg.sv" \
    || fail "EGRESS_CLASSES not found in adm_pkg.sv"
  if [ -n "$patch" ]; then
    sed -i -f "$patch" "$rtl"/*.sv || fail "cannot apply $patch"
    diff -rq rtl "$rtl" | grep -qv adm_pkg.sv || fail "PATCH UNUSED: $patch changed nothing"
  fi

  # Elaborate adm_top, with the memories and the clock gate as black boxes
  files=$(RTL_DIR=$rtl python3 flow/common/rtl_files.py adm_top) || fail "cannot list the RTL of adm_top"
  yosys -q -l "$log" -p "
    read_liberty -lib $liberty
    read_verilog -lib macros/model/*.v
    read_slang --top adm_top $files
    hierarchy -top adm_top" > /dev/null 2>&1
  status=$?

  # Expect 2 to 4 to build and the others to stop on the range guard
  if [ "$classes" -ge 2 ] && [ "$classes" -le 4 ]; then
    if [ $status -eq 0 ]; then
      echo "check_classes: EGRESS_CLASSES = $classes elaborates, as expected"
    else
      echo "check_classes: ERROR EGRESS_CLASSES = $classes fails to elaborate, see $log"
      errors=$((errors + 1))
    fi
  elif [ $status -eq 0 ]; then
    echo "check_classes: ERROR EGRESS_CLASSES = $classes elaborates"
    errors=$((errors + 1))
  elif grep -q "EGRESS_CLASSES must be" "$log"; then
    echo "check_classes: EGRESS_CLASSES = $classes stops elaboration, as expected"
    grep "error: .*EGRESS_CLASSES must be" "$log" | sed "s|^.*/rtl_$classes/|    |"
  else
    echo "check_classes: ERROR EGRESS_CLASSES = $classes fails for another reason, see $log"
    errors=$((errors + 1))
  fi
done

[ $errors -eq 0 ] || fail "$errors of 5 class counts gave the wrong result"
echo "check_classes: PASS"
