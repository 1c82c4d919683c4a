#!/usr/bin/env python3
"""Pin table of rie_top by interface, edge and layer, read from a DEF.

Prints a reStructuredText table, as in the integration notes under Pins.
Usage: pin_table.py DEF
"""

import re
import sys
from collections import OrderedDict

# Interfaces in the order of the pin plan in flow/plan.tcl
INTERFACES = [
    ("AXI4 master", re.compile(r"m_axi_")),
    ("Band input", re.compile(r"s_band_")),
    ("Sheet output", re.compile(r"m_sheet_")),
    ("Clocks", re.compile(r"clk_")),
    ("Resets", re.compile(r"rst_")),
    ("Scan and test", re.compile(r"scan_|test_mode")),
]


SINGLE_PINS = ("clk_core", "clk_fabric", "rst_core_n", "rst_fabric_n", "scan_en", "test_mode")


def read_pins(path):
    units = 1000.0
    die = None
    pins = []
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("PINS"):
                break
        for line in handle:
            if line.startswith("END PINS"):
                break
            text = line.strip()
            if text.startswith("- "):
                current = {"name": text.split()[1], "layer": None, "at": None,
                           "special": "SPECIAL" in text}
                pins.append(current)
            elif text.startswith("+ LAYER") and current["layer"] is None:
                current["layer"] = text.split()[2]
            elif text.startswith(("+ PLACED", "+ FIXED")):
                numbers = re.findall(r"-?\d+", text)
                current["at"] = (float(numbers[0]) / units, float(numbers[1]) / units)
    return die, [pin for pin in pins if not pin["special"]]


def edge_of(at, die):
    x0, y0, x1, y1 = die
    x, y = at
    distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distance, key=distance.get)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py DEF")
    die, pins = read_pins(sys.argv[1])
    if die is None:
        sys.exit("pin_table: no DIEAREA in the DEF")

    rows = OrderedDict()
    for pin in pins:
        label = next((name for name, pattern in INTERFACES if pattern.match(pin["name"])), "other")
        edge = edge_of(pin["at"], die)
        along = pin["at"][0] if edge in ("north", "south") else pin["at"][1]
        key = (label, edge, pin["layer"])
        rows.setdefault(key, []).append(along)

    order = [name for name, _ in INTERFACES] + ["other"]
    keys = sorted(rows, key=lambda key: order.index(key[0]))

    print(f"Die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(pins)} signal pins")
    print()
    header = ("Interface", "Edge", "Layer", "Pins", "From (um)", "To (um)")
    table = [header]
    for key in keys:
        label, edge, layer = key
        positions = rows[key]
        table.append((label, edge, layer, str(len(positions)),
                      f"{min(positions):,.2f}", f"{max(positions):,.2f}"))
    print_table(table)

    # Single control pins, with their own positions
    print()
    table = [("Pin", "Edge", "Layer", "At (um)")]
    for pin in pins:
        if pin["name"] in SINGLE_PINS:
            edge = edge_of(pin["at"], die)
            along = pin["at"][0] if edge in ("north", "south") else pin["at"][1]
            table.append((pin["name"], edge, pin["layer"], f"{along:,.2f}"))
    print_table(table)


def print_table(table):
    header = table[0]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
