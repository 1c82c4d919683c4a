"""Renders the box dump of scripts/layout_dump.tcl as a PNG, one color a unit."""

import sys

import klayout.db as db
import klayout.lay as lay

PALETTE = ["#e41a1c", "#377eb8", "#4daf4a", "#984ea3", "#ff7f00", "#a6761d", "#f781bf",
           "#17becf", "#bcbd22", "#1f78b4", "#33a02c", "#fb9a99", "#6a3d9a", "#b15928"]


def main(dump, png, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rie_top")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    for line in open(dump):
        fields = line.split()
        box = db.Box(*map(int, fields[-4:]))
        if fields[0] == "die":
            top.shapes(layer("die")).insert(box)
        elif fields[0] == "macro":
            top.shapes(layer("macro")).insert(box)
        elif fields[0] == "cell":
            top.shapes(layer(fields[1])).insert(box)
        elif fields[0] == "pin":
            top.shapes(layer("pin")).insert(box.enlarged(3000, 3000))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    view.clear_layers()
    units = sorted(name for name in layers if name not in ("die", "macro", "pin"))
    for name in ["die", "macro"] + units + ["pin"]:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@1"
        node.name = name
        node.dither_pattern = 0
        if name == "die":
            node.fill_color = 0xffffff
            node.frame_color = 0x000000
            node.dither_pattern = 1
        elif name == "macro":
            node.fill_color = 0x999999
            node.frame_color = 0x333333
        elif name == "pin":
            node.fill_color = 0x000000
            node.frame_color = 0x000000
        else:
            color = int(PALETTE[units.index(name) % len(PALETTE)][1:], 16)
            node.fill_color = color
            node.frame_color = color
            print(f"{name} {PALETTE[units.index(name) % len(PALETTE)]}")
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    die = layout.top_cell().bbox()
    view.save_image(png, width, int(width * die.height() / die.width()))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 700)
