#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_shares.py  Gated flop share and SLVT cell share of a layout
# ---------------------------------------------------------------------------

import argparse
import re
import sys

REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"cell_shares: FAIL {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
def read_lef(paths):
    outputs = {}
    classes = {}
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
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif macro and words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not outputs:
        fail("no cell in the LEF files")
    return outputs, classes


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    components = {}
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"cannot parse the component '{statement.strip()[:80]}'")
        components[words[1]] = words[2]
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and holds {len(components)}")

    nets = {}
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"{path} has no NETS section")
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"cannot parse the net '{statement.strip()[:80]}'")
        connections = []
        body = statement.split("+", 1)[0]
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            connections.append((match.group(1), match.group(2)))
        nets[words[1]] = connections
    if len(nets) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} nets and holds {len(nets)}")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--exclude", default=r"_reset_sync\.", help="instances left out of the flop count")
    parser.add_argument("--gated-min", type=float, help="least gated share of the clock's flops, percent")
    parser.add_argument("--slvt-max", type=float, help="largest SLVT share of the standard cells, percent")
    args = parser.parse_args()
    if args.gated_min is None and args.slvt_max is None:
        fail("nothing to check: give --gated-min, --slvt-max or both")

    outputs, classes = read_lef(args.lef)
    components, nets = read_def(args.def_file)
    unknown = sorted({master for master in components.values() if master not in outputs})
    if unknown:
        fail(f"{len(unknown)} masters have no LEF, e.g. {unknown[:3]}")

    pin_net = {}
    driver = {}
    port_of_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_of_net[net] = pin
                continue
            if instance not in components:
                fail(f"net {net} names the unknown instance {instance}")
            pin_net[(instance, pin)] = net
            if pin in outputs[components[instance]]:
                driver[net] = instance
    failed = False

    # ---------------------------------------------------------------------------
    # Gated share
    # ---------------------------------------------------------------------------
    if args.gated_min is not None:
        traced = {}

        def clock_source(net):
            """Port and gate count behind a clock net, through repeaters and gates."""
            path = []
            gates = 0
            while True:
                if net in traced:
                    root, behind = traced[net]
                    break
                if net in port_of_net:
                    root, behind = port_of_net[net], 0
                    break
                if net not in driver:
                    root, behind = f"undriven net {net}", 0
                    break
                instance = driver[net]
                master = components[instance]
                path.append((net, gates))
                if CLOCK_GATE.match(master):
                    gates += 1
                    net = pin_net.get((instance, "CLK"))
                elif REPEATER.match(master):
                    net = pin_net.get((instance, "A"))
                else:
                    root, behind = f"{master} {instance}", 0
                    break
                if net is None or len(path) > 200:
                    root, behind = f"open clock path at {instance}", 0
                    break
            for step_net, step_gates in path:
                traced[step_net] = (root, behind + gates - step_gates)
            return root, behind + gates

        flops = {"gated": 0, "free": 0, "excluded": 0, "other clocks": 0}
        free_units = {}
        untraced = []
        for instance, master in components.items():
            if not FLOP.match(master):
                continue
            net = pin_net.get((instance, "CLK"))
            if net is None:
                untraced.append(f"{instance} has no clock net")
                continue
            root, gates = clock_source(net)
            if root not in port_of_net.values():
                untraced.append(f"{instance} is clocked from {root}")
            elif root != args.clock:
                flops["other clocks"] += 1
            elif re.search(args.exclude, instance):
                flops["excluded"] += 1
            elif gates:
                flops["gated"] += 1
            else:
                flops["free"] += 1
                unit = re.sub(r"\\", "", instance).rsplit(".", 1)[0] if "." in instance else "(top)"
                unit = re.sub(r"\[\d+\]", "[*]", unit)
                free_units[unit] = free_units.get(unit, 0) + 1
        for line in untraced[:10]:
            print(f"cell_shares: {line}")
        if untraced:
            fail(f"the clock of {len(untraced)} flops cannot be traced to a port")
        counted = flops["gated"] + flops["free"]
        if counted == 0:
            fail(f"no flop is clocked from {args.clock}")
        share = 100.0 * flops["gated"] / counted
        print(f"cell_shares: {args.clock} flops {counted}, behind a clock gate {flops['gated']}, free {flops['free']}, "
              f"gated share {share:.2f}% (at least {args.gated_min}%)")
        print(f"cell_shares: left out {flops['excluded']} reset synchronizer flops and {flops['other clocks']} "
              f"flops of other clocks")
        for unit, count in sorted(free_units.items(), key=lambda item: -item[1])[:8]:
            print(f"cell_shares: {count:6d} ungated flops in {unit}")
        if share < args.gated_min:
            print(f"cell_shares: FAIL gated share {share:.2f}% is below {args.gated_min}%")
            failed = True

    # ---------------------------------------------------------------------------
    # SLVT share
    # ---------------------------------------------------------------------------
    if args.slvt_max is not None:
        flavours = {"R": 0, "L": 0, "SL": 0}
        physical = 0
        macros = 0
        for instance, master in components.items():
            lef_class = classes.get(master, "")
            if PHYSICAL_ONLY.match(master) or "WELLTAP" in lef_class or "SPACER" in lef_class:
                physical += 1
                continue
            flavour = FLAVOUR.search(master)
            if not flavour:
                if not lef_class.startswith("BLOCK"):
                    fail(f"{instance} of {master} ({lef_class}) is neither a standard cell nor a macro")
                macros += 1
                continue
            flavours[flavour.group(1)] += 1
        cells = sum(flavours.values())
        if cells == 0:
            fail("no standard cell in the layout")
        share = 100.0 * flavours["SL"] / cells
        print(f"cell_shares: standard cells {cells}, RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']}, "
              f"SLVT share {share:.2f}% (at most {args.slvt_max}%)")
        print(f"cell_shares: left out {physical} tap, fill and decap cells and {macros} macros")
        if share > args.slvt_max:
            print(f"cell_shares: FAIL SLVT share {share:.2f}% is above {args.slvt_max}%")
            failed = True

    if failed:
        sys.exit(1)
    print("cell_shares: PASS")


if __name__ == "__main__":
    main()
