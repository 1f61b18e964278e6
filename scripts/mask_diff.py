"""Layer-by-layer comparison of two GDS files of one design.

Every cell is compared with its namesake, shape by shape on each layer, and
by its instances. A layer whose shapes differ anywhere is listed with the
cells and the count of shapes that changed. The comparison fails when a
layer outside the metal and via masks differs, or when a cell or an
instance is added, removed or moved.

    python3 scripts/mask_diff.py BEFORE.gds AFTER.gds LAYERS.lyp REPORT [MASK ...]

Given mask names (such as Metal1 Via1 Metal2), only those may differ.
"""
import re
import sys

import klayout.db as db

# Mask layers that a metal-only change may touch, by the kit's layer names.
ROUTING = re.compile(r"^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12])\.")

names = {}


def read_layer_names(lyp_path):
    lyp = open(lyp_path).read()
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", lyp):
        names[tuple(int(part) for part in source.split("/"))] = name


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def layer_name(info):
    return names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


# A via of the routing is written as a small cell of routing shapes alone.
# Its placements count as shapes of the cell that holds them, on its layers.
def via_shapes(layout):
    vias = {}
    for cell in layout.each_cell():
        if cell.child_cells() or cell.is_empty():
            continue
        shapes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if cell.shapes(index).is_empty():
                continue
            if not ROUTING.match(layer_name(info)):
                shapes = None
                break
            shapes[(info.layer, info.datatype)] = [shape.polygon for shape in cell.shapes(index).each() if not shape.is_text()]
        if shapes:
            vias[cell.cell_index()] = shapes
    return vias


def contents(layout, cell, vias):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = []
        for shape in cell.shapes(index).each():
            items.append(("text", str(shape.text)) if shape.is_text() else ("poly", str(shape.polygon)))
        shapes[(info.layer, info.datatype)] = items
    instances = []
    for inst in cell.each_inst():
        if inst.cell_index in vias:
            transforms = list(inst.each_cplx_trans()) if inst.is_regular_array() else [inst.cplx_trans]
            for key, polygons in vias[inst.cell_index].items():
                for trans in transforms:
                    shapes.setdefault(key, []).extend(("poly", str(polygon.transformed(trans))) for polygon in polygons)
            continue
        child = layout.cell(inst.cell_index)
        instances.append((child.name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b)))
    return {key: sorted(items) for key, items in shapes.items()}, sorted(instances)


def main():
    before_path, after_path, lyp_path, report_path = sys.argv[1:5]
    allowed = sys.argv[5:]
    read_layer_names(lyp_path)
    before = load(before_path)
    after = load(after_path)
    faults = []
    changed = {}

    before_cells = {cell.name: cell for cell in before.each_cell()}
    after_cells = {cell.name: cell for cell in after.each_cell()}
    for name in sorted(set(before_cells) ^ set(after_cells)):
        faults.append(f"cell {name} is only in {'the start' if name in before_cells else 'the change'}")

    before_vias = via_shapes(before)
    after_vias = via_shapes(after)
    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    for name in sorted(set(before_cells) & set(after_cells)):
        if before_cells[name].cell_index() in before_vias:
            continue
        old_shapes, old_instances = contents(before, before_cells[name], before_vias)
        new_shapes, new_instances = contents(after, after_cells[name], after_vias)
        if old_instances != new_instances:
            faults.append(f"cell {name}: its instances differ")
        for key in layers:
            old = old_shapes.get(key, [])
            new = new_shapes.get(key, [])
            if old != new:
                changed.setdefault(key, {})[name] = len(set(old) ^ set(new))

    with open(report_path, "w") as report:
        report.write(f"start\t{before_path}\nchange\t{after_path}\n")
        for key in sorted(layers):
            name = names.get(key, f"{key[0]}/{key[1]}")
            if key not in changed:
                report.write(f"same\t{key[0]}/{key[1]}\t{name}\n")
                continue
            cells = ", ".join(f"{cell} {count}" for cell, count in sorted(changed[key].items()))
            report.write(f"differs\t{key[0]}/{key[1]}\t{name}\t{cells}\n")
            if not ROUTING.match(name):
                faults.append(f"layer {name} ({key[0]}/{key[1]}) differs, which is not a metal or via mask")
            elif allowed and name.split(".")[0] not in allowed:
                faults.append(f"layer {name} ({key[0]}/{key[1]}) differs, which is not one of {' '.join(allowed)}")
        for fault in faults:
            report.write(f"fault\t{fault}\n")

    differing = [names.get(key, f"{key[0]}/{key[1]}") for key in sorted(changed)]
    print(f"mask diff: {len(layers)} layers compared, {len(differing)} differ: {', '.join(differing) or 'none'}")
    for fault in faults:
        print(f"mask diff: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
