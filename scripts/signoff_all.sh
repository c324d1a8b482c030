#!/bin/bash
# Sign-off of the partition, the released top, the ECO 1 top and both levels
# of the 1,200 MHz grade, and the project's own checks of the three tops, each
# step run even when an earlier one fails. Arguments name the parts to run
# (release, eco1, grade1200, spares); the first three by default. Exits
# non-zero on any failure.
set -u
cd "$(dirname "$0")/.."

parts=("$@")
[ ${#parts[@]} -gt 0 ] || parts=(release eco1 grade1200)
for part in "${parts[@]}"; do
  case $part in
    release|eco1|grade1200|spares) ;;
    *) echo "unknown part $part" >&2; exit 2 ;;
  esac
done

wanted() {
  [[ " ${parts[*]} " == *" $1 "* ]]
}

THREADS=${SIGNOFF_THREADS:-8}
OUT=build/signoff_all
mkdir -p $OUT
failed=()

# SIGNOFF_ARGS reaches every sign-off run (--record, say).
SIGNOFF_ARGS=${SIGNOFF_ARGS:-}

run() {
  local name=$1
  shift
  echo "== $name"
  if "$@" >$OUT/$name.log 2>&1; then
    echo "   pass"
  else
    echo "   FAIL (see $OUT/$name.log)"
    failed+=("$name")
  fi
  grep -E '^SIGNOFF ' $OUT/$name.log | sed 's/^/   /'
}

# The command exits 0 on OPEN as well; only its PASS verdict passes here.
signoff_pass() {
  bash -c "signoff run $1 -j $THREADS $SIGNOFF_ARGS | tee /dev/stderr | grep -q '^SIGNOFF PASS'"
}

# RELEASE 1.0
if wanted release; then
  run signoff_part signoff_pass signoff/feq_part.toml
  run signoff_top signoff_pass signoff/feq_top.toml
  run own_checks make -k own-checks
  run scan make check-scan
  run xprop make check-xprop
  run cpe_path make check-cpe-path
fi

# ECO 1
# The ECO top's own checks read its database and the patched RTL. The
# partition is the released one.
if wanted eco1; then
  run eco1_frozen_list make eco1-frozen-list
  run signoff_eco1 signoff_pass signoff/feq_top_eco1.toml
  run own_checks_eco1 make own-checks-eco1
  run scan_eco1 make check-scan-eco1
  run xprop_eco1 make check-xprop-eco1
  run cpe_path_eco1 make check-cpe-path-eco1
fi

# SPEED GRADE 1,200 MHZ
# The top's faults include its IR check on the tables that this check keeps,
# so the top's power and that check come before the top's whole run. The own
# checks then run again on the tables of the whole run.
if wanted grade1200; then
  run signoff_part_1200 signoff_pass signoff/feq_part_1200.toml
  run power_top_1200 make power-top-1200
  run ir_1200 make check-ir-1200
  run signoff_top_1200 signoff_pass signoff/feq_top_1200.toml
  run own_checks_1200 make own-checks-1200
  run scan_1200 make check-scan-1200
  run xprop_1200 make check-xprop-1200
  run cpe_path_1200 make check-cpe-path-1200
fi

# SPARES BASE OF RELEASE 1.3
# The grade's steps on the base with spare cells, whose own checks include
# the spare inventory.
if wanted spares; then
  run signoff_part_spares signoff_pass signoff/feq_part_spares.toml
  run power_top_spares make power-top-spares
  run ir_spares make check-ir-spares
  run signoff_top_spares signoff_pass signoff/feq_top_spares.toml
  run own_checks_spares make own-checks-spares
  run scan_spares make check-scan-spares
  run xprop_spares make check-xprop-spares
  run cpe_path_spares make check-cpe-path-spares
fi

if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
echo "all steps passed"
