#!/bin/bash
# Sign-off of both levels and the project's own checks, each step run even
# when an earlier one fails. Exits non-zero on any failure.
set -u
cd "$(dirname "$0")/.."

THREADS=${SIGNOFF_THREADS:-8}
OUT=build/signoff_all
mkdir -p $OUT
failed=()

# SIGNOFF_ARGS reaches both sign-off runs (--record, say).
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
run signoff_part bash -c "signoff run signoff/feq_part.toml -j $THREADS $SIGNOFF_ARGS | tee /dev/stderr | grep -q '^SIGNOFF PASS'"
run signoff_top bash -c "signoff run signoff/feq_top.toml -j $THREADS $SIGNOFF_ARGS | tee /dev/stderr | grep -q '^SIGNOFF PASS'"
run own_checks make -k own-checks
run scan make check-scan
run xprop make check-xprop
run cpe_path make check-cpe-path

if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
echo "all steps passed"
