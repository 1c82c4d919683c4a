"""Draws a value a tile over the die and its macros as a PNG, and prints the colour scale."""

import argparse
import csv
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

SCALE = ["#313695", "#4575b4", "#74add1", "#abd9e9", "#e0f3f8",
         "#fee090", "#fdae61", "#f46d43", "#d73027", "#a50026"]
UNITS = 1000


def fail(path, number, text):
    sys.exit(f"heat_picture: {path}, line {number}: {text}")


def lines(path):
    with open(path) as stream:
        text = stream.read()
    if not text:
        sys.exit(f"heat_picture: {path} is empty")
    # A file cut off while it was written ends inside a line, which would still parse
    if not text.endswith("\n"):
        fail(path, text.count("\n") + 1, "the last line has no end, so the file is cut short")
    return text.splitlines()


def integers(path, number, fields):
    try:
        return [int(field) for field in fields]
    except ValueError:
        fail(path, number, f"not a coordinate in {' '.join(fields)}")


def read_outline(path, outline):
    """Die and macros from a box dump of scripts/layout_dump.tcl or scripts/congestion_map.tcl."""
    tiles = []
    for number, line in enumerate(lines(path), 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind == "die" and len(fields) == 5:
            outline["die"].append(db.Box(*integers(path, number, fields[1:])))
        elif kind == "macro" and len(fields) == 6:
            outline["macro"].append(db.Box(*integers(path, number, fields[2:])))
        elif kind in ("cell", "pin") and len(fields) == 6:
            integers(path, number, fields[2:])
        elif kind == "tile" and len(fields) == 6:
            box = db.Box(*integers(path, number, fields[1:5]))
            try:
                tiles.append((box, float(fields[5])))
            except ValueError:
                fail(path, number, f"not a value: {fields[5]}")
        else:
            fail(path, number, f"cannot read '{line}'")
    if len(outline["die"]) != 1:
        sys.exit(f"heat_picture: {path} gives {len(outline['die'])} die outlines, not one")
    return tiles


def read_voltages(path, supply, size):
    """Worst drop a square tile, from the pin voltages of analyze_power_grid -voltage_file."""
    rows = lines(path)
    header = next(csv.reader(rows[:1]))
    wanted = ["X location", "Y location", "Voltage"]
    if missing := [name for name in wanted if name not in header]:
        fail(path, 1, f"no column {', '.join(missing)} in the header")
    columns = [header.index(name) for name in wanted]
    worst = defaultdict(float)
    count = 0
    for number, row in enumerate(csv.reader(rows[1:]), 2):
        if len(row) != len(header):
            fail(path, number, f"{len(row)} fields where the header has {len(header)}")
        try:
            x, y, volts = (float(row[column]) for column in columns)
        except ValueError:
            fail(path, number, f"not a number in {','.join(row)}")
        key = (int(x // size), int(y // size))
        worst[key] = max(worst[key], abs(supply - volts) * 1e3)
        count += 1
    if count == 0:
        sys.exit(f"heat_picture: {path} has a header but no voltages")
    step = round(size * UNITS)
    return [(db.Box(x * step, y * step, (x + 1) * step, (y + 1) * step), value)
            for (x, y), value in worst.items()]


def layer_node(layout, index, name, fill, frame, hollow=False, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    return node


def draw(outline, tiles, png, width, low, high):
    layout = db.Layout()
    layout.dbu = 1.0 / UNITS
    top = layout.create_cell("rie_top")
    steps = [layout.layer(index + 1, 0) for index in range(len(SCALE))]
    span = high - low if high > low else 1.0
    for box, value in tiles:
        step = int((value - low) / span * len(SCALE))
        top.shapes(steps[min(max(step, 0), len(SCALE) - 1)]).insert(box)
    die = layout.layer(100, 0)
    macro = layout.layer(101, 0)
    for box in outline["die"]:
        top.shapes(die).insert(box)
    for box in outline["macro"]:
        top.shapes(macro).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, colour in zip(steps, SCALE):
        value = int(colour[1:], 16)
        view.insert_layer(view.end_layers(), layer_node(layout, index, colour, value, value))
    view.insert_layer(view.end_layers(), layer_node(layout, die, "die", 0xffffff, 0x000000, True, 2))
    view.insert_layer(view.end_layers(), layer_node(layout, macro, "macro", 0xbbbbbb, 0x333333, False, 2))
    view.max_hier()
    view.zoom_fit()
    area = outline["die"][0]
    view.save_image(png, width, int(width * area.height() / area.width()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("values", help="tile file of congestion_map.tcl, or a voltage CSV with --supply")
    parser.add_argument("png")
    parser.add_argument("width", type=int, nargs="?", default=700)
    parser.add_argument("--boxes", help="box dump with the die and macros, if the values have none")
    parser.add_argument("--supply", type=float, help="the net's own voltage: values are a voltage CSV")
    parser.add_argument("--tile", type=float, default=10.0, help="tile size for voltages, um")
    parser.add_argument("--low", type=float)
    parser.add_argument("--high", type=float)
    parser.add_argument("--unit", default="")
    parser.add_argument("--label", default="value")
    arguments = parser.parse_args()

    outline = {"die": [], "macro": []}
    if arguments.supply is None:
        tiles = read_outline(arguments.values, outline)
        if arguments.boxes:
            sys.exit("heat_picture: --boxes goes with a voltage CSV")
    else:
        if not arguments.boxes:
            sys.exit("heat_picture: a voltage CSV needs --boxes for the die")
        read_outline(arguments.boxes, outline)
        tiles = read_voltages(arguments.values, arguments.supply, arguments.tile)
    if not tiles:
        sys.exit(f"heat_picture: {arguments.values} has no tiles")

    values = [value for _, value in tiles]
    low = min(values) if arguments.low is None else arguments.low
    high = max(values) if arguments.high is None else arguments.high
    draw(outline, tiles, arguments.png, arguments.width, low, high)
    unit = f" {arguments.unit}" if arguments.unit else ""
    print(f"{arguments.label}: {low:.4g}{unit} {SCALE[0]} to {high:.4g}{unit} {SCALE[-1]} in "
          f"{len(SCALE)} steps, {len(tiles)} tiles from {min(values):.4g} to {max(values):.4g}{unit}")


if __name__ == "__main__":
    main()
