"""Good and bad inputs of scripts/compare_gds.py and scripts/gds_digests.py, made from a released GDS."""

import argparse
import os
import sys

import klayout.db as db

CUT_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}
ROUTING_LAYERS = CUT_LAYERS | {19, 20, 30, 40, 50, 60, 70, 80, 90}

# Placement site and row height of the ASAP7 cells (um)
SITE = 0.054
ROW = 0.270

# Track of the released M4 wire and M5 strap (um)
M4_Y = 0.5
M5_X = 0.7


class Failure(Exception):
    pass


# Small released layout
def box(cell, layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def standard_cell(layout, layers, name, sites, gates, pins):
    cell = layout.create_cell(name)
    width = sites * SITE
    box(cell, layers["boundary"], 0, 0, width, ROW)
    box(cell, layers["well"], 0, ROW / 2, width, ROW)
    for row in range(9):
        y = 0.017 + row * 0.027
        box(cell, layers["fin"], 0, y, width, y + 0.008)
    for gate in range(gates):
        x = SITE * (gate + 1) - 0.008
        box(cell, layers["gate"], x, 0.013, x + 0.016, ROW - 0.013)
    if pins:
        box(cell, layers["active"], 0.027, 0.036, width - 0.027, ROW - 0.036)
        box(cell, layers["nselect"], 0, 0, width, ROW / 2)
        box(cell, layers["pselect"], 0, ROW / 2, width, ROW)
    for x in pins:
        box(cell, layers["lisd"], x - 0.012, 0.045, x + 0.012, 0.090)
        box(cell, layers["v0"], x - 0.009, 0.054, x + 0.009, 0.072)
        box(cell, layers["m1"], x - 0.009, 0.045, x + 0.009, 0.225)
        box(cell, layers["m1_pin"], x - 0.009, 0.045, x + 0.009, 0.225)
    return cell


def via(layout, layers, name, lower, cut, upper, horizontal_lower):
    cell = layout.create_cell(name)
    if horizontal_lower:
        box(cell, layers[lower], -0.014, -0.009, 0.014, 0.009)
        box(cell, layers[upper], -0.009, -0.014, 0.009, 0.014)
    else:
        box(cell, layers[lower], -0.009, -0.011, 0.009, 0.011)
        box(cell, layers[upper], -0.014, -0.009, 0.014, 0.009)
    box(cell, layers[cut], -0.009, -0.009, 0.009, 0.009)
    return cell


def build_released(path):
    layout = db.Layout()
    layout.dbu = 0.00025
    numbers = {
        "well": (1, 0), "fin": (2, 0), "gate": (7, 0), "active": (11, 0), "nselect": (12, 0),
        "pselect": (13, 0), "lisd": (17, 0), "v0": (18, 0), "m1": (19, 0), "m1_pin": (19, 251),
        "m1_label": (19, 2), "m2": (20, 0), "v1": (21, 0), "v2": (25, 0), "m3": (30, 0),
        "v3": (35, 0), "m4": (40, 0), "v4": (45, 0), "m5": (50, 0),
        "v7": (75, 0), "m8": (80, 0), "boundary": (100, 0), "die": (235, 0),
    }
    layers = {name: layout.layer(*number) for name, number in numbers.items()}

    inverter = standard_cell(layout, layers, "INVx1_ASAP7_75t_R", 3, 1, [0.027, 0.135])
    nand = standard_cell(layout, layers, "NAND2x1_ASAP7_75t_R", 4, 2, [0.027, 0.108, 0.189])
    tap = standard_cell(layout, layers, "TAPCELL_ASAP7_75t_R", 2, 0, [])
    filler = standard_cell(layout, layers, "FILLER_ASAP7_75t_R", 1, 0, [])
    via12 = via(layout, layers, "VIA_VIA12", "m1", "v1", "m2", False)
    via23 = via(layout, layers, "VIA_VIA23", "m2", "v2", "m3", True)
    top = layout.create_cell("eco_block")

    # Two rows, the upper one flipped
    pins = []
    order = [tap, inverter, nand, filler, inverter, nand, filler, tap]
    counts = {}
    for row in range(2):
        x = 0.0
        for cell in order:
            if row == 0:
                trans = db.DTrans(x, 0.0)
            else:
                trans = db.DTrans(db.DTrans.M0, x, 2 * ROW)
            instance = top.insert(db.DCellInstArray(cell.cell_index(), trans))
            prefix = cell.name.split("_")[0].lower()
            counts[prefix] = counts.get(prefix, 0) + 1
            instance.set_property(1, f"{prefix}_{counts[prefix]}")
            if cell in (inverter, nand):
                pins.append(trans * db.DPoint(0.027, 0.189))
            x += cell.dbbox().width()
    width = x

    # Rails, signal routing and a piece of the grid
    for row in range(3):
        box(top, layers["m1"], 0, row * ROW - 0.009, width, row * ROW + 0.009)
    top.shapes(layers["m1_label"]).insert(db.DText("VDD", db.DTrans(0.018, ROW)))
    for pin in pins[:3]:
        top.insert(db.DCellInstArray(via12.cell_index(), db.DTrans(pin.x, pin.y)))
        box(top, layers["m2"], pin.x - 0.014, pin.y - 0.009, pin.x + 0.1, pin.y + 0.009)
    end = db.DPoint(pins[0].x + 0.1, pins[0].y)
    top.insert(db.DCellInstArray(via23.cell_index(), db.DTrans(end.x, end.y)))
    box(top, layers["m3"], end.x - 0.009, end.y - 0.014, end.x + 0.009, end.y + 0.4)
    box(top, layers["v3"], end.x - 0.009, M4_Y - 0.009, end.x + 0.009, M4_Y + 0.009)
    box(top, layers["m4"], end.x - 0.012, M4_Y - 0.012, 0.8, M4_Y + 0.012)
    box(top, layers["v4"], M5_X - 0.009, M4_Y - 0.009, M5_X + 0.009, M4_Y + 0.009)
    box(top, layers["m5"], M5_X - 0.012, 0, M5_X + 0.012, 2 * ROW)
    box(top, layers["m8"], 0, ROW - 0.06, width, ROW + 0.06)
    box(top, layers["v7"], 0.1, ROW - 0.03, 0.16, ROW + 0.03)
    box(top, layers["die"], 0, 0, width, 2 * ROW)

    layout.write(path)
    print(f"make_cases: released layout {path}")


# Modifications
def top_cell(layout):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"the released GDS has {len(tops)} top cells")
    return tops[0]


