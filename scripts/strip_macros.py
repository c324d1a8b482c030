#!/usr/bin/env python3
"""Write a DEF without the components of the named masters and their pins on nets."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--master", action="append", required=True, help="a master whose instances go")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"strip_macros: no COMPONENTS section in {args.def_file}")
    section = text[start + 1:end]
    header, _, body = section.partition("\n")
    entries = re.split(r"(?<=;)\n", body)
    kept, dropped = [], set()
    for entry in entries:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if match and match.group(2) in args.master:
            dropped.add(match.group(1))
        elif entry.strip():
            kept.append(entry)
    if not dropped:
        sys.exit(f"strip_macros: no instance of {' '.join(args.master)} in {args.def_file}")
    count = re.match(r"COMPONENTS\s+(\d+)\s*;", header)
    if not count or int(count.group(1)) != len(kept) + len(dropped):
        sys.exit(f"strip_macros: the COMPONENTS count of {args.def_file} does not match its entries")
    components = f"COMPONENTS {len(kept)} ;\n" + "\n".join(kept)
    rest = text[end:]
    pins = 0
    for name in dropped:
        pattern = re.compile(r"\(\s*" + re.escape(name) + r"\s+\S+\s*\)\s*")
        rest, found = pattern.subn("", rest)
        pins += found
    with open(args.out, "w") as out:
        out.write(text[:start + 1] + components + rest)
    print(f"strip_macros: {len(dropped)} instances of {' '.join(args.master)} and {pins} of their pins on nets "
          f"left out of {args.out}")


if __name__ == "__main__":
    main()
