#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

PREFIX = "release13_"


def design_files(design, source):
    # Design files name their sources from the repository or from a copy under build/
    files = []
    for path in json.load(open(design))["files"]:
        relative = re.sub(r"^.*?(?=rtl/)", "", path)
        files.append(os.path.join(source, relative))
    files += sorted(glob.glob(os.path.join(source, "sim", "*.sv")))
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"missing source {path}")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="release 1.3's design file")
    parser.add_argument("--source", required=True, help="release 1.3's copy of the sources")
    parser.add_argument("--out", required=True, help="the one file that holds every renamed module")
    args = parser.parse_args()

    files = design_files(args.design, args.source)
    texts = [open(path).read() for path in files]
    modules = set()
    for text in texts:
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")

    # Written under a temporary name, so that a run never reads half a file
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out + ".part", "w") as out:
        for path, text in zip(files, texts):
            out.write(f"// {path}\n")
            out.write(pattern.sub(PREFIX + r"\1", text))
            out.write("\n")
    os.replace(args.out + ".part", args.out)
    print(f"{len(modules)} modules of {len(files)} files renamed {PREFIX}* in {args.out}")


if __name__ == "__main__":
    main()
