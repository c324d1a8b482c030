#!/usr/bin/env python3
"""Damaged netlist for the gating report: one bank gate keeps 7 flops, and one flop appears twice."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--netlist', required=True)
parser.add_argument('--gate', required=True, help='instance name of a bank gate with 8 to 16 flops')
parser.add_argument('--out', required=True)
args = parser.parse_args()

text = open(args.netlist).read()

# The gate's output and input clock nets
gate = re.search(r'ICG\w*\s+\\' + re.escape(args.gate) + r'\s*\((.*?)\);', text, re.S)
if not gate:
    sys.exit(f'gate {args.gate} not found in {args.netlist}')
gated_net = re.search(r'\.GCLK\(\s*([^()]*?)\s*\)', gate.group(1)).group(1)
clock_net = re.search(r'\.CLK\(\s*([^()]*?)\s*\)', gate.group(1)).group(1)

# In a routed netlist the gate drives the flops through clock buffers: their
# output nets count as the gate's too.
nets = [gated_net]
for net in nets:
    for buffer in re.finditer(r'BUF\w*\s+\S+\s*\(\.A\(\s*' + re.escape(net) + r'\s*\),\s*\.Y\(\s*([^()]*?)\s*\)\);', text):
        nets.append(buffer.group(1))

# All but 7 of its flops move to the ungated clock, as a bank whose enable was
# split off would
flops = [re.compile(r'^(\s*(?:DFF|SDF)\w*\s+\\\S+\s*\([^;]*?\.CLK\(\s*)' + re.escape(net) + r'(\s*\))', re.M)
         for net in nets]
found = sum(len(flop.findall(text)) for flop in flops)
if not 8 <= found <= 16:
    sys.exit(f'gate {args.gate} clocks {found} flops, not 8 to 16')
moved = 0
for flop in flops:
    count = min(len(flop.findall(text)), found - 7 - moved)
    if count > 0:
        text = flop.sub(lambda match: match.group(1) + clock_net + match.group(2), text, count=count)
        moved += count

# The first flop of the netlist is written twice
first = re.search(r'^\s*(?:DFF|SDF)\w*\s+\\\S+\s*\(.*?\);\n', text, re.M | re.S)
text = text[:first.end()] + first.group(0) + text[first.end():]

open(args.out, 'w').write(text)
