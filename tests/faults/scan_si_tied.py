#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_si_tied.py  Deliberate test bug: one scan input tied low
# ---------------------------------------------------------------------------
# Deliberate test bug, never applied to the design. It writes a copy of the
# netlist in which the SI pin of one chain member is tied to 0, so that the
# shift test must report that chain as broken.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--chain", type=int, default=7)
parser.add_argument("--position", type=int, default=200)
parser.add_argument("--output", required=True)
args = parser.parse_args()

victim = None
for line in open(args.chains).read().splitlines()[1:]:
    fields = line.split("\t")
    if int(fields[0]) == args.chain and int(fields[1]) == args.position:
        victim = fields[3].replace("\\", "")
if victim is None:
    sys.exit(f"scan_si_tied: no member {args.position} on chain {args.chain}")

text = open(args.netlist).read()
header = re.compile(r"^\s*SDFH\w+\s+" + re.escape("\\" + victim) + r"\s+\(", re.MULTILINE)
match = header.search(text)
if match is None:
    sys.exit(f"scan_si_tied: {victim} not found in {args.netlist}")
end = text.index(";", match.end())
instance, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[match.start():end])
if count != 1:
    sys.exit(f"scan_si_tied: {victim} has {count} SI connections")
open(args.output, "w").write(text[:match.start()] + instance + text[end:])
print(f"scan_si_tied: SI of {victim} (chain {args.chain}, position {args.position}) tied to 0 in {args.output}")
