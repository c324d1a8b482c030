#!/usr/bin/env bash
# Usage: tools/run_unit.sh FOLDER TOP RUN... (FOLDER holds files.f; a run is its plusargs, such as "+test=updates +seed=1")
# Exit 0 when every run passes, 1 when a run fails, 2 when a build fails.
set -uo pipefail
cd "$(dirname "$0")/.."

folder=$1
top=$2
shift 2
threads=${UNIT_THREADS:-2}
simulators=${UNIT_SIMULATORS:-poppy verilator}
# Verilator's start: 2 fills at random, 0 or 1 fills every register and memory alike
fill=${UNIT_VERILATOR_FILL:-2}
mkdir -p "$folder/logs"

run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

# A run passes on exit 0 with BENCH PASS as its last line of its own
judge() {
  local label=$1 log=$2 status=$3
  if [ "$status" -eq 0 ] && [ "$(grep -v '^\s*$\|^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "PASS $label"
    return 0
  fi
  echo "FAIL $label (see $log)"
  grep -m 8 "^ERROR\|%Error" "$log" | sed 's/^/    /'
  return 1
}

failed=0
for simulator in $simulators; do
  case "$simulator" in
    poppy)
      ;;
    verilator)
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
        --timescale 1ns/1ps --top-module "$top" -Mdir "$folder/verilator" -f "$folder/files.f" \
        --build-jobs "$threads" > "$folder/logs/verilator_build.log" 2>&1 \
        || { tail -n 30 "$folder/logs/verilator_build.log"; exit 2; }
      ;;
    *)
      echo "unknown simulator $simulator" >&2
      exit 2
      ;;
  esac

  for plusargs in "$@"; do
    name=$(run_name "$plusargs")
    seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    seed=${seed:-1}
    log="$folder/logs/${simulator}_${name//[^A-Za-z0-9=,_-]/_}.log"
    start=$(date +%s.%N)
    status=0
    if [ "$simulator" = poppy ]; then
      # Four states: registers and memories start unknown
      # shellcheck disable=SC2086
      poppy sim -f "$folder/files.f" --top "$top" --timescale 1ns/1ps --seed "$seed" --threads "$threads" \
        --build-threads "$threads" --cache "$folder/poppy" $plusargs > "$log" 2>&1 || status=$?
      if [ "$status" -ne 0 ] && ! grep -q "BENCH \(PASS\|FAIL\)" "$log"; then
        tail -n 30 "$log"
        exit 2
      fi
    else
      # shellcheck disable=SC2086
      "$folder/verilator/V$top" +verilator+quiet +verilator+rand+reset+"$fill" +verilator+seed+"$seed" \
        $plusargs > "$log" 2>&1 || status=$?
    fi
    printf '%6.2f s  ' "$(echo "$(date +%s.%N) - $start" | bc)"
    judge "$simulator $name" "$log" "$status" || failed=1
    grep "^SUMMARY\|^NOTE .* points" "$log" | sed 's/^/    /'
  done
done
exit $failed
