import argparse
import sys
from pathlib import Path

KINDS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")
LABELS = {
    "setup": "setup at inputs",
    "hold": "hold at inputs",
    "clock_to_output_max": "late clock to output",
    "clock_to_output_min": "early clock to output",
}

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--view-lib", required=True, help="the view under check, for the report")
parser.add_argument("--view", required=True, help="port figures of the view alone")
parser.add_argument("--routed", required=True, help="port figures of the routed database")
parser.add_argument("--items", required=True)
parser.add_argument("--table", required=True, help="every port's figures and their difference")
parser.add_argument("--tolerance-ps", type=float, default=2.0)
parser.add_argument("--asynchronous", default="", help="ports whose arcs are noted and not judged, with commas")
parser.add_argument("--timed", default="", help="inputs that must carry setup and hold arcs on both sides, with commas")
arguments = parser.parse_args()
asynchronous = {port for port in arguments.asynchronous.split(",") if port}
timed = [port for port in arguments.timed.split(",") if port]


def read_figures(path):
    """{(port, clock, kind): (picoseconds, path)} from one session's table."""
    path = Path(path)
    if not path.exists():
        sys.exit(f"missing input {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "clock", "kind", "ps", "path"]:
        sys.exit(f"{path}: unexpected header")
    figures = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[2] not in KINDS:
            sys.exit(f"{path} line {number}: cannot read {line}")
        try:
            figures[tuple(fields[:3])] = (float(fields[3]), fields[4])
        except ValueError:
            sys.exit(f"{path} line {number}: cannot read {line}")
    if not figures:
        sys.exit(f"{path} lists no port")
    return figures


view = read_figures(arguments.view)
routed = read_figures(arguments.routed)
name = f"views {arguments.level} {arguments.mode} {arguments.corner}"
items = []
rows = []

for kind in KINDS:
    keys = sorted(key for key in set(view) | set(routed) if key[2] == kind)
    compared = 0
    worst = None
    only_view = []
    only_routed = []
    for key in keys:
        port, clock, _ = key
        if key not in routed:
            only_view.append(key)
            rows.append(f"{port}\t{clock}\t{kind}\t{view[key][0]:.2f}\t-\t-\tno routed figure")
            continue
        if key not in view:
            only_routed.append(key)
            rows.append(f"{port}\t{clock}\t{kind}\t-\t{routed[key][0]:.2f}\t-\tno view figure")
            continue
        difference = view[key][0] - routed[key][0]
        note = "asynchronous, not judged" if port in asynchronous else ""
        rows.append(f"{port}\t{clock}\t{kind}\t{view[key][0]:.2f}\t{routed[key][0]:.2f}\t{difference:+.2f}\t{note}")
        if port in asynchronous:
            items.append(f"NOTE {name} {LABELS[kind]} {port} ({clock}): view {view[key][0]:.1f} ps, routed "
                         f"{routed[key][0]:.1f} ps; the port is asynchronous and bounded by a maximum delay in the "
                         f"constraints, which the view does not carry")
            continue
        compared += 1
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, key)
    for missing, side in ((only_view, "no figure from the routed database"), (only_routed, "no figure from the view")):
        judged = [key for key in missing if key[0] not in asynchronous]
        for key in missing:
            if key[0] in asynchronous:
                items.append(f"NOTE {name} {LABELS[kind]} {key[0]} ({key[1]}): {side}; the port is asynchronous")
        if judged:
            example = ", ".join(f"{port} ({clock})" for port, clock, _ in judged[:3])
            items.append(f"FAIL {name} {LABELS[kind]}: {side} for {len(judged)} ports, such as {example}")
    if worst is None:
        if keys:
            continue
        items.append(f"NOTE {name} {LABELS[kind]}: no port has such an arc")
        continue
    difference, (port, clock, _) = worst
    verdict = "PASS" if abs(difference) <= arguments.tolerance_ps else "FAIL"
    over = sum(1 for key in keys if key in view and key in routed and key[0] not in asynchronous
               and abs(view[key][0] - routed[key][0]) > arguments.tolerance_ps)
    items.append(f"{verdict} {name} {LABELS[kind]}: {compared} ports, {over} over {arguments.tolerance_ps:g} ps; "
                 f"largest difference {difference:+.2f} ps at {port} ({clock}), view "
                 f"{view[worst[1]][0]:.2f} ps, routed {routed[worst[1]][0]:.2f} ps")

# Inputs that this mode times, such as scan_en in shift, must show a setup and a hold arc in the view
# and on the routed database. Where neither side has them, the comparison above has nothing to judge.
for port in timed:
    for kind in ("setup", "hold"):
        found = {}
        for side, figures in (("view", view), ("routed", routed)):
            found[side] = {key[1]: value[0] for key, value in figures.items() if key[0] == port and key[2] == kind}
        missing = [side for side in ("view", "routed") if not found[side]]
        if missing:
            items.append(f"FAIL {name} {port} {kind}: no arc from the {' or the '.join(missing)} side")
            continue
        clocks = sorted(set(found["view"]) | set(found["routed"]))
        worst = 0.0
        texts = []
        for clock in clocks:
            if clock not in found["view"] or clock not in found["routed"]:
                worst = float("inf")
                texts.append(f"{clock} on one side only")
                continue
            difference = found["view"][clock] - found["routed"][clock]
            worst = max(worst, abs(difference))
            texts.append(f"{clock} view {found['view'][clock]:.1f} ps, routed {found['routed'][clock]:.1f} ps")
        verdict = "PASS" if worst <= arguments.tolerance_ps else "FAIL"
        items.append(f"{verdict} {name} {port} {kind}: {'; '.join(texts)}")

header = (f"# {arguments.view_lib} against the routed database in {arguments.mode} mode at {arguments.corner}, "
          "by scripts/check_views.py\n"
          "port\tclock\tkind\tview_ps\trouted_ps\tview_minus_routed_ps\tnote")
Path(arguments.table).write_text(header + "\n" + "\n".join(rows) + "\n")
Path(arguments.items).write_text("\n".join(items) + "\n")
print("\n".join(items))
