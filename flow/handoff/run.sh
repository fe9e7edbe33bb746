#!/usr/bin/env bash
# Hand-off views of every level

set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "handoff: ERROR $*"
  echo "handoff: FAIL"
  exit 1
}

build=${1:-build}
out=${2:-$build/handoff}
jobs=${HANDOFF_JOBS:-3}
levels="adm_pipe adm_pool adm_top"
partitions="adm_pipe adm_pool"
corners="slow typical fast"
[ "$jobs" -ge 1 ] 2> /dev/null || fail "HANDOFF_JOBS must be a number of sessions, not '$jobs'"
command -v openroad > /dev/null || fail "no openroad on the path"
command -v sta > /dev/null || fail "no sta on the path"
command -v klayout > /dev/null || fail "no klayout on the path"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
echo "handoff: views of $build into $out, $jobs sessions at once"
start=$SECONDS

# A level's results and sign-off folders
results() {
  echo "$build/$1/results/asap7/$1/base"
}
signed() {
  echo "$build/signoff/$1"
}
flat=$build/flat
kit_corner() {
  case $1 in slow) echo SS ;; typical) echo TT ;; fast) echo FF ;; esac
}

# List the inputs and stop on any that is missing
# The per-corner SPEF, the IR reports, the flat timing and the clock report
# come from make signoff, the rest from the final and abstract stages.
inputs=("$(results adm_top)/6_final.odb")
for level in $levels; do
  inputs+=("$(results $level)/6_final.gds" "$(results $level)/6_final.v")
  inputs+=("$(signed $level)/report.json" "$(signed $level)/layout/final.v")
  inputs+=("$(signed $level)/ir/VDD.log" "$(signed $level)/ir/VSS.log")
  for corner in $corners; do
    inputs+=("$(signed $level)/parasitics/$(kit_corner $corner).spef")
  done
done
for corner in $corners; do
  inputs+=("$build/macros/fakeregfile_128x64_$corner.lib" "$build/macros/fakeregfile_32x46_$corner.lib" "$build/macros/fakeram7_64x28_$corner.lib")
done
for level in $partitions; do
  inputs+=("$(results $level)/$level.lef")
  for corner in $corners; do
    inputs+=("$(results $level)/${level}_$corner.lib")
  done
done
for session in func_slow func_fast scan_shift_slow scan_shift_fast; do
  inputs+=("$flat/check/flat_timing/$session.log" "$flat/check/flat_timing/$session.tsv")
done
for session in func_slow func_fast; do
  inputs+=("$flat/check/clock_report/$session.log" "$flat/check/clock_report/$session.tsv")
done
missing=0
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "handoff: ERROR missing $file"
    missing=$((missing + 1))
  fi
done
[ $missing -eq 0 ] || fail "$missing inputs are missing (make signoff writes the per-corner SPEF, IR, flat timing and clock report)"
echo "handoff: all ${#inputs[@]} inputs found"

# Make sure that sign-off judged these very databases and views
# Each report lists the checksum of every file that its run read. The
# netlist is not among them, so it is compared with sign-off's own export.
python3 - "$build" $levels << 'EOF' || fail "the sign-off outputs in $build/signoff are not of these databases, run make signoff again"
import hashlib, json, sys
build, levels = sys.argv[1], sys.argv[2:]
stale = 0
for level in levels:
    report = json.load(open(f"{build}/signoff/{level}/report.json"))
    checked = 0
    for name, digest in sorted(report.get("inputs", {}).items()):
        if not name.startswith("build/") or "/results/" not in name:
            continue
        path = build + name[len("build"):]
        try:
            same = hashlib.sha256(open(path, "rb").read()).hexdigest() == digest
        except OSError:
            same = False
        if not same:
            print(f"handoff: ERROR {path} is not the file that the sign-off run of {level} read")
            stale += 1
        checked += 1
    print(f"handoff: {level} sign-off read {checked} of these files")
    if checked == 0:
        print(f"handoff: ERROR the report of {level} lists none of the level's results")
        stale += 1
sys.exit(1 if stale else 0)
EOF
for level in $levels; do
  cmp -s "$(results $level)/6_final.v" "$(signed $level)/layout/final.v" \
    || fail "$(results $level)/6_final.v differs from the netlist that sign-off wrote from the same database"
done

# Start from an empty folder, never from one that holds something else
if [ -e "$out" ] && [ ! -f "$out/manifest.txt" ] && [ -n "$(ls -A "$out")" ]; then
  fail "$out holds files but no manifest.txt, so it is left alone"
