"""Layers that differ between two GDS files of one top: the placed instances of the top
cell (cell name and transformation) are compared as lists, the via cells apart, and the
top cell's own shapes with its via cells flattened in, layer by layer (XOR of the merged
shapes, in um2). Cells below the top are compared by name only.

usage: klayout -b -r scripts/gds_layer_diff.py -rd a=BASE.gds -rd b=ECO.gds -rd out=TABLE
"""
import sys
import klayout.db as db
from collections import Counter


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell("lancetfish_pre")
    if top is None:
        print(f"FAIL no cell lancetfish_pre in {path}")
        sys.exit(1)
    return layout, top


# The kit's GDS layer numbers of the routing and cut layers
NAMES = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
         21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8"}


def instances(layout, top):
    found = Counter()
    for inst in top.each_inst():
        found[(layout.cell(inst.cell_index).name, str(inst.dcplx_trans))] += 1
    return found


def main(a, b, out):
    layout_a, top_a = load(a)
    layout_b, top_b = load(b)
    lines = [f"base {a}", f"eco  {b}"]
    failed = False
    names_a = {c.name for c in layout_a.each_cell()}
    names_b = {c.name for c in layout_b.each_cell()}
    if names_a != names_b:
        lines.append(f"cells only in base: {sorted(names_a - names_b)[:10]}; only in eco: {sorted(names_b - names_a)[:10]}")
    inst_a = instances(layout_a, top_a)
    inst_b = instances(layout_b, top_b)
    if not inst_a:
        lines.append("FAIL no instance in the base's top cell")
        failed = True
    for kind, test in (("cells", lambda n: not n.startswith("VIA")), ("vias", lambda n: n.startswith("VIA"))):
        part_a = Counter({k: v for k, v in inst_a.items() if test(k[0])})
        part_b = Counter({k: v for k, v in inst_b.items() if test(k[0])})
        gone = part_a - part_b
        new = part_b - part_a
        lines.append(f"top {kind}: {sum(part_a.values())} and {sum(part_b.values())}; "
                     f"{sum(gone.values())} only in base, {sum(new.values())} only in eco")
        by_name = Counter()
        for (name, _), count in list(gone.items()) + list(new.items()):
            by_name[name] += count
        for name, count in sorted(by_name.items()):
            lines.append(f"    {name}: {count} placements differ")
    layers = {}
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = True
    vias = {id(layout): [c.cell_index() for c in layout.each_cell() if c.name.startswith("VIA")]
            for layout in (layout_a, layout_b)}
    lines.append("layers: the top cell's own shapes with its via cells flattened in")
    lines.append(f"{'layer':>10} {'base shapes':>12} {'eco shapes':>12} {'xor um2':>12}")
    for key in sorted(layers):
        regions = []
        counts = []
        for layout, top in ((layout_a, top_a), (layout_b, top_b)):
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            # The top cell's own shapes and those of its via cells, flat
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_all_cells()
            shapes.select_cells([top.cell_index()] + vias[id(layout)])
            regions.append(db.Region(shapes))
            counts.append(top.shapes(index).size())
        xor = (regions[0] ^ regions[1]).area() * layout_a.dbu * layout_a.dbu
        name = NAMES.get(key[0], "") if key[1] == 0 else ""
        lines.append(f"{key[0]:>6}/{key[1]:<3} {counts[0]:>12} {counts[1]:>12} {xor:>12.3f} {name}")
    open(out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(1)


main(a, b, out)  # noqa: F821 (set by klayout -rd)
