#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# enable_mux_registers.py  Front-end registers that keep a load-enable multiplexer
# ---------------------------------------------------------------------------
import argparse
import collections
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
FRONT_END = re.compile(r"^gen_link\[(\d)\]\.(u_capture|u_detector|u_agc|u_cfo)\.")
UNITS = {"u_capture": "link_capture", "u_detector": "link_detector", "u_agc": "link_agc", "u_cfo": "cfo_estimator"}
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
GATE = re.compile(r"^ICG")
# AND-OR and OR-AND cells, whose pins A1, A2, B1 ... group by letter into terms
COMPLEX = re.compile(r"^(AO|OA|AOI|OAI)\d+x")
CONE_DEPTH = 8


def fail(message):
    print(f"enable_mux_registers: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Inputs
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


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    instances = {}
    for statement in text.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "endmodule", "//")):
            continue
        found = INSTANCE.match(statement + ";")
        if not found:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        cell, name, ports = found.groups()
        connections = {}
        for pin, nets in CONNECTION.findall(ports):
            connections[pin] = [net.strip() for net in nets.strip().strip("{}").split(",") if net.strip()]
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        fail(f"no instance in {path}")
    return instances


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, instances, outputs):
        self.instances = instances
        self.outputs = outputs
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, connections) in instances.items():
            if cell not in outputs:
                fail(f"cell {cell} of {name} is in no LEF file")
            for pin, nets in connections.items():
                for net in nets:
                    if pin in outputs[cell]:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def source(self, net):
        # The net behind buffers and inverters, and whether it is inverted
        inverted = False
        for _ in range(64):
            found = self.driver.get(net)
            if not found:
                return net, inverted
            name, _ = found
            cell = self.cell(name)
            if BUFFER.match(cell):
                net = self.pin_net(name, "A")
            elif INVERTER.match(cell):
                net = self.pin_net(name, "A")
                inverted = not inverted
            else:
                return net, inverted
            if net is None:
                fail(f"{name} has no single input net")
        fail(f"buffer chain of over 64 cells ahead of {net}")

    def clock_gate(self, name):
        net = self.pin_net(name, "CLK")
        for _ in range(64):
            found = self.driver.get(net)
            if not found:
                return "(free clock)"
            source, _ = found
            cell = self.cell(source)
            if GATE.match(cell):
                return re.sub(r"_tap\d+$", "", source)
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin_net(source, "A")
                continue
            return f"({cell})"
        fail(f"clock of {name} runs through over 64 buffers")

    def cone_registers(self, net):
        # Registers within CONE_DEPTH cells ahead of a net
        found = set()
        frontier = [net]
        seen = set()
        for _ in range(CONE_DEPTH):
            next_frontier = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                driver = self.driver.get(current)
                if not driver:
                    found.add(f"port {current}")
                    continue
                name, _ = driver
                cell, connections = self.instances[name]
                if REGISTER.match(cell):
                    found.add(register_signal(name))
                    continue
                for pin, nets in connections.items():
                    if pin not in self.outputs[cell]:
                        next_frontier.extend(nets)
            frontier = next_frontier
        return found


def register_signal(name):
    # gen_link[0].u_detector.window_end$_SDFFE_PP0P_ becomes the RTL signal
    return re.sub(r"\[\d+\]$", "", name.split("$")[0])


def generic(text):
    return re.sub(r"gen_link(_registers)?\[\d\]", r"gen_link\1[L]", text)


# ---------------------------------------------------------------------------
# Multiplexers
# ---------------------------------------------------------------------------
def find_mux(netlist, name):
    # The first cell ahead of D, past buffers and inverters, is taken as a
    # load-enable multiplexer when it is an AND-OR or OR-AND cell of two or
    # more terms and the register's own output enters exactly one term.
    own = set()
    for pin in ("QN", "Q"):
        net = netlist.pin_net(name, pin)
        if net:
            own.add(netlist.source(net)[0])
    d_net = netlist.pin_net(name, "D")
    if d_net is None:
        fail(f"register {name} has no D net")
    driver = netlist.driver.get(netlist.source(d_net)[0])
    if not driver:
        return None
    mux = driver[0]
    mux_cell, mux_pins = netlist.instances[mux]
    if not COMPLEX.match(mux_cell):
        return None

    terms = collections.defaultdict(list)
    for pin, nets in mux_pins.items():
        if pin in netlist.outputs[mux_cell]:
            continue
        if len(nets) != 1:
            fail(f"pin {mux}/{pin} has {len(nets)} nets")
        terms[pin[0]].append(netlist.source(nets[0]))
    own_terms = [letter for letter, pins in terms.items() if any(net in own for net, _ in pins)]
    if len(own_terms) != 1 or len(terms) < 2:
        return None

    # In an AND-OR cell the select beside the output holds the register, and
    # in an OR-AND cell it loads it. The select's complement in another term
    # confirms the multiplexer.
    beside = sorted({(net, inverted) for net, inverted in terms[own_terms[0]] if net not in own})
    if not beside:
        return None
    holds = mux_cell.startswith("AO")
    confirmed = any(net == other and inverted != other_inverted
                    for letter, pins in terms.items() if letter != own_terms[0]
                    for other, other_inverted in pins for net, inverted in beside)
    return mux_cell, beside, holds, confirmed


