#!/usr/bin/env bash
# Flat timing and clock report of adm_top

set -u
cd "$(dirname "$0")/../.."

case ${1:-} in
  timing)
    name=flat_timing
    script=tests/flat_timing/timing.tcl
    sessions=${FLAT_SESSIONS:-"func/slow func/fast scan_shift/slow scan_shift/fast"}
    ;;
  clocks)
    name=clock_report
    script=tests/flat_timing/clock_report.tcl
    sessions=${FLAT_SESSIONS:-"func/slow func/fast layers"}
    ;;
  *)
    echo "usage: $0 timing|clocks"
    exit 2
    ;;
esac

fail() {
  echo "$name: ERROR $*"
  echo "$name: FAIL"
  exit 1
}

# Inputs, by default sign-off's layout outputs of each level
export FLAT_TOP_DIR=${FLAT_TOP_DIR:-build/signoff/adm_top}
export FLAT_PIPE_DIR=${FLAT_PIPE_DIR:-build/signoff/adm_pipe}
export FLAT_POOL_DIR=${FLAT_POOL_DIR:-build/signoff/adm_pool}
export FLAT_CASE=${FLAT_CASE:-}
echo "$name: adm_top from $FLAT_TOP_DIR, adm_pipe from $FLAT_PIPE_DIR, adm_pool from $FLAT_POOL_DIR"

command -v sta > /dev/null || fail "no sta on the path"
command -v openroad > /dev/null || fail "no openroad on the path"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -z "$FLAT_CASE" ] || [ -f "$FLAT_CASE" ] || fail "no case $FLAT_CASE"

work=build/flat/check/$name
[ -n "$FLAT_CASE" ] && work=build/flat/check/$(basename "$FLAT_CASE" .tcl)
rm -rf "$work"
mkdir -p "$work/liberty" || fail "cannot create $work"
echo "$name: working in $work"

# Copy the kit's sequential cells without the clock gates' enable condition
# OpenSTA passes no edge through an ICG whose SE or ENA is held at 1, which
# leaves every gated register unclocked in scan_shift. The condition only
# selects between two delay tables of the same arc.
export FLAT_SEQ_DIR=$work/liberty
for corner in SS FF; do
  for flavour in LVT RVT SLVT; do
    file=asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    [ -f "$FLOW_HOME/platforms/asap7/lib/NLDM/$file" ] || fail "no $file in the kit"
    sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' "$FLOW_HOME/platforms/asap7/lib/NLDM/$file" > "$FLAT_SEQ_DIR/$file" \
      || fail "cannot copy $file"
    cmp -s "$FLOW_HOME/platforms/asap7/lib/NLDM/$file" "$FLAT_SEQ_DIR/$file" \
      && fail "PATCH UNUSED: the ICG arcs of $file have no enable condition"
  done
done

# Start one session for each mode and corner, four at most
# A session holds about 6 GB, so FLAT_JOBS can run fewer at once.
jobs_at_once=${FLAT_JOBS:-4}
[ "$jobs_at_once" -ge 1 ] && [ "$jobs_at_once" -le 4 ] || fail "FLAT_JOBS must be 1 to 4"
for session in $sessions; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_at_once" ]; do
    wait -n
  done
  # Read the trunk's layers from the routed database, outside the timer
  if [ "$session" = layers ]; then
    echo "$name: starting layers"
    (
      start=$SECONDS
      openroad -threads 1 -no_init -no_splash -exit tests/flat_timing/clock_layers.tcl > "$work/layers.log" 2>&1
      echo "$name: layers finished in $((SECONDS - start)) s"
    ) &
    continue
  fi
  mode=${session%/*}
  corner=${session#*/}
  tag=${mode}_$corner
  echo "$name: starting $mode $corner"
  (
    start=$SECONDS
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SUMMARY=$work/$tag.tsv \
      sta -threads 1 -no_init -no_splash -exit "$script" > "$work/$tag.log" 2>&1
    echo "$name: $mode $corner finished in $((SECONDS - start)) s"
  ) &
done
wait

# Collect each session's verdict
failed=0
for session in $sessions; do
  tag=${session/\//_}
  log=$work/$tag.log
  grep "^$name: " "$log" | grep -v "session PASS$"
  if ! grep -qx "$name: session PASS" "$log"; then
    failed=$((failed + 1))
    grep -qx "$name: session FAIL" "$log" || { tail -n 5 "$log" | grep -v "^$name: "; echo "$name: ERROR $tag stopped early, see $log"; }
  fi
done

# Print the summary table
if [ "$name" = flat_timing ]; then
  header="mode corner setup setup_TNS hold hold_TNS unannotated"
else
  header="corner part sinks tap max min mean"
fi
if ls "$work"/*.tsv > /dev/null 2>&1; then
  echo "$name: summary in ps"
  { echo "$header"; cat "$work"/*.tsv; } | column -t | sed "s/^/$name:   /"
fi

if [ $failed -ne 0 ]; then
  echo "$name: $failed of $(echo $sessions | wc -w) sessions failed"
  echo "$name: FAIL"
  exit 1
fi
echo "$name: PASS"