def used_layers(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def is_via(layout, cell):
    used = used_layers(layout, cell)
    return (not cell.child_cells() and bool(used)
            and all(number in ROUTING_LAYERS and datatype == 0 for number, datatype in used)
            and any(number in CUT_LAYERS for number, _ in used))


def logic_instance(layout, top):
    """The first instance in the top of a logic cell, one with active and LISD."""
    logic = set()
    for cell in layout.each_cell():
        used = used_layers(layout, cell)
        if not cell.child_cells() and {(11, 0), (17, 0)} <= used and not cell.name.startswith("TAPCELL"):
            logic.add(cell.cell_index())
    for instance in top.each_inst():
        if instance.cell_index in logic:
            return instance
    raise Failure("no instance of a logic cell in the top")


def describe(instance):
    name = instance.property(1) if instance.prop_id else None
    return f"{instance.cell.name} {name or '(unnamed)'} at {instance.dcplx_trans.disp}"


def add_via(layout, top, point):
    for layer, half_x, half_y in (((19, 0), 0.009, 0.011), ((21, 0), 0.009, 0.009), ((20, 0), 0.014, 0.009)):
        box(top, layout.layer(*layer), point.x - half_x, point.y - half_y, point.x + half_x, point.y + half_y)


def metal_eco(layout, top):
    anchor = logic_instance(layout, top).dbbox().center()
    start = db.DPoint(anchor.x, anchor.y)
    end = db.DPoint(anchor.x + 0.5, anchor.y)
    box(top, layout.layer(20, 0), start.x - 0.014, start.y - 0.009, end.x + 0.014, end.y + 0.009)
    add_via(layout, top, start)

    # The far end gets a via cell as def2stream places it, when the file has one
    vias = [cell for cell in layout.each_cell()
            if is_via(layout, cell) and used_layers(layout, cell) == {(19, 0), (20, 0), (21, 0)}]
    if vias:
        top.insert(db.DCellInstArray(vias[0].cell_index(), db.DTrans(end.x, end.y)))
        return f"M2 wire from {start} to {end}, drawn V1 at {start}, {vias[0].name} at {end}"
    add_via(layout, top, end)
    return f"M2 wire from {start} to {end}, drawn V1 at both ends"


def moved(layout, top):
    instance = logic_instance(layout, top)
    text = describe(instance)
    instance.transform(db.DTrans(db.DVector(SITE, 0.0)))
    return f"moved {text} by {SITE} um"


def removed(layout, top):
    instance = logic_instance(layout, top)
    text = describe(instance)
    instance.delete()
    return f"removed {text}"


def cell_gate(layout, top):
    cell = logic_instance(layout, top).cell
    bounds = cell.dbbox()
    box(cell, layout.layer(7, 0), bounds.left, bounds.bottom, bounds.left + 0.016, bounds.bottom + 0.054)
    return f"added a gate shape to {cell.name}"


def m1_away(layout, top):
    center = logic_instance(layout, top).dbbox().center()
    box(top, layout.layer(19, 0), center.x - 0.009, center.y - 0.027, center.x + 0.009, center.y + 0.027)
    return f"added M1 at {center} without a new V1"


def unknown_layer(layout, top):
    center = top.dbbox().center()
    box(top, layout.layer(123, 0), center.x, center.y, center.x + 0.1, center.y + 0.1)
    return f"added a shape on 123/0 at {center}"


def rewritten(layout, top):
    return "read and written again"


# Routing above and below the held masks
def first_shape(layout, top, number):
    for shape in top.shapes(layout.layer(number, 0)).each(db.Shapes.SBoxes | db.Shapes.SPaths | db.Shapes.SPolygons):
        return shape
    raise Failure(f"no shape on {number}/0 in the top")


def m4_reroute(layout, top):
    start = first_shape(layout, top, 30).dbbox().center()
    box(top, layout.layer(35, 0), start.x - 0.009, start.y - 0.009, start.x + 0.009, start.y + 0.009)
    box(top, layout.layer(40, 0), start.x - 0.012, start.y - 0.012, start.x + 0.5, start.y + 0.012)
    return f"M4 wire from {start} 0.5 um long, new V3 at {start}"


def m5_reroute(layout, top):
    start = first_shape(layout, top, 40).dbbox().center()
    box(top, layout.layer(45, 0), start.x - 0.009, start.y - 0.009, start.x + 0.009, start.y + 0.009)
    box(top, layout.layer(50, 0), start.x - 0.012, start.y - 0.5, start.x + 0.012, start.y + 0.012)
    return f"M5 wire from {start} 0.5 um long, new V4 at {start}"


# Removed vias
def remove_v1(layout, top):
    """Delete the V1 via instance of the top that lies farthest right, and return its place."""
    masters = {cell.cell_index() for cell in layout.each_cell()
               if is_via(layout, cell) and used_layers(layout, cell) == {(19, 0), (20, 0), (21, 0)}}
    vias = [instance for instance in top.each_inst() if instance.cell_index in masters]
    if not vias:
        raise Failure("no V1 via instance in the top")
    instance = max(vias, key=lambda instance: (instance.dcplx_trans.disp.x, instance.dcplx_trans.disp.y))
    name = instance.cell.name
    place = db.DPoint(instance.dcplx_trans.disp.x, instance.dcplx_trans.disp.y)
    instance.delete()
    return name, place


def v1_removed(layout, top):
    name, place = remove_v1(layout, top)
    return f"removed {name} at {place} with its M1 and M2 pads"


def m1_near_removed_v1(layout, top):
    name, place = remove_v1(layout, top)
    x = place.x + SITE
    box(top, layout.layer(19, 0), x - 0.009, place.y - 0.027, x + 0.009, place.y + 0.027)
    return f"removed {name} at {place}, added M1 one site to its right"


# Inputs of the digest check
def shape_moved(layout, top):
    shape = first_shape(layout, top, 30)
    text = str(shape.dbbox())
    shape.transform(db.DTrans(db.DVector(SITE, 0.0)))
    return f"moved the M3 shape at {text} by {SITE} um"


def refractured(layout, top):
    """The same geometry drawn in other shapes, and two placements as an array."""
    m2 = top.shapes(layout.layer(20, 0))
    halves = 0
    for shape in list(m2.each(db.Shapes.SBoxes)):
        whole = shape.box
        middle = (whole.left + whole.right) // 2
        m2.insert(db.Box(whole.left, whole.bottom, middle, whole.top))
        m2.insert(db.Box(middle, whole.bottom, whole.right, whole.top))
        m2.erase(shape)
        halves += 1

    m3 = top.shapes(layout.layer(30, 0))
    paths = 0
    for shape in list(m3.each(db.Shapes.SBoxes)):
        whole = shape.box
        if whole.width() % 2 or whole.height() % 2:
            continue
        center = whole.center()
        if whole.height() > whole.width():
            ends = [db.Point(center.x, whole.bottom), db.Point(center.x, whole.top)]
        else:
            ends = [db.Point(whole.left, center.y), db.Point(whole.right, center.y)]
        m3.insert(db.Path(ends, min(whole.width(), whole.height())))
        m3.erase(shape)
        paths += 1

    by_master = {}
    for instance in top.each_inst():
        if instance.is_complex() or instance.is_regular_array() or is_via(layout, instance.cell):
            continue
        key = (instance.cell_index, instance.trans.rot, instance.trans.disp.y)
        if key in by_master:
            first = by_master[key]
            step = instance.trans.disp - first.trans.disp
            top.insert(db.CellInstArray(instance.cell_index, first.trans, step, db.Vector(), 2, 1))
            name = instance.cell.name
            first.delete()
            instance.delete()
            break
        by_master[key] = instance
    else:
        raise Failure("no two placements of one cell in one orientation and row")
    return (f"M2 boxes split in two ({halves}), M3 boxes redrawn as paths ({paths}), "
            f"two {name} placements made an array")


def die_removed(layout, top):
    layer = layout.layer(235, 0)
    for cell in layout.each_cell():
        cell.shapes(layer).clear()
    return "cleared the die area (235/0)"


CASES = {
    "rewritten": rewritten,
    "metal_eco": metal_eco,
    "moved": moved,
    "removed": removed,
    "cell_gate": cell_gate,
    "m1_away": m1_away,
    "unknown_layer": unknown_layer,
    "m4_reroute": m4_reroute,
    "m5_reroute": m5_reroute,
    "v1_removed": v1_removed,
    "m1_near_removed_v1": m1_near_removed_v1,
    "shape_moved": shape_moved,
    "refractured": refractured,
    "die_removed": die_removed,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="released GDS")
    parser.add_argument("out", help="folder for the cases")
    parser.add_argument("--build-released", action="store_true",
                        help="first write a small released layout to RELEASED")
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="make only this case (repeatable), by default all")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        if arguments.build_released:
            build_released(arguments.released)
        if not os.path.isfile(arguments.released):
            raise Failure(f"no released GDS {arguments.released}")
        for name in arguments.case or CASES:
            layout = db.Layout()
            layout.read(arguments.released)
            change = CASES[name](layout, top_cell(layout))
            path = os.path.join(arguments.out, f"{name}.gds")
            layout.write(path)
            print(f"make_cases: {name}: {change}")
    except (Failure, RuntimeError) as error:
        print(f"make_cases: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
