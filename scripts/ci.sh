#!/bin/bash
# Landing checks: function at both levels and on the power and ECO 3 copies
# of the top (ECO 1's and ECO 2's, frozen since their releases, in the whole
# runs of make signoff; the top's mutants are drawn over every module, so the
# partition's own draw is left to make signoff), the release's and the power
# and compact copies' partition flows through global placement, with the
# release's and the compact copy's equivalence proof and floorplan check,
# early constraint checks of both levels in the release, the power copy and
# the compact copy and of the 1,200 MHz, spares and ECO 3 tops. The 1,200 MHz and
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
# The ECO 3 copy's mutants take longest, so its run gets the larger share.
LP_THREADS=${CI_LP_THREADS:-3}
ECO3_THREADS=${CI_ECO3_THREADS:-6}
step eco_sources make lp-sources eco3-sources
(
  THREADS=$LP_THREADS signoff_step $OUT/function_lp signoff/feq_top_lp.toml \
    --only lock,design,bench,mutants --out build/signoff/ci_function_lp
) > $OUT/function_lp.run.log 2>&1 &
lp_pid=$!

(
  THREADS=$ECO3_THREADS signoff_step $OUT/function_eco3 signoff/feq_top_eco3.toml \
    --only lock,design,bench,mutants --out build/signoff/ci_function_eco3
) > $OUT/function_eco3.run.log 2>&1 &
eco3_pid=$!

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

# LONG SYMBOLS (RELEASE 1.6)
# The ECO 3 top's synthesis, the reference of its metal-only change, for the
# early checks; its layout is a script on the compact top's database, built
# by make signoff.
step synth_eco3 make synth-eco3
step early_top_eco3 signoff_step $OUT/early_top_eco3 signoff/feq_top_eco3.toml \
  --early build/synth_eco3/feq_top/feq_top.v --out build/signoff/ci_early_top_eco3

step function_lp finish $lp_pid $OUT/function_lp.run.log
step function_eco3 finish $eco3_pid $OUT/function_eco3.run.log

echo "failed: ${names[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
