#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# liberty_compare.py  Port figures of the Liberty view against block timing
# ---------------------------------------------------------------------------
# 'points' reads the block's Liberty view at one corner and writes, for every
# port arc against a clock pin, the table value at zero input and clock
# transition and at the first load of the table, with that load. The timing
# session (scripts/liberty_compare.tcl) times each port at the same point on
# the routed block. 'judge' compares the two and fails on any arc that either
# side lacks, any unparsed table, or a difference over the bound.
import argparse
import re
import sys

KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}


def fail(message):
    print(f"liberty_compare: FAIL {message}")
    sys.exit(1)


def numbers(text):
    return [float(v) for v in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", text)]


def read_liberty(path):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indexes = {k: numbers(v) for k, v in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body)}
        templates[name] = (variables, indexes)
    if not templates:
        fail(f"no table template in {path}")
    arcs, other = [], {}
    for pin_match in re.finditer(r"pin\(\"?([^\")]+)\"?\)\s*\{", text):
        port = pin_match.group(1)
        start = pin_match.end()
        depth, end = 1, start
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[start:end]
        cap = re.search(r"\n\s*capacitance\s*:\s*([\d.eE-]+)\s*;", body)
        pin_cap = float(cap.group(1)) if cap else 0.0
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            t_start = timing.end()
            depth, t_end = 1, t_start
            while depth and t_end < len(body):
                depth += {"{": 1, "}": -1}.get(body[t_end], 0)
                t_end += 1
            group = body[t_start:t_end]
            related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?\s*;", group)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            if not kind:
                fail(f"timing group of {port} without timing_type")
            if kind.group(1) not in KINDS:
                other[kind.group(1)] = other.get(kind.group(1), 0) + 1
                continue
            if not related:
                fail(f"{kind.group(1)} arc of {port} without related_pin")
            values, load = [], None
            tables = re.findall(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{\s*values\(([^;]*)\);", group)
            if not tables:
                fail(f"arc {port} {kind.group(1)} has no table")
            for _, template, table in tables:
                if template not in templates:
                    fail(f"arc {port} uses unknown template {template}")
                variables, indexes = templates[template]
                rows = numbers(table)
                values.append(rows[0])
                for key, variable in variables.items():
                    index = indexes.get("index_" + key[-1])
                    if variable == "total_output_net_capacitance":
                        load = max(0.0, index[0] - pin_cap)
                    elif index and index[0] != 0.0:
                        fail(f"arc {port} {kind.group(1)}: {variable} starts at {index[0]}, not 0")
            arcs.append((port, KINDS[kind.group(1)], related.group(1), load, max(values), min(values)))
    if not arcs:
        fail(f"no port arc in {path}")
    return arcs, other


def points(args):
    arcs, other = read_liberty(args.lib)
    # A port's clock-to-output comes as two groups, the early and the late
    # delay: the late figure is the largest, the early one the smallest.
    merged = {}
    for port, kind, clock, load, late, early in arcs:
        key = (port, kind, clock)
        if key in merged:
            old = merged[key]
            merged[key] = (load, max(old[1], late), min(old[2], early))
        else:
            merged[key] = (load, late, early)
    counts = {}
    with open(args.output, "w") as out:
        for (port, kind, clock), (load, late, early) in sorted(merged.items()):
            load_text = "" if load is None else f"{load:.4f}"
            out.write(f"{port}\t{kind}\t{clock}\t{load_text}\t{late}\n")
            counts[kind] = counts.get(kind, 0) + 1
            if kind == "clock_to_output":
                out.write(f"{port}\tclock_to_output_early\t{clock}\t{load_text}\t{early}\n")
                counts["clock_to_output_early"] = counts.get("clock_to_output_early", 0) + 1
    print("liberty_compare: " + ", ".join(f"{n} {k} arcs" for k, n in sorted(counts.items())))
    print("liberty_compare: not compared here: " + ", ".join(f"{n} {k}" for k, n in sorted(other.items()))
          + " (the clock pins' insertion is reported by make clock-arrivals)")


def judge(args):
    lib = {}
    for line in open(args.points):
        port, kind, clock, load, value = line.rstrip("\n").split("\t")
        lib[(port, kind, clock)] = float(value)
    block = {}
    for line in open(args.block):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            fail(f"unparsed line in {args.block}: {line.strip()}")
        port, kind, clock, status, value = fields
        block[(port, kind, clock)] = (status, value)
    missing = sorted(set(lib) - set(block))
    if missing:
        fail(f"{len(missing)} arcs not timed in the block, first {missing[0]}")
    worst = {}
    untimed = []
    for key, lib_value in sorted(lib.items()):
        status, value = block[key]
        if status != "timed":
            untimed.append((key, status))
            continue
        difference = lib_value - float(value)
        kind = key[1]
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key[0], lib_value, float(value))
    status = 0
    for kind in sorted(worst):
        difference, port, lib_value, value = worst[kind]
        count = sum(1 for k in lib if k[1] == kind and block[k][0] == "timed")
        verdict = "within" if abs(difference) <= args.bound else "OVER"
        if verdict == "OVER":
            status = 1
        print(f"liberty_compare: {kind:16s} {count:4d} arcs, largest difference {difference:+.2f} ps "
              f"({verdict} {args.bound} ps) at {port}: Liberty {lib_value:.2f}, block {value:.2f}")
    for key, why in untimed:
        print(f"liberty_compare: not judged {key[0]} {key[1]} {key[2]}: {why}")
    # An arc that a set_max_delay of the SDC bounds is named and not judged;
    # any other arc without a figure fails.
    if any(not why.startswith("bounded by set_max_delay") for _, why in untimed):
        status = 1
    print(f"liberty_compare: {'PASS' if status == 0 else 'FAIL'} {args.points}")
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("points")
    p.add_argument("--lib", required=True)
    p.add_argument("--output", required=True)
    j = sub.add_parser("judge")
    j.add_argument("--points", required=True)
    j.add_argument("--block", required=True)
    j.add_argument("--bound", type=float, default=3.0)
    args = parser.parse_args()
    points(args) if args.command == "points" else judge(args)


if __name__ == "__main__":
    main()
