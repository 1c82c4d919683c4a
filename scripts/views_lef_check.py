#!/usr/bin/env python3
"""Abstract of rie_top against the database's port list."""

import argparse
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopMetal2"]
SUPPLY_LAYER = "TopMetal1"


def read_ports(path):
    die = None
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[0] == "die" and len(words) == 5:
                die = tuple(float(word) for word in words[1:])
            elif words[0] == "pin" and len(words) == 9:
                name, direction, use, layer = words[1:5]
                pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": set()})
                pin["shapes"].add((layer,) + tuple(round(float(word), 3) for word in words[5:]))
            else:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if die is None or not pins:
        raise SystemExit(f"{path}: no die or no pins")
    return die, pins


def read_lef(path):
    """The one macro of an abstract: size, pins with their shapes, obstructions by layer."""
    macro = {"name": None, "size": None, "class": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obs = False
    in_port = False
    with open(path) as handle:
        text = handle.read()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        words = line.rstrip(";").split()
        if not words or line.startswith("#"):
            continue
        keyword = words[0]

        def fail(reason="unparsed line"):
            raise SystemExit(f"{path}:{number}: {reason}: {raw}")

        if pin is not None and in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5 and layer:
                pin["shapes"].add((layer,) + tuple(round(float(word), 3) for word in words[1:]))
            elif keyword == "END" and len(words) == 1:
                in_port = False
            else:
                fail()
        elif pin is not None:
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "SHAPE":
                pin["shape"] = words[1]
            elif keyword == "PORT":
                in_port = True
                layer = None
            elif keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
                pin = None
            elif keyword.startswith("ANTENNA"):
                pass
            else:
                fail()
        elif in_obs:
            if keyword == "LAYER":
                layer = words[1]
                macro["obstructions"].setdefault(layer, [])
            elif keyword == "RECT" and len(words) == 5 and layer:
                macro["obstructions"][layer].append(tuple(float(word) for word in words[1:]))
            elif keyword == "END" and len(words) == 1:
                in_obs = False
            else:
                fail()
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE"):
            pass
        elif keyword == "END" and len(words) == 2 and words[1] in ("UNITS", "LIBRARY"):
            pass
        elif keyword == "END" and len(words) == 2 and words[1] == macro["name"]:
            pass
        elif keyword == "MACRO":
            if macro["name"]:
                fail("second macro")
            macro["name"] = words[1]
        elif keyword == "CLASS":
            macro["class"] = words[1]
        elif keyword in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            macro[keyword.lower()] = words[1:]
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            if words[1] in macro["pins"]:
                fail("pin given twice")
            pin = {"name": words[1], "shapes": set()}
            macro["pins"][words[1]] = pin
        elif keyword == "OBS":
            in_obs = True
            layer = None
        else:
            fail()
    if pin is not None or in_obs:
        raise SystemExit(f"{path}: ends inside a PIN or OBS")
    return macro


def covered_area(rectangles):
    """Area of the union of rectangles, by slabs between their x edges."""
    edges = sorted({x for rectangle in rectangles for x in (rectangle[0], rectangle[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((bottom, top) for x0, bottom, x1, top in rectangles if x0 <= left and x1 >= right)
        height = 0.0
        reach = None
        for bottom, top in spans:
            if reach is None or bottom > reach:
                height += top - bottom
                reach = top
            elif top > reach:
                height += top - reach
                reach = top
        area += height * (right - left)
    return area


def check(lef, die, pins):
    failures = []
    width = round(die[2] - die[0], 3)
    height = round(die[3] - die[1], 3)

    # Macro and size
    if lef["name"] != "rie_top" or lef["class"] != "BLOCK":
        failures.append(f"macro: {lef['name']} of class {lef['class']}, not a BLOCK rie_top")
    if lef["size"] is None or (round(lef["size"][0], 3), round(lef["size"][1], 3)) != (width, height):
        failures.append(f"size: {lef['size']} against the die's {width} x {height} um")

    # Signal pins
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        found = lef["pins"].get(name)
        if found is None:
            failures.append(f"pin: {name} missing")
            continue
        direction = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}[pin["direction"]]
        if found.get("direction") != direction:
            failures.append(f"pin: {name} is {found.get('direction')}, the database has {direction}")
        if found["shapes"] != pin["shapes"]:
            failures.append(f"pin: {name} at {sorted(found['shapes'])}, the database has {sorted(pin['shapes'])}")
        for layer, x0, y0, x1, y1 in found["shapes"]:
            if not (x0 <= die[0] or y0 <= die[1] or x1 >= die[2] or y1 >= die[3]):
                failures.append(f"pin: {name} on {layer} at ({x0}, {y0}) is not on the block's edge")

    # Supply pins
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        failures.append("supply: the database has no supply port")
    for name, pin in sorted(supplies.items()):
        found = lef["pins"].get(name)
        if found is None:
            failures.append(f"supply: {name} missing")
            continue
        if found.get("use") != pin["use"]:
            failures.append(f"supply: {name} has USE {found.get('use')}, the database has {pin['use']}")
        layers = sorted({shape[0] for shape in found["shapes"]})
        if layers != [SUPPLY_LAYER]:
            failures.append(f"supply: {name} on {', '.join(layers) or 'no layer'}, not on {SUPPLY_LAYER} alone")
        if found["shapes"] != pin["shapes"]:
            failures.append(f"supply: {name} has {len(found['shapes'])} shapes, the database {len(pin['shapes'])} others")
    extra = sorted(set(lef["pins"]) - set(pins))
    if extra:
        failures.append(f"pin: {', '.join(extra)} not in the database")

    # Obstructions
    area = width * height
    for layer in ROUTING_LAYERS:
        covered = covered_area(lef["obstructions"].get(layer, []))
        if covered < area * (1 - 1e-9):
            failures.append(f"obstruction: {layer} covers {100 * covered / area:.2f}% of the block")
    for layer in sorted(lef["obstructions"]):
        if layer in CHIP_LAYERS:
            failures.append(f"obstruction: {layer} is obstructed, and it belongs to the chip")
        elif layer not in ROUTING_LAYERS:
            failures.append(f"obstruction: {layer} is not a layer of the block")
    return failures


# Spoiled copies for the selftest
def spoil(text, kind):
    if kind == "obstruction":
        spoiled = text.replace("  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 100 100 ;\n", 1)
    elif kind == "port":
        spoiled = re.sub(r"  PIN m_axi_rvalid\n.*?  END m_axi_rvalid\n", "", text, count=1, flags=re.S)
    elif kind == "supply":
        match = re.search(r"  PIN VDD\n.*?  END VDD\n", text, flags=re.S)
        spoiled = text if match is None else (
            text[:match.start()] + match.group(0).replace("LAYER TopMetal1", "LAYER Metal5") + text[match.end():])
    else:
        raise SystemExit(f"no spoil named {kind}")
    if spoiled == text:
        raise SystemExit(f"spoil {kind}: the abstract was not changed")
    return spoiled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("ports")
    parser.add_argument("--spoil", choices=["obstruction", "port", "supply"])
    parser.add_argument("--out")
    arguments = parser.parse_args()

    if arguments.spoil:
        with open(arguments.lef) as handle:
            text = handle.read()
        with open(arguments.out, "w") as handle:
            handle.write(spoil(text, arguments.spoil))
        return 0

    die, pins = read_ports(arguments.ports)
    lef = read_lef(arguments.lef)
    failures = check(lef, die, pins)
    signals = sum(pin["use"] not in ("POWER", "GROUND") for pin in pins.values())
    print(f"{arguments.lef}: {signals} signal pins, {len(pins) - signals} supply pins, "
          f"obstructions on {', '.join(sorted(lef['obstructions'])) or 'no layer'}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("abstract: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
