#!/usr/bin/env python3
"""Constraints of the partition from the first top's context.

Reads the table of scripts/part_context.tcl (every signal pin of the four
partition instances, functional mode at SS) and writes an SDC that the
partition's layout reads after its own constraints, in place of their
driving cell. For each pin group it takes the worst over the four instances:

  inputs   the latest arrival, as the input delay where it is later than the
           budget, and the largest slew, as the input transition for setup;
           hold takes a sharp edge (no slew and no driver delay), at least as
           fast as sign-off's driving cell
  outputs  the largest time that the top leaves between the pin and its
           capturing register, as the output delay where it exceeds the
           budget

With --flat it writes margins instead, from the table of
scripts/part_flat_context.tcl: each register endpoint whose flat slack
differs between the four instances gets the spread (best instance less
worst, an instance without the endpoint counting at the window) added to its
setup uncertainty, so that recovery in the partition stops where the worst
instance keeps the floor.

A budget is never relaxed. Input ports that the top holds constant or that no
group names keep the release's driving cell. A second file holds the slews
and driving cells alone, for the shift constraints, so that reading those in
the flow's shift repair leaves no driving cell over the measured slews.
"""
import argparse
import fnmatch
import sys

INPUT_GROUPS = ["rst_n", "part_id*", "cfg_*", "in_*", "edge_lo_in_*", "edge_hi_in_*", "cpe_phasor_*"]
OUTPUT_GROUPS = ["out_*", "edge_lo_out_*", "edge_hi_out_*", "cpe_corr_*", "sts_*"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", required=True)
    parser.add_argument("--budget", type=float, required=True, help="the top's share of a crossing, ps")
    parser.add_argument("--driver", required=True, help="the release's driving cell of the inputs")
    parser.add_argument("--source", required=True, help="what the table was measured on, for the header")
    parser.add_argument("--out", help="the context's constraints")
    parser.add_argument("--flat", help="flat endpoint table of scripts/part_flat_context.tcl")
    parser.add_argument("--window", type=float, default=90.0, help="the flat table's window, ps")
    parser.add_argument("--uncertainty", type=float, default=25.0, help="the clock's setup uncertainty, ps")
    parser.add_argument("--spread-min", type=float, default=2.0, help="least spread that gets a margin, ps")
    parser.add_argument("--guard", type=float, default=0.0,
                        help="added to each margin, ps, for the spread's drift once recovery changes the cells again")
    parser.add_argument("--margins-out", help="with --flat, the margins alone")
    parser.add_argument("--flat-source", default="", help="what the flat table was timed on, for the header")
    parser.add_argument("--shift-out",
                        help="the same slews and driving cells alone, for the shift constraints")
    args = parser.parse_args()
    if args.flat and not args.margins_out or not args.flat and not (args.out and args.shift_out):
        sys.exit("part_context: give --flat with --margins-out, or --out with --shift-out")

    rows = []
    with open(args.table) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"part_context: unparsed line: {line.strip()}")
            rows.append(fields)
    instances = sorted({row[0] for row in rows})
    if len(instances) != 4:
        sys.exit(f"part_context: {len(instances)} partition instances in {args.table}, 4 expected")

    def group_of(pin, groups):
        for pattern in groups:
            if fnmatch.fnmatchcase(pin, pattern):
                return pattern
        return None

    worst = {}
    constant_inputs = set()
    for instance, pin, direction, arrival, slew, external in rows:
        groups = INPUT_GROUPS if direction == "input" else OUTPUT_GROUPS
        group = group_of(pin, groups)
        if group is None:
            sys.exit(f"part_context: {direction} pin {pin} belongs to no group")
        if arrival == "-":
            if direction == "input":
                constant_inputs.add(group)
            continue
        entry = worst.setdefault(group, {"arrival": None, "slew": None, "external": None, "pins": set()})
        entry["pins"].add(pin)
        for key, value in (("arrival", arrival), ("slew", slew), ("external", external)):
            if value != "-":
                value = float(value)
                if entry[key] is None or value > entry[key][0]:
                    entry[key] = (value, instance, pin)

    lines = [
        "# CONTEXT OF THE PARTITION IN THE COMPACT TOP",
        f"# Generated by scripts/part_context.py from {args.source}; do not edit.",
        "# A hardened partition serves four instances, so before it recovers power its",
        "# constraints take the worst arrival and slew that the first top gives at each",
        "# pin group over the four, at SS in the functional mode. Delays count from the",
        "# mean clock arrival at the partition's registers, as the budgets do; a delay",
        f"# under the budget of {args.budget:.0f} ps keeps the budget. Read after the partition's",
        "# functional constraints without their driving cell.",
    ]
    timed_inputs = []
    for group in INPUT_GROUPS:
        if group not in worst:
            continue
        entry = worst[group]
        arrival, instance, pin = entry["arrival"]
        slew, slew_instance, slew_pin = entry["slew"]
        delay = max(args.budget, arrival)
        lines.append("")
        lines.append(f"# {group}: {len(entry['pins'])} pins; latest arrival {arrival:.1f} ps at {instance}/{pin}, "
                     f"largest slew {slew:.1f} ps at {slew_instance}/{slew_pin}")
        lines.append(f"set_input_delay {{*}}$clk_arrival -max {delay:.1f} [get_ports {{{group}}}]")
        lines.append(f"set_input_transition -max {slew:.1f} [get_ports {{{group}}}]")
        lines.append(f"set_input_transition -min 0 [get_ports {{{group}}}]")
        timed_inputs.append(group)
    for group in OUTPUT_GROUPS:
        if group not in worst:
            continue
        entry = worst[group]
        if entry["external"] is None:
            sys.exit(f"part_context: output group {group} has no external time")
        external, instance, pin = entry["external"]
        delay = max(args.budget, external)
        lines.append("")
        lines.append(f"# {group}: {len(entry['pins'])} pins; the top takes at most {external:.1f} ps after the pin, "
                     f"at {instance}/{pin}")
        lines.append(f"set_output_delay {{*}}$clk_arrival -max {delay:.1f} [get_ports {{{group}}}]")
    if args.flat:
        slacks = {}
        with open(args.flat) as table:
            for line in table:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"part_context: unparsed line in {args.flat}: {line.strip()}")
                slacks.setdefault(fields[0], {})[fields[1]] = float(fields[2])
        margins = []
        for pin, by_instance in sorted(slacks.items()):
            if not pin.endswith("/D"):
                continue
            values = [by_instance.get(instance, args.window) for instance in instances]
            spread = max(values) - min(values)
            if spread >= args.spread_min:
                worst = min(by_instance, key=by_instance.get)
                margins.append((pin, spread, worst, by_instance[worst]))
        margin_lines = [
            "# MARGINS OF THE PARTITION FROM FLAT TIMING",
            f"# Generated by scripts/part_context.py from {args.flat_source}; do not edit.",
            "# Register endpoints whose flat slack at SS in the functional mode spreads by",
            f"# {args.spread_min:.0f} ps or more over the four instances ({len(margins)} of {len(slacks)} under "
            f"{args.window:.0f} ps). The spread",
            f"# and a guard of {args.guard:.0f} ps join the setup uncertainty of {args.uncertainty:.0f} ps at the register's",
            "# clock pin, so that the partition keeps its floor where the worst instance",
            "# reads it. The comment names that instance and its flat slack.",
            "",
        ]
        for pin, spread, worst, slack in margins:
            clock_pin = pin[:-2] + "/CLK"
            margin_lines.append(f"set_clock_uncertainty -setup {args.uncertainty + spread + args.guard:.1f} "
                                f"[get_pins {{{clock_pin}}}] ;# "
                                f"{worst} {slack:.1f} ps")
        with open(args.margins_out, "w") as out:
            out.write("\n".join(margin_lines) + "\n")
        print("\n".join(margin_lines[:8]))
        return
    kept = [g for g in INPUT_GROUPS if g not in timed_inputs] + ["scan_en", "scan_in*"]
    lines.append("")
    lines.append("# inputs that the top holds constant, and the scan ports: the release's driving cell")
    lines.append(f"set_driving_cell -lib_cell {args.driver} -pin Y [get_ports {{{' '.join(kept)}}}]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    shift = [lines[0], lines[1], "# The input slews of the context for the shift mode, whose delays stay the release's.", ""]
    shift += [line for line in lines if line.startswith(("set_input_transition", "set_driving_cell"))]
    with open(args.shift_out, "w") as out:
        out.write("\n".join(shift) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
