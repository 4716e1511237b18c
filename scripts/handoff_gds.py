#!/usr/bin/env python3
# Top GDS with the partition's layout

import shutil
import sys

import klayout.db as db

PART = "mps_part"


def fail(text):
    print(f"handoff: {text}")
    sys.exit(1)


def read(path):
    print(f"handoff: reading {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


def only_top(layout, path):
    names = [cell.name for cell in layout.top_cells()]
    if len(names) != 1:
        fail(f"{path} has {len(names)} top cells ({', '.join(names)}), not one")
    return layout.top_cells()[0]


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            counts[layout.get_info(index).to_s()] = size
    return counts


# Compare the top's partition cell with the partition's own layout. The
# cells that both share may hold each shape twice in the top, since the
# flow merges the partition's copies of them into its own.
def holds_partition(top, part, part_top, path):
    cell = top.cell(PART)
    if cell is None:
        return f"{path} has no cell {PART}"
    if cell.is_empty():
        return f"{PART} in {path} is an empty cell"
    if shape_counts(top, cell) != shape_counts(part, part_top):
        return f"{PART} in {path} holds other shapes than the partition's GDS"
    if cell.child_instances() != part_top.child_instances():
        return f"{PART} in {path} places {cell.child_instances()} cells, the partition {part_top.child_instances()}"
    if cell.bbox() != part_top.bbox():
        return f"{PART} in {path} spans {cell.bbox()}, the partition {part_top.bbox()}"
    for index in part_top.each_child_cell():
        child = part.cell(index)
        other = top.cell(child.name)
        if other is None:
            return f"{path} lacks the partition's cell {child.name}"
        have = shape_counts(top, other)
        for layer, count in shape_counts(part, child).items():
            if have.get(layer, 0) < count:
                return f"{child.name} in {path} has {have.get(layer, 0)} shapes on {layer}, the partition {count}"
    return ""


def check(top_path, part, part_top):
    top = read(top_path)
    top_cell = only_top(top, top_path)
    placed = sum(1 for inst in top_cell.each_inst() if inst.cell.name == PART)
    if not placed:
        fail(f"{top_cell.name} in {top_path} places no {PART}")
    problem = holds_partition(top, part, part_top, top_path)
    if not problem:
        shapes = sum(shape_counts(top, top.cell(PART)).values())
        print(f"handoff: {top_path} holds {PART} at {placed} instances, {shapes} shapes of its own and {top.cell(PART).child_instances()} cells")
    return top, problem


def main():
    part_path, top_path, out_path = sys.argv[1:4]
    part = read(part_path)
    part_top = only_top(part, part_path)
    if part_top.name != PART:
        fail(f"the top cell of {part_path} is {part_top.name}, not {PART}")

    # Take the flow's GDS as it stands when it holds the partition
    top, problem = check(top_path, part, part_top)
    if not problem:
        shutil.copyfile(top_path, out_path)
        print(f"handoff: copied {top_path}")
        print("HANDOFF DONE as is")
        return

    # Merge the partition's layout into its instances otherwise, in place of
    # the cells of the same names
    print(f"handoff: {problem}, so the partition's GDS is merged in")
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    top.read(part_path, options)
    top.write(out_path)
    print(f"handoff: wrote {out_path}")
    _, problem = check(out_path, part, part_top)
    if problem:
        fail(f"after the merge, {problem}")
    print("HANDOFF DONE merged")


main()
