#!/usr/bin/env python3
# Compares the except list of a [frozen] table with the cells that an ECO's
# change reports name: each removed cell and each added flop, as the frozen
# check prints them, or for a metal-only change each used spare and each cell
# whose pin the patch cuts. With --write the list is printed in TOML instead.
import argparse
import re
import sys
import tomllib


def changes(reports):
    names = set()
    for path in reports:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("removed", "added_flop"):
                names.add(words[1].replace("\\", ""))
    return names


def metal_only_changes(spares, cuts):
    names = set()
    for path in spares:
        for line in open(path):
            words = line.split()
            if words and words[0].startswith("spare_"):
                names.add(words[0])
    for path in cuts:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "cut":
                names.add(words[1].rsplit("/", 1)[0].replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--report", action="append", default=[])
    parser.add_argument("--spares", action="append", default=[], help="used spares report of a metal-only change")
    parser.add_argument("--cuts", action="append", default=[], help="changed nets report with the cut pins")
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    if not (args.report or args.spares or args.cuts):
        sys.exit("no change report given")
    expected = changes(args.report) | metal_only_changes(args.spares, args.cuts)
    if not expected:
        sys.exit("the change reports name no changed cell")
    if args.write:
        print("except = [")
        for name in sorted(expected):
            print(f'  "{name}",')
        print("]")
        return

    listed = set(tomllib.load(open(args.config, "rb"))["frozen"].get("except", []))
    missing = sorted(expected - listed)
    stale = sorted(listed - expected)
    for name in missing:
        print(f"not listed: {name}")
    for name in stale:
        print(f"listed, not changed: {name}")
    if missing or stale:
        sys.exit(f"FROZEN LIST FAIL: {len(missing)} changes not listed, {len(stale)} names not changed")
    print(f"FROZEN LIST PASS: {len(expected)} names, as the change reports give them")


if __name__ == "__main__":
    main()
