"""Per-layer SHA-256 digests of a GDS, written once and checked against a rebuilt file."""

import argparse
import hashlib
import os
import re
import sys

try:
    import klayout.db as db
except ImportError as error:
    print(f"GDS DIGESTS FAIL: no klayout module in {sys.executable}: {error}")
    sys.exit(1)

METHOD = ("hierarchical, cells sorted by name: each cell's own shapes on a layer merged into polygons, "
          "zero-area shapes listed apart, texts by string, orientation and place, instance placements "
          "with arrays taken apart")

HEX = r"[0-9a-f]{64}"
LINE_FORMS = {
    "dbu": re.compile(r"dbu (\d+(?:\.\d+)?(?:e-?\d+)?)$"),
    "top": re.compile(r"top (\S+(?: \S+)*)$"),
    "layer": re.compile(rf"layer (\d+/\d+) ({HEX}) polygons (\d+) texts (\d+)$"),
    "instances": re.compile(rf"instances ({HEX}) cells (\d+) placements (\d+)$"),
}

ORIENTATIONS = ["r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135"]


class Failure(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stdout)
        print(f"GDS DIGESTS FAIL: {message}")
        sys.exit(1)


def read_layout(path):
    if not os.path.isfile(path):
        raise Failure(f"GDS {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read GDS {path}: {error.args[0].splitlines()[0] if error.args else error}")
    if layout.cells() == 0:
        raise Failure(f"GDS {path} holds no cell")
    return layout


def points_text(polygon):
    hull = [(point.x, point.y) for point in polygon.each_point_hull()]
    first = hull.index(min(hull))
    contours = [hull[first:] + hull[:first]]
    for hole in range(polygon.holes()):
        points = [(point.x, point.y) for point in polygon.each_point_hole(hole)]
        first = points.index(min(points))
        contours.append(points[first:] + points[:first])
    return "/".join(";".join(f"{x},{y}" for x, y in contour) for contour in contours)


def text_key(text):
    trans = text.trans
    return f"text {text.string!r} {ORIENTATIONS[trans.rot]} {trans.disp.x} {trans.disp.y}"


def layer_digest(layout, cells, index):
    digest = hashlib.sha256()
    polygons = 0
    texts = 0
    for name, cell in cells:
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        region = db.Region(shapes)
        lines = [points_text(polygon) for polygon in region.merged().each()]
        polygons += len(lines)

        # Zero-area shapes vanish in the merge, so they are hashed as drawn
        region.merged_semantics = False
        lines += [f"zero {points_text(polygon)}" for polygon in region.with_area(None, 1, False).each()]

        labels = [text_key(shape.text) for shape in shapes.each(db.Shapes.STexts)]
        texts += len(labels)
        if not lines and not labels:
            continue
        digest.update(f"cell {name}\n".encode())
        digest.update("".join(line + "\n" for line in sorted(lines)).encode())
        digest.update("".join(line + "\n" for line in sorted(labels)).encode())
    return digest.hexdigest(), polygons, texts


def placement_keys(instance, name):
    if instance.is_complex():
        trans = instance.cplx_trans
        orientation = f"{'m' if trans.is_mirror() else 'r'}{trans.angle:.12g}*{trans.mag:.12g}"
    else:
        trans = instance.trans
        orientation = ORIENTATIONS[trans.rot]
    x, y = trans.disp.x, trans.disp.y
    if not instance.is_regular_array():
        return [f"{name} {orientation} {x} {y}"]
    step_a, step_b = instance.a, instance.b
    return [f"{name} {orientation} {x + i * step_a.x + j * step_b.x} {y + i * step_a.y + j * step_b.y}"
            for i in range(instance.na) for j in range(instance.nb)]


def instance_digest(layout, cells):
    digest = hashlib.sha256()
    names = {cell.cell_index(): name for name, cell in cells}
    placements = 0
    for name, cell in cells:
        lines = []
        for instance in cell.each_inst():
            lines += placement_keys(instance, names[instance.cell_index])
        placements += len(lines)
        lines.sort()
        digest.update(f"cell {name}\n".encode())
        digest.update("".join(line + "\n" for line in lines).encode())
    return digest.hexdigest(), len(cells), placements


def compute(path):
    layout = read_layout(path)
    cells = sorted(((cell.name, cell) for cell in layout.each_cell()), key=lambda item: item[0])
    tops = layout.top_cells()
    entries = {
        "dbu": f"{layout.dbu:.12g}",
        "top": " ".join(sorted(cell.name for cell in tops)),
        "layers": {},
    }
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if all(cell.shapes(index).is_empty() for _, cell in cells):
            continue
        entries["layers"][f"{info.layer}/{info.datatype}"] = layer_digest(layout, cells, index)
    if not entries["layers"]:
        raise Failure(f"GDS {path} holds no shape")
    entries["instances"] = instance_digest(layout, cells)
    return entries


