#!/usr/bin/env bash
# Four-state reset check of adm_top

set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "four_state: $*"
  echo "four_state: FAIL"
  exit 1
}

# An optional sed script edits the netlist before simulation
patch=${FOUR_STATE_PATCH:-}
if [ -n "$patch" ]; then
  work=build/checks/$(basename "$patch" .sed)
else
  work=build/checks/four_state
fi
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
echo "four_state: working in $work"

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

# Apply the patch and make sure that it changed the netlist
netlist=$work/adm_top.v
if [ -n "$patch" ]; then
  echo "four_state: applying $patch"
  sed -f "$patch" "$netlist" > "$work/adm_top_patched.v" || fail "cannot apply $patch"
  cmp -s "$netlist" "$work/adm_top_patched.v" && fail "PATCH UNUSED: $patch changed nothing"
  netlist=$work/adm_top_patched.v
fi

# Compile and run
echo "four_state: compiling with Icarus"
iverilog -o "$work/four_state.vvp" tests/four_state/four_state_tb.v "$netlist" macros/model/*.v \
  "$work/icg.v" > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "compilation failed"; }

echo "four_state: simulating"
vvp -n "$work/four_state.vvp" 2>&1 | tee "$work/simulation.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "vvp failed"

grep -qx "four_state: FAIL" "$work/simulation.log" && exit 1
grep -qx "four_state: PASS" "$work/simulation.log" || fail "the testbench gave no result"
