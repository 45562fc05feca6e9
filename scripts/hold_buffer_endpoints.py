#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_buffer_endpoints.py  Hold buffers and hold slack by endpoint kind
# ---------------------------------------------------------------------------
import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_count_by_unit import unit_of_name  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
HOLD = re.compile(r"^hold\d+$")
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
MACRO = "fakeram_256x128"
SRAM_PINS = {
    "wd_in": "SRAM write data",
    "addr_in": "SRAM address",
    "ce_in": "SRAM chip and write enable",
    "we_in": "SRAM chip and write enable",
}
REGISTER_PINS = {"D": "data", "SI": "scan in", "SE": "scan enable"}
# Endpoint lines of report_checks -format end: pin and cell, required,
# arrival, slack and verdict
END_LINE = re.compile(r"^(\S+)(?:\s+\((\S+)\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)$")
HEADER_LINE = re.compile(r"^(min_delay/hold group \S+|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
LOGIC_DEPTH = 6


def fail(message):
    print(f"hold_buffer_endpoints: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Endpoint kinds
# ---------------------------------------------------------------------------
def kind_of(instance, pin, is_macro):
    if is_macro:
        if pin not in SRAM_PINS:
            fail(f"unknown macro pin {instance}/{pin}")
        return SRAM_PINS[pin]
    unit = unit_of_name(instance)
    pin_class = REGISTER_PINS.get(pin, "other pins")
    if unit and unit[0] == "sample_port":
        return f"Sample-port registers, {pin_class}"
    name = unit[0] if unit else "top level"
    return f"Registers of {name}, {pin_class}"


def endpoint_kind(endpoint, cell):
    if cell and cell.startswith("ICG"):
        return "Clock-gate enables"
    endpoint = endpoint.replace("\\", "")
    if "/" not in endpoint:
        return "Output ports"
    if endpoint.count("/") > 1:
        fail(f"endpoint {endpoint} is not a pin of a flat netlist")
    instance, pin = endpoint.rsplit("/", 1)
    pin = re.sub(r"\[\d+\]$", "", pin)
    return kind_of(instance, pin, instance.endswith("u_ram.u_macro"))


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
def read_outputs(lef_files):
    outputs = {}
    for path in lef_files:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    if not outputs:
        fail("no cell in the LEF files")
    return outputs


def read_netlist(path, outputs):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    instances = {}
    loads = collections.defaultdict(list)
    ports = set()
    for statement in text.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "wire", "endmodule", "//")):
            continue
        if statement.startswith(("input", "output")):
            if statement.startswith("output"):
                ports.update(word for word in re.split(r"[\s,]+", statement) if re.match(r"^\w+$", word))
            continue
        found = INSTANCE.match(statement + ";")
        if not found:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        cell, name, connections = found.groups()
        name = name.lstrip("\\")
        if cell not in outputs:
            fail(f"cell {cell} of {name} is in no LEF file")
        pins = {}
        for pin, nets in CONNECTION.findall(connections):
            nets = [net.strip() for net in nets.strip().strip("{}").split(",") if net.strip()]
            pins[pin] = nets
            if pin not in outputs[cell]:
                for net in nets:
                    loads[net].append((name, pin))
        instances[name] = (cell, pins)
    if not instances:
        fail(f"no instance in {path}")
    return instances, loads, ports


def served_kinds(buffer, instances, loads, outputs, ports):
    # The nearest endpoints of a hold buffer, past further hold buffers,
    # buffers and inverters, and then through the fewest cells of logic up to
    # LOGIC_DEPTH. It returns their kinds and that count of logic cells.
    frontier = [instances[buffer][1]["Y"][0]]
    seen = set()
    for depth in range(LOGIC_DEPTH + 1):
        kinds = set()
        deeper = []
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.sub(r"\[\d+\]$", "", net) in ports:
                kinds.add("Output ports")
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                driven = [out for output in outputs[cell] for out in pins.get(output, [])]
                if cell == MACRO:
                    kinds.add(kind_of(name, pin, True))
                elif REGISTER.match(cell):
                    kinds.add(kind_of(name, pin, False))
                elif cell.startswith("ICG"):
                    kinds.add("Clock-gate enables")
                elif HOLD.match(name) or cell.startswith(("BUF", "INV")):
                    frontier.extend(driven)
                else:
                    deeper.extend(driven)
        if kinds:
            return kinds, depth
        frontier = deeper
    return set(), None


