import argparse
import glob
import json
import sys
import tomllib


def write_files(args):
    design = json.load(open(args.design))
    bench = design["bench"]
    runs = [run for run in bench["plusargs"] if f"+test={args.test} " in run + " "]
    if len(runs) != 1:
        sys.exit(f"no single run of test {args.test} in {args.design}")
    files = []
    for pattern in design["files"] + ["sim/*.sv"] + bench["files"] + [args.probe]:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"no file matches {pattern}")
        files += [name for name in found if name not in files]
    period = design["clocks"][0]["period_ns"]
    lines = files + runs[0].split() + [f"+period_ns={period}"]
    open(args.out, "w").write("\n".join(lines) + "\n")


def read_run(log):
    pairs = {}
    figures = {}
    end_ns = None
    passed = False
    for line in open(log):
        words = line.split()
        if not words:
            continue
        if words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
        elif words[:2] == ["WINDOW", "pair"]:
            # WINDOW pair N beats FIRST LAST FIRST_NS LAST_NS writes FIRST LAST FIRST_NS LAST_NS
            pairs[int(words[2])] = {
                "beat_first": int(words[4]), "beat_last": int(words[5]), "beat_first_ns": float(words[6]),
                "write_first": int(words[9]), "write_last": int(words[10]), "write_last_ns": float(words[12]),
            }
        elif words[:2] == ["WINDOW", "end"]:
            end_ns = float(words[3])
        elif line.strip() == "BENCH PASS":
            passed = True
    return pairs, figures, end_ns, passed


def write_windows(args):
    pairs, figures, end_ns, passed = read_run(args.log)
    if not passed:
        sys.exit(f"FAIL the workload did not pass, see {args.log}")
    for name in ("peak_start_ns", "peak_end_ns"):
        if name not in figures:
            sys.exit(f"FAIL no FIGURE {name} in {args.log}")
    if end_ns is None:
        sys.exit(f"FAIL no end time in {args.log}")

    # The pair whose update holds the peak window is the last that ends before it
    before = [number for number, pair in pairs.items() if pair["write_last_ns"] < figures["peak_start_ns"]]
    if not before:
        sys.exit(f"FAIL no training pair before the peak window in {args.log}")
    pair = pairs[max(before)]
    beats = pair["beat_last"] - pair["beat_first"] + 1
    if beats != 256 or pair["write_first"] < 0:
        sys.exit(f"FAIL pair {max(before)} has {beats} training beats and writes from cycle {pair['write_first']}")

    rows = [
        ("peak", figures["peak_start_ns"], figures["peak_end_ns"]),
        ("train", pair["beat_first_ns"], pair["write_last_ns"]),
        ("average", 0.0, end_ns),
    ]
    with open(f"{args.out}/windows.txt", "w") as out:
        for name, start, end in rows:
            out.write(f"{name} {start:.3f} {end:.3f}\n")

    # Power tables for the runs: the peak's as it is, the training window in ns
    # and, for the average, no window at all
    peak = tomllib.load(open(args.peak, "rb"))["power"]
    workload = f'[power]\nworkload = "{peak["workload"]}"\n'
    _, start, end = rows[1]
    open(f"{args.out}/peak.toml", "w").write(workload + f'from_ns = "{peak["from_ns"]}"\nto_ns = "{peak["to_ns"]}"\n')
    open(f"{args.out}/train.toml", "w").write(workload + f"from_ns = {start:.3f}\nto_ns = {end:.3f}\n")
    open(f"{args.out}/average.toml", "w").write(workload)
    print(f"training pair {max(before)}: beats at cycles {pair['beat_first']} to {pair['beat_last']}, "
          f"column writes at {pair['write_first']} to {pair['write_last']}")
    for name, start, end in rows:
        print(f"{name:8} {start:10.3f} {end:10.3f} ns  ({end - start:.3f} ns)")


def top_table(args):
    power = json.load(open(args.part_report))["figures"].get("power_mw")
    if power is None:
        sys.exit(f"FAIL no partition power in {args.part_report}")
    text = open(args.table).read()
    open(args.out, "w").write(text + f"macro_mw.feq_part = {power:.4f}\n")


def compare(args):
    windows = {}
    for line in open(args.windows):
        name, start, end = line.split()
        windows[name] = (float(start), float(end))
    suffixes = {"peak": "_peak", "train": "_train", "average": "_average"}
    print(f"{'level':12} {'window':8} {'from ns':>10} {'to ns':>10} {'power mW':>9} {'macros mW':>9}")
    above = []
    for level in args.levels:
        power = {}
        for window, suffix in suffixes.items():
            report = json.load(open(f"{args.signoff}/{level}{suffix}/report.json"))
            figures = report["figures"]
            if "power_mw" not in figures:
                sys.exit(f"FAIL no power figure in {args.signoff}/{level}{suffix}/report.json")
            power[window] = figures["power_mw"]
            start, end = windows[window]
            print(f"{level:12} {window:8} {start:10.3f} {end:10.3f} {figures['power_mw']:9.3f} "
                  f"{figures['macro_power_mw']:9.3f}")
        if power["train"] > power["peak"]:
            above.append(level)
    for level in above:
        print(f"{level}: the training window draws more than the peak, so IR is due at 1.25 x it")
    if not above:
        print("the training window draws less than the peak at every level")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
files = commands.add_parser("files")
files.add_argument("--design", required=True)
files.add_argument("--probe", required=True)
files.add_argument("--test", default="workload")
files.add_argument("--out", required=True)
windows = commands.add_parser("windows")
windows.add_argument("--log", required=True)
windows.add_argument("--peak", required=True)
windows.add_argument("--out", required=True)
top = commands.add_parser("top-table")
top.add_argument("--table", required=True)
top.add_argument("--part-report", required=True)
top.add_argument("--out", required=True)
table = commands.add_parser("compare")
table.add_argument("--windows", required=True)
table.add_argument("--signoff", default="build/signoff")
table.add_argument("--levels", nargs="+", default=["feq_part_lp", "feq_top_lp"])
args = parser.parse_args()
{"files": write_files, "windows": write_windows, "top-table": top_table, "compare": compare}[args.command](args)
