"""Own check: the top's layout in the late change's GDS equals the frozen one.

signoff's frozen check stops with "frozen.start is the final layout itself"
on the top's ECO configuration, since the late change leaves the top's
database byte for byte as frozen (signoff/pending, row tru_eco:frozen).
This check stands in for it on the GDS that the ECO hands off: the top
cell's own shapes, its instances (cell, place, orientation, arrays) and
every cell that the top reaches other than through the slice must be equal
in the frozen GDS and the ECO's; only the slice cell and the cells below it
may differ.

    klayout -b -r scripts/eco_top_unchanged.py -rd frozen=F.gds -rd eco=E.gds \
        [-rd top=tru] [-rd block=tru_slice] [-rd self_test=1]

With self_test=1 it also moves one top-level shape of the ECO's layout in
memory and fails unless the comparison then finds the difference. Exit
status 0 on a pass, 1 on a difference or an error.
"""

import sys

import klayout.db as kdb


def fail(text):
    print("FAIL " + text)
    sys.exit(1)


def param(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail("missing -rd " + name)
    return value


def load(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:  # a missing or unreadable GDS fails
        fail("cannot read %s: %s" % (path, error))
    return layout


def cell_shapes(layout, cell):
    """The cell's own shapes as sorted strings, per layer"""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        items = sorted(str(shape) for shape in cell.shapes(index).each())
        if items:
            shapes[key] = items
    return shapes


def cell_instances(layout, cell):
    items = []
    for inst in cell.each_inst():
        array = ""
        if inst.is_regular_array():
            array = " %s %s %d %d" % (inst.a, inst.b, inst.na, inst.nb)
        items.append("%s %s%s" % (layout.cell(inst.cell_index).name, inst.cplx_trans, array))
    return sorted(items)


def reachable(layout, top, block):
    """Names of the cells that the top reaches without passing the block"""
    seen = set()
    stack = [top]
    while stack:
        cell = stack.pop()
        if cell.name in seen:
            continue
        seen.add(cell.name)
        for index in cell.each_child_cell():
            child = layout.cell(index)
            if child.name != block:
                stack.append(child)
    return seen


def signature(layout, top_name, block):
    top = layout.cell(top_name)
    if top is None:
        fail("no top cell %s" % top_name)
    names = reachable(layout, top, block)
    found_block = any(layout.cell(i).name == block for i in top.each_child_cell())
    if not found_block:
        fail("the top %s holds no %s" % (top_name, block))
    result = {}
    for name in sorted(names):
        cell = layout.cell(name)
        result[name] = (cell_shapes(layout, cell), cell_instances(layout, cell))
    return result


def compare(frozen, eco):
    differences = []
    for name in sorted(set(frozen) | set(eco)):
        if name not in frozen:
            differences.append("cell %s only in the ECO" % name)
        elif name not in eco:
            differences.append("cell %s only in the frozen layout" % name)
        elif frozen[name] != eco[name]:
            differences.append("cell %s differs" % name)
    return differences


top_name = param("top", "tru")
block = param("block", "tru_slice")
frozen_layout = load(param("frozen"))
eco_layout = load(param("eco"))
frozen_signature = signature(frozen_layout, top_name, block)
eco_signature = signature(eco_layout, top_name, block)
shape_count = sum(len(v) for shapes, _ in frozen_signature.values() for v in shapes.values())
inst_count = len(frozen_signature[top_name][1])
differences = compare(frozen_signature, eco_signature)

if str(globals().get("self_test", "0")) == "1":
    # Move one of the top's own shapes by one database unit in the ECO's
    # layout: the comparison must see it
    top = eco_layout.cell(top_name)
    moved = False
    for index in eco_layout.layer_indexes():
        for shape in top.shapes(index).each():
            shape.transform(kdb.Trans(1, 0))
            moved = True
            break
        if moved:
            break
    if not moved:
        fail("self test: the top has no shape to move")
    if not compare(frozen_signature, signature(eco_layout, top_name, block)):
        fail("self test: a moved top-level shape was not found")
    print("self test: a top-level shape moved by 1 dbu is found")

if differences:
    for line in differences[:20]:
        print("  " + line)
    fail("%d cells of the top differ outside %s" % (len(differences), block))
print("PASS the top's layout outside %s is equal: %d cells, %d own shapes, %d instances in %s"
      % (block, len(frozen_signature), shape_count, inst_count, top_name))
sys.exit(0)
