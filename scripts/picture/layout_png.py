# =====================================================================
# layout_png.py
# Small PNG of a GDS, drawn with the kit's layer colours
# =====================================================================

# $PYTHON_EXE scripts/picture/layout_png.py LAYOUT PNG [WIDTH [X1 Y1 X2 Y2]]
# The optional box, in um, draws that part of the layout only.
# The picture shows every level of the hierarchy with the supply mesh
# on M8 and M9 hidden, so that the signal routing below shows. It is
# what the records under runs/ show as a level's layout.

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) not in (3, 4, 8):
        sys.exit("usage: layout_png.py LAYOUT PNG [WIDTH [X1 Y1 X2 Y2]]")
    layout, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    window = [float(value) for value in sys.argv[4:8]]
    if not os.path.isfile(layout):
        sys.exit(f"no layout {layout}")
    layers = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                          "platforms", "asap7", "KLayout", "asap7.lyp")
    if not os.path.isfile(layers):
        sys.exit(f"no layer properties {layers}")

    view = lay.LayoutView()
    view.load_layout(layout, True)
    view.load_layer_props(layers)
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    hidden = (" M8 ", " V8 ", " M9 ", " V9 ")
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        if any(name in properties.name for name in hidden):
            properties.visible = False
            view.set_layer_properties(layer, properties)
        layer.next()
    view.max_hier()
    if window:
        view.zoom_box(db.DBox(*window))
    else:
        view.zoom_fit()
    box = view.box()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    if not os.path.isfile(png) or os.path.getsize(png) == 0:
        sys.exit(f"no picture written to {png}")
    print(f"{png}: {width} x {height} pixels of {layout}")


if __name__ == "__main__":
    main()
