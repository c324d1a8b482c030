#!/usr/bin/env python3
import re
import sys

# Verilator refuses an instance that has the name of a net, which the
# router's clock buffers can have, so such instances get a suffix in the copy.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

names = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", text, flags=re.M))
instance = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", flags=re.M)
renamed = 0


def rename(match):
    global renamed
    name = match.group(2)
    if name not in names or match.group(1).strip() in ("module", "wire", "input", "output"):
        return match.group(0)
    renamed += 1
    if name.startswith("\\"):
        return f"{match.group(1)}{name}_cell {match.group(3).lstrip()}"
    return f"{match.group(1)}{name}_cell{match.group(3)}"


open(target, "w").write(instance.sub(rename, text))
print(f"{source}: {renamed} instances renamed in {target}")
