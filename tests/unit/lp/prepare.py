#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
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


def copy_renamed(files, folder):
    modules = set()
    for path in files:
        modules.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")
    os.makedirs(folder, exist_ok=True)
    copied = []
    for path in files:
        target = os.path.join(folder, PREFIX + os.path.basename(path))
        open(target, "w").write(pattern.sub(PREFIX + r"\1", open(path).read()))
        copied.append(target)
    return copied


def copy_patched(source, patch, folder):
    # Only the design's own folders are copied, and the patch must apply whole
    for part in ("rtl", "sim"):
        shutil.copytree(os.path.join(source, part), os.path.join(folder, part))
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", folder, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.exit(f"{patch} does not apply to {source}:\n{result.stderr}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="release 1.3 sources")
    parser.add_argument("--reference-design", required=True)
    parser.add_argument("--candidate", required=True, help="sources compared with release 1.3")
    parser.add_argument("--candidate-design", required=True)
    parser.add_argument("--patch", help="applied to a copy of the candidate")
    parser.add_argument("--bench", nargs="+", required=True, help="packages and bench, in order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)

    candidate = args.candidate
    if args.patch:
        candidate = os.path.join(args.out, "candidate")
        copy_patched(args.candidate, args.patch, candidate)

    reference = copy_renamed(design_files(args.reference_design, args.reference), os.path.join(args.out, "release13"))
    files = reference + design_files(args.candidate_design, candidate) + args.bench
    open(os.path.join(args.out, "files.f"), "w").write("\n".join(files) + "\n")
    print(f"{len(reference)} renamed release 1.3 files and {len(files) - len(reference)} others in {args.out}/files.f")


if __name__ == "__main__":
    main()
