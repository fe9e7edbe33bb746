#!/usr/bin/env bash
# Four-state reset check of adm_top

set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "four_state: $*"
  echo "four_state: FAIL"
  exit 1
}

# Choose the released or the ECO'd block
# With ECO=1 the RTL is the patched copy of eco/apply.sh, and a second run
# puts the ECO'd pool's final netlist in place of the pool's RTL, since the
# ECO patched the pool's gates and never synthesized them from that RTL.
case ${ECO:-0} in
  0) suffix= ;;
  1) suffix=_eco ;;
  *) fail "ECO must be 0 or 1, not '$ECO'" ;;
esac

# An optional sed script edits the netlist before simulation
patch=${FOUR_STATE_PATCH:-}
if [ -n "$patch" ]; then
  work=build/checks$suffix/$(basename "$patch" .sed)
else
  work=build/checks$suffix/four_state
fi
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
echo "four_state: working in $work"
if [ -n "$suffix" ]; then
  export RTL_DIR=build/eco/src/rtl
  pool_netlist=build/adm_pool_eco/results/asap7/adm_pool/base/6_final.v
  echo "four_state: patched RTL from $RTL_DIR, adm_pool netlist from $pool_netlist"
  [ -f "$RTL_DIR/adm_top.sv" ] || fail "no patched RTL in $RTL_DIR (make eco-src writes it)"
  [ -f "$pool_netlist" ] || fail "missing $pool_netlist, the ECO'd pool's netlist"
fi

# Take the clock gate model and its latch primitive from the kit
# The kit file defines the primitive twice behind include guards, so only the
# first copy is taken.
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "no kit cell model at $cells"
awk '/^primitive altos_latch /{copy=1} copy{print} copy&&/^endprimitive/{exit}' "$cells" > "$work/icg.v"
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$cells" >> "$work/icg.v"
grep -q '^endprimitive' "$work/icg.v" && grep -q '^endmodule' "$work/icg.v" \
  || fail "could not extract ICGx1_ASAP7_75t_R from $cells"

# Elaborate the RTL to a Verilog netlist
# The memories and the clock gate are read as black boxes, so that the
# simulation uses their own models. bwmuxmap lowers the bit-wise muxes,
# which write_verilog can only emit as internal cells.
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
rtl=$(python3 flow/common/rtl_files.py adm_top) || fail "cannot list the RTL of adm_top"
echo "four_state: elaborating adm_top with Yosys"
yosys -q -l "$work/elaborate.log" -p "
  read_liberty -lib $liberty
  read_verilog -lib macros/model/*.v
  read_slang --top adm_top $rtl
  hierarchy -top adm_top
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $work/adm_top.v" > /dev/null 2>&1 \
  || fail "elaboration failed, see $work/elaborate.log"
netlists=adm_top

# Elaborate it again around the ECO'd pool's netlist
# write_verilog leaves the black box out, so the pool comes only from its
# netlist. Every kit cell of that netlist gets its model, and the RTL's
# clock gate is taken with them.
if [ -n "$suffix" ]; then
  echo "four_state: elaborating adm_top with adm_pool as a black box"
  yosys -q -l "$work/elaborate_pool.log" -p "
    read_liberty -lib $liberty
    read_verilog -lib macros/model/*.v
    read_slang --top adm_top --blackboxed-module adm_pool $rtl
    hierarchy -top adm_top
    proc
    bwmuxmap
    opt_clean
    tcl tests/four_state/clear_parameters.tcl
    write_verilog -noattr $work/adm_top_pool.v" > /dev/null 2>&1 \
    || fail "elaboration failed, see $work/elaborate_pool.log"
  netlists="adm_top adm_top_pool"
  python3 tests/four_state/cell_models.py --work "$work" --cell ICGx1_ASAP7_75t_R "$pool_netlist" \
    || fail "no cell models for $pool_netlist"
fi

# Apply the patch and make sure that it changed each netlist
patched=
if [ -n "$patch" ]; then
  echo "four_state: applying $patch"
  for name in $netlists; do
    sed -f "$patch" "$work/$name.v" > "$work/${name}_patched.v" || fail "cannot apply $patch"
    cmp -s "$work/$name.v" "$work/${name}_patched.v" && fail "PATCH UNUSED: $patch changed nothing"
  done
  patched=_patched
fi

# Compile and run one simulation
# The ECO's runs label their lines, so that only the last line is a verdict.
simulate() {
  local label=$1 suffix=$2
  shift 2
  local say=four_state:${label:+ $label:}
  echo "$say compiling with Icarus"
  iverilog -o "$work/four_state$suffix.vvp" tests/four_state/four_state_tb.v "$@" \
    > "$work/compile$suffix.log" 2>&1 || { cat "$work/compile$suffix.log"; fail "${label:+$label: }compilation failed"; }

  echo "$say simulating"
  vvp -n "$work/four_state$suffix.vvp" 2>&1 | tee "$work/simulation$suffix.log" | sed -u "s/^four_state: /$say /"
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "${label:+$label: }vvp failed"

  if grep -qx "four_state: FAIL" "$work/simulation$suffix.log"; then
    [ -n "$label" ] && echo "four_state: FAIL"
    exit 1
  fi
  grep -qx "four_state: PASS" "$work/simulation$suffix.log" || fail "${label:+$label: }the testbench gave no result"
}

# Run the released check, or the ECO's two runs
if [ -z "$suffix" ]; then
  simulate "" "" "$work/adm_top$patched.v" macros/model/*.v "$work/icg.v"
  exit 0
fi
simulate "patched RTL" "" "$work/adm_top$patched.v" macros/model/*.v "$work/icg.v"
simulate "pool netlist" _pool "$work/adm_top_pool$patched.v" macros/model/*.v "$work/cells.v" "$pool_netlist"
echo "four_state: PASS"