# ---------------------------------------------------------------------------
# Slack reports
# ---------------------------------------------------------------------------
def read_slacks(path):
    if not os.path.isfile(path):
        fail(f"no slack report {path}")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or HEADER_LINE.match(text):
                continue
            found = END_LINE.match(text)
            if not found:
                fail(f"unparsed line in {path}: {text[:80]}")
            endpoint, cell = found.group(1), found.group(2)
            slack = float(found.group(5))
            previous = slacks.get(endpoint, (slack, cell))[0]
            slacks[endpoint] = (min(slack, previous), cell)
    if not slacks:
        fail(f"no endpoint in {path}")
    return slacks


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    default_lefs = [os.path.join(platform, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in "L R SL".split()]
    default_lefs.append(os.path.join(platform, f"{MACRO}.lef"))
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat netlist with the hold buffers")
    parser.add_argument("--lef", action="append", help="cell LEF files, for the output pins")
    parser.add_argument("--slack", action="append", default=[], metavar="LABEL=REPORT",
                        help="hold slack of every endpoint (report_checks -format end), in ps")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the repair, in ps")
    args = parser.parse_args()

    outputs = read_outputs(args.lef or default_lefs)
    instances, loads, ports = read_netlist(args.netlist, outputs)

    # Hold buffers by the endpoints that they serve
    buffers = collections.Counter()
    endpoints = collections.defaultdict(set)
    via_logic = collections.Counter()
    total = 0
    for name, (cell, pins) in instances.items():
        if not HOLD.match(name):
            continue
        if "Y" not in pins or len(pins["Y"]) != 1:
            fail(f"hold buffer {name} has no single output net")
        total += 1
        kinds, depth = served_kinds(name, instances, loads, outputs, ports)
        if not kinds:
            fail(f"hold buffer {name} reaches no endpoint within {LOGIC_DEPTH} cells of logic")
        kind = kinds.pop() if len(kinds) == 1 else "Several kinds"
        buffers[kind] += 1
        via_logic[kind] += depth > 0
    if not total:
        fail(f"no hold buffer in {args.netlist}")

    cells = sum(1 for cell, _ in instances.values() if cell != MACRO and not cell.startswith(("TAPCELL", "FILLER", "DECAP")))
    print(f"hold_buffer_endpoints: {total:,} hold buffers of {cells:,} standard cells ({100.0 * total / cells:.1f}%) "
          f"in {args.netlist}")
    rows = [(kind, f"{count:,}", f"{100.0 * count / total:.1f}%", f"{via_logic[kind]:,}")
            for kind, count in sorted(buffers.items(), key=lambda item: -item[1])]
    rows.append(("All", f"{total:,}", "100.0%", f"{sum(via_logic.values()):,}"))
    print(table(("Endpoint kind", "Buffers", "Share", "Through logic"), rows))

    # Hold slack before repair
    for entry in args.slack:
        if "=" not in entry:
            fail(f"--slack wants LABEL=REPORT, not {entry}")
        label, path = entry.split("=", 1)
        slacks = read_slacks(path)
        by_kind = collections.defaultdict(list)
        for endpoint, (slack, cell) in slacks.items():
            by_kind[endpoint_kind(endpoint, cell)].append(slack)
        rows = []
        for kind, values in sorted(by_kind.items(), key=lambda item: min(item[1])):
            below_margin = sum(1 for value in values if value < args.margin)
            below_zero = sum(1 for value in values if value < 0.0)
            rows.append((kind, f"{len(values):,}", f"{min(values):.1f}", f"{statistics.median(values):.1f}",
                         f"{below_zero:,}", f"{below_margin:,}"))
        print()
        print(f"hold_buffer_endpoints: {label}, {len(slacks):,} endpoints of {path}, slack in ps")
        print(table(("Endpoint kind", "Endpoints", "Worst", "Median", "Below 0",
                     f"Below {args.margin:g}"), rows))


if __name__ == "__main__":
    main()
