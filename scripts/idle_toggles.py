#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# idle_toggles.py  Input toggles of engines and derotators in a trace
# ---------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCES = {
    "corr_engine": re.compile(r"\.gen_link\[\d+\]\.u_lane\.gen_engine\[\d+\]\.u_engine$"),
    "derotator":   re.compile(r"\.gen_link\[\d+\]\.u_lane\.u_derotator$"),
}


def fail(message):
    print(f"idle_toggles: FAIL {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Port directions from the RTL
# ---------------------------------------------------------------------------
def input_ports(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + module + r"\b(.*?)\(\s*(.*?)\)\s*;", text, re.DOTALL)
    if not match:
        fail(f"no port list of {module} in {path}")
    inputs = []
    direction = None
    for item in match.group(2).split(","):
        item = " ".join(item.split())
        if not item:
            fail(f"empty port entry in {module}")
        declaration = re.fullmatch(r"(input|output|inout)\s+(?:(?:logic|wire|var)\s+)?(?:signed\s+)?"
                                   r"(?:\[[^\]]+\]\s*)*(\w+)", item)
        if declaration:
            direction = declaration.group(1)
            name = declaration.group(2)
        elif re.fullmatch(r"\w+", item) and direction:
            name = item
        else:
            fail(f"cannot parse the port entry '{item}' of {module}")
        if direction == "input":
            inputs.append(name)
    if not inputs:
        fail(f"{module} has no inputs")
    return inputs


# ---------------------------------------------------------------------------
# Trace
# ---------------------------------------------------------------------------
UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_header(trace):
    scopes = []
    variables = {}
    unit_ns = None
    in_timescale = False
    for number, line in enumerate(trace, start=1):
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale" or in_timescale:
            text = "".join(word for word in words if word not in ("$timescale", "$end"))
            in_timescale = "$end" not in words
            if text:
                match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", text)
                if not match:
                    fail(f"line {number}: cannot parse the time scale '{text}'")
                unit_ns = int(match.group(1)) * UNITS_NS[match.group(2)]
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if len(words) < 6 or words[-1] != "$end":
                fail(f"line {number}: cannot parse '{line.strip()}'")
            variables[".".join(scopes + [words[4]])] = (words[3], int(words[2]))
        elif words[0] == "$enddefinitions":
            if unit_ns is None:
                fail("the trace has no time scale")
            return variables, unit_ns, number
        elif words[0] in ("$date", "$version", "$timescale", "$comment", "$end") or words[0].startswith("$"):
            continue
        elif not scopes:
            continue
        else:
            fail(f"line {number}: cannot parse '{line.strip()}'")
    fail("the trace has no end of definitions")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--marker", required=True, help="signal whose rise opens the window")
    parser.add_argument("--free-clock", action="append", default=[],
                        help="MODULE.PORT that carries the ungated clock, listed but not counted")
    args = parser.parse_args()

    ports = {module: input_ports(f"{args.rtl}/{module}.sv", module) for module in INSTANCES}

    try:
        trace = open(args.vcd)
    except OSError as error:
        fail(f"cannot read {args.vcd}: {error}")
    variables, unit_ns, header_lines = read_header(trace)

    marker = [code for path, (code, width) in variables.items() if path.endswith("." + args.marker) or path == args.marker]
    if len(marker) != 1:
        fail(f"found {len(marker)} traces of the marker {args.marker}")
    marker = marker[0]

    # Watched port bits, by trace code
    watched = {}
    free = {}
    counts = {module: 0 for module in INSTANCES}
    for module, pattern in INSTANCES.items():
        scopes = sorted({path.rsplit(".", 1)[0] for path in variables if pattern.search(path.rsplit(".", 1)[0])})
        counts[module] = len(scopes)
        for scope in scopes:
            for port in ports[module]:
                path = f"{scope}.{port}"
                if path not in variables:
                    fail(f"{path} is not in the trace")
                code, width = variables[path]
                target = free if f"{module}.{port}" in args.free_clock else watched
                target.setdefault(code, []).append((path, width))
    for module, count in counts.items():
        print(f"idle_toggles: {count} instances of {module}, inputs {' '.join(ports[module])}")
        if count == 0:
            fail(f"no instance of {module} in {args.vcd}")

    # Value changes
    values = {}
    toggles = {}
    start = None
    time = 0
    for number, line in enumerate(trace, start=header_lines + 1):
        line = line.strip()
        if not line or line in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff"):
            continue
        if line[0] == "#":
            if not line[1:].isdigit():
                fail(f"line {number}: cannot parse '{line}'")
            time = int(line[1:])
            continue
        if line[0] in "bBrR":
            parts = line.split()
            if len(parts) != 2:
                fail(f"line {number}: cannot parse '{line}'")
            value, code = parts[0][1:], parts[1]
        elif line[0] in "01xXzZ":
            value, code = line[0], line[1:]
        elif line.startswith("$comment"):
            continue
        else:
            fail(f"line {number}: cannot parse '{line}'")

        if code == marker and start is None and value == "1":
            start = time
        if code in watched or code in free:
            old = values.get(code)
            if old is not None and start is not None:
                width = max(len(old), len(value))
                flips = sum(a != b for a, b in zip(old.rjust(width, "0"), value.rjust(width, "0")))
                toggles[code] = toggles.get(code, 0) + flips
            values[code] = value
    end = time

    if start is None:
        fail(f"the marker {args.marker} never rises, so the configuration was never loaded")
    bits = sum(width for entries in watched.values() for _, width in entries[:1])
    total = 0
    offenders = []
    for code, entries in watched.items():
        for path, _ in entries:
            count = toggles.get(code, 0)
            total += count
            if count:
                offenders.append((count, path))
    print(f"idle_toggles: window {start * unit_ns:.1f} to {end * unit_ns:.1f} ns, "
          f"{sum(len(entries) for entries in watched.values())} input ports ({bits} distinct traced bits) watched")
    for code, entries in free.items():
        for path, _ in entries:
            print(f"idle_toggles: {path} carries the ungated clock ({toggles.get(code, 0)} toggles, not counted)")
    for count, path in sorted(offenders, reverse=True)[:20]:
        print(f"idle_toggles: {count:8d} toggles on {path}")
    if total:
        fail(f"{total} toggles on {len(offenders)} input ports in the window")
    print(f"idle_toggles: PASS 0 toggles on engine and derotator inputs")


if __name__ == "__main__":
    main()