fi
rm -rf "$out"
mkdir -p "$out/clock/report" "$out/timing" "$out/ir" "$out/logs" "$out/work" || fail "cannot create $out"
for level in $levels; do
  mkdir -p "$out/$level" || fail "cannot create $out/$level"
done
sources=$out/work/sources.txt
: > "$sources"

# Copy a file into the hand-off and note where it came from
take() {
  cp "$1" "$2" || fail "cannot copy $1"
  echo "$2 $1" >> "$sources"
}

# Copy each level's GDS, netlist and per-corner SPEF
# The SPEF is sign-off's extraction of each corner. The flow's 6_final.spef
# is not taken.
for level in $levels; do
  take "$(results $level)/6_final.gds" "$out/$level/$level.gds"
  take "$(results $level)/6_final.v" "$out/$level/$level.v"
  for corner in $corners; do
    take "$(signed $level)/parasitics/$(kit_corner $corner).spef" "$out/$level/${level}_$corner.spef"
  done
done

# Copy the partitions' abstracts and Liberty views from their abstract stage
for level in $partitions; do
  take "$(results $level)/$level.lef" "$out/$level/$level.lef"
  for corner in $corners; do
    take "$(results $level)/${level}_$corner.lib" "$out/$level/${level}_$corner.lib"
  done
done
echo "handoff: copied GDS, netlists, SPEF and the partitions' views"

# Join each mode's SDC files in the order that sign-off reads them
# The modes may stand in a file that the configuration includes.
for level in $levels; do
  python3 - "$level" "$out/$level" "$sources" "signoff/$level.toml" << 'EOF' || fail "cannot write the SDC of $level"
import sys, tomllib
level, folder, sources, path = sys.argv[1:]
def modes(path):
    config = tomllib.load(open(path, "rb"))
    found = list(config.get("mode", []))
    included = config.get("include", [])
    for included in [included] if isinstance(included, str) else included:
        found += modes(included)
    return found
found = modes(path)
if not found:
    sys.exit(f"handoff: ERROR {path} and its includes name no mode")
with open(sources, "a") as record:
    for mode in found:
        target = f"{folder}/{level}.{mode['name']}.sdc"
        with open(target, "w") as output:
            output.write(f"# {level} {mode['name']}, joined by flow/handoff/run.sh from {', '.join(mode['sdc'])}\n")
            for path in mode["sdc"]:
                output.write(f"\n# From {path}\n" + open(path).read())
        record.write(f"{target} {' '.join(mode['sdc'])}\n")
        print(f"handoff: {target} from {', '.join(mode['sdc'])}")
EOF
done

# Write the partitions' budgets from the budget document
for level in $partitions; do
  python3 flow/handoff/budgets.py --netlist "$out/$level/$level.v" --level "$level" --out "$out/$level" \
    | tee "$out/logs/budgets_$level.log"
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "the budgets of $level could not be written"
  for mode in func scan_shift; do
    echo "$out/$level/$level.budgets.$mode.sdc doc/budgets.rst" >> "$sources"
  done
done

