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


# ---------------------------------------------------------------------------
# Global routing overflow
# ---------------------------------------------------------------------------
# The last global routing runs from the end of the command before it to its
# own end. Its last overflow line gives the figure, and a routing that states
# none left no overflow. A line that speaks of overflow in any other form
# cannot be judged, so it fails.
def global_route_overflow(lines, command_end, router, overflow_patterns):
    ends = [(index, match.group("command")) for index, line in enumerate(lines)
            for match in [command_end.match(line)] if match]
    routes = [index for index, command in ends if command == router]
    if not routes:
        return None, f"no {router} in the log"
    last = routes[-1]
    start = max([index for index, command in ends if index < last], default=-1) + 1

    tracks, edges, unparsed = 0, None, []
    for line in lines[start:last]:
        for pattern in overflow_patterns:
            match = pattern.match(line)
            if match:
                figures = match.groupdict()
                tracks = int(figures["tracks"])
                edges = int(figures["edges"]) if figures.get("edges") is not None else None
                break
        else:
            if re.search(r"overflow|exceed", line, re.IGNORECASE):
                unparsed.append(line.strip())
    if unparsed:
        return None, f"unparsed overflow line: {unparsed[0]}"
    return (tracks, edges), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the last routing stage")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--command-end", required=True,
                        help="pattern of the line that ends a command, naming it as (?P<command>)")
    parser.add_argument("--global-router", default="global_route")
    parser.add_argument("--overflow", action="append", required=True,
                        help="pattern of an overflow line with (?P<tracks>) and optionally (?P<edges>)")
    args = parser.parse_args()

    with open(args.log) as handle:
        lines = handle.read().splitlines()

    found = {}
    for line in lines:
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

    overflow, problem = global_route_overflow(lines, re.compile(args.command_end), args.global_router,
                                              [re.compile(pattern) for pattern in args.overflow])
    name = "overflow_tracks"
    if overflow is None:
        print(f"FAIL  {name:<18} {problem} ({args.log})")
        failures += 1
    else:
        tracks, edges = overflow
        where = f" on {edges} gcell edges" if edges is not None else ""
        if tracks == 0:
            state = "PASS"
        elif "route_overflow" in listed:
            state = "OPEN"
        else:
            state = "FAIL"
            failures += 1
        print(f"{state:<5} {name:<18} {tracks}{where} in the last global routing"
              + ("  (signoff/pending: route_overflow)" if state == "OPEN" else ""))

    if failures:
        print(f"check_route: FAIL {failures} items")
        sys.exit(1)
    print("check_route: PASS")


if __name__ == "__main__":
    main()
