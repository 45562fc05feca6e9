#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_lef.py  Block abstract against ports, pin sides and grid layers
# ---------------------------------------------------------------------------
import argparse
import fnmatch
import re
import subprocess
import sys

EDGE_TOLERANCE = 0.01
GEOMETRY_WORDS = {"POLYGON", "PATH", "VIA", "WIDTH"}


class Failures:
    def __init__(self):
        self.count = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {detail}")
        if not passed:
            self.count += 1


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_settings(path):
    script = (f"source {{{path}}}\n"
              "foreach name [lsort [info vars]] {\n"
              "    if {[array exists $name]} continue\n"
              "    puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_ports(path):
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"\s*wire\b", line):
                break
    if not ports:
        raise RuntimeError(f"no ports in {path}")
    return ports


def read_die(path):
    scale = None
    with open(path) as design:
        for line in design:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = float(units.group(1))
            die = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if die and scale:
                return [int(value) / scale for value in die.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise RuntimeError(f"no UNITS or DIEAREA in {path}")


# Statements are read up to their semicolon. A geometry that this reader does
# not take apart (polygons, paths, vias) is reported, so that no shape goes
# unchecked.
def read_lef(path):
    tokens = re.findall(r";|[^\s;]+", re.sub(r"#[^\n]*", "", open(path).read()))
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obstructions": [], "unread": []}
    section = None
    pin = None
    layer = None
    index = 0
    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "MACRO":
            macro["name"] = tokens[index + 1]
            section = "macro"
            index += 2
        elif keyword == "PIN" and section == "macro":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][tokens[index + 1]] = pin
            section = "pin"
            index += 2
        elif keyword in ("PORT", "OBS") and section in ("pin", "macro"):
            section = "port" if keyword == "PORT" else "obs"
            layer = None
            index += 1
        elif keyword == "END":
            if section == "port":
                section = "pin"
                index += 1
                continue
            if section == "obs":
                section = "macro"
                index += 1
                continue
            if section == "pin":
                section = "macro"
            elif section == "macro" and tokens[index + 1] == macro["name"]:
                section = "done"
            index += 2
        else:
            stop = tokens.index(";", index)
            words = tokens[index:stop]
            index = stop + 1
            if section == "macro" and keyword == "CLASS":
                macro["class"] = words[1]
            elif section == "macro" and keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif section == "pin" and keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif section == "pin" and keyword == "USE":
                pin["use"] = words[1]
            elif section in ("port", "obs") and keyword == "LAYER":
                layer = words[1]
            elif section in ("port", "obs") and keyword == "RECT" and "ITERATE" not in words:
                numbers = [float(value) for value in words[1:] if value != "MASK"][-4:]
                (pin["shapes"] if section == "port" else macro["obstructions"]).append((layer, *numbers))
            elif section in ("port", "obs") and (keyword in GEOMETRY_WORDS or keyword == "RECT"):
                macro["unread"].append(" ".join(words[:3]))
    if macro["name"] is None or section != "done":
        raise RuntimeError(f"{path} holds no complete MACRO")
    return macro


# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
def layer_level(name):
    found = re.match(r"^(M|V)(\d+)$", name)
    if not found:
        return None
    return int(found.group(2)) if found.group(1) == "M" else int(found.group(2)) + 0.5


