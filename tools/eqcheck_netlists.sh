#!/bin/bash
# Usage: tools/eqcheck_netlists.sh GOLDEN.v CANDIDATE.v WORK [BLOCK.lib...]
# Compares two synthesized netlists of one top register by register in
# functional mode and lists every compare point that differs. Exits 0 when a
# complete list was written, whether or not the netlists are equal.
set -euo pipefail

golden=$1
candidate=$2
work=$3
shift 3
top=${EQUIV_TOP:-feq_top}

# The tool refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# NAMES
# Synthesis names a flop after its register and its kind of flop, and the
# kind changes where an enable or a reset is added. Both copies keep the
# register's name alone, so that the registers pair by name.
for pair in "golden:$golden" "candidate:$candidate"; do
  python3 - "${pair#*:}" "$work/in/${pair%%:*}.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'(\\\S+?)\$_[A-Z0-9_]+_ ', r'\1 ', text)
open(sys.argv[2], 'w').write(text)
PY
done

libs=()
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=($(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -n 1))
  done
done
libs+=($lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_128x64.lib)
for block in "$@"; do
  cp "$block" "$work/in/"
  libs+=("in/$(basename "$block")")
done

# JOB
# Registers pair by name; the differing points are listed in full.
{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  first=1
  for lib in "${libs[@]}"; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "registers: paired"
  echo "clock: ['clk', 'apb_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "max_reported_differences: 100000"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -n 8 run.log
# 0 is equal and 1 is a difference; anything else gave no answer.
if [ $status -gt 1 ]; then
  echo "the equivalence run gave no answer (exit $status)" >&2
  exit 1
fi
