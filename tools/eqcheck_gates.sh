#!/bin/bash
# Usage: tools/eqcheck_gates.sh NETLIST STAGES WORK CLOCKS REFERENCE.sv...
# Proves a synthesized netlist of the power copy equal to the RTL of the
# reference copy, with every clock gate taken as the load enable of the flops
# that it clocks. CLOCKS is a list of the clock ports ("clk" or "clk apb_clk").
# Exits 0 only when the two are equal.
set -euo pipefail

netlist=$1
stages=$2
work=$3
clocks=$4
shift 4
top=${EQUIV_TOP:-feq_part}
root=$(pwd)

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=($(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*))
  done
done
libs+=($lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_128x64.lib)

# REFERENCE
# The reference RTL without its scan outputs, which the chains drive only in
# shift mode. The partition is a box of the top.
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
box_flags=()
if [ "$top" = feq_top ]; then
  box_flags=(--blackbox feq_part)
fi
sources=()
for source in "$@"; do
  sources+=("$root/$source")
done
gatesyn ref --top "$top" "${lib_flags[@]}" "${box_flags[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# NETLIST
# A copy in which scan_out is an inner wire.
python3 - "$root/$netlist" "$work/in/net.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in header.group(1).split(',') if p.strip() != 'scan_out']
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, count = re.subn(r'\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;', r'wire \1scan_out;', text)
if count != 1:
    sys.exit('scan_out declaration not found in ' + source)
open(target, 'w').write(text)
PY
cp -r "$root/$stages" "$work/in/stages"

# JOB
# Functional mode, scan_en held low. Each clock gate stands for the enable of
# its flops, on both sides, so a gate whose enable differs from the load
# condition of the reference's registers gives a difference. With apb_clk as
# well, the control rule is off and the crossings go unchecked here.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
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
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock_gates: as_enables"
  printf "clock: ["
  first=1
  for clock in $clocks; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$clock"
    first=0
  done
  echo "]"
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: ${EQUIV_THREADS:-3}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
set +e
/usr/bin/time -f "%e s wall, %M kB peak" -o time.txt eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -n 4 run.log
cat time.txt
exit $status
