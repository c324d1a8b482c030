#!/bin/bash
# Landing checks: function at both levels and on the ECO 1, ECO 2 and power
# copies of the top (the top's mutants are drawn over every module, so the
# partition's own draw is left to make signoff), the release's and the power
# and compact copies' partition flows through global placement, with the
# release's and the compact copy's equivalence proof and floorplan check,
# early constraint checks of both levels in the release, the power copy and
# the compact copy and of the 1,200 MHz and spares tops. The 1,200 MHz and
# spares partition flows run in make signoff. Prints one line a check and a
# closing count.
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

# ECO FUNCTION
# The patched copies' benches, coverage and mutants run beside everything
# else, each in a process of its own, and are judged at the end. Both copies
# are made first in one make call, so that neither run reads a copy that is
# still being written.
ECO_THREADS=${CI_ECO_THREADS:-3}
step eco_sources make eco1-sources eco2-sources lp-sources
(
  THREADS=$ECO_THREADS signoff_step $OUT/function_eco1 signoff/feq_top_eco1.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_eco1
) > $OUT/function_eco1.run.log 2>&1 &
eco1_pid=$!

(
  THREADS=$ECO_THREADS signoff_step $OUT/function_eco2 signoff/feq_top_eco2.toml \
    --only lock,design,bench,mutants --out build/signoff/ci_function_eco2
) > $OUT/function_eco2.run.log 2>&1 &
eco2_pid=$!

(
  THREADS=$ECO_THREADS signoff_step $OUT/function_lp signoff/feq_top_lp.toml \
    --only lock,design,bench,mutants --out build/signoff/ci_function_lp
) > $OUT/function_lp.run.log 2>&1 &
lp_pid=$!

# FUNCTION
step lock signoff lock
step function_top signoff_step $OUT/function_top signoff/feq_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_top
step function_part signoff_step $OUT/function_part signoff/feq_part.toml --only lock,design,bench,coverage --out build/signoff/ci_function_part

finish() {
  local pid=$1
  local log=$2
  wait $pid
  local code=$?
  cat $log
  return $code
}

# PARTITION FLOW
step flow_part make ci-flow
step equiv_part make equiv-part
step floorplan_part make check-floorplan-part

# EARLY CONSTRAINT CHECKS
step early_part signoff_step $OUT/early_part signoff/feq_part.toml --early build/feq_part/7_global_place.def --out build/signoff/ci_early_part
step synth_top make synth-top
step early_top signoff_step $OUT/early_top signoff/feq_top.toml --early build/synth/feq_top/feq_top.v --out build/signoff/ci_early_top

# SPEED GRADE 1,200 MHZ AND SPARES (RELEASES 1.2, 1.3)
# Their partition flows run in make signoff; here their tops' early checks.
step synth_top_1200 make synth-1200
step early_top_1200 signoff_step $OUT/early_top_1200 signoff/feq_top_1200.toml \
  --early build/synth_1200/feq_top/feq_top.v --out build/signoff/ci_early_top_1200
step early_top_spares signoff_step $OUT/early_top_spares signoff/feq_top_spares.toml \
  --early build/synth_1200/feq_top/feq_top.v --out build/signoff/ci_early_top_spares

# POWER COPY (RELEASE 1.4)
step flow_lp make ci-flow-lp
step early_part_lp signoff_step $OUT/early_part_lp signoff/feq_part_lp.toml \
  --early build/feq_part_lp/8_scan_stitch.def --out build/signoff/ci_early_part_lp
step early_top_lp signoff_step $OUT/early_top_lp signoff/feq_top_lp.toml \
  --early build/synth_lp/feq_top/feq_top.v --out build/signoff/ci_early_top_lp

# COMPACT OUTLINE (RELEASE 1.5)
step flow_compact make ci-flow-compact
step equiv_part_compact make equiv-part-compact
step floorplan_part_compact make check-floorplan-part-compact
step early_part_compact signoff_step $OUT/early_part_compact signoff/feq_part_compact.toml \
  --early build/feq_part_compact_first/8_scan_stitch.def --out build/signoff/ci_early_part_compact
step early_top_compact signoff_step $OUT/early_top_compact signoff/feq_top_compact.toml \
  --early build/synth_lp/feq_top/feq_top.v --out build/signoff/ci_early_top_compact

step function_eco1 finish $eco1_pid $OUT/function_eco1.run.log
step function_eco2 finish $eco2_pid $OUT/function_eco2.run.log
step function_lp finish $lp_pid $OUT/function_lp.run.log

echo "failed: ${names[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