def above(name, top):
    level = layer_level(name)
    return name == "Pad" or (level is not None and level > top)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        ports = read_ports(arguments.netlist)
        die = read_die(arguments.def_file)
        macro = read_lef(arguments.lef)
    except (OSError, RuntimeError, ValueError, IndexError, subprocess.CalledProcessError) as error:
        print(f"check_lef: FAIL, cannot read the inputs: {error}")
        return 1

    failures = Failures()
    design = settings["design"]
    top = layer_level(settings["max_routing_layer"])
    supply_layer = settings["max_routing_layer"]

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    size = macro["size"]
    failures.item("outline", macro["name"] == design and macro["class"] == "BLOCK" and size is not None
                  and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
                  f"MACRO {macro['name']} CLASS {macro['class']} SIZE {size}, die {width:.3f} x {height:.3f}")
    failures.item("geometry read", not macro["unread"],
                  "every shape is a RECT" if not macro["unread"] else f"unread: {', '.join(macro['unread'][:5])}")

    # Signal pins against the netlist ports
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    failures.item("pins present", not missing and not extra,
                  f"{len(signals)} of {len(ports)} ports" + (f", missing {missing[:5]}" if missing else "")
                  + (f", not ports {extra[:5]}" if extra else ""))
    wrong_direction = sorted(name for name in set(ports) & set(signals)
                             if (signals[name]["direction"] or "").lower() != ports[name])
    failures.item("pin directions", not wrong_direction,
                  f"{len(wrong_direction)} differ from the netlist" + (f", first {wrong_direction[0]}" if wrong_direction else ""))
    shapeless = sorted(name for name, pin in signals.items() if not pin["shapes"])
    failures.item("pin shapes", not shapeless,
                  f"{len(shapeless)} pins without a shape" + (f", first {shapeless[0]}" if shapeless else ""))

    # Pin sides and layers from the floorplan settings
    span = float(settings["corner_pin_span"])
    horizontal, vertical = settings["pin_layer_horizontal"], settings["pin_layer_vertical"]
    west = lambda shape: shape[1] <= EDGE_TOLERANCE
    east = lambda shape: shape[3] >= width - EDGE_TOLERANCE
    north = lambda shape: shape[4] >= height - EDGE_TOLERANCE
    south = lambda shape: shape[2] <= EDGE_TOLERANCE
    east_end = lambda shape: shape[1] >= width - span
    rules = [
        ("west", settings["pins_west"].split(), horizontal, west),
        ("east", settings["pins_east"].split(), horizontal, east),
        ("north", settings["pins_north"].split(), vertical, north),
        ("north-east end", settings["pins_north_east"].split(), vertical, lambda shape: north(shape) and east_end(shape)),
        ("south-east end", settings["pins_south_east"].split(), vertical, lambda shape: south(shape) and east_end(shape)),
    ]
    claimed = set()
    for side, patterns, layer, rule in rules:
        names = [name for name in signals if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        claimed.update(names)
        misplaced = [name for name in names
                     if not signals[name]["shapes"] or not all(shape[0] == layer and rule(shape) for shape in signals[name]["shapes"])]
        failures.item(f"pins {side}", names and not misplaced,
                      f"{len(names) - len(misplaced)} of {len(names)} on {layer} at the edge"
                      + (f", first miss {misplaced[0]} {signals[misplaced[0]]['shapes'][:1]}" if misplaced else ""))
    unassigned = sorted(set(signals) - claimed)
    failures.item("pins assigned", not unassigned,
                  f"{len(unassigned)} pins without a side" + (f", first {unassigned[0]}" if unassigned else ""))

    # Obstructions up to the top routing layer, none above it
    obstructed = {shape[0] for shape in macro["obstructions"]}
    metals = [f"M{level}" for level in range(1, int(top) + 1)]
    unblocked = [layer for layer in metals if layer not in obstructed]
    failures.item("obstructions", not unblocked,
                  f"on {', '.join(sorted(layer for layer in obstructed if layer_level(layer) is not None))}"
                  + (f", none on {', '.join(unblocked)}" if unblocked else ""))
    high_obstructions = sorted({shape[0] for shape in macro["obstructions"] if above(shape[0], top)})
    high_pins = sorted({shape[0] for pin in macro["pins"].values() for shape in pin["shapes"] if above(shape[0], top)})
    failures.item("chip grid layers", not high_obstructions and not high_pins,
                  f"nothing above {supply_layer}" if not (high_obstructions or high_pins)
                  else f"obstructions on {high_obstructions}, pins on {high_pins}")

    # Supply straps
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        straps = [shape for shape in pin["shapes"] if shape[0] == supply_layer] if pin else []
        failures.item(f"supply {net}", pin is not None and pin["use"] == use and straps,
                      f"USE {pin['use'] if pin else 'none'}, {len(straps)} ports on {supply_layer}")

    if failures.count:
        print(f"check_lef: FAIL, {failures.count} checks failed on {arguments.lef}")
        return 1
    print(f"check_lef: PASS {arguments.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
