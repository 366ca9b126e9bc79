import argparse
import hashlib
import re
import shutil
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--top-cell", default="rmu")
parser.add_argument("--sources", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def read(path, layout=None, resolution=None):
    options = db.LoadLayoutOptions()
    if resolution is not None:
        options.cell_conflict_resolution = resolution
    layout = layout or db.Layout()
    layout.read(path, options)
    return layout


def content(layout, cell, memo):
    """Two digests of a cell's shapes and instances: one exact, one blind to repeats,
    which change no geometry. Children count by the second, since each child is
    compared with its own source."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    exact = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            # Text alignment differs between the SRAM files and carries no geometry.
            text = f"text {shape.text_string} {shape.text_trans}" if shape.is_text() else str(shape)
            exact.append(f"{info.layer}/{info.datatype} {text}")
    drawn = list(exact)
    for instance in cell.each_inst():
        child = content(layout, layout.cell(instance.cell_index), memo)
        array = f"{instance.a} {instance.b} {instance.na} {instance.nb}" if instance.is_regular_array() else ""
        exact.append(f"{child[1]} {instance.cplx_trans} {array}")
        drawn.append(f"{child[1]} {instance.cplx_trans} {array}")
    memo[cell.cell_index()] = (hashlib.sha1("\n".join(sorted(exact)).encode()).hexdigest(),
                               hashlib.sha1("\n".join(sorted(set(drawn))).encode()).hexdigest())
    return memo[cell.cell_index()]


def own(layout, cell):
    """Digest of a cell's own shapes and of its instances by child name."""
    items = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        items += [f"{info.layer}/{info.datatype} {shape}" for shape in cell.shapes(layer).each()]
    for instance in cell.each_inst():
        array = f"{instance.a} {instance.b} {instance.na} {instance.nb}" if instance.is_regular_array() else ""
        items.append(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {array}")
    return hashlib.sha1("\n".join(sorted(items)).encode()).hexdigest()


def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.size()
    return counts


# OWNERS
# Every cell is drawn by the first source that holds it: the standard cells, each
# SRAM macro, then the slice.
# A cell that several sources hold must be drawn alike in all of them, or sharing it
# by name would change a macro.
sources = [(path, read(path)) for path in arguments.sources]
owners = {}
conflicts = []
for path, source in sources:
    memo = {}
    for cell in source.each_cell():
        digest = content(source, cell, memo)
        if cell.name not in owners:
            owners[cell.name] = (path, digest)
        elif owners[cell.name][1][1] != digest[1]:
            conflicts.append(f"{cell.name}: drawn differently in {owners[cell.name][0]} and {path}")
for conflict in conflicts:
    print(f"conflict: {conflict}")
if conflicts:
    sys.exit(f"{len(conflicts)} cells drawn differently by two sources")
print(f"{len(owners)} cells in {len(sources)} sources, every shared name drawn alike up to repeated shapes")


def compare(layout):
    top = layout.cell(arguments.top_cell)
    counts = placements(layout, top)
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    faults = []
    tally = {path: [0, 0, 0] for path, _ in sources}
    memo = {}
    for index, count in counts.items():
        cell = layout.cell(index)
        found = content(layout, cell, memo)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if cell.name in owners:
            path, expected = owners[cell.name]
            if found[0] != expected[0]:
                kind = "repeated shapes or instances" if found[1] == expected[1] else "other geometry"
                faults.append(f"{cell.name}: {shapes} shapes and {cell.child_instances()} instances, {kind} against {path}")
                continue
            tally[path][0] += 1
            tally[path][1] += count
            tally[path][2] += shapes
        elif index != top.cell_index() and cell.is_empty() and not cell.child_instances() \
                and not (allowed and allowed.fullmatch(cell.name)):
            faults.append(f"{cell.name}: empty and in no source, placed {count} times")
    for path, (cells, placed, shapes) in tally.items():
        print(f"  {path}: {cells} cells as drawn, {placed} placements, {shapes} shapes")
    for name in ("rmu_slice",) + tuple(sorted({n for n in owners if re.fullmatch(r"RM_IHPSG13_\w+_bist", n)})):
        cell = layout.cell(name)
        print(f"  {name}: {counts.get(cell.cell_index(), 0) if cell else 0} placements")
    print(f"  {top.name}: {len(counts)} cells, {sum(counts.values()) - 1} placements, {len(faults)} faults")
    return faults, own(layout, top)


# CHECK
print(f"{arguments.top}:")
faults, top_drawn = compare(read(arguments.top))
if not faults:
    print(f"{arguments.top} holds every cell as its source draws it, copied unchanged")
    shutil.copyfile(arguments.top, arguments.output)
    sys.exit(0)
for fault in faults[:10]:
    print(f"  differs: {fault}")

# MERGE
# Each file is read into one layout in the owners' order, and a cell that is already
# there is skipped, so every cell keeps exactly one source's drawing.
print(f"merging {len(arguments.sources)} sources under {arguments.top_cell}:")
layout = db.Layout()
for path, _ in sources:
    read(path, layout, db.LoadLayoutOptions.SkipNewCell)
read(arguments.top, layout, db.LoadLayoutOptions.SkipNewCell)
for cell in list(layout.top_cells()):
    if cell.name != arguments.top_cell:
        cell.prune_cell()
faults, merged_drawn = compare(layout)
if merged_drawn != top_drawn:
    faults.append(f"{arguments.top_cell}: own shapes or placements differ from {arguments.top}")
if faults:
    for fault in faults[:10]:
        print(f"  differs: {fault}")
    sys.exit(f"{len(faults)} cells still differ from their source after the merge")
layout.write(arguments.output)
print(f"merged GDS written to {arguments.output}")
