#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ---------------------------------------------------------------------------
import argparse
import collections
import fnmatch
import glob
import math
import os
import re
import subprocess
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FLOP_MASTER = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
EXCLUDED = re.compile(r"^(FILLER|DECAP)")
FLIPS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


class Failures:
    def __init__(self):
        self.count = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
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


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise RuntimeError("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "special_layers": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise RuntimeError("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]
    design["scale"] = scale

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, columns, lines, step_x, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + columns * step_x) / scale))

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not found:
            raise RuntimeError(f"DEF has no {name} section")
        return found.group(1)

    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4), place.group(1))
        design["components"][name] = (master, location)

    for entry in section("PINS").split(";\n"):
        found = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not found:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][found.group(1)] = {
            "net": found.group(2),
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }

    for entry in section("NETS").split(";\n"):
        found = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", rest)

    for rect in re.finditer(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section("BLOCKAGES")):
        design["blockages"].append([int(value) / scale for value in rect.groups()])

    design["special_layers"] = set(re.findall(r"(?:\+ ROUTED|\+ FIXED|\bNEW) (\S+)", section("SPECIALNETS")))
    return design


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "position", "domain", "instance"]:
            raise RuntimeError(f"unexpected header in {path}")
        for line in table:
            chain, position, domain, instance = line.rstrip("\n").split("\t")[:4]
            chains[int(chain)].append((int(position), domain, instance))
    return {chain: sorted(members) for chain, members in chains.items()}


