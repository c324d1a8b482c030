#!/bin/bash
# Usage: tools/eqcheck_proof.sh GOLDEN.v CANDIDATE.v WORK FLOPS [BLOCK.lib...]
# Proves a patched layout netlist of the top equal to a synthesized golden,
# register by register, in functional mode. FLOPS (or "") has a line for each
# spare flop of the candidate: "rename INSTANCE REGISTER" for one that holds a
# golden register, "free INSTANCE" for one that holds none. Exits 0 only when
# the netlists are equal.
set -euo pipefail

golden=$1
candidate=$2
work=$3
flops=$4
shift 4
top=${EQUIV_TOP:-feq_top}

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"

# NAMES, SPARE FLOPS AND SCAN OUTPUTS
# Flops pair by the register's own name, without the suffix of their kind, so
# a used spare flop takes its register's name. A free spare flop holds no
# register: it is taken out and its output held low, which the proof may do
# only where that output reaches nothing but scan inputs and, through
# buffers, scan_out, both unread with scan_en low. scan_out becomes an inner wire in both copies: the chains
# drive it only in shift mode, and synthesis ties the top's own bits low.
for pair in "golden:$golden" "candidate:$candidate"; do
  python3 - "${pair#*:}" "$work/in/${pair%%:*}.v" "$top" "$flops" "${pair%%:*}" <<'PY'
import re, sys
source, target, top, flops, side = sys.argv[1:]
text = open(source).read()
text = re.sub(r'(\\\S+?)\$_[A-Z0-9_]+_ ', r'\1 ', text)
held = []
if side == 'candidate' and flops:
    for line in open(flops):
        words = line.split()
        if not words:
            continue
        statement = re.compile(r'^\s*\S+\s+' + re.escape(words[1]) + r'\s*\((.*?)\);\n', re.M | re.S)
        found = statement.findall(text)
        if len(found) != 1:
            sys.exit('%s: instance %s found %d times' % (source, words[1], len(found)))
        if words[0] == 'rename':
            name = '\\' + words[2] + ' '
            text = re.sub(r'(?<=\s)' + re.escape(words[1]) + r'(?=\s*\()', name.replace('\\', '\\\\'), text, count=1)
        elif words[0] == 'free':
            output = re.search(r'\.QN\(([^()]*)\)', found[0]).group(1).strip()
            nets = [output]
            while nets:
                net = nets.pop()
                if net.startswith('scan_out['):
                    continue
                pattern = r'^\s*(\S+)\s+\S+\s*\(([^;]*?\.(\w+)\(' + re.escape(net) + r'\s*\)[^;]*)\);'
                for master, pins, pin in re.findall(pattern, text, re.M):
                    if pin in ('QN', 'Y', 'SI'):
                        continue
                    if pin == 'A' and re.match(r'(BUF|HB)', master):
                        nets.append(re.search(r'\.Y\(([^()]*)\)', pins).group(1).strip())
                        continue
                    sys.exit('%s: free flop %s reaches %s/%s' % (source, words[1], master, pin))
            text = statement.sub('', text, count=1)
            held.append(output)
        else:
            sys.exit('%s: unknown line %s' % (flops, line.strip()))
if held:
    end = text.rindex('endmodule')
    text = text[:end] + ''.join(" assign %s = 1'b0;\n" % net for net in held) + text[end:]
header = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in header.group(1).split(',') if p.strip() != 'scan_out']
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, count = re.subn(r'\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;', r'wire \1scan_out;', text)
if count != 1:
    sys.exit('scan_out declaration not found in ' + source)
open(target, 'w').write(text)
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
# Registers are paired one to one, in the same polarity, with scan_en held
# low.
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
  # EQUIV_CLOCKS names the clock ports: both of the top's by default, clk
  # alone for a partition. The control rule is off with two clocks, and where
  # EQUIV_CONTROL_RULE=off asks for it.
  clocks=${EQUIV_CLOCKS:-clk apb_clk}
  printf "clock: ["
  first=1
  for clock in $clocks; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$clock"
    first=0
  done
  echo "]"
  if [ "$(echo $clocks | wc -w)" -gt 1 ] || [ "${EQUIV_CONTROL_RULE:-on}" = off ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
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
exit $status
