#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--gate', required=True, help='instance name of a clock gate')
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument('--def', dest='def_file', help='write the DEF without the gate')
source.add_argument('--netlist', help='write the netlist with the gate output unconnected')
parser.add_argument('--out', required=True)
args = parser.parse_args()

# GATE LEFT OUT OF THE DEF
# DEF may escape the brackets of a generate index.
if args.def_file:
    text = open(args.def_file).read()
    name = ''.join('\\\\?' + re.escape(character) if character in '[]' else re.escape(character)
                   for character in args.gate)
    start = re.search(r'^COMPONENTS (\d+) ;', text, re.M)
    end = text.index('END COMPONENTS')
    section, removed = re.subn(r'^\s*-\s+' + name + r'\s[^;]*;\n', '', text[start.end():end], flags=re.M)
    if removed != 1:
        sys.exit(f'gate {args.gate} found {removed} times in {args.def_file}')
    text = text[:start.start()] + f'COMPONENTS {int(start.group(1)) - 1} ;' + section + text[end:]

# GATE OUTPUT CUT IN THE NETLIST
else:
    text = open(args.netlist).read()
    gate = re.compile(r'(ICG\w*\s+\\' + re.escape(args.gate) + r'\s*\([^;]*?\.GCLK\(\s*)([^()\s]+)(\s*\))', re.S)
    text, count = gate.subn(lambda match: match.group(1) + match.group(2) + '_cut' + match.group(3), text)
    if count != 1:
        sys.exit(f'gate {args.gate} found {count} times in {args.netlist}')

open(args.out, 'w').write(text)
