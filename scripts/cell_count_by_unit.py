#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_count_by_unit.py  Standard cells of a flat netlist by unit
# ---------------------------------------------------------------------------
import argparse
import collections
import os
import re
import sys
import textwrap

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")

LINK_UNITS = {
    "u_sample_port": "sample_port",
    "u_capture": "link_capture",
    "u_detector": "link_detector",
    "u_agc": "link_agc",
    "u_cfo": "cfo_estimator",
}
LANE_UNITS = {
    "gen_engine": "corr_engine",
    "u_derotator": "derotator",
    "u_peak": "peak_select",
}
ORDER = ["sample_port", "link_capture", "link_detector", "link_agc", "cfo_estimator",
         "search_lane", "corr_engine", "derotator", "peak_select"]
FRONT_END = ORDER[:5]
LANE = ORDER[5:]

# First estimates of synthesized cells, each unit and link, at E engines a lane.
# The input registers of the sample port were part of the capture estimate.
ESTIMATE_EACH = {
    "sample_port": 0,
    "link_capture": 1500,
    "link_detector": 2000,
    "link_agc": 1400,
    "cfo_estimator": 1000,
    "derotator": 3000,
    "peak_select": 2500,
    "reg_bus": 3000,
}
ESTIMATE_ENGINE = 270
ESTIMATE_LANE_FIXED = 1000
ESTIMATE_LANE_PER_ENGINE = 70

# Cells that layout adds under names of its own
CLOCK_TREE = re.compile(r"^(clkbuf_|clock_(trunk|htree|leaf|gates|port|sram|delay)_buffer)")
SCAN = re.compile(r"^scan_(enable|out)_buffer")
TOP_RESET = re.compile(r"^(u_(core|fabric)_reset_(sync|bypass)|(core|fabric)_reset_delay|reset_delay_buffer)")
HOLD = re.compile(r"^hold\d+$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    sys.exit(f"cell_count_by_unit: FAIL {message}")


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_outputs(lef_files):
    outputs = {}
    macros = set()
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    macros.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    if not outputs:
        fail("no cell in the LEF files")
    return outputs, macros


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    body = text.split(";\n")
    instances = []
    for statement in body:
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "endmodule", "//")):
            continue
        if statement.startswith("assign"):
            fail(f"assign statements are not read: {statement[:60]}")
        found = INSTANCE.match(statement + ";")
        if not found:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, ports = found.groups()
        connections = {}
        for pin, nets in CONNECTION.findall(ports):
            connections[pin] = [net.strip() for net in nets.strip().strip("{}").split(",") if net.strip()]
        instances.append((name.lstrip("\\"), cell, connections))
    if not instances:
        fail(f"no instance in {path}")
    return instances


def count_physical(def_file):
    counts = collections.Counter()
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = COMPONENT.match(line)
                if found and PHYSICAL.match(found.group(1)):
                    counts["taps" if found.group(1).startswith("TAPCELL") else "fill"] += 1
    if not inside:
        fail(f"no COMPONENTS section in {def_file}")
    return counts


# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------
def unit_of_name(name):
    found = re.match(r"gen_link\[(\d)\]\.(\w+)(?:\[\d+\])?(?:\.(\w+))?", name)
    if found:
        link, first, second = int(found.group(1)), found.group(2), found.group(3)
        if first in LINK_UNITS:
            return (LINK_UNITS[first], link)
        if first == "u_lane":
            return (LANE_UNITS.get(second, "search_lane"), link)
        return ("other", link)
    if name.startswith("u_reg_bus."):
        return ("reg_bus", None)
    if TOP_RESET.match(name):
        return ("resets", None)
    if CLOCK_TREE.match(name):
        return ("clock_tree", None)
    if SCAN.match(name):
        return ("scan", None)
    return None