# ---------------------------------------------------------------------------
# Netlist walks on the DEF
# ---------------------------------------------------------------------------
class Netlist:
    OUTPUTS = {"QN", "Q", "Y", "GCLK", "H", "L", "rd_out"}

    def __init__(self, design):
        self.components = design["components"]
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, terminals in design["nets"].items():
            for instance, pin in terminals:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    continue
                if pin.split("[")[0] in self.OUTPUTS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.port_nets = {}
        for net, terminals in design["nets"].items():
            for instance, pin in terminals:
                if instance == "PIN":
                    self.port_nets.setdefault(net, pin)

    def master(self, instance):
        return self.components[instance][0]

    def clock_port(self, net, depth=0):
        if net in self.port_nets:
            return self.port_nets[net]
        if net not in self.driver or depth > 32:
            return None
        instance, _ = self.driver[net]
        master = self.master(instance)
        if master.startswith("ICG"):
            return self.clock_port(self.net_of.get((instance, "CLK")), depth + 1)
        if REPEATER.match(master):
            return self.clock_port(self.net_of.get((instance, "A")), depth + 1)
        return None

    # The port or instance behind a net through buffers and inverter pairs.
    # An odd count of inverters would break the recorded chain inversion.
    def source_terminal(self, net, depth=0, inverted=0):
        if net in self.port_nets and (depth > 0 or net not in self.driver):
            return self.port_nets[net] if not inverted else None
        if net not in self.driver or depth > 16:
            return None
        instance, _ = self.driver[net]
        master = self.master(instance)
        if REPEATER.match(master):
            return self.source_terminal(self.net_of.get((instance, "A")), depth + 1, inverted ^ bool(re.match(r"^(INV|CKINV)", master)))
        return instance if not inverted else None

    def source_flop(self, net, depth=0):
        if net not in self.driver or depth > 8:
            return None
        instance, _ = self.driver[net]
        master = self.master(instance)
        if REPEATER.match(master):
            return self.source_flop(self.net_of.get((instance, "A")), depth + 1)
        return instance if FLOP_MASTER.match(master) else None


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def check(arguments, failures):
    settings = read_settings(arguments.settings)
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs.append(os.path.join(lef_dir, settings["macro_master"] + ".lef"))
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    netlist = Netlist(design)
    macro_master = settings["macro_master"]

    # Outline
    core = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + sizes_row_height(sizes)]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = float(settings["core_aspect"])
    failures.item("outline ratio", abs(width / height - aspect) <= 0.01 * aspect,
                  f"core {width:.2f} x {height:.2f} um, ratio {width / height:.3f} against {aspect}")

    # Utilization. After an ECO on a routed start, the placed design is the
    # start's placement and the cells that the ECO added, since the start's
    # clock tree and repair cells were never part of the placed figure.
    counted = design["components"]
    added = 0
    if arguments.placed_start:
        counted = dict(read_def(arguments.placed_start)["components"])
        found = read_def(arguments.routed_start)["components"]
        for name, component in design["components"].items():
            if name not in found and not EXCLUDED.match(component[0]):
                counted[name] = component
                added += 1
    cells = taps = macros = 0.0
    unplaced = []
    for name, (master, location) in counted.items():
        if master not in sizes:
            raise RuntimeError(f"no LEF size for {master}")
        area = sizes[master][0] * sizes[master][1]
        if location is None:
            unplaced.append(name)
        if master == macro_master:
            macros += area
        elif master.startswith("TAPCELL"):
            taps += area
        elif not EXCLUDED.match(master):
            cells += area
    utilization = 100.0 * (cells + taps + macros) / (width * height)
    target = float(settings["target_utilization"])
    source = f", start placed and {added} cells added" if arguments.placed_start else ""
    failures.item("utilization", abs(utilization - target) <= 2.0,
                  f"{utilization:.1f}% (cells {cells:.0f}, taps {taps:.0f}, macros {macros:.0f} um2{source}) "
                  f"against {target}% +/- 2")
    failures.item("placed", not unplaced, f"{len(unplaced)} unplaced instances")

    # Macros
    pattern = settings["macro_pattern"].replace("\\", "")
    found = {name: location for name, (master, location) in design["components"].items() if master == macro_master}
    wrong = []
    macro_width, macro_height = sizes[macro_master]
    for name, location in found.items():
        plain = name.replace("\\", "")
        indices = re.search(r"gen_link\[(\d+)\]\.u_capture\.gen_chain\[(\d+)\]", plain)
        if not fnmatch.fnmatchcase(plain, pattern.replace("[", "[[]")) or not indices or location is None:
            wrong.append(f"{plain} unnamed or unplaced")
            continue
        chain = int(indices.group(2))
        expected = FLIPS["MY"] if chain < 2 else FLIPS["R0"]
        if location[2] != expected:
            wrong.append(f"{plain} is {location[2]}, not {expected}")
        edge_y = core[1] if chain % 2 == 0 else core[3] - macro_height
        if abs(location[1] - edge_y) > 0.05:
            wrong.append(f"{plain} at y {location[1]:.3f}, not flush with the {'south' if chain % 2 == 0 else 'north'} edge")
    failures.item("macros", len(found) == 12 and not wrong,
                  f"{len(found)} of 12 placed, MY west and R0 east, flush south and north" + ("; " + "; ".join(wrong[:4]) if wrong else ""))

    # Keep-outs
    band = (core[1] + macro_height, core[3] - macro_height)
    columns = sorted({location[0] for location in found.values() if location})
    covered = [x for x in columns
               if any(box[0] <= x and box[2] >= x + macro_width and box[1] <= band[0] + 0.01 and box[3] >= band[1] - 0.01
                      for box in design["blockages"])]
    failures.item("keep-out blockages", len(columns) == 6 and len(covered) == 6,
                  f"{len(covered)} of {len(columns)} macro columns blocked across the {band[1] - band[0]:.2f} um band")
    intruders = []
    halo = float(settings["macro_halo_x"])
    keepouts = [box for box in design["blockages"]]
    keepouts += [[x - halo, y, x + macro_width + halo, y + macro_height] for x, y, _, _ in filter(None, found.values())]
    for name, (master, location) in design["components"].items():
        if master == macro_master or location is None:
            continue
        cell_width, cell_height = sizes[master]
        centre = (location[0] + cell_width / 2, location[1] + cell_height / 2)
        if any(inside(centre, box) for box in keepouts):
            intruders.append(name)
    failures.item("keep-out cells", not intruders,
                  f"{len(intruders)} cells inside blockages or macro halos" + (f", first {intruders[0]}" if intruders else ""))

    # Pins
    die = design["die"]
    macros_east = max(columns) + macro_width if columns else die[2]
    span = float(settings["corner_pin_span"])
    rules = [
        ("west", settings["pins_west"].split(), lambda p: abs(p[0] - die[0]) < 1.0),
        ("east", settings["pins_east"].split(), lambda p: abs(p[0] - die[2]) < 1.0),
        ("north over the east region", settings["pins_north"].split(),
         lambda p: abs(p[1] - die[3]) < 1.0 and macros_east < p[0] < die[2] - span),
        ("north-east end", settings["pins_north_east"].split(),
         lambda p: abs(p[1] - die[3]) < 1.0 and p[0] >= die[2] - span),
        ("south-east end", settings["pins_south_east"].split(),
         lambda p: abs(p[1] - die[1]) < 1.0 and p[0] >= die[2] - span),
    ]
    signal_pins = {name: pin for name, pin in design["pins"].items() if name not in ("VDD", "VSS")}
    claimed = set()
    for side, patterns, rule in rules:
        names = [name for name in signal_pins if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns)]
        claimed.update(names)
        misplaced = [name for name in names if signal_pins[name]["at"] is None or not rule(signal_pins[name]["at"])]
        failures.item(f"pins {side}", names and not misplaced,
                      f"{len(names) - len(misplaced)} of {len(names)} on side" + (f", first miss {misplaced[0]}" if misplaced else ""))
    unassigned = sorted(set(signal_pins) - claimed)
    failures.item("pins assigned", not unassigned, f"{len(unassigned)} ports without a side" + (f", first {unassigned[0]}" if unassigned else ""))

    # Routing layers
    low, high = settings["min_routing_layer"], settings["max_routing_layer"]
    ranges = [settings["signal_layers"], settings["clock_layers"]]
    used = {pin["layer"] for pin in design["pins"].values() if pin["layer"]} | design["special_layers"]
    layer_ok = low in LAYERS and high in LAYERS and LAYERS.index(low) <= LAYERS.index(high) and high == "M7"
    for text in ranges:
        first, _, last = text.partition("-")
        layer_ok &= first in LAYERS and last in LAYERS
    stray = sorted(layer for layer in used if layer not in LAYERS and not layer.startswith("V"))
    failures.item("routing layers", layer_ok and not stray,
                  f"settings {low}-{high}, signal {ranges[0]}, clock {ranges[1]}; pins and grid on {', '.join(sorted(used))}")

    # Scan chains
    chains = read_chains(arguments.chains)
    expected = int(settings["scan_chains"])
    limit = arguments.chain_max if arguments.chain_max else int(settings["scan_max_length"])
    longest = max((len(members) for members in chains.values()), default=0)
    failures.item("chain count", len(chains) == expected, f"{len(chains)} chains, {expected} wanted")
    failures.item("chain length", 0 < longest <= limit, f"longest {longest} flops, limit {limit}")

    crossing, broken, first_stage_ends = [], [], []
    stitched = set()
    for chain, members in sorted(chains.items()):
        domains = set()
        previous = f"scan_in[{chain}]"
        key = None
        for position, _, instance in members:
            key = instance if instance in design["components"] else instance.replace("[", "\\[").replace("]", "\\]")
            if key not in design["components"]:
                broken.append(f"{instance} missing")
                break
            stitched.add(key)
            domains.add(netlist.clock_port(netlist.net_of.get((key, "CLK"))))
            source = netlist.source_terminal(netlist.net_of.get((key, "SI")))
            if source is None or source.replace("\\", "") != previous.replace("\\", ""):
                broken.append(f"chain {chain} breaks at {instance}")
                break
            previous = key
        else:
            out_net = next((pin["net"] for name, pin in signal_pins.items() if name.replace("\\", "") == f"scan_out[{chain}]"), None)
            if netlist.source_terminal(out_net) != key:
                broken.append(f"chain {chain} does not reach scan_out[{chain}]")
            source = netlist.source_flop(netlist.net_of.get((key, "D")))
            if source and netlist.clock_port(netlist.net_of.get((source, "CLK"))) != netlist.clock_port(netlist.net_of.get((key, "CLK"))):
                first_stage_ends.append(f"chain {chain} ends on {key}")
        if len(domains) != 1 or None in domains:
            crossing.append(f"chain {chain}: {sorted(str(domain) for domain in domains)}")
    flops = [name for name, (master, _) in design["components"].items() if FLOP_MASTER.match(master)]
    failures.item("chain connections", not broken and len(stitched) == len(flops),
                  f"{len(stitched)} of {len(flops)} scan flops stitched port to port" + (f"; {broken[0]}" if broken else ""))
    failures.item("chain domains", not crossing, f"{len(crossing)} chains mix clocks" + (f"; {crossing[0]}" if crossing else ""))
    failures.item("chain ends", not first_stage_ends,
                  f"{len(first_stage_ends)} chains end on a synchronizer's first stage" + (f"; {first_stage_ends[0]}" if first_stage_ends else ""))


def sizes_row_height(sizes):
    return sizes["TAPCELL_ASAP7_75t_L"][1]


def main():
    parser = argparse.ArgumentParser(description="Check a placed design against the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain-max", type=int, default=0,
                        help="longest chain allowed, in place of the flow's scan_max_length")
    parser.add_argument("--placed-start", help="placed DEF of the routed start of an ECO")
    parser.add_argument("--routed-start", help="routed DEF of that start, as the ECO found it")
    arguments = parser.parse_args()
    if bool(arguments.placed_start) != bool(arguments.routed_start):
        parser.error("--placed-start and --routed-start go together")
    failures = Failures()
    try:
        check(arguments, failures)
    except Exception as error:
        print(f"FAIL  {'read':<22} {type(error).__name__}: {error}")
        return 2
    print(f"{failures.count} items failed" if failures.count else "all items passed")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
