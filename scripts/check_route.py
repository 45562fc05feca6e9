#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_route.py  Routed block against its wiring and slack bars
# ---------------------------------------------------------------------------
import argparse
import re
import sys

FIGURES = {
    "wiring_faults": (re.compile(r"^Wiring faults: (\d+)\s*$"), "route_wiring"),
    "router_violations": (re.compile(r"^Router violations after fill: (\d+)\s*$"), "route_drc"),
    "setup_slack_ps": (re.compile(r"^worst slack max (-?[\d.]+)\s*$"), "route_slack"),
    "hold_slack_ps": (re.compile(r"^worst slack min (-?[\d.]+)\s*$"), "route_slack"),
}


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the last routing stage")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    found = {}
    with open(args.log) as handle:
        for line in handle:
            for name, (pattern, key) in FIGURES.items():
                match = pattern.match(line)
                if match:
                    found[name] = float(match.group(1))

    listed = pending_keys(args.pending)
    failures = 0
    for name, (pattern, key) in FIGURES.items():
        if name not in found:
            print(f"FAIL  {name:<18} no such line in {args.log}")
            failures += 1
            continue
        value = found[name]
        bad = value < 0 if name.endswith("slack_ps") else value > 0
        if not bad:
            state = "PASS"
        elif key in listed:
            state = "OPEN"
        else:
            state = "FAIL"
            failures += 1
        print(f"{state:<5} {name:<18} {value:g}" + (f"  (signoff/pending: {key})" if state == "OPEN" else ""))

    if failures:
        print(f"check_route: FAIL {failures} items")
        sys.exit(1)
    print("check_route: PASS")


if __name__ == "__main__":
    main()
