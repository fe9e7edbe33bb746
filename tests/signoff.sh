#!/usr/bin/env bash
# Full sign-off of every level

set -u
cd "$(dirname "$0")/.."

levels="adm_pipe adm_pool adm_top"
build=${SIGNOFF_BUILD:-1}
partition_jobs=${SIGNOFF_PARTITION_JOBS:-6}
top_jobs=${SIGNOFF_TOP_JOBS:-12}
flat_jobs=${FLAT_JOBS:-4}
wanted=${SIGNOFF_CHECKS:-all}
# SIGNOFF_RECORD=1 writes each run's figures to runs/signoff.csv
# (signoff run --record), in place of comparing them with the recorded ones
recording=${SIGNOFF_RECORD:-0}
record_flag=
[ "$recording" = 1 ] && record_flag=--record
out=build/signoff
checks=$out/checks
start=$SECONDS
mkdir -p "$checks" || { echo "signoff: cannot create $checks"; exit 1; }

# Keep every result line for the summary
lines=()
passed=0
open=0
failed=0
skipped=0
record() {
  local name=$1 status=$2 verdict=$3
  local line
  line=$(printf "%-26s %-5s %s" "$name" "$status" "$verdict")
  lines+=("$line")
  echo "signoff: $line"
  case $status in
    PASS) passed=$((passed + 1)) ;;
    OPEN) open=$((open + 1)) ;;
    SKIP) skipped=$((skipped + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

# Build one level's stages and print their stage lines as they come
build_level() {
  local name=$1
  shift
  make --no-print-directory "$@" 2>&1 | tee "$out/build_$name.log" \
    | grep --line-buffered "^stage: " | sed -u "s/^/signoff: $name /"
  local status=${PIPESTATUS[0]}
  [ $status -eq 0 ] || echo "signoff: $name build failed (exit $status), see $out/build_$name.log"
  return $status
}

# Run sign-off on one level into its own folder
signoff_level() {
  local level=$1 jobs=$2
  local begin=$SECONDS
  echo "signoff: $level sign-off started with -j $jobs at $(((SECONDS - start) / 60)) min, log in $out/$level.log"
  signoff run "signoff/$level.toml" -j "$jobs" --out "$out/$level" $record_flag > "$out/$level.log" 2>&1
  echo "signoff: $level sign-off finished in $(((SECONDS - begin) / 60)) min"
}

# Build every level to its GDS, the partitions side by side, then the top on their views
# Each partition runs in its own make, because the stages' ORFS calls must
# not share a job server. The top's sign-off reads the partitions' verdicts,
# so it starts once both of theirs are done.
built=1
if [ "$build" = 1 ]; then
  echo "signoff: building the memory views"
  build_level macros macros || built=0
  echo "signoff: building adm_pipe and adm_pool side by side, logs in $out/build_*.log"
  for level in $levels; do
    rm -rf "$out/$level" "$out/$level.log" "$out/$level.built"
  done
  ( build_level adm_pipe pipe-final pipe-abstract && touch "$out/adm_pipe.built" && signoff_level adm_pipe "$partition_jobs" ) &
  pipe=$!
  ( build_level adm_pool pool-final pool-abstract && touch "$out/adm_pool.built" && signoff_level adm_pool "$partition_jobs" ) &
  pool=$!
  while [ ! -e "$out/adm_pipe.built" ] || [ ! -e "$out/adm_pool.built" ]; do
    if ! kill -0 $pipe 2> /dev/null && [ ! -e "$out/adm_pipe.built" ]; then
      built=0
      break
    fi
    if ! kill -0 $pool 2> /dev/null && [ ! -e "$out/adm_pool.built" ]; then
      built=0
      break
    fi
    sleep 10
  done
  if [ $built = 1 ]; then
    echo "signoff: building adm_top at $(((SECONDS - start) / 60)) min"
    build_level adm_top top-final || built=0
  fi
  wait $pipe
  wait $pool
  if [ $built = 1 ]; then
    record build PASS "every level is built to its GDS"
    signoff_level adm_top "$top_jobs"
  else
    record build FAIL "the build stopped, see $out/build_*.log"
  fi
else
  echo "signoff: SIGNOFF_BUILD=$build, so no level is built and no sign-off run is started"
fi

# Judge a level on its report and the last line of its log
# Both must be there and agree, so that a run that stopped early or a stale
# report never counts.
for level in $levels; do
  report=$out/$level/report.json
  log=$out/$level.log
  line=$(grep "^SIGNOFF " "$log" 2> /dev/null | tail -n 1)
  verdict=$(python3 - "$report" "$level" 2>&1 << 'EOF'
import json, sys
path, level = sys.argv[1:]
try:
    report = json.load(open(path))
except (OSError, ValueError) as error:
    sys.exit(f"unreadable {path}: {error}")
if not isinstance(report, dict) or report.get("name") != level:
    sys.exit(f"{path} is not a report of {level}")
if report.get("not_run"):
    sys.exit(f"{path} lists checks that did not run: {report['not_run']}")
print(report.get("verdict"))
EOF
  )
  if [ $? -ne 0 ]; then
    record "$level" FAIL "$verdict"
  elif [ -z "$line" ]; then
    record "$level" FAIL "no SIGNOFF line in $log (report says $verdict)"
  elif [ "${line#SIGNOFF $verdict }" = "$line" ]; then
    record "$level" FAIL "report says $verdict, log says: $line"
  else
    case $verdict in
      PASS|OPEN) record "$level" "$verdict" "$line" ;;
      *) record "$level" FAIL "$line" ;;
    esac
  fi
