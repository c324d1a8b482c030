#!/bin/bash
# Sign-off of the partition, the released top and the ECO 1 top, and the
# project's own checks of both tops, each step run even when an earlier one
# fails. Exits non-zero on any failure.
set -u
cd "$(dirname "$0")/.."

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
run signoff_part signoff_pass signoff/feq_part.toml
run signoff_top signoff_pass signoff/feq_top.toml
run own_checks make -k own-checks
run scan make check-scan
run xprop make check-xprop
run cpe_path make check-cpe-path

# ECO 1
# The ECO top's own checks read its database and the patched RTL. The
# partition is the released one.
run eco1_frozen_list make eco1-frozen-list
run signoff_eco1 signoff_pass signoff/feq_top_eco1.toml
run own_checks_eco1 make own-checks-eco1
run scan_eco1 make check-scan-eco1
run xprop_eco1 make check-xprop-eco1
run cpe_path_eco1 make check-cpe-path-eco1

if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
echo "all steps passed"
