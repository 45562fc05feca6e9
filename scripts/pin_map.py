#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_map.py  Pin map of a DEF as an .rst table
# ---------------------------------------------------------------------------
import argparse
import re
import sys
import textwrap

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
SIDES = ("West", "North", "East", "South")


def fail(message):
    sys.exit(f"pin_map: FAIL {message}")


def read_pins(path):
    units = None
    die = None
    declared = None
    pins = []
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        fail(f"DIEAREA is not a rectangle: {line.strip()}")
                    die = numbers
                elif line.startswith("PINS "):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            found = PIN.match(line)
            if found:
                name, net, rest = found.groups()
                direction = re.search(r"DIRECTION\s+(\w+)", rest)
                use = re.search(r"USE\s+(\w+)", rest)
                if not direction or not use:
                    fail(f"pin {name} has no DIRECTION or USE on its first line")
                current = {"name": name, "net": net, "shapes": [], "at": None,
                           "direction": direction.group(1), "use": use.group(1)}
                pins.append(current)
                continue
            if current is None:
                if line.strip():
                    fail(f"line outside a pin: {line.strip()}")
                continue
            for layer, x1, y1, x2, y2 in SHAPE.findall(line):
                current["shapes"].append((layer, int(x1), int(y1), int(x2), int(y2)))
            placed = PLACE.search(line)
            if placed:
                current["at"] = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA line in {path}")
    if declared is None:
        fail(f"no PINS section in {path}")
    if len(pins) != declared:
        fail(f"PINS declares {declared} pins and {len(pins)} were read")
    for pin in pins:
        if pin["at"] is None or not pin["shapes"]:
            fail(f"pin {pin['name']} has no placement or no shape")
        if pin["at"][2] != "N":
            fail(f"pin {pin['name']} has orientation {pin['at'][2]}, only N is read")
    return units, die, pins


def side_of(x, y, die, units):
    x0, y0, x1, y1 = die
    distances = {"West": x - x0, "East": x1 - x, "South": y - y0, "North": y1 - y}
    side = min(distances, key=distances.get)
    if distances[side] > units:
        fail(f"pin at ({x / units:.3f}, {y / units:.3f}) is {distances[side] / units:.3f} um from the nearest edge")
    return side


def table(header, rows, intro):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [textwrap.fill(intro, 79), "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def bus_name(base, bits):
    if bits == [None]:
        return base
    return f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]"


# ---------------------------------------------------------------------------
# Signal pins
# ---------------------------------------------------------------------------
def signal_rows(units, die, pins):
    groups = {}
    for pin in pins:
        if pin["use"] not in ("SIGNAL", "CLOCK", "RESET", "SCAN"):
            continue
        x, y, _ = pin["at"]
        side = side_of(x, y, die, units)
        layers = sorted({shape[0] for shape in pin["shapes"]})
        found = BIT.match(pin["name"])
        base, bit = (found.group(1), int(found.group(2))) if found else (pin["name"], None)
        along = y if side in ("West", "East") else x
        key = (side, base, pin["direction"], "/".join(layers))
        groups.setdefault(key, []).append((bit, along))
    if not groups:
        fail("no signal pins")

    rows = []
    for (side, base, direction, layers), members in groups.items():
        bits = sorted(bit for bit, _ in members) if members[0][0] is not None else [None]
        if None not in bits and bits != list(range(bits[0], bits[-1] + 1)):
            fail(f"{base} on the {side} edge is not one contiguous range of bits")
        positions = [along / units for _, along in members]
        rows.append((SIDES.index(side), min(positions), side, bus_name(base, bits), direction.lower(),
                     len(members), layers, f"{min(positions):.3f}", f"{max(positions):.3f}"))
    rows.sort()
    return [row[2:] for row in rows]


# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------
def supply_rows(units, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        x, y, _ = pin["at"]
        straps = sorted((x + x1, y + y1, x + x2, y + y2, layer) for layer, x1, y1, x2, y2 in pin["shapes"])
        layers = sorted({strap[4] for strap in straps})
        widths = sorted({strap[2] - strap[0] for strap in straps})
        if len(layers) != 1 or len(widths) != 1:
            fail(f"{pin['name']} mixes layers {layers} or widths {widths}")
        centres = [(strap[0] + strap[2]) / 2 for strap in straps]
        pitches = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
        if len(pitches) != 1:
            fail(f"{pin['name']} straps are not evenly spaced: {pitches}")
        low = min(strap[1] for strap in straps) / units
        high = max(strap[3] for strap in straps) / units
        rows.append((pin["name"], layers[0], len(straps), f"{widths[0] / units:.3f}", f"{pitches[0] / units:.3f}",
                     f"{centres[0] / units:.3f}", f"{centres[-1] / units:.3f}", f"{low:.3f} to {high:.3f}"))
    if not rows:
        fail("no supply pins")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supplies", action="store_true", help="print the supply straps instead of the signals")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    if args.supplies:
        header = ("Net", "Layer", "Straps", "Width", "Pitch", "First x", "Last x", "y span")
        intro = (f"The supply pins are given in the following table, in um, for a die of "
                 f"{width:.3f} x {height:.3f} um.")
        print(table(header, supply_rows(units, pins), intro))
    else:
        header = ("Edge", "Port", "Dir", "Pins", "Layer", "From", "To")
        intro = (f"The signal pins are given in the following table by edge. From and To are the "
                 f"first and last pin of a port in um along its edge, y on the west and east edges "
                 f"and x on the north and south edges of the {width:.3f} x {height:.3f} um die.")
        print(table(header, signal_rows(units, die, pins), intro))


if __name__ == "__main__":
    main()
