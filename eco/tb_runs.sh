#!/usr/bin/env bash
# Pool status ECO bench runs

set -u
cd "$(dirname "$0")/.."
tree=$PWD
out=${ECO_TB_DIR:-build/eco/bench}
out=$(mkdir -p "$out" && cd "$out" && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
runs=("+test=workload" "+test=tight +seed=2" "+test=core_reset" "+test=ahb_reset" "+test=directed_a"
  "+test=directed_b" "+test=registers" "+test=directed_c")

# Configurations and the patches each one takes
# rtl_tb repeats rtl_only with the patched bench, whose compare message also
# prints the other value that a landing window allows.
configs=(eco rtl_only bench_only rtl_tb)
declare -A patches=([eco]="rtl model tb" [rtl_only]="rtl" [bench_only]="model tb" [rtl_tb]="rtl tb")

# The released bench has no pool_status test
declare -A new_test=([eco]="+test=pool_status" [rtl_only]="" [bench_only]="+test=pool_status"
  [rtl_tb]="+test=pool_status")

# Copy the sources and apply the patches of one configuration
make_copy() {
  local name=$1
  rm -rf "$out/$name"
  mkdir -p "$out/$name/build/bench" "$out/$name/logs"
  cp -r rtl model tb designs macros "$out/$name/"
  for patch in ${patches[$name]}; do
    (cd "$out/$name" && patch -p1 --quiet < "$tree/eco/$patch.patch") || return 1
  done
}

# Build as doc/verification.rst does, one thread for each copy
build_copy() {
  local name=$1
  cd "$out/$name" || return 1
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 1 \
    --x-initial unique --x-assign unique --top-module adm_tb -Mdir build/bench \
    rtl/adm_pkg.sv $(ls rtl/*.sv | grep -v adm_pkg) macros/model/*.v "$kit" \
    model/adm_model.sv tb/adm_tb.sv > logs/build.log 2>&1
}

# Run every entry as sign-off does, then again with every error printed
run_copy() {
  local name=$1 args label
  cd "$out/$name" || return 1
  for args in "${runs[@]}" ${new_test[$name]}; do
    label=$(echo "$args" | sed 's/+//g; s/ /,/g')
    build/bench/Vadm_tb $args +period_ns=1.176 > "logs/$label.log" 2>&1
    build/bench/Vadm_tb $args +print=1000000 +period_ns=1.176 > "logs/$label.all.log" 2>&1
    echo "eco_tb: $name $label: $(grep -E '^BENCH (PASS|FAIL)' "logs/$label.log" || echo 'no BENCH line')"
  done
}

echo "eco_tb: copies and logs in $out"
mkdir -p "$out"
for name in "${configs[@]}"; do
  make_copy "$name" || { echo "eco_tb: patches of $name do not apply"; exit 1; }
done

# Build and run the copies, three at a time
echo "eco_tb: building ${configs[*]}, three at a time"
for name in "${configs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    wait -n
  done
  (
    start=$SECONDS
    if build_copy "$name"; then
      echo "eco_tb: $name built in $((SECONDS - start)) s"
      run_copy "$name"
    else
      echo "eco_tb: $name build failed, see $out/$name/logs/build.log"
    fi
  ) &
done
wait

# Count the errors of each run by message
python3 - "$out" "${configs[@]}" <<'EOF'
import pathlib
import re
import sys

root = pathlib.Path(sys.argv[1])
mismatch = re.compile(r"pool_status ([0-9a-f]{8}), expected ([0-9a-f]{8})(?: or ([0-9a-f]{8}))?")
others = ~0x80808080
for name in sys.argv[2:]:
    print(f"\n{name}")
    for log in sorted((root / name / "logs").glob("*.all.log")):
        lines = log.read_text(errors="replace").splitlines()
        verdict = next((l for l in lines if l in ("BENCH PASS", "BENCH FAIL")), "no BENCH line")
        kinds = {}
        for line in lines:
            if not (line.startswith("ERROR") or line.startswith("MODEL ERROR")):
                continue
            found = mismatch.search(line)
            if "shows pool_status bit 7" in line:
                kind = "hand check of pool_status bit 7"
            elif "shows pool_status bits 6..0" in line:
                kind = "hand check of pool_status bits 6..0"
            elif found:
                shown, expected, other = (int(value, 16) if value else None for value in found.groups())
                if (shown ^ expected) & others == 0:
                    kind = "pool_status compare, bit 7 only"
                elif other is not None and (shown ^ other) & others == 0:
                    kind = "pool_status compare in a landing window, bit 7 only against the other value"
                elif other is not None:
                    kind = "pool_status compare in a landing window, other bits"
                else:
                    kind = "pool_status compare, other bits"
            else:
                kind = re.sub(r"\d+", "N", line.split(": ", 1)[-1])
            kinds[kind] = kinds.get(kind, 0) + 1
        total = sum(kinds.values())
        print(f"  {log.name[:-8]}: {verdict}, {total} errors")
        for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
            print(f"    {count:6d}  {kind}")
EOF
