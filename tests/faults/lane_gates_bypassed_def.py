#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lane_gates_bypassed_def.py  Deliberate test bug: lane clock gates bypassed
# ---------------------------------------------------------------------------
# Deliberate test bug, never applied to the design. It writes a copy of a DEF
# in which the clock gates of one search lane drive nothing and their loads
# hang on the gates' input nets, so that the gated share check must fail.

import os
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: lane_gates_bypassed_def.py IN.def OUT.def [LINK]")
link = sys.argv[3] if len(sys.argv) == 4 else "0"
lane = re.compile(r"^gen_link\\?\[" + link + r"\\?\]\.u_lane\.")
text = open(sys.argv[1]).read()

# Masters
section = re.search(r"(?ms)^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text)
masters = dict(re.findall(r"-\s+(\S+)\s+(\S+)", section.group(1)))

# Connections of every net
start = text.index("\nNETS ") + 1
body_start = text.index("\n", start) + 1
body_end = text.index("END NETS", body_start)
statements = text[body_start:body_end].split(";")
nets = {}
driver = {}
for index, statement in enumerate(statements):
    name = re.match(r"\s*-\s+(\S+)", statement)
    if not name:
        continue
    head = statement.split("+", 1)[0]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    nets[name.group(1)] = (index, connections)
    for instance, pin in connections:
        if pin in ("Y", "GCLK"):
            driver[name.group(1)] = (instance, pin)

pin_net = {}
for net, (_, connections) in nets.items():
    for instance, pin in connections:
        pin_net[(instance, pin)] = net

# Clock gates above the lane's flops, through the leaf buffers
gates = set()
for instance, master in masters.items():
    if not re.match(r"^(SDF|DFF)", master) or not lane.match(instance):
        continue
    net = pin_net.get((instance, "CLK"))
    for _ in range(64):
        if net not in driver:
            break
        source, _pin = driver[net]
        if masters[source].startswith("ICG"):
            gates.add(source)
            break
        net = pin_net.get((source, "A"))
if not gates:
    sys.exit(f"lane_gates_bypassed_def: no clock gate above the flops of lane {link}")


def with_connections(statement, connections):
    name = re.match(r"(\s*-\s+\S+)", statement).group(1)
    rest = statement.split("+", 1)
    tail = " +" + rest[1] if len(rest) == 2 else "\n    "
    return name + "".join(f" ( {instance} {pin} )" for instance, pin in connections) + tail


# Loads of each gate moved to its input net
moved = 0
for gate in sorted(gates):
    output_net = pin_net[(gate, "GCLK")]
    input_net = pin_net[(gate, "CLK")]
    output_index, output_connections = nets[output_net]
    input_index, input_connections = nets[input_net]
    loads = [item for item in output_connections if item != (gate, "GCLK")]
    statements[output_index] = with_connections(statements[output_index], [(gate, "GCLK")])
    input_connections = input_connections + loads
    statements[input_index] = with_connections(statements[input_index], input_connections)
    nets[input_net] = (input_index, input_connections)
    nets[output_net] = (output_index, [(gate, "GCLK")])
    for load in loads:
        pin_net[load] = input_net
    moved += len(loads)

# The copy replaces its target in one step, which never writes through a link.
output = text[:body_start] + ";".join(statements) + text[body_end:]
temporary = sys.argv[2] + ".partial"
open(temporary, "w").write(output)
os.replace(temporary, sys.argv[2])
print(f"lane_gates_bypassed_def: {len(gates)} clock gates of lane {link} bypassed, "
      f"{moved} loads moved to their input nets in {sys.argv[2]}")
