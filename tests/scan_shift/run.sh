#!/usr/bin/env bash
# Scan shift simulation of one level

set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

level=${LEVEL:-}
case $level in
  adm_pipe|adm_pool|adm_top) ;;
  *) fail "LEVEL must be adm_pipe, adm_pool or adm_top, not '$level'" ;;
esac

# Take the final database, or the placed one before routing
database() {
  local results=build/$1/results/asap7/$1/base
  if [ -f "$results/6_final.odb" ]; then
    echo "$results/6_final.odb"
  else
    echo "$results/3_place.odb"
  fi
}

patch=${SCAN_SHIFT_PATCH:-}
if [ -n "$patch" ]; then
  work=build/scan/shift_$(basename "$patch" .sed)
else
  work=build/scan/shift_$level
fi
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
echo "scan_shift: working in $work"

# Write the netlist of the level, and of the partitions under the top
levels=$level
[ "$level" = adm_top ] && levels="adm_top adm_pipe adm_pool"
netlists=()
for name in $levels; do
  variable=SCAN_ODB_$(echo "$name" | tr a-z A-Z)
  odb=${!variable:-}
  [ -z "$odb" ] && [ "$name" = "$level" ] && odb=${SCAN_ODB:-}
  [ -z "$odb" ] && odb=$(database "$name")
  [ -f "$odb" ] || fail "no database $odb for $name"
  echo "scan_shift: $name from $odb"
  SCAN_DB=$odb SCAN_NETLIST=$work/$name.v openroad -no_init -no_splash -exit \
    tests/scan_shift/write_netlist.tcl > "$work/netlist_$name.log" 2>&1 \
    || fail "write_verilog failed, see $work/netlist_$name.log"
  netlists+=("$work/$name.v")
done

# Apply the patch and make sure that it changed the netlist
if [ -n "$patch" ]; then
  echo "scan_shift: applying $patch"
  sed -f "$patch" "$work/$level.v" > "$work/${level}_patched.v" || fail "cannot apply $patch"
  cmp -s "$work/$level.v" "$work/${level}_patched.v" && fail "PATCH UNUSED: $patch changed nothing"
  netlists[0]=$work/${level}_patched.v
fi

# Trace the chains and write the models, the bench and the pattern
python3 tests/scan_shift/chains.py prepare --work "$work" --level "$level" "${netlists[@]}" \
  | tee "$work/prepare.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chains could not be traced"

# Compile and shift
echo "scan_shift: compiling with Icarus"
iverilog -o "$work/scan_shift.vvp" "$work/scan_shift_tb.v" "$work/cells.v" -f "$work/macros.f" \
  "${netlists[@]}" > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; fail "compilation failed"; }
echo "scan_shift: simulating"
start=$SECONDS
(cd "$work" && vvp -n scan_shift.vvp) 2>&1 | tee "$work/simulation.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "vvp failed"
grep -qx "scan_shift: simulation done" "$work/simulation.log" || fail "the simulation did not finish"
echo "scan_shift: simulation took $((SECONDS - start)) s"

# Compare what came out with the traced chains
python3 tests/scan_shift/chains.py check --work "$work" | tee "$work/check.log"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS"
