#!/usr/bin/env bash
# Continuous integration run

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci
rm -f "$log"/*.log
began=$SECONDS

# Thread counts
# signoff takes four of its cores for every bench build, although one large
# file of the bench keeps a single core busy for most of the build. With
# nine, the plain, coverage and mutant builds of a level run side by side,
# and with six, two of them do and the third follows. Each build peaks at
# about 3 GB, so only the top, whose mutant runs take longest, starts all
# three, and seven builds at most stand side by side. Global placement of the
# pipe takes six of the cores that they leave free.
declare -A function_cores=([adm_pipe]=6 [adm_pool]=6 [adm_top]=9)
flow_cores=6
early_cores=3

declare -A running started
passed=0
failed=0

# Run each job in the background with its own log
start() {
  local name=$1
  shift
  echo "ci: start $name at $((SECONDS - began)) s"
  ( "$@" ) > "$log/$name.log" 2>&1 &
  running[$!]=$name
  started[$name]=$SECONDS
}

# Count a job that could not start as failed
skip() {
  echo "ci: $1 FAILED, not run because $2"
  failed=$((failed + 1))
}

# Check one level's sources, bench, coverage and mutants
function_checks() {
  signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants -j ${function_cores[$1]} --out "build/signoff/ci_$1"
}

# Place the pipe through global placement and hold it to its constraints, macros and supplies
pipe_flow() {
  make --no-print-directory ci-flow CI_FLOW_CORES=$flow_cores
}

# Hold the placed pipe to its limits before routing
pipe_early() {
  signoff run signoff/adm_pipe.toml --early "$odb" -j $early_cores --out build/signoff/ci_adm_pipe_early
}

# Hold the placed pipe to its floorplan, scan and cell-mix targets
pipe_targets() {
  make --no-print-directory check-floorplan FLOORPLAN_LEVELS=adm_pipe &&
  make --no-print-directory check-scan-shift LEVEL=adm_pipe &&
  make --no-print-directory check-cell-mix LEVEL=adm_pipe
}

# Run the own checks on their bad inputs
own_faults() {
  make --no-print-directory check-own-faults
}

# Hold the other levels' synthesized netlists to their limits
netlist_early() {
  make --no-print-directory "$1-synth" &&
  signoff run "signoff/adm_$1.toml" --early "build/adm_$1/results/asap7/adm_$1/base/1_2_yosys.v" -j $early_cores --out "build/signoff/ci_adm_$1_early"
}

# Run the project's own checks that need no layout
own_checks() {
  make --no-print-directory check-classes check-four-state
}

# Build the memory views once, since three jobs read them
echo "ci: building the memory views"
if ! make --no-print-directory macros > "$log/macros.log" 2>&1; then
  echo "ci: macros FAILED, last lines of $log/macros.log:"
  tail -n 25 "$log/macros.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Start the jobs, longest first
start pipe_function function_checks adm_pipe
start pool_function function_checks adm_pool
start top_function function_checks adm_top
start pipe_flow pipe_flow
start pool_early netlist_early pool
start top_early netlist_early top
start own_checks own_checks

# The placed pipe's checks share one database
odb=$(make --no-print-directory -s ci-flow-odb)
export FLOORPLAN_STAGE=global SCAN_ODB=$odb CELL_MIX_ODB=$odb

# Collect the verdicts as the jobs end, and start the placed pipe's checks
while [ ${#running[@]} -gt 0 ]; do
  wait -n -p ended
  status=$?
  name=${running[$ended]}
  unset "running[$ended]"
  seconds=$((SECONDS - started[$name]))
  if [ $status -eq 0 ]; then
    echo "ci: $name passed in $seconds s"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED after $seconds s, last lines of $log/$name.log:"
    tail -n 25 "$log/$name.log"
    failed=$((failed + 1))
  fi
  if [ "$name" = pipe_flow ]; then
    for follower in pipe_early pipe_targets own_faults; do
      if [ $status -eq 0 ]; then
        start $follower $follower
      else
        skip $follower "pipe_flow failed"
      fi
    done
  fi
done

echo "ci: all jobs ended after $((SECONDS - began)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
