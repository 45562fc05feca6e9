#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_distance.py  Distance of the sample-pin registers from their pins
# ---------------------------------------------------------------------------
import argparse
import math
import re
import sys

FLOP = re.compile(r"^(SDF|DFF)")
STOP = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|fakeram)")
REPEATER = re.compile(r"^(BUF|HB|INV)")

# DEF orientation as a map of a point relative to the placement origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"pin_distance: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
def read_lef(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        macro = pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                outputs.setdefault(macro, set())
            elif macro and words[0] == "SIZE" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif macro and words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not sizes:
        fail("no cell in the LEF files")
    return sizes, outputs


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"{path} has no {name} section")
    statements = [statement.split() for statement in match.group(2).split(";")]
    statements = [words for words in statements if words]
    if len(statements) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} {name.lower()} and holds {len(statements)}")
    return statements


def read_def(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    if not units:
        fail(f"{path} has no distance units")
    scale = float(units.group(1))

    # Cell boxes in microns
    cells = {}
    for words in section(text, "COMPONENTS", path):
        if words[0] != "-" or len(words) < 3:
            fail(f"cannot parse the component '{' '.join(words)[:80]}'")
        name, master = words[1], words[2]
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            x, y, orientation = float(words[at + 2]) / scale, float(words[at + 3]) / scale, words[at + 5]
            if master not in sizes:
                fail(f"{master} of {plain(name)} is in no LEF file")
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells[name] = (master, (x, y, x + width, y + height))
        else:
            cells[name] = (master, None)

    # Pin shapes in microns, one or more a pin
    pins = {}
    for words in section(text, "PINS", path):
        name = words[1]
        shapes, pending = [], []
        index = 2
        while index < len(words):
            if words[index] == "LAYER":
                x1, y1, x2, y2 = (float(words[index + k]) for k in (3, 4, 7, 8))
                pending.append((x1, y1, x2, y2))
                index += 10
            elif words[index] in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = float(words[index + 2]), float(words[index + 3]), words[index + 5]
                if orientation not in ORIENTATIONS:
                    fail(f"pin {name} has the orientation {orientation}")
                for x1, y1, x2, y2 in pending:
                    corners = [ORIENTATIONS[orientation](px, py) for px, py in ((x1, y1), (x2, y2))]
                    xs = sorted(x + cx for cx, cy in corners)
                    ys = sorted(y + cy for cx, cy in corners)
                    shapes.append((xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
                pending = []
                index += 6
            else:
                index += 1
        pins[name] = shapes

    # Connections of each net, up to its first property
    loads = {}
    drivers = {}
    for words in section(text, "NETS", path):
        net = words[1]
        index = 2
        while index + 3 < len(words) + 1 and words[index] == "(":
            owner, terminal = words[index + 1], words[index + 2]
            if words[index + 3] != ")":
                fail(f"cannot parse the net {plain(net)}")
            if owner == "PIN":
                drivers.setdefault(("PIN", terminal), net)
            else:
                loads.setdefault(net, []).append((owner, terminal))
                drivers[(owner, terminal)] = net
            index += 4
    return cells, pins, loads, drivers


# ---------------------------------------------------------------------------
# Registers of each pin
# ---------------------------------------------------------------------------
# The walk follows the pin's net through combinational cells and keeps every
# flop whose D input it reaches. It stops at flops, clock gates, latches and
# macros. Data bits reach their register through buffers and inverter pairs,
# and each strobe through the gate of its synchronous reset as well, so the
# walk counts the logic cells that it crosses.
def pin_registers(pin, cells, loads, drivers, outputs):
    net = drivers.get(("PIN", pin))
    if net is None:
        return None
    found = {}
    seen = set()
    queue = [(net, 0)]
    while queue:
        net, logic = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, terminal in loads.get(net, []):
            if owner not in cells:
                continue
            master = cells[owner][0]
            if terminal in outputs.get(master, ()):
                continue
            if FLOP.match(master):
                if terminal == "D":
                    found[owner] = logic
            elif not STOP.match(master):
                step = 0 if REPEATER.match(master) else 1
                for output in outputs.get(master, ()):
                    if (owner, output) in drivers:
                        queue.append((drivers[(owner, output)], logic + step))
    return found


def box_distance(first, second):
    dx = max(0.0, first[0] - second[2], second[0] - first[2])
    dy = max(0.0, first[1] - second[3], second[1] - first[3])
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pins", default=r"smp\d+_(data\[\d+\]|valid)")
    parser.add_argument("--count", type=int, required=True, help="number of pins the pattern must find")
    parser.add_argument("--max-um", type=float, required=True)
    parser.add_argument("--max-logic", type=int, default=1,
                        help="logic cells other than repeaters allowed between a pin and its register")
    args = parser.parse_args()

    sizes, outputs = read_lef(args.lef)
    cells, pins, loads, drivers = read_def(args.def_file, sizes)
    pattern = re.compile(args.pins + "$")
    names = sorted(name for name in pins if pattern.match(plain(name)))
    if len(names) != args.count:
        fail(f"{len(names)} pins match {args.pins}, not {args.count}")

    failures = []
    distances = []
    for name in names:
        if not pins[name]:
            failures.append(f"{plain(name)} has no placed shape")
            continue
        registers = pin_registers(name, cells, loads, drivers, outputs)
        if not registers:
            failures.append(f"{plain(name)} reaches no flop")
            continue
        for register, logic in registers.items():
            if logic > args.max_logic:
                failures.append(f"{plain(name)} reaches {plain(register)} through {logic} logic cells")
            box = cells[register][1]
            if box is None:
                failures.append(f"{plain(register)} is not placed")
                continue
            distance = min(box_distance(shape, box) for shape in pins[name])
            distances.append((distance, plain(name), plain(register)))
            if distance > args.max_um:
                failures.append(f"{plain(name)} register {plain(register)} at {distance:.1f} um")

    if distances:
        worst = max(distances)
        print(f"pin_distance: {len(names)} pins, {len(distances)} registers, "
              f"farthest {worst[0]:.1f} um ({worst[1]} to {worst[2]}), limit {args.max_um:g} um, "
              f"pin shape to nearest point of the register's cell")
    for line in failures[:20]:
        print(f"pin_distance:     {line}")
    if len(failures) > 20:
        print(f"pin_distance:     ... {len(failures) - 20} more")
    if failures:
        fail(f"{len(failures)} pins or registers out of bounds")
    print("pin_distance: PASS")


if __name__ == "__main__":
    main()
