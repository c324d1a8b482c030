import argparse
import math
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--flow-report", required=True, help="the flow's final timing report of the mode")
parser.add_argument("--flow", required=True, help="slack table of the routed session with the flow's constraints")
parser.add_argument("--handoff", required=True, help="slack table of the session on hand-off files")
parser.add_argument("--tolerance-ps", type=float, required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--items", required=True)
arguments = parser.parse_args()
tolerance = arguments.tolerance_ps
name = f"sdc {arguments.level} {arguments.mode}"


def read_table(path):
    """{name: (setup, hold)} in ps, INF as infinity."""
    path = Path(path)
    if not path.exists():
        sys.exit(f"missing input {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "name\tsetup_ps\thold_ps":
        sys.exit(f"{path}: unexpected header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            table[fields[0]] = tuple(math.inf if value == "INF" else float(value) for value in fields[1:])
        except ValueError:
            sys.exit(f"{path} line {number}: cannot read {line}")
        if len(table[fields[0]]) != 2:
            sys.exit(f"{path} line {number}: cannot read {line}")
    if "design" not in table or len(table) < 2:
        sys.exit(f"{path} has no design line or no port")
    return table


def read_report(path):
    """Setup WNS at SS and hold WNS at FF of the flow's report."""
    path = Path(path)
    if not path.exists():
        sys.exit(f"missing input {path}")
    text = path.read_text()
    figures = []
    for corner, column in (("ss", 1), ("ff", 3)):
        match = re.search(rf"^{corner}\s+setup WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps\s+hold WNS\s+(-?[\d.]+) ps",
                          text, re.MULTILINE)
        if not match:
            sys.exit(f"{path} has no {corner} line")
        figures.append(float(match.group(column)))
    return tuple(figures)


def difference(first, second):
    if math.isinf(first) and math.isinf(second):
        return 0.0
    return first - second


def text(value):
    return "INF" if math.isinf(value) else f"{value:.3f}"


report = read_report(arguments.flow_report)
flow = read_table(arguments.flow)
handoff = read_table(arguments.handoff)
items = []

# The flow's report prints a tenth of a ps, which the tolerance covers.
for index, (check, corner) in enumerate((("setup", "SS"), ("hold", "FF"))):
    for side, table in (("routed session", flow), ("hand-off session", handoff)):
        gap = difference(table["design"][index], report[index])
        verdict = "PASS" if abs(gap) <= tolerance else "FAIL"
        items.append(f"{verdict} {name} worst {check} at {corner}, {side}: {table['design'][index]:.2f} ps, "
                     f"flow's report {report[index]:.1f} ps, difference {gap:+.2f} ps (tolerance {tolerance:g} ps)")

ports = sorted(key for key in set(flow) | set(handoff) if key != "design")
rows = ["port\tflow_setup_ps\thandoff_setup_ps\tflow_hold_ps\thandoff_hold_ps\tnote"]
missing = []
over = []
worst = None
for port in ports:
    if port not in flow or port not in handoff:
        missing.append(port)
        rows.append(f"{port[5:]}\t-\t-\t-\t-\tonly in the {'routed' if port in flow else 'hand-off'} session")
        continue
    gaps = [difference(handoff[port][index], flow[port][index]) for index in (0, 1)]
    for index, gap in enumerate(gaps):
        if worst is None or abs(gap) > abs(worst[0]):
            worst = (gap, port, ("setup", "hold")[index])
    note = "over tolerance" if max(abs(gap) for gap in gaps) > tolerance else ""
    if note:
        over.append(port)
    rows.append(f"{port[5:]}\t{text(flow[port][0])}\t{text(handoff[port][0])}\t{text(flow[port][1])}\t"
                f"{text(handoff[port][1])}\t{note}")

if missing:
    items.append(f"FAIL {name} ports: {len(missing)} in one session only, such as {missing[0][5:]}")
gap, port, check = worst
verdict = "FAIL" if over else "PASS"
items.append(f"{verdict} {name} ports: {len(ports) - len(missing)} ports, {len(over)} over {tolerance:g} ps in setup or "
             f"hold slack; largest difference {gap:+.3f} ps, {check} at {port[5:]}")

Path(arguments.table).write_text("\n".join(rows) + "\n")
Path(arguments.items).write_text("\n".join(items) + "\n")
print("\n".join(items))