def attribute(instances, outputs):
    # Cells with a unit in their name are anchors. Each other cell takes the
    # unit of the nearest anchors that it drives, or else of the nearest that
    # drive it. Clock-tree and scan cells are passed through without a unit,
    # so that an inferred clock gate goes with the registers behind it.
    driver = {}
    loads = collections.defaultdict(list)
    for index, (name, cell, connections) in enumerate(instances):
        if cell not in outputs:
            fail(f"cell {cell} of {name} is in no LEF file")
        for pin, nets in connections.items():
            for net in nets:
                if pin in outputs[cell]:
                    driver[net] = index
                else:
                    loads[net].append(index)

    units = [unit_of_name(name) for name, _, _ in instances]
    transparent = [unit is not None and unit[0] in ("clock_tree", "scan") for unit in units]

    def spread(step):
        carried = {index: units[index] for index in range(len(instances))
                   if units[index] is not None and not transparent[index]}
        frontier = list(carried)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for index in frontier:
                for neighbour in step(index):
                    if neighbour in carried:
                        continue
                    votes[neighbour][carried[index]] += 1
            frontier = []
            for neighbour, counter in votes.items():
                best = max(counter.items(), key=lambda item: (item[1], str(item[0])))[0]
                carried[neighbour] = best
                frontier.append(neighbour)
        return carried

    def upstream(index):
        _, cell, connections = instances[index]
        for pin, nets in connections.items():
            if pin in outputs[cell]:
                continue
            for net in nets:
                if net in driver:
                    yield driver[net]

    def downstream(index):
        _, cell, connections = instances[index]
        for pin in outputs[cell]:
            for net in connections.get(pin, []):
                yield from loads[net]

    backward = spread(upstream)
    forward = spread(downstream)
    result = []
    for index, unit in enumerate(units):
        if unit is None:
            unit = backward.get(index) or forward.get(index) or ("unattributed", None)
        result.append(unit)
    return result


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
def table(header, rows):
    filled = [row for row in rows if row is not None]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *filled)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if row is None:
            lines.append("")
            continue
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    default_lefs = [os.path.join(platform, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in "L R SL".split()]
    default_lefs.append(os.path.join(platform, "fakeram_256x128.lef"))
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat netlist, fill and taps left out")
    parser.add_argument("--def", dest="def_file", help="layout whose fill and taps are counted apart")
    parser.add_argument("--lef", action="append", help="cell LEF files, for the output pins")
    parser.add_argument("--engines", type=int, default=16)
    args = parser.parse_args()

    outputs, macros = read_outputs(args.lef or default_lefs)
    instances = read_netlist(args.netlist)
    units = attribute(instances, outputs)

    counts = collections.Counter()
    holds = collections.Counter()
    macro_count = 0
    for (name, cell, _), unit in zip(instances, units):
        if cell in macros:
            macro_count += 1
            continue
        if PHYSICAL.match(cell):
            fail(f"{name} is a fill or tap cell; give the netlist without them")
        counts[unit] += 1
        if HOLD.match(name):
            holds[unit] += 1

    estimate = dict(ESTIMATE_EACH)
    estimate["corr_engine"] = ESTIMATE_ENGINE * args.engines
    estimate["search_lane"] = ESTIMATE_LANE_FIXED + ESTIMATE_LANE_PER_ENGINE * args.engines

    rows = []

    def link_row(label, names):
        cells = [sum(counts[(unit, link)] for unit in names) for link in range(3)]
        held = sum(holds[(unit, link)] for unit in names for link in range(3))
        guess = sum(estimate[unit] for unit in names)
        ratio = f"{sum(cells) / (3 * guess):.2f}" if guess else ""
        rows.append((label, number(guess) if guess else "", *map(number, cells), number(sum(cells)),
                     ratio, number(held)))

    def block_row(label, key, guess=None):
        ratio = f"{counts[key] / guess:.2f}" if guess else ""
        rows.append((label, number(guess) if guess else "", "", "", "", number(counts[key]), ratio,
                     number(holds[key])))

    for unit in ORDER:
        label = f"{unit} (x{args.engines})" if unit == "corr_engine" else unit
        link_row(label, [unit])
    rows.append(None)
    link_row("Front end", FRONT_END)
    link_row("Search lane", LANE)
    link_row("Link", ORDER)
    rows.append(None)

    others = [key for key in counts if key[0] == "other"]
    if others:
        fail(f"cells under gen_link with no known unit: {others}")
    block_row("reg_bus", ("reg_bus", None), estimate["reg_bus"])
    block_row("Resets (top level)", ("resets", None))
    block_row("Clock tree", ("clock_tree", None))
    block_row("Scan enable and outputs", ("scan", None))
    block_row("Unattributed", ("unattributed", None))
    rows.append(None)

    block_total = sum(counts.values())
    total_guess = 3 * sum(estimate[unit] for unit in ORDER) + estimate["reg_bus"]
    rows.append(("Standard cells", number(total_guess), "", "", "", number(block_total),
                 f"{block_total / total_guess:.2f}", number(sum(holds.values()))))

    print(table(("Unit", "Estimate", "Link 0", "Link 1", "Link 2", "Total", "Ratio", "Hold buffers"), rows))

    apart = [f"{macro_count} sample-buffer macros"]
    if args.def_file:
        physical = count_physical(args.def_file)
        apart.append(f"{physical['taps']:,} taps and end caps")
        apart.append(f"{physical['fill']:,} fill cells")
    listed = apart[0] if len(apart) == 1 else ", ".join(apart[:-1]) + " and " + apart[-1]
    print()
    print(textwrap.fill(f"Besides these cells, the block holds {listed}.", 79))


if __name__ == "__main__":
    main()
