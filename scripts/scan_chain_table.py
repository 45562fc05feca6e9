#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chain_table.py  Chain order, lengths and polarity for the shift test
# ---------------------------------------------------------------------------

import argparse
import re
import sys

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")


def fail(message):
    print(f"scan_chain_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["chain", "position", "domain", "instance", "stored_inverted"]:
        fail(f"{path} does not start with the chain table header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[4] not in ("0", "1"):
            fail(f"{path}:{number}: cannot parse '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        members = chains.setdefault(chain, [])
        if position != len(members):
            fail(f"{path}:{number}: chain {chain} position {position} follows {len(members) - 1}")
        members.append({"domain": fields[2], "instance": fields[3].replace("\\", ""), "stored_inverted": int(fields[4])})
    return chains


def read_netlist(path):
    cells = {}
    drivers = {}
    scan_inputs = {}
    header = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s+\(")
    connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for statement in text.split(";"):
        match = header.match(statement)
        if not match:
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\")
        cells[name] = cell
        pins = dict(connection.findall(statement[match.end():]))
        output = "QN" if cell.startswith("SDFH") else "Y" if REPEATER.match(cell) else None
        if output and output in pins:
            drivers[pins[output]] = (name, pins.get("A"), cell)
        if cell.startswith("SDFH"):
            scan_inputs[name] = pins.get("SI")
    return cells, drivers, scan_inputs


# The flop or port behind a scan input, through buffers and inverter pairs
def scan_source(net, drivers):
    inverted = False
    for _ in range(64):
        if net is None:
            return None
        if net not in drivers:
            return None if inverted else net.replace("\\", "").replace(" ", "")
        name, input_net, cell = drivers[net]
        if cell.startswith("SDFH"):
            return None if inverted else name
        inverted ^= cell.startswith(("INV", "CKINV"))
        net = input_net
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if sorted(chains) != list(range(args.count)):
        fail(f"{args.chains} holds chains {sorted(chains)[:5]}... ({len(chains)}), not 0 to {args.count - 1}")

    # Every member must be a scan flop of the netlist and on no other chain.
    # A scan input that does not come from the member before it, or from the
    # chain's port, fails only once the table is written, so that the shift
    # test still runs and shows where the chain breaks.
    cells, drivers, scan_inputs = read_netlist(args.netlist)
    seen = set()
    misorders = []
    for chain, members in chains.items():
        domains = {member["domain"] for member in members}
        if len(domains) != 1:
            fail(f"chain {chain} mixes the domains {sorted(domains)}")
        previous = f"scan_in[{chain}]"
        for member in members:
            name = member["instance"]
            if not cells.get(name, "").startswith("SDFH"):
                fail(f"chain {chain}: {name} is no scan flop of {args.netlist} ({cells.get(name, 'missing')})")
            if name in seen:
                fail(f"chain {chain}: {name} stands on two chains")
            seen.add(name)
            source = scan_source(scan_inputs[name], drivers)
            if source != previous:
                misorders.append(f"chain {chain}: SI of {name} comes from {source}, not {previous}")
            previous = name
        if scan_source(f"scan_out[{chain}]", drivers) != previous:
            misorders.append(f"chain {chain}: scan_out[{chain}] does not come from {previous}, its last member")

    # The stored value of the last flop comes out through QN, so the output is
    # inverted exactly when the last flop stores the input's true value.
    lengths = [len(chains[chain]) for chain in range(args.count)]
    inverted = [1 - chains[chain][-1]["stored_inverted"] for chain in range(args.count)]
    scan_flops = sum(1 for cell in cells.values() if cell.startswith("SDFH"))
    with open(args.output, "w") as output:
        output.write(f"localparam int CHAIN_COUNT = {args.count};\n")
        output.write(f"localparam int CHAIN_LENGTH [{args.count}] = '{{{', '.join(map(str, lengths))}}};\n")
        output.write(f"localparam bit OUT_INVERTED [{args.count}] = '{{{', '.join(map(str, inverted))}}};\n")
    print(f"scan_chain_table: {args.count} chains, {sum(lengths)} flops on chains, {scan_flops} scan flops "
          f"in the netlist, lengths {min(lengths)} to {max(lengths)}, {sum(inverted)} outputs inverted")
    for line in misorders[:5]:
        print(f"scan_chain_table: {line}", file=sys.stderr)
    if misorders:
        fail(f"{len(misorders)} links of {args.chains} differ from {args.netlist}")
    if scan_flops != sum(lengths):
        fail(f"{scan_flops - sum(lengths)} scan flops of the netlist are on no chain")


if __name__ == "__main__":
    main()
