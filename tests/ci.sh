#!/usr/bin/env bash
# Continuous integration run

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci

# Run each job in the background with its own log
declare -A jobs
start() {
  local name=$1
  shift
  echo "ci: start $name"
  ( "$@" ) > "$log/$name.log" 2>&1 &
  jobs[$name]=$!
}

# Check one level's sources, bench, coverage and mutants
function_checks() {
  signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants -j 3 --out "build/signoff/ci_$1"
}

# Place the pipe, then hold it to its constraints, floorplan and chains
pipe_flow() {
  make --no-print-directory ci-flow || return 1
  local odb
  odb=$(make --no-print-directory -s ci-flow-odb)
  signoff run signoff/adm_pipe.toml --early "$odb" --out build/signoff/ci_adm_pipe_early || return 1
  export FLOORPLAN_STAGE=global SCAN_ODB=$odb CELL_MIX_ODB=$odb
  make --no-print-directory check-floorplan FLOORPLAN_LEVELS=adm_pipe &&
  make --no-print-directory check-scan-shift LEVEL=adm_pipe &&
  make --no-print-directory check-cell-mix LEVEL=adm_pipe &&
  make --no-print-directory check-own-faults
}

# Hold the other levels' synthesized netlists to their constraints
netlist_early() {
  make --no-print-directory "$1-synth" &&
  signoff run "signoff/adm_$1.toml" --early "build/adm_$1/results/asap7/adm_$1/base/1_2_yosys.v" --out "build/signoff/ci_adm_$1_early"
}

# Run the project's own checks that need no layout
own_checks() {
  make --no-print-directory check-classes check-four-state
}

start pipe_function function_checks adm_pipe
start pool_function function_checks adm_pool
start top_function function_checks adm_top
start pipe_flow pipe_flow
start pool_early netlist_early pool
start top_early netlist_early top
start own_checks own_checks

# Collect the verdicts
passed=0
failed=0
for name in pipe_function pool_function top_function pipe_flow pool_early top_early own_checks; do
  if wait "${jobs[$name]}"; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED, last lines of $log/$name.log:"
    tail -n 25 "$log/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
