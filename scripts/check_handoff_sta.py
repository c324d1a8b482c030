import argparse
import math
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="hand-off folder, whose netlists give the port directions")
parser.add_argument("--reference", required=True, help="folder of the layout tool's tables, LEVEL_MODE_handoff.tsv")
parser.add_argument("--work", required=True, help="folder of the sta tables, LEVEL_MODE_sta.tsv")
parser.add_argument("--pairs", required=True, help="LEVEL:MODE pairs, separated by spaces")
parser.add_argument("--tolerance-ps", type=float, required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()
tolerance = arguments.tolerance_ps
HEADER = "name\tsetup_ps\thold_ps"


class InputError(Exception):
    pass


def read_table(path):
    """{name: (setup, hold)} in ps, INF as infinity."""
    if not path.exists():
        raise InputError(f"missing input {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != HEADER:
        raise InputError(f"{path}: unexpected header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            figures = tuple(math.inf if value == "INF" else float(value) for value in fields[1:])
        except ValueError:
            raise InputError(f"{path} line {number}: cannot read '{line}'")
        if len(figures) != 2 or fields[0] in table:
            raise InputError(f"{path} line {number}: cannot read '{line}'")
        table[fields[0]] = figures
    if "design" not in table or len(table) < 2:
        raise InputError(f"{path} has no design line or no port")
    return table


def read_directions(path, module):
    """{port: input or output} from the module's declarations, buses bit by bit."""
    if not path.exists():
        raise InputError(f"missing input {path}")
    directions = {}
    inside = False
    with path.open() as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if not match:
                continue
            direction, high, low, names = match.groups()
            for name in (name.strip() for name in names.split(",")):
                if high is None:
                    directions[name] = direction
                    continue
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    directions[f"{name}[{bit}]"] = direction
    if not directions:
        raise InputError(f"{path} declares no port of module {module}")
    return directions


def session_error(log):
    """The error that stopped a session, from its log."""
    if not log.exists():
        return f"missing log {log}"
    errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
    return errors[-1] if errors else f"the session stopped without an error line, see {log}"


def difference(layout, sta):
    if math.isinf(layout) and math.isinf(sta):
        return 0.0
    return sta - layout


def text(value):
    return "INF" if math.isinf(value) else f"{value:.3f}"


def signed(value):
    return "INF" if math.isinf(value) else f"{value:+.3f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare(level, mode):
    """Item lines, port rows and TSV rows of one level and mode."""
    name = f"{level} {mode}"
    work = Path(arguments.work)
    try:
        layout = read_table(Path(arguments.reference) / f"{level}_{mode}_handoff.tsv")
        if not (work / f"{level}_{mode}_sta.tsv").exists():
            raise InputError(f"no table from sta: {session_error(work / f'{level}_{mode}.log')}")
        sta = read_table(work / f"{level}_{mode}_sta.tsv")
        directions = read_directions(Path(arguments.handoff) / level / f"{level}.v", level)
    except InputError as error:
        return False, [f"FAIL {name}: {error}"], []

    details = []
    over_design = 0
    for index, (check, corner) in enumerate((("setup", "SS"), ("hold", "FF"))):
        gap = difference(layout["design"][index], sta["design"][index])
        over = abs(gap) > tolerance
        over_design += over
        details.append(f"  worst {check} at {corner}: layout tool {text(layout['design'][index])} ps, "
                       f"sta {text(sta['design'][index])} ps, difference {signed(gap)} ps"
                       f"{', over tolerance' if over else ''}")

    ports = sorted((key for key in set(layout) | set(sta) if key != "design"), key=lambda key: natural(key[5:]))
    rows = []
    groups = {"input": [0, 0, None], "output": [0, 0, None]}
    problems = []
    for port in ports:
        bare = port[5:]
        direction = directions.get(bare, "unknown")
        if port not in layout or port not in sta:
            problems.append(f"{bare} is in the {'layout tool' if port in layout else 'sta'} table only")
            rows.append((bare, direction, "-", "-", "-", "-", "-", "-", "in one table only"))
            continue
        if direction not in groups:
            problems.append(f"{bare} is not a port of the netlist")
        gaps = [difference(layout[port][index], sta[port][index]) for index in (0, 1)]
        over = max(abs(gap) for gap in gaps) > tolerance
        group = groups.setdefault(direction, [0, 0, None])
        group[0] += 1
        group[1] += over
        for index, gap in enumerate(gaps):
            if group[2] is None or abs(gap) > abs(group[2][0]):
                group[2] = (gap, ("setup", "hold")[index], bare)
        note = "over tolerance" if over else ""
        if over and math.isinf(max(abs(gap) for gap in gaps)):
            note = "timed by one timer only"
        rows.append((bare, direction, text(layout[port][0]), text(sta[port][0]), signed(gaps[0]),
                     text(layout[port][1]), text(sta[port][1]), signed(gaps[1]), note))

    over_ports = 0
    for direction, (count, over, largest) in sorted(groups.items()):
        if not count:
            continue
        over_ports += over
        gap, check, where = largest
        largest = "a port timed by one timer only" if math.isinf(gap) else f"largest difference {signed(gap)} ps"
        details.append(f"  {direction} ports: {count}, {over} over {tolerance:g} ps, {largest} ({check} at {where})")
    for problem in problems:
        details.append(f"  {problem}")

    passed = not over_design and not over_ports and not problems
    verdict = "PASS" if passed else "FAIL"
    summary = (f"{verdict} {name}: {over_design} of 2 design figures and {over_ports} of {len(ports)} ports "
               f"over {tolerance:g} ps")
    if problems:
        summary += f", {len(problems)} ports not compared"
    return passed, [summary] + details, rows


pairs = []
for pair in arguments.pairs.split():
    level, _, mode = pair.partition(":")
    if not level or not mode:
        sys.exit(f"cannot read pair '{pair}'")
    pairs.append((level, mode))
if not pairs:
    sys.exit("no level and mode given")

columns = ("port", "direction", "setup_layout_ps", "setup_sta_ps", "setup_difference_ps",
           "hold_layout_ps", "hold_sta_ps", "hold_difference_ps", "note")
items = []
tables = []
passed = 0
for level, mode in pairs:
    ok, lines, rows = compare(level, mode)
    passed += ok
    items.extend(lines)
    if rows:
        Path(arguments.work, f"{level}_{mode}.tsv").write_text(
            "\n".join("\t".join(row) for row in [columns] + rows) + "\n")
        widths = [max(len(row[index]) for row in [columns] + rows) for index in range(len(columns))]
        tables.append(f"PORTS OF {level.upper()} {mode.upper()}")
        for row in [columns] + rows:
            tables.append("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
        tables.append("")

failed = len(pairs) - passed
head = [
    "Hand-off timing in sta against the layout tool's read-back",
    f"hand-off folder: {arguments.handoff}",
    f"layout tool tables: {arguments.reference}",
    f"tolerance: {tolerance:g} ps on every figure; differences are sta minus layout tool",
    "",
]
tail = ["", f"hand-off timing in sta: {passed} passed, {failed} failed", ""]
Path(arguments.report).write_text("\n".join(head + items + tail + tables))
print("\n".join(items + tail))
sys.exit(1 if failed else 0)
