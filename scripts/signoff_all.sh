#!/bin/bash
# Sign-off of every configuration and the project's own checks of every top,
# each step run even when an earlier one fails. Arguments name the chains to
# run (release, eco1, grade1200, release13, release14, release15, release16, release17), all of them by
# default. Chains
# that share no level run side by side when SIGNOFF_CHAINS is above 1, each
# with SIGNOFF_THREADS threads; ECO 1 follows the release's partition, so it
# runs in the release's chain. Exits non-zero on any failure.
set -u
cd "$(dirname "$0")/.."

parts=("$@")
[ ${#parts[@]} -gt 0 ] || parts=(release eco1 grade1200 release13 release14 release15 release16 release17)
for part in "${parts[@]}"; do
  case $part in
    release|eco1|grade1200|release13|release14|release15|release16|release17) ;;
    *) echo "unknown part $part" >&2; exit 2 ;;
  esac
done

wanted() {
  [[ " ${parts[*]} " == *" $1 "* ]]
}

THREADS=${SIGNOFF_THREADS:-8}
CHAINS=${SIGNOFF_CHAINS:-1}
# SIGNOFF_ALL_OUT gives a second call its own folder, so that it leaves a running
# call's summaries alone.
OUT=${SIGNOFF_ALL_OUT:-build/signoff_all}
mkdir -p $OUT

# SIGNOFF_ARGS reaches every sign-off run (--record, say).
SIGNOFF_ARGS=${SIGNOFF_ARGS:-}

# Each step appends its verdict to the chain's summary.
run() {
  local name=$1
  shift
  {
    echo "== $name"
    if "$@" >$OUT/$name.log 2>&1; then
      echo "   pass"
    else
      echo "   FAIL (see $OUT/$name.log)"
      echo "$name" >>$OUT/failed.$chain
    fi
    grep -E '^SIGNOFF ' $OUT/$name.log | sed 's/^/   /'
  } >>$OUT/summary.$chain
}

# The command exits 0 on OPEN as well; only its PASS verdict passes here.
signoff_pass() {
  bash -c "signoff run $1 -j $THREADS $SIGNOFF_ARGS | tee /dev/stderr | grep -q '^SIGNOFF PASS'"
}

# RELEASE 1.0 AND ECO 1
# The ECO top's own checks read its database and the patched RTL. The
# partition is the released one.
chain_release() {
  if wanted release; then
    run signoff_part signoff_pass signoff/feq_part.toml
    run signoff_top signoff_pass signoff/feq_top.toml
    run own_checks make -k own-checks
    run scan make check-scan
    run xprop make check-xprop
    run cpe_path make check-cpe-path
  fi
  if wanted eco1; then
    run eco1_frozen_list make eco1-frozen-list
    run signoff_eco1 signoff_pass signoff/feq_top_eco1.toml
    run own_checks_eco1 make own-checks-eco1
    run scan_eco1 make check-scan-eco1
    run xprop_eco1 make check-xprop-eco1
    run cpe_path_eco1 make check-cpe-path-eco1
  fi
}

# SPEED GRADE 1,200 MHZ
# The top's faults include its IR check on the tables that this check keeps,
# so the top's power and that check come before the top's whole run. The own
# checks then run again on the tables of the whole run.
chain_grade1200() {
  run signoff_part_1200 signoff_pass signoff/feq_part_1200.toml
  run power_top_1200 make power-top-1200
  run ir_1200 make check-ir-1200
  run signoff_top_1200 signoff_pass signoff/feq_top_1200.toml
  run own_checks_1200 make own-checks-1200
  run scan_1200 make check-scan-1200
  run xprop_1200 make check-xprop-1200
  run cpe_path_1200 make check-cpe-path-1200
}

# RELEASE 1.3: SPARES AND ECO 2
# As the grade, for the spares base and then the ECO on it. Both tops take
# the spares partition's report.
chain_release13() {
  run signoff_part_spares signoff_pass signoff/feq_part_spares.toml
  run power_top_spares make power-top-spares
  run ir_spares make check-ir-spares
  run signoff_top_spares signoff_pass signoff/feq_top_spares.toml
  run own_checks_spares make own-checks-spares
  run scan_spares make check-scan-spares
  run xprop_spares make check-xprop-spares
  run cpe_path_spares make check-cpe-path-spares
  run power_top_eco2 make power-top-eco2
  run ir_eco2 make check-ir-eco2
  run signoff_eco2 signoff_pass signoff/feq_top_eco2.toml
  run own_checks_eco2 make own-checks-eco2
  run scan_eco2 make check-scan-eco2
  run xprop_eco2 make check-xprop-eco2
  run cpe_path_eco2 make check-cpe-path-eco2
  run scan_en_free make scan-en-free
}

