#!/bin/bash
# Landing checks of the newest release, 1.7 (the register-file levels):
# function of both levels with mutants and coverage, the partition's flow
# through global placement with its equivalence proof and floorplan and scan
# check, the unit benches of malformed input, and early constraint checks of
# both levels. Every earlier release
# is checked by the whole runs of make signoff. Prints one line a check and
# a closing count.
set -u
cd "$(dirname "$0")/.."

THREADS=${CI_THREADS:-6}
OUT=build/ci
mkdir -p $OUT
passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  local log=$OUT/$name.log
  local start=$SECONDS
  if "$@" >$log 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 $log | sed 's/^/    /'
  fi
}

# signoff exits 0 on PASS, OPEN and PARTIAL; a verdict line is required.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" -j $THREADS >$log.out 2>&1
  local code=$?
  cat $log.out
  [ $code -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' $log.out
}

# FUNCTION
# Both levels' benches, coverage and mutants run beside everything else, each
# in a process of its own, and are judged at the end. The sources are made
# first, so that neither run reads a copy that is still being written. The
# top's mutants take longest, so its run gets the larger share.
TOP_THREADS=${CI_TOP_THREADS:-7}
PART_THREADS=${CI_PART_THREADS:-5}
step lock signoff lock
step sources make rf-sources twin-sources
(
  THREADS=$TOP_THREADS signoff_step $OUT/function_top_rf signoff/feq_top_rf.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_top_rf
) > $OUT/function_top_rf.run.log 2>&1 &
top_pid=$!

(
  THREADS=$PART_THREADS signoff_step $OUT/function_part_rf signoff/feq_part_rf.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_part_rf
) > $OUT/function_part_rf.run.log 2>&1 &
part_pid=$!

finish() {
  local pid=$1
  local log=$2
  wait $pid
  local code=$?
  cat $log
  return $code
}

# PARTITION FLOW
THREADS=${CI_FLOW_THREADS:-3}
step flow_part_rf make ci-flow-rf TOOL_THREADS=$THREADS
step equiv_part_rf make equiv-part-rf TOOL_THREADS=$THREADS
step floorplan_part_rf make check-floorplan-part-rf TOOL_THREADS=$THREADS

# MALFORMED INPUT
# The delay line's and front end's benches on the release, power and
# register-file sources.
step unit_malformed make unit-malformed

# EARLY CONSTRAINT CHECKS
step early_part_rf signoff_step $OUT/early_part_rf signoff/feq_part_rf.toml \
  --early build/feq_part_rf_first/8_scan_stitch.def --out build/signoff/ci_early_part_rf
step early_top_rf signoff_step $OUT/early_top_rf signoff/feq_top_rf.toml \
  --early build/synth_rf/feq_top/feq_top.v --out build/signoff/ci_early_top_rf

step function_part_rf finish $part_pid $OUT/function_part_rf.run.log
step function_top_rf finish $top_pid $OUT/function_top_rf.run.log

echo "failed: ${names[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
