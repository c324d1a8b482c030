#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db


# LAYER NAMES
# From the platform's layer properties, where each entry reads "19 / 0 M1 drawing".
def layer_names(path):
    names = {}
    if not path:
        return names
    for text in re.findall(r"<name>([^<]*)</name>", open(path).read()):
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(.*\S)", text)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    return names


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{path} has no cell {top_name}")
    return layout, top


# FLAT FIGURES
# Polygons and their summed area on one layer, over the whole hierarchy, each
# cell counted once and multiplied by its placements. Texts are not counted.
def flat_figures(layout, layer_index):
    figures = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = db.Region(cell.shapes(layer_index))
        own.merged_semantics = False
        count = own.count()
        area = own.area()
        for instance in cell.each_inst():
            child_count, child_area = figures[instance.cell_index]
            copies = instance.size() if instance.is_regular_array() else 1
            count += copies * child_count
            area += copies * child_area
        figures[cell_index] = (count, area)
    return figures


def placement_key(instance):
    return (instance.cell.name, str(instance.dcplx_trans), str(instance.a), str(instance.b), instance.na, instance.nb)


def placements(top):
    return collections.Counter(placement_key(instance) for instance in top.each_inst())


# Shapes of one layer that only one file has: the top's own shapes, which
# hold the routing, and the placements that the other file lacks.
def own_region(top, layer_index, extra):
    region = db.Region(top.shapes(layer_index))
    for instance in extra:
        for placed in instance.each_cplx_trans() if instance.is_regular_array() else [instance.cplx_trans]:
            iterator = instance.cell.begin_shapes_rec(layer_index)
            while not iterator.at_end():
                if not iterator.shape().is_text():
                    region.insert(iterator.shape().polygon.transformed(placed * iterator.trans()))
                iterator.next()
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", help="layer properties file that names the layers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.layers)
    base, base_top = read(args.base, args.top)
    eco, eco_top = read(args.eco, args.top)
    if abs(base.dbu - eco.dbu) > 1e-12:
        sys.exit(f"database units differ: {base.dbu} and {eco.dbu}")
    micron2 = base.dbu * base.dbu

    # Cells below the top must be drawn alike in both files, since the change
    # is made by the top's own wiring and its via placements alone.
    eco_cells = {cell.name: cell for cell in eco.each_cell()}
    for cell in base.each_cell():
        if cell.cell_index() == base_top.cell_index() or cell.name not in eco_cells:
            continue
        if not cell.is_empty() and base.cell(cell.cell_index()).bbox() != eco_cells[cell.name].bbox():
            sys.exit(f"cell {cell.name} is drawn differently in the two files")
    base_places = placements(base_top)
    eco_places = placements(eco_top)
    removed = base_places - eco_places
    added = eco_places - base_places
    removed_instances = [instance for instance in base_top.each_inst() if placement_key(instance) in removed]
    added_instances = [instance for instance in eco_top.each_inst() if placement_key(instance) in added]
    moved_cells = sorted({key[0] for key in list(removed) + list(added) if not key[0].startswith("VIA")
                          and not re.match(r"^(via|\$\$)", key[0])})

    keys = sorted({(info.layer, info.datatype) for layout in (base, eco) for info in layout.layer_infos()})
    rows = []
    for layer, datatype in keys:
        base_index = base.find_layer(layer, datatype)
        eco_index = eco.find_layer(layer, datatype)
        base_count, base_area = flat_figures(base, base_index)[base_top.cell_index()] if base_index is not None \
            else (0, 0)
        eco_count, eco_area = flat_figures(eco, eco_index)[eco_top.cell_index()] if eco_index is not None else (0, 0)
        base_own = own_region(base_top, base_index, removed_instances) if base_index is not None else db.Region()
        eco_own = own_region(eco_top, eco_index, added_instances) if eco_index is not None else db.Region()
        rows.append({
            "layer": f"{layer}/{datatype}",
            "name": names.get((layer, datatype), ""),
            "base_count": base_count,
            "eco_count": eco_count,
            "base_area": base_area * micron2,
            "eco_area": eco_area * micron2,
            "difference": (base_own ^ eco_own).area() * micron2,
        })

    changed = [row for row in rows if row["difference"] > 0 or row["base_count"] != row["eco_count"]]
    same = [row for row in rows if row not in changed]
    with open(args.out, "w") as channel:
        channel.write(f"layers changed {len(changed)} of {len(rows)}: "
                      f"{', '.join(row['name'] or row['layer'] for row in changed) or 'none'}\n")
        channel.write(f"base {args.base}\neco  {args.eco}\n")
        channel.write(f"placements in the top: {sum(removed.values())} only in the base, {sum(added.values())} only in "
                      f"the ECO; cells among them other than vias: {', '.join(moved_cells) or 'none'}\n\n")
        channel.write(f"{'layer':<8} {'name':<16} {'polygons base':>14} {'polygons eco':>14} {'change':>8} "
                      f"{'area base um2':>15} {'area eco um2':>15} {'change um2':>11} {'xor um2':>10}\n")
        for row in changed:
            channel.write(f"{row['layer']:<8} {row['name']:<16} {row['base_count']:>14} {row['eco_count']:>14} "
                          f"{row['eco_count'] - row['base_count']:>+8} {row['base_area']:>15.3f} "
                          f"{row['eco_area']:>15.3f} {row['eco_area'] - row['base_area']:>+11.3f} "
                          f"{row['difference']:>10.3f}\n")
        channel.write("\nunchanged: " + ", ".join(f"{row['layer']} {row['name']}".strip() for row in same) + "\n")
    print(open(args.out).read().split("\n")[0])


if __name__ == "__main__":
    main()