def describe_signal(netlist, net, inverted, cache):
    if net not in cache:
        driver = netlist.driver.get(net)
        if driver and REGISTER.match(netlist.cell(driver[0])):
            # A register drives QN, so its true sense is the complement
            cache[net] = (register_signal(driver[0]), True)
        else:
            # Logic is named by the registers and ports ahead of it. Its sense
            # depends on how synthesis built it, so it is left out.
            sources = sorted(netlist.cone_registers(net))
            shown = ", ".join(sources[:4]) + (f" and {len(sources) - 4} more" if len(sources) > 4 else "")
            cache[net] = (f"logic of ({shown})", None)
    text, register_sense = cache[net]
    if register_sense is None:
        return text, None
    return text, inverted != register_sense


def describe_enable(netlist, beside, holds, cache):
    # The load enable is the select beside the output of an OR-AND cell, or
    # the complement of the holding select of an AND-OR cell.
    signals = [describe_signal(netlist, net, inverted, cache) for net, inverted in beside]
    if len(signals) == 1:
        text, negated = signals[0]
        return text if negated is None else ("!" if negated != holds else "") + text
    joined = (" & " if holds else " | ").join(("!" if negated else "") + text for text, negated in signals)
    return f"!({joined})" if holds else joined


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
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
    default_lefs.append(os.path.join(platform, "fakeram_256x128.lef"))
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat netlist of synthesis or layout")
    parser.add_argument("--lef", action="append", help="cell LEF files, for the output pins")
    parser.add_argument("--groups", type=int, default=40, help="rows of the enable table")
    args = parser.parse_args()

    netlist = Netlist(read_netlist(args.netlist), read_outputs(args.lef or default_lefs))

    by_unit = collections.Counter()
    with_mux = collections.Counter()
    confirmed_mux = collections.Counter()
    by_enable = collections.defaultdict(collections.Counter)
    by_gate = collections.defaultdict(collections.Counter)
    cache = {}
    for name in sorted(netlist.instances):
        found = FRONT_END.match(name)
        if not found or not REGISTER.match(netlist.cell(name)):
            continue
        link, unit = int(found.group(1)), UNITS[found.group(2)]
        by_unit[(unit, link)] += 1
        mux = find_mux(netlist, name)
        if mux is None:
            continue
        with_mux[(unit, link)] += 1
        _, beside, holds, confirmed = mux
        confirmed_mux[(unit, link)] += confirmed
        enable = generic(describe_enable(netlist, beside, holds, cache))
        gate = generic(netlist.clock_gate(name))
        by_enable[(unit, gate, enable)][link] += 1
        by_gate[(unit, gate)][link] += 1
    if not by_unit:
        fail(f"no front-end register in {args.netlist}")

    rows = []
    for unit in UNITS.values():
        counts = [f"{with_mux[(unit, link)]:,} of {by_unit[(unit, link)]:,}" for link in range(3)]
        total = sum(with_mux[(unit, link)] for link in range(3))
        registers = sum(by_unit[(unit, link)] for link in range(3))
        confirmed = sum(confirmed_mux[(unit, link)] for link in range(3))
        rows.append((unit, *counts, f"{total:,} of {registers:,}", f"{confirmed:,}"))
    total = sum(with_mux.values())
    registers = sum(by_unit.values())
    rows.append(("Front end", "", "", "", f"{total:,} of {registers:,}", f"{sum(confirmed_mux.values()):,}"))
    print(f"enable_mux_registers: {args.netlist}")
    print(table(("Unit", "Link 0", "Link 1", "Link 2", "All links", "Select pair seen"), rows))
    print()

    rows = []
    for (unit, gate), counts in sorted(by_gate.items(), key=lambda item: -sum(item[1].values())):
        rows.append((unit, gate, *[counts[link] for link in range(3)], sum(counts.values())))
    print(table(("Unit", "Gate of the RTL", "Link 0", "Link 1", "Link 2", "All"), rows))
    print()

    rows = []
    ordered = sorted(by_enable.items(), key=lambda item: -sum(item[1].values()))
    for (unit, gate, enable), counts in ordered[:args.groups]:
        rows.append((unit, re.sub(r"^gen_link\[L\]\.\w+\.|\.u_icg$", "", gate), enable,
                     *[counts[link] for link in range(3)], sum(counts.values())))
    rest = ordered[args.groups:]
    if rest:
        rows.append((f"{len(rest)} further enables", "", "", "", "", "",
                     sum(sum(counts.values()) for _, counts in rest)))
    print(table(("Unit", "Gate", "Load enable", "Link 0", "Link 1", "Link 2", "All"), rows))


if __name__ == "__main__":
    main()