# Copy the top's clock trunk script, the files it sources, and the clock report
scripts=(flow/adm_top/cts_pre.tcl)
index=0
while [ $index -lt ${#scripts[@]} ]; do
  script=${scripts[$index]}
  take "$script" "$out/clock/$(basename "$script")"
  for sourced in $(sed -n 's/^\s*source \(flow\/[^ ]*\.tcl\)\s*$/\1/p' "$script"); do
    scripts+=("$sourced")
  done
  index=$((index + 1))
done
for file in "$flat"/check/clock_report/func_*.log "$flat"/check/clock_report/func_*.tsv; do
  take "$file" "$out/clock/report/$(basename "$file")"
done
echo "handoff: clock trunk scripts ${scripts[*]} and the clock report copied"

# Copy the flat timing reports and the static IR reports, and sum the drops
for file in "$flat"/check/flat_timing/*.log "$flat"/check/flat_timing/*.tsv; do
  take "$file" "$out/timing/$(basename "$file")"
done
for level in $levels; do
  for rail in VDD VSS; do
    take "$(signed $level)/ir/$rail.log" "$out/ir/${level}_$rail.log"
  done
done
python3 tests/ir_sum.py --top "$(signed adm_top)/report.json" --pipe "$(signed adm_pipe)/report.json" \
  --pool "$(signed adm_pool)/report.json" > "$out/ir/ir_sum.txt" 2>&1
grep -qE "^ir_sum: (PASS|FAIL)$" "$out/ir/ir_sum.txt" || fail "the IR sum gave no verdict, see $out/ir/ir_sum.txt"
echo "$out/ir/ir_sum.txt written by tests/ir_sum.py" >> "$sources"
echo "handoff: flat timing and IR reports copied, $(tail -n 1 "$out/ir/ir_sum.txt")"

# Run sessions in the background, a few at once, each with its own log
started=()
session() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "handoff: starting $name"
  ( "$@" > "$out/logs/$name.log" 2>&1; echo $? > "$out/logs/$name.status" ) &
  started+=("$name")
}

# Judge the sessions started so far on their exit, verdict and messages
# A session passes only on its PASS line with no error or warning in its
# log, so a view that reads with complaints fails the hand-off.
failed=0
judge() {
  wait
  local name log
  for name in "${started[@]}"; do
    log=$out/logs/$name.log
    grep -E "^[a-z_]+: " "$log" | grep -vE "^[a-z_]+: (.* )?(PASS|FAIL)$" | sed "s/^/handoff:   /"
    if [ "$(cat "$out/logs/$name.status")" != 0 ] || ! tail -n 1 "$log" | grep -qE "^[a-z_]+: (.* )?PASS$"; then
      echo "handoff: ERROR $name failed, see $log"
      failed=$((failed + 1))
    elif grep -qE "^(Error|Warning|\[ERROR|\[WARNING)" "$log"; then
      grep -E "^(Error|Warning|\[ERROR|\[WARNING)" "$log" | head -n 5 | sed "s/^/handoff:   /"
      echo "handoff: ERROR $name read with warnings, see $log"
      failed=$((failed + 1))
    else
      echo "handoff: $name PASS"
    fi
  done
  started=()
}

# Write the block's Liberty view of each corner and its abstract
for corner in $corners; do
  session "block_views_$corner" env HANDOFF_BUILD="$build" HANDOFF_OUT="$out" HANDOFF_CORNER=$corner \
    HANDOFF_TOP_ODB="$(results adm_top)/6_final.odb" \
    openroad -threads 1 -no_init -no_splash -exit flow/handoff/block_views.tcl
done
judge
[ $failed -eq 0 ] || fail "the block's views could not be written"
for corner in $corners; do
  echo "$out/adm_top/adm_top_$corner.lib written by flow/handoff/block_views.tcl" >> "$sources"
done
echo "$out/adm_top/adm_top.lef written by flow/handoff/block_views.tcl" >> "$sources"

# Read every view back with the tool that consumes it
export HANDOFF_BUILD=$build HANDOFF_OUT=$out
session read_gds klayout -b -r flow/handoff/read_gds.py -rd out="$out"
session read_lef openroad -threads 1 -no_init -no_splash -exit flow/handoff/read_lef.tcl
session read_liberty sta -threads 1 -no_init -no_splash -exit flow/handoff/read_liberty.tcl
for level in $levels; do
  for mode in func scan_shift; do
    session "read_${level}_$mode" env HANDOFF_LEVEL=$level HANDOFF_MODE=$mode \
      sta -threads 1 -no_init -no_splash -exit flow/handoff/read_netlist.tcl
  done
done
for level in $partitions; do
  for mode in budgets.func budgets.scan_shift; do
    session "read_${level}_${mode/./_}" env HANDOFF_LEVEL=$level HANDOFF_MODE=$mode \
      sta -threads 1 -no_init -no_splash -exit flow/handoff/read_netlist.tcl
  done
done
judge

# List every file of the hand-off with its size, checksum and source
python3 - "$out" "$sources" << 'EOF' > "$out/manifest.txt" || fail "cannot write the manifest"
import hashlib, os, sys
out, sources = sys.argv[1:]
origin = {}
for line in open(sources):
    target, source = line.rstrip("\n").split(" ", 1)
    origin[target] = source
print(f"{'file':44} {'bytes':>11}  {'sha256, first 16':16}  source")
for folder, _, files in sorted(os.walk(out)):
    for name in sorted(files):
        path = os.path.join(folder, name)
        relative = os.path.relpath(path, out)
        if relative.split(os.sep)[0] in ("logs", "work") or relative == "manifest.txt":
            continue
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()[:16]
        print(f"{relative:44} {os.path.getsize(path):>11}  {digest}  {origin.get(path, '')}")
EOF
echo "handoff: manifest in $out/manifest.txt"
echo "handoff: took $((SECONDS - start)) s"

if [ $failed -ne 0 ]; then
  echo "handoff: $failed sessions failed"
  echo "handoff: FAIL"
  exit 1
fi
echo "handoff: PASS"