def layer_sort_key(key):
    number, datatype = key.split("/")
    return int(number), int(datatype)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def write(arguments):
    entries = compute(arguments.gds)
    source = arguments.gds + (f" ({arguments.label})" if arguments.label else "")
    lines = [
        f"# Written by scripts/gds_digests.py from {source}; generated, do not edit",
        f"# Method: {METHOD}",
        f"# File: {os.path.getsize(arguments.gds)} bytes, SHA-256 {file_digest(arguments.gds)} (not checked)",
        f"dbu {entries['dbu']}",
        f"top {entries['top']}",
    ]
    for key in sorted(entries["layers"], key=layer_sort_key):
        digest, polygons, texts = entries["layers"][key]
        lines.append(f"layer {key} {digest} polygons {polygons} texts {texts}")
    digest, cells, placements = entries["instances"]
    lines.append(f"instances {digest} cells {cells} placements {placements}")

    folder = os.path.dirname(arguments.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"gds_digests: {len(entries['layers'])} layers and {placements} placements of {arguments.gds} "
          f"written to {arguments.out}")
    return 0


def parse(path):
    if not os.path.isfile(path):
        raise Failure(f"digest file {path} does not exist")
    with open(path) as stream:
        text = stream.read()
    if not text.strip():
        raise Failure(f"digest file {path} is empty")
    entries = {"layers": {}}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        for kind, form in LINE_FORMS.items():
            match = form.match(line)
            if match:
                break
        else:
            raise Failure(f"unparsed line {number} of {path}: {line[:60]!r}")
        if kind == "layer":
            key = match.group(1)
            if key in entries["layers"]:
                raise Failure(f"layer {key} twice in {path}, line {number}")
            entries["layers"][key] = (match.group(2), int(match.group(3)), int(match.group(4)))
        else:
            if kind in entries:
                raise Failure(f"{kind} line twice in {path}, line {number}")
            if kind == "instances":
                entries[kind] = (match.group(1), int(match.group(2)), int(match.group(3)))
            else:
                entries[kind] = match.group(1)
    for kind in ("dbu", "top", "instances"):
        if kind not in entries:
            raise Failure(f"no {kind} line in {path}")
    if not entries["layers"]:
        raise Failure(f"no layer line in {path}")
    return entries


def check(arguments):
    print(f"GDS digests: {arguments.gds} against {arguments.digests}")
    expected = parse(arguments.digests)
    found = compute(arguments.gds)

    reasons = []
    for kind in ("dbu", "top"):
        if found[kind] != expected[kind]:
            print(f"  {kind} differs: {expected[kind]} in the digests, {found[kind]} in the GDS")
            reasons.append(f"{kind} differs")

    differing, missing, extra = [], [], []
    for key in sorted(set(expected["layers"]) | set(found["layers"]), key=layer_sort_key):
        if key not in found["layers"]:
            print(f"  layer {key} missing from the GDS")
            missing.append(key)
            continue
        if key not in expected["layers"]:
            polygons, texts = found["layers"][key][1:]
            print(f"  layer {key} extra in the GDS: polygons {polygons}, texts {texts}")
            extra.append(key)
            continue
        digest, polygons, texts = found["layers"][key]
        old_digest, old_polygons, old_texts = expected["layers"][key]
        if digest == old_digest:
            print(f"  layer {key} same")
            continue
        print(f"  layer {key} differs: polygons {old_polygons} to {polygons}, texts {old_texts} to {texts}")
        differing.append(key)

    digest, cells, placements = found["instances"]
    old_digest, old_cells, old_placements = expected["instances"]
    if digest == old_digest:
        print("  instances same")
    else:
        print(f"  instances differ: cells {old_cells} to {cells}, placements {old_placements} to {placements}")
        reasons.append("instances differ")

    for keys, one, many in ((differing, "layer differs", "layers differ"),
                            (missing, "layer missing from the GDS", "layers missing from the GDS"),
                            (extra, "layer extra in the GDS", "layers extra in the GDS")):
        if keys:
            reasons.append(f"{len(keys)} {one if len(keys) == 1 else many} ({' '.join(keys)})")
    if reasons:
        raise Failure("; ".join(reasons))
    print(f"layers: {len(found['layers'])} same, placements: {placements} same")
    return 0


def main():
    parser = Parser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True, parser_class=Parser)
    writer = commands.add_parser("write", help="write the digests of GDS to OUT")
    writer.add_argument("gds")
    writer.add_argument("out")
    writer.add_argument("--label", help="what the GDS is, for the header line")
    checker = commands.add_parser("check", help="compare GDS with the digests in DIGESTS")
    checker.add_argument("gds")
    checker.add_argument("digests")
    arguments = parser.parse_args()

    if arguments.command == "write":
        try:
            return write(arguments)
        except (Failure, OSError) as error:
            print(f"gds_digests: no digests written: {error}")
            return 1

    try:
        check(arguments)
    except Failure as error:
        sys.stdout.flush()
        print(f"GDS DIGESTS FAIL: {error}")
        return 1
    except Exception as error:
        first_line = str(error).splitlines()[0] if str(error) else ""
        sys.stdout.flush()
        print(f"GDS DIGESTS FAIL: error {type(error).__name__}: {first_line}")
        return 1
    print("GDS DIGESTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
