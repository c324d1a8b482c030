#!/usr/bin/env python3
import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# NETS SECTION
# Each statement starts with "- NAME" and ends with ";" at the end of a line.
def net_statements(lines, path):
    start = next((i for i, line in enumerate(lines) if re.match(r"\s*NETS\s+\d+\s*;", line)), None)
    if start is None:
        sys.exit(f"{path}: no NETS section")
    end = next(i for i in range(start, len(lines)) if re.match(r"\s*END\s+NETS", lines[i]))
    statements = {}
    i = start + 1
    while i < end:
        if not lines[i].strip().startswith("- "):
            i += 1
            continue
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        name = lines[first].split()[1]
        statements[name] = (first, i + 1)
        i += 1
    return statements


def connections(lines, span):
    text = " ".join(lines[span[0]:span[1]])
    head = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return sorted(CONNECTION.findall(head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF whose changed nets have no wires")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [line.strip() for line in open(args.nets) if line.strip()]
    patched_nets = net_statements(patched, args.patched)
    routed_nets = net_statements(routed, args.routed)

    # The routing session must have the same pins on every changed net and
    # ordinary wires on no other: the held nets carry theirs as special wires.
    changed = set(names)
    extra = [name for name, span in routed_nets.items()
             if name not in changed and re.search(r"\+\s*(ROUTED|FIXED)\b", " ".join(routed[slice(*span)]))]
    if extra:
        sys.exit(f"{args.routed}: held nets with ordinary wires: {' '.join(sorted(extra)[:10])}")
    replacements = {}
    for name in names:
        if name not in patched_nets or name not in routed_nets:
            sys.exit(f"changed net {name} is missing from {args.patched if name not in patched_nets else args.routed}")
        if connections(patched, patched_nets[name]) != connections(routed, routed_nets[name]):
            sys.exit(f"changed net {name} has other pins in {args.routed}")
        if re.search(r"\+\s*(ROUTED|FIXED)\b", " ".join(patched[slice(*patched_nets[name])])):
            sys.exit(f"changed net {name} still has wires in {args.patched}")
        first, last = routed_nets[name]
        replacements[patched_nets[name][0]] = (patched_nets[name][1], routed[first:last])

    out = []
    i = 0
    while i < len(patched):
        if i in replacements:
            end, statement = replacements[i]
            out.extend(statement)
            i = end
        else:
            out.append(patched[i])
            i += 1
    open(args.out, "w").write("\n".join(out))
    wired = sum(1 for name in names if re.search(r"\+\s*ROUTED\b", " ".join(routed[slice(*routed_nets[name])])))
    print(f"spliced {len(names)} changed nets ({wired} with wires) into {args.out}")


if __name__ == "__main__":
    main()