done

# Run one of the project's checks and judge it on its exit and verdict line
# A failure whose key stands in signoff/pending is open. A check that gives
# no verdict line fails, pending or not. A check left out by SIGNOFF_CHECKS
# is skipped, and the run cannot pass.
run_check() {
  local name=$1 key=$2 tag=$3
  shift 3
  if [ "$wanted" != all ] && [[ " $wanted " != *" ${name%% *} "* ]]; then
    record "$name" SKIP "not in SIGNOFF_CHECKS"
    return
  fi
  local log=$checks/${name// /_}.log
  local begin=$SECONDS
  echo "signoff: $name running, log in $log"
  "$@" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep -E "^$tag: (PASS|FAIL)$" "$log" | tail -n 1)
  echo "signoff: $name finished in $((SECONDS - begin)) s"
  if [ $status -eq 0 ] && [ "$line" = "$tag: PASS" ]; then
    record "$name" PASS "$line"
  elif [ "$line" = "$tag: FAIL" ] && awk -v key="$key" -v tag="$tag" \
      '$1 == key || $1 == tag { found = 1 } END { exit !found }' signoff/pending; then
    record "$name" OPEN "$line (pending)"
  elif [ -n "$line" ]; then
    record "$name" FAIL "$line (exit $status)"
  else
    record "$name" FAIL "no verdict line (exit $status), see $log"
  fi
}

# Point the checks at every level's final database
results() {
  echo "build/$1/results/asap7/$1/base"
}
export SCAN_ODB_ADM_PIPE SCAN_ODB_ADM_POOL SCAN_ODB_ADM_TOP
SCAN_ODB_ADM_PIPE=$(results adm_pipe)/6_final.odb
SCAN_ODB_ADM_POOL=$(results adm_pool)/6_final.odb
SCAN_ODB_ADM_TOP=$(results adm_top)/6_final.odb

make="make --no-print-directory"
run_check check-flat-timing flat_timing flat_timing env FLAT_JOBS="$flat_jobs" $make check-flat-timing
run_check check-clock-report clock_report clock_report env FLAT_JOBS="$flat_jobs" $make check-clock-report
run_check check-ir-sum ir_sum ir_sum $make check-ir-sum
for level in $levels; do
  run_check "check-scan-shift $level" "scan_shift:$level" scan_shift $make check-scan-shift LEVEL=$level
done
run_check check-four-state four_state four_state $make check-four-state
for level in $levels; do
  run_check "check-cell-mix $level" "cell_mix:$level" cell_mix \
    env CELL_MIX_ODB="$(results $level)/6_final.odb" $make check-cell-mix LEVEL=$level
done
for level in $levels; do
  run_check "check-floorplan $level" "check_floorplan:$level" check_floorplan \
    $make check-floorplan FLOORPLAN_LEVELS=$level
done

# Print the summary and keep a copy
seconds=$((SECONDS - start))
{
  echo "sign-off of every level, $(git rev-parse --short HEAD 2> /dev/null || echo "no commit")"
  [ "$build" = 1 ] || echo "no build and no sign-off run (SIGNOFF_BUILD=$build), the reports in $out were read as found"
  [ "$build" = 1 ] && [ "$recording" = 1 ] && echo "each sign-off run wrote its figures to runs/signoff.csv (--record), so none compared them with recorded ones"
  printf "%s\n" "${lines[@]}"
  echo "total: $passed passed, $open open, $failed failed, $skipped skipped of ${#lines[@]}"
  echo "wall time: $((seconds / 60)) min $((seconds % 60)) s"
  if [ "$build" = 1 ]; then
    cores() { sed -n "s/^CORES_$1 = //p" Makefile; }
    echo "threads: build pipe $(cores adm_pipe) and pool $(cores adm_pool) side by side, top $(cores adm_top);" \
      "sign-off -j $partition_jobs for each partition once it is built, -j $top_jobs for the top;" \
      "flat timing and clock report $flat_jobs sessions of 1 thread; every other check 1"
  else
    echo "threads: flat timing and clock report $flat_jobs sessions of 1 thread; every other check 1"
  fi
} > "$out/summary.txt"
echo "signoff: summary in $out/summary.txt"
sed "s/^/signoff: /" "$out/summary.txt"

[ "$failed" -eq 0 ] && [ "$open" -eq 0 ] && [ "$skipped" -eq 0 ]
