#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import klayout.db as db


# LAYER NAMES
def layer_names(tech_file):
    text = open(tech_file).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ValueError(f"no layer map in {tech_file}")
    return names


# HIERARCHY
# The cells' own layouts are compared by content, and the top cell's instances by cell and
# placement. Every layer that lies only in equal cells placed alike is equal, so the top cell's own
# shapes and the instances that differ are all that is flattened.
def cell_signature(cell, layout):
    parts = []
    for index in layout.layer_indexes():
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            parts.append((str(layout.get_info(index)), tuple(shapes)))
    children = sorted(instance_key(inst, layout) for inst in cell.each_inst())
    return tuple(parts), tuple(children)


# A cell whose shapes are written differently, as a path for a box say, is compared by geometry.
def same_geometry(base_cell, base, eco_cell, eco):
    infos = {(info.layer, info.datatype): info for layout in (base, eco)
             for info in (layout.get_info(index) for index in layout.layer_indexes())}
    for info in infos.values():
        base_region = db.Region(base_cell.begin_shapes_rec(base.layer(info)))
        eco_region = db.Region(eco_cell.begin_shapes_rec(eco.layer(info)))
        if not (base_region ^ eco_region).is_empty():
            return False
        base_texts = sorted(str(text) for text in db.Texts(base_cell.begin_shapes_rec(base.layer(info))).each())
        eco_texts = sorted(str(text) for text in db.Texts(eco_cell.begin_shapes_rec(eco.layer(info))).each())
        if base_texts != eco_texts:
            return False
    return True


def instance_key(inst, layout):
    return f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.na} {inst.nb} {inst.a} {inst.b}"


def flat_region(layout, cell, index, instances):
    region = db.Region(cell.shapes(index))
    for inst in instances:
        for trans in inst.cell_inst.each_cplx_trans():
            region.insert(db.Region(layout.cell(inst.cell_index).begin_shapes_rec(index)).transformed(trans))
    return region


def window_region(layout, top, index, window):
    iterator = db.RecursiveShapeIterator(layout, top, index, window, True)
    return db.Region(iterator) & window


def top_texts(cell, index):
    return Counter(str(shape) for shape in cell.shapes(index).each() if shape.is_text())


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_gds")
    parser.add_argument("eco_gds")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--allowed", required=True, help="names of the layers that may change")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    allowed = set(arguments.allowed.split())
    try:
        names = layer_names(arguments.tech)
        unknown = allowed - set(names.values())
        if unknown:
            raise ValueError(f"allowed layers not in the layer map: {' '.join(sorted(unknown))}")
        layouts = []
        for path in (arguments.base_gds, arguments.eco_gds):
            layout = db.Layout()
            layout.read(path)
            if len(layout.top_cells()) != 1:
                raise ValueError(f"{path} has {len(layout.top_cells())} top cells")
            layouts.append(layout)
        base, eco = layouts
        if base.dbu != eco.dbu:
            raise ValueError(f"database units differ: {base.dbu} and {eco.dbu}")
        base_top, eco_top = base.top_cell(), eco.top_cell()

        # CELLS
        dirty = set()
        base_cells = {cell.name: cell for cell in base.each_cell() if cell.cell_index() != base_top.cell_index()}
        eco_cells = {cell.name: cell for cell in eco.each_cell() if cell.cell_index() != eco_top.cell_index()}
        for name in set(base_cells) | set(eco_cells):
            if name not in base_cells or name not in eco_cells:
                dirty.add(name)
            elif cell_signature(base_cells[name], base) != cell_signature(eco_cells[name], eco) and \
                    not same_geometry(base_cells[name], base, eco_cells[name], eco):
                dirty.add(name)
        for name in sorted(dirty)[:10]:
            print(f"INFO cell differs: {name}")

        # TOP INSTANCES
        base_instances = Counter(instance_key(inst, base) for inst in base_top.each_inst())
        eco_instances = Counter(instance_key(inst, eco) for inst in eco_top.each_inst())
        base_only = base_instances - eco_instances
        eco_only = eco_instances - base_instances

        def differing(top, layout, only):
            remaining = Counter(only)
            found = []
            for inst in top.each_inst():
                key = instance_key(inst, layout)
                if remaining[key] > 0 or layout.cell(inst.cell_index).name in dirty:
                    remaining[key] -= 1
                    found.append(inst)
            return found

        base_differing = differing(base_top, base, base_only)
        eco_differing = differing(eco_top, eco, eco_only)
        print(f"INFO top instances: {sum(base_instances.values())} in the base, {sum(eco_instances.values())} in the ECO, "
              f"{len(base_differing)} and {len(eco_differing)} differ")

        # LAYERS
        infos = {(info.layer, info.datatype): info for layout in layouts for info in
                 (layout.get_info(index) for index in layout.layer_indexes())}
        changed = []
        for key in sorted(infos):
            info = infos[key]
            name = names.get(key, f"{key[0]}/{key[1]}")
            base_index = base.layer(info)
            eco_index = eco.layer(info)
            delta_base = flat_region(base, base_top, base_index, base_differing)
            delta_eco = flat_region(eco, eco_top, eco_index, eco_differing)
            delta_base.threads = delta_eco.threads = arguments.threads
            texts_changed = top_texts(base_top, base_index) != top_texts(eco_top, eco_index)
            delta = delta_base ^ delta_eco
            area = 0
            pieces = 0
            if not delta.is_empty():
                # Shapes that moved can still leave the mask as it was, for example a via landing
                # inside a cell pin, so the whole layer is compared around each difference.
                window = db.Region([polygon.bbox().enlarged(1, 1) for polygon in delta.merged().each()]).merged()
                difference = window_region(base, base_top, base_index, window) ^ \
                    window_region(eco, eco_top, eco_index, window)
                area = difference.area() * base.dbu * base.dbu
                pieces = difference.merged().count()
                if difference.is_empty():
                    print(f"INFO {name} ({key[0]}/{key[1]}): shapes moved, mask equal")
            if pieces or texts_changed:
                held = name not in allowed
                changed.append((name, held))
                detail = f"{area:.4f} um2 in {pieces} pieces" + (", labels differ" if texts_changed else "")
                print(f"{'FAIL held' if held else 'INFO'} layer changed: {name} ({key[0]}/{key[1]}) {detail}")
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL mask_compare cannot run: {error}")
        return 1

    held = [name for name, is_held in changed if is_held]
    listed = " ".join(name for name, _ in changed) or "none"
    if held:
        print(f"FAIL mask_compare held layers changed: {' '.join(held)} (changed: {listed})")
        return 1
    print(f"PASS mask_compare {len(infos)} layers compared, changed: {listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
