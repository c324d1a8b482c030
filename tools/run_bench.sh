#!/usr/bin/env bash
# Usage: tools/run_bench.sh two-state|poppy|verilator [RUN...] or tools/run_bench.sh selftest
set -euo pipefail
cd "$(dirname "$0")/.."

simulator=${1:-two-state}
shift || true
design=${BENCH_DESIGN:-designs/feq_top.json}
build=${BENCH_BUILD:-build/tb}
threads=3
# Every run, extra benches included, gets the design's clk period, as signoff adds it
period_ns=${BENCH_PERIOD_NS:-$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")}
rm -rf "$build/extra"
mkdir -p "$build/logs"

# BENCH DESCRIPTION
# The design's bench, then each extra bench of the sign-off configurations over the RTL of
# its own design, in a folder of its own under extra/
python3 - "$design" "$build" <<'EOF'
import glob, json, os, sys, tomllib

def describe(folder, design_file, bench):
    design = json.load(open(design_file))
    files = []
    for pattern in design["files"] + ["sim/*.sv"] + bench["files"]:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"no file matches {pattern}")
        files += [f for f in found if f not in files]
    os.makedirs(folder, exist_ok=True)
    open(f"{folder}/files.f", "w").write("\n".join(files) + "\n")
    open(f"{folder}/top", "w").write(bench["top"] + "\n")
    open(f"{folder}/dut", "w").write(design["top"] + "\n")
    open(f"{folder}/runs", "w").write("\n".join(bench["plusargs"]) + "\n")

design_file, build = sys.argv[1:]
describe(build, design_file, json.load(open(design_file))["bench"])
for config in sorted(glob.glob("signoff/*.toml")):
    table = tomllib.load(open(config, "rb"))
    for number, bench in enumerate(table.get("extra_bench", [])):
        describe(f"{build}/extra/{os.path.basename(config)[:-5]}_{bench['top']}{number}", table["design"], bench)
EOF
benches=("$build")
for folder in "$build"/extra/*; do
  [ -d "$folder" ] && benches+=("$folder")
done

# A run is named by its plusargs, as signoff names it (test=workload,seed=1)
run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

selected() {
  local name=$1
  shift
  [ $# -eq 0 ] && return 0
  for wanted in "$@"; do
    [ "$wanted" = "$name" ] && return 0
  done
  return 1
}

judge() {
  local name=$1 log=$2 status=$3
  # The simulator's own closing lines start with a dash
  if [ "$status" -eq 0 ] && [ "$(grep -v '^\s*$\|^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $name"
    return 0
  fi
  echo "FAIL $name (see $log)"
  grep -m 12 "^ERROR\|BENCH FAIL\|%Error" "$log" | sed 's/^/    /' || true
  return 1
}

failed=0
case "$simulator" in
  verilator)
    total=0
    seed=1
    for folder in "${benches[@]}"; do
      top=$(cat "$folder/top")
      mapfile -t runs < "$folder/runs"
      # Extra benches name their runs after their top, as signoff does
      prefix=""
      [ "$folder" = "$build" ] || prefix="$top."
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
        --top-module "$top" -Mdir "$folder/verilator" -f "$folder/files.f" --build-jobs "$threads" \
        > "$build/logs/verilator_build_$top.log" 2>&1 \
        || { tail -n 30 "$build/logs/verilator_build_$top.log"; exit 1; }
      for plusargs in "${runs[@]}"; do
        name=$prefix$(run_name "$plusargs")
        seed=$((seed + 1))
        selected "$name" "$@" || continue
        log="$build/logs/verilator_${name//[^A-Za-z0-9=,_-]/_}.log"
        start=$(date +%s.%N)
        # Every register and memory starts random
        status=0
        # shellcheck disable=SC2086
        "$folder/verilator/V$top" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$seed \
          $plusargs +period_ns=$period_ns > "$log" 2>&1 || status=$?
        took=$(echo "$(date +%s.%N) - $start" | bc)
        total=$(echo "$total + $took" | bc)
        printf '%6.2f s  ' "$took"
        judge "$name" "$log" "$status" || failed=1
        grep "^FIGURE" "$log" | sed 's/^/    /' || true
      done
    done
    printf 'total %.2f s of runs\n' "$total"
    ;;
  poppy|two-state)
    total=0
    seed=1
    for folder in "${benches[@]}"; do
      top=$(cat "$folder/top")
      mapfile -t runs < "$folder/runs"
      prefix=""
      [ "$folder" = "$build" ] || prefix="$top."
      dut=$(cat "$folder/dut")
      for plusargs in "${runs[@]}"; do
        name=$prefix$(run_name "$plusargs")
        seed=$((seed + 1))
        selected "$name" "$@" || continue
        log="$build/logs/${simulator}_${name//[^A-Za-z0-9=,_-]/_}.log"
        # Two-state runs start the design from random values, drawn from the run's seed
        options=()
        if [ "$simulator" = two-state ]; then
          options=(--two-state=random:$seed --two-state-module "$dut")
        fi
        start=$(date +%s.%N)
        status=0
        # shellcheck disable=SC2086
        poppy sim -f "$folder/files.f" --top "$top" --seed "$seed" --threads "$threads" --cache "$folder/poppy" \
          "${options[@]}" $plusargs +period_ns=$period_ns > "$log" 2>&1 || status=$?
        took=$(echo "$(date +%s.%N) - $start" | bc)
        total=$(echo "$total + $took" | bc)
        printf '%6.2f s  ' "$took"
        judge "$name" "$log" "$status" || failed=1
        grep "^FIGURE" "$log" | sed 's/^/    /' || true
      done
    done
    printf 'total %.2f s of runs\n' "$total"
    ;;
  selftest)
    selftest_files="model/feq_model_pkg.sv tb/feq_stim_pkg.sv tests/model_selftest.sv"
    # shellcheck disable=SC2086
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module model_selftest \
      -Mdir "$build/selftest" $selftest_files --build-jobs "$threads" \
      > "$build/logs/selftest_build.log" 2>&1 \
      || { tail -n 30 "$build/logs/selftest_build.log"; exit 1; }
    "$build/selftest/Vmodel_selftest" +verilator+quiet > "$build/logs/selftest_verilator.log" 2>&1 || failed=1
    # shellcheck disable=SC2086
    poppy sim $selftest_files --top model_selftest --threads "$threads" \
      > "$build/logs/selftest_poppy.log" 2>&1 || failed=1
    for log in "$build/logs/selftest_verilator.log" "$build/logs/selftest_poppy.log"; do
      if grep -q "^SELFTEST PASS" "$log" && ! grep -q "^FAIL" "$log"; then
        echo "PASS $log"
      else
        echo "FAIL $log"
        failed=1
      fi
    done
    grep -v "^SELFTEST" "$build/logs/selftest_verilator.log" | sed 's/^/    /'
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac
exit $failed
