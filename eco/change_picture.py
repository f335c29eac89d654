# Picture of a metal-only change: M2 to M4 in a window of the revised top,
# the wiring that both GDS files hold in grey, the added wiring in red and
# the removed wiring in blue, with the cell outlines
#
# klayout -z -nc -rx -r eco/change_picture.py -rd released=A.gds -rd new=B.gds
#   -rd window=x0,y0,x1,y1 (um) -rd image=out.png -rd width=W -rd height=H
import pya

layers = [(20, 0), (30, 0), (40, 0)]
outline = (100, 0)
x0, y0, x1, y1 = (float(value) for value in window.split(","))


def shapes(path, key):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
    index = layout.find_layer(*key)
    region = pya.Region()
    if index is not None:
        region = pya.Region(top.begin_shapes_rec_touching(index, box)) & pya.Region(box)
    return region, layout.dbu


picture = pya.Layout()
cell = picture.create_cell("change")
kept = picture.layer(1, 0)
added = picture.layer(2, 0)
removed = picture.layer(3, 0)
cells = picture.layer(4, 0)
for key in layers:
    before, dbu = shapes(released, key)
    after, _ = shapes(new, key)
    picture.dbu = dbu
    cell.shapes(kept).insert(before & after)
    cell.shapes(added).insert(after - before)
    cell.shapes(removed).insert(before - after)
boundary, _ = shapes(new, outline)
cell.shapes(cells).insert(boundary.edges())

view = pya.LayoutView()
index = view.show_layout(picture, False)
view.active_cellview_index = index
view.select_cell(cell.cell_index(), index)
styles = {1: (0xe4e4e4, 0xcccccc, 1), 2: (0xff2020, 0xd00000, 2), 3: (0x3060ff, 0x1030c0, 2), 4: (0xffffff, 0x909090, 1)}
for number, (fill, frame, line) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if number != 4 else 1
    properties.transparent = False
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(image, int(width), int(height))
