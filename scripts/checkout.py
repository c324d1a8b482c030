import subprocess
import sys


def git(*arguments):
    # Outside a git checkout no commit can be named, so the generated file is
    # not written at all.
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def describe_checkout(listed=8):
    """'commit abc1234' for HEAD, and in words the files that differ from it."""
    commit = git("rev-parse", "--short", "HEAD").strip()
    changed = []
    for line in git("status", "--porcelain").splitlines():
        name = line[3:].split(" -> ")[-1]
        changed.append(f"{name} (untracked)" if line.startswith("??") else name)
    if not changed:
        return f"commit {commit}"
    names = ", ".join(changed[:listed])
    if len(changed) > listed:
        names += f" and {len(changed) - listed} more"
    return f"commit {commit}, with uncommitted changes to: {names}"
