# deliberate test bug: LONG's APB-side register takes the clk side's flag
# straight, past its hold register, in the ECO top's routed netlist.
import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1] if len(sys.argv) > 1 else "build/feq_top_eco3/14_fill.v")
flops = Path(sys.argv[2] if len(sys.argv) > 2 else "build/feq_top_eco3/12_eco3_patch.flops")
text = netlist.read_text()

# Used spare flops keep their spare names; the patch's flop list gives their registers.
instances = {}
for line in flops.read_text().splitlines():
    words = line.split()
    if len(words) == 3 and words[0] == "rename":
        instances[words[2]] = words[1]
statement = re.compile(r"^\s*(\S+)\s+(\\?\S+)\s*\(([^;]*?)\);", re.M | re.S)


def register_output(name):
    name = instances.get(name, name)
    for master, instance, pins in statement.findall(text):
        if instance.lstrip("\\").startswith(name + "$") or instance.lstrip("\\") == name:
            return re.search(r"\.QN\(([^()]*)\)", pins).group(1).strip()
    raise SystemExit(f"{netlist}: no register {name}")


held = register_output("u_apb.long_hold")
flag = register_output("u_apb.long_symbol")
value = register_output("u_apb.long_value")

# The select of the value register: the gate that reads both its own output
# and the hold register's.
found = 0


def rewire(match):
    global found
    pins = match.group(3)
    connected = [net.strip() for net in re.findall(r"\.\w+\(([^()]*)\)", pins)]
    if held in connected and value in connected:
        found += 1
        return match.group(0).replace("(" + held + ")", "(" + flag + ")")
    return match.group(0)


text = statement.sub(rewire, text)
if found != 1:
    raise SystemExit(f"{netlist}: {found} gates select between {held} and {value}")
netlist.write_text(text)