# RELEASE 1.4: POWER RECOVERY
# As release 1.3's spares base, with the power copy's own checks: the column
# read bench, the proofs of the gates and the bin stores, the gating report,
# and the power of the training window and of the whole workload, with IR at
# 1.25 x the training window.
chain_release14() {
  run signoff_part_lp signoff_pass signoff/feq_part_lp.toml
  run power_top_lp make power-top-lp
  run ir_lp make check-ir-lp
  run signoff_top_lp signoff_pass signoff/feq_top_lp.toml
  run own_checks_lp make own-checks-lp
  run scan_lp make check-scan-lp
  run xprop_lp make check-xprop-lp
  run cpe_path_lp make check-cpe-path-lp
  run unit_lp make unit-lp
  run lp_proof make lp-proof
  run gating_report make gating-report-lp
  run power_train_lp make power-train-lp
  run power_average_lp make power-average-lp
  run ir_train_lp make check-ir-train-lp
}

# RELEASE 1.5: COMPACT OUTLINE
# As release 1.4, on the compact levels. The floor check reads both levels'
# sign-off reports, so the own checks run after the top's whole run; the
# grid analysis of the first floorplans comes first.
chain_release15() {
  if wanted release15; then
    run grid_ir_compact make compact-grid-ir
    run signoff_part_compact signoff_pass signoff/feq_part_compact.toml
    run power_top_compact make power-top-compact
    run ir_compact make check-ir-compact
    run signoff_top_compact signoff_pass signoff/feq_top_compact.toml
    run own_checks_compact make own-checks-compact
    run scan_compact make check-scan-compact
    run xprop_compact make check-xprop-compact
    run cpe_path_compact make check-cpe-path-compact
    run power_train_compact make power-train-compact
    run ir_train_compact make check-ir-train-compact
  fi
  if wanted release16; then
    chain_release16
  fi
}

# RELEASE 1.6: ECO 3 ON THE COMPACT TOP
# After the compact levels, whose partition reports (peak and training
# window) the ECO top takes. The frozen list and the proof come first, and
# both windows' power and IR before the whole run, whose faults read their
# tables.
chain_release16() {
  run eco3_frozen_list make eco3-frozen-list
  run eco3_proof make eco3-proof
  run power_top_eco3 make power-top-eco3
  run ir_eco3 make check-ir-eco3
  run power_train_eco3 make power-train-eco3
  run ir_train_eco3 make check-ir-train-eco3
  run signoff_eco3 signoff_pass signoff/feq_top_eco3.toml
  run own_checks_eco3 make own-checks-eco3
  run scan_eco3 make check-scan-eco3
  run xprop_eco3 make check-xprop-eco3
  run cpe_path_eco3 make check-cpe-path-eco3
}

# RELEASE 1.7: REGISTER FILES
# Its own levels, so a chain of its own: the grid on the first floorplans,
# the RTL comparison and the unit benches first, the partition's whole run,
# then the top's power and IR of every window before its whole run, whose
# faults read those tables, and the own checks, which read both reports.
chain_release17() {
  run grid_ir_rf make rf-grid-ir
  run rtl_diff_rf make rf-rtl-diff
  run unit_rf make unit-rf
  run unit_rf_survivor make unit-rf-survivor
  run rf_survivors make rf-survivors
  run unit_inv_rf make unit-inv-rf
  run unit_malformed make unit-malformed
  run unit_malformed_fault make unit-malformed-fault
  run signoff_part_rf signoff_pass signoff/feq_part_rf.toml
  run power_top_rf make power-top-rf
  run ir_rf make check-ir-rf
  run power_train_rf make power-train-rf
  run ir_train_rf make check-ir-train-rf
  run power_average_rf make power-average-rf
  run signoff_top_rf signoff_pass signoff/feq_top_rf.toml
  run own_checks_rf make own-checks-rf
  run scan_rf make check-scan-rf
  run xprop_rf make check-xprop-rf
  run cpe_path_rf make check-cpe-path-rf
  run rf_checks_faults make rf-checks-faults
}

# A chain's own thread count: SIGNOFF_THREADS_RELEASE, _GRADE1200, _RELEASE13,
# _RELEASE14, _RELEASE15, _RELEASE17.
chain_threads() {
  local name=SIGNOFF_THREADS_${1^^}
  echo "${!name:-$THREADS}"
}

chains=()
{ wanted release || wanted eco1; } && chains+=(release)
wanted grade1200 && chains+=(grade1200)
wanted release13 && chains+=(release13)
wanted release14 && chains+=(release14)
{ wanted release15 || wanted release16; } && chains+=(release15)
wanted release17 && chains+=(release17)

rm -f $OUT/summary.* $OUT/failed.*
running=0
for chain in "${chains[@]}"; do
  : >$OUT/summary.$chain
  if [ "$CHAINS" -gt 1 ]; then
    THREADS=$(chain_threads $chain) chain_$chain &
    running=$((running + 1))
    if [ $running -ge "$CHAINS" ]; then
      wait -n
      running=$((running - 1))
    fi
  else
    chain_$chain
  fi
done
wait

failed=()
for chain in "${chains[@]}"; do
  cat $OUT/summary.$chain
  [ -f $OUT/failed.$chain ] && mapfile -t -O ${#failed[@]} failed <$OUT/failed.$chain
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
echo "all steps passed"
