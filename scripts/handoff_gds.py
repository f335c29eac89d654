"""Read-back of a hand-off GDS in KLayout: its top cell and outline."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--die", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="die area of the DEF in um")
    parser.add_argument("--child", action="append", default=[], metavar="CELL:COUNT",
                        help="a cell that the top must place COUNT times")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"HANDOFF ERROR KLayout cannot read {arguments.gds}: {error}")
        return 2
    print(f"HANDOFF read {layout.cells()}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        print(f"HANDOFF ERROR top cells are {tops}, not [{arguments.top}]")
        return 2
    top = layout.cell(arguments.top)

    box = top.dbbox()
    found = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > layout.dbu for a, b in zip(found, arguments.die)):
        print("HANDOFF ERROR the outline of {} is {:.4f} {:.4f} {:.4f} {:.4f} um, the DEF die {:.4f} {:.4f} {:.4f} {:.4f}"
              .format(arguments.top, *found, *arguments.die))
        return 2
    print("HANDOFF outline {:.4f} {:.4f} {:.4f} {:.4f}".format(*found))

    for entry in arguments.child:
        name, count = entry.split(":")
        child = layout.cell(name)
        placed = 0 if child is None else sum(1 for instance in top.each_inst() if instance.cell_index == child.cell_index())
        if placed != int(count):
            print(f"HANDOFF ERROR {arguments.top} places {name} {placed} times, not {count}")
            return 2
        print(f"HANDOFF child {name} {placed}")
    print("HANDOFF done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
