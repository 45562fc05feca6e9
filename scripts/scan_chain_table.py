#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chain_table.py  Chain lengths and output polarity for the shift test
# ---------------------------------------------------------------------------

import argparse
import re
import sys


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


def read_scan_flops(path):
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s+\(")
    try:
        with open(path) as netlist:
            for line in netlist:
                match = pattern.match(line)
                if match:
                    cells[match.group(2).lstrip("\\")] = match.group(1)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return cells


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

    # Every member must be a scan flop of the netlist, and on no other chain
    cells = read_scan_flops(args.netlist)
    seen = set()
    for chain, members in chains.items():
        domains = {member["domain"] for member in members}
        if len(domains) != 1:
            fail(f"chain {chain} mixes the domains {sorted(domains)}")
        for member in members:
            name = member["instance"]
            if not cells.get(name, "").startswith("SDFH"):
                fail(f"chain {chain}: {name} is no scan flop of {args.netlist} ({cells.get(name, 'missing')})")
            if name in seen:
                fail(f"chain {chain}: {name} stands on two chains")
            seen.add(name)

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
    if scan_flops != sum(lengths):
        fail(f"{scan_flops - sum(lengths)} scan flops of the netlist are on no chain")


if __name__ == "__main__":
    main()
