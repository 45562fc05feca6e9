#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_ratios.py  Idle and one-link power against full load
# ---------------------------------------------------------------------------

import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
PARTS = ("internal", "switching", "leakage", "total")
NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"


def fail(message):
    print(f"power_ratios: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def figures(text):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.MULTILINE)}


# ---------------------------------------------------------------------------
# Windows from the RTL runs
# ---------------------------------------------------------------------------
# Full load is the bench's own window. One link is the first search of link 0
# in the one-link run, counted the same way. Idle starts a settling time after
# the last configuration write and stays clear of the ENABLE test on link 2.
def window(args):
    text = read(args.log)
    if not re.search(r"^BENCH PASS$", text, re.MULTILINE):
        fail(f"the RTL run in {args.log} did not pass")
    values = figures(text)
    keys = {
        "workload": ("full_load_from_ns", "full_load_to_ns"),
        "one_link": ("link0_search_from_ns", "link0_search_to_ns"),
    }
    if args.run == "idle":
        if values.get("configured_ns", -1) < 0:
            fail(f"no configured_ns in {args.log}")
        start = values["configured_ns"] + args.idle_settle_ns
        end = start + args.idle_length_ns
    elif args.run in keys:
        missing = [key for key in keys[args.run] if key not in values]
        if missing:
            fail(f"no {' '.join(missing)} in {args.log}")
        start, end = (values[key] for key in keys[args.run])
    else:
        fail(f"no window is defined for the run {args.run}")
    if end <= start:
        fail(f"empty window {start} to {end} ns in {args.log}")
    print(start, end)


# ---------------------------------------------------------------------------
# Gate-level run
# ---------------------------------------------------------------------------
def check_simulation(run, log_path, rtl_path, start, end):
    text = read(log_path)
    if "TRACE FAIL" in text:
        fail(f"{run}: the traced top refused the window, see {log_path}")
    opened = re.search(r"^TRACE on at (\d+) ns$", text, re.MULTILINE)
    closed = re.search(r"^TRACE off at (\d+) ns$", text, re.MULTILINE)
    if not opened or not closed:
        fail(f"{run}: the trace window was not completed, see {log_path}")
    if (int(opened.group(1)), int(closed.group(1))) != (start, end):
        fail(f"{run}: traced {opened.group(1)} to {closed.group(1)} ns, window {start} to {end} ns")
    errors = re.findall(r"^ERROR.*$", text, re.MULTILINE)
    if errors or re.search(r"^BENCH FAIL$", text, re.MULTILINE):
        fail(f"{run}: the netlist run reports errors, first: {errors[0] if errors else 'BENCH FAIL'}")

    # A run that went on to its end must take the RTL run's course.
    if re.search(r"^BENCH PASS$", text, re.MULTILINE):
        gate = figures(text)
        rtl = figures(read(rtl_path))
        differing = sorted(key for key in rtl if gate.get(key) != rtl[key])
        if differing:
            fail(f"{run}: the netlist run differs from the RTL run in {' '.join(differing)}")
        return "passed to its end, figures equal to the RTL run"
    return "stopped at the end of the window without errors"


# The trace must span the window exactly, since its length divides the toggles.
def check_trace(run, path, start, end):
    try:
        trace = open(path, "rb")
    except OSError as error:
        fail(f"{run}: cannot read {path}: {error}")
    scale = None
    first = None
    for line in trace:
        line = line.decode(errors="replace").strip()
        if scale is None and line.startswith("$timescale"):
            text = line if "$end" in line else line + next(trace).decode(errors="replace")
            scale = re.search(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", text)
        elif re.fullmatch(r"#\d+", line):
            first = int(line[1:])
            break
    if not scale or first is None:
        fail(f"{run}: no time scale or first time in {path}")
    trace.seek(0, 2)
    trace.seek(max(0, trace.tell() - (1 << 16)))
    times = re.findall(r"^#(\d+)$", trace.read().decode(errors="replace"), re.MULTILINE)
    if not times:
        fail(f"{run}: no last time in {path}")
    unit_ns = int(scale.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[scale.group(2)]
    span = (first * unit_ns, int(times[-1]) * unit_ns)
    if abs(span[0] - start) > 0.001 or abs(span[1] - end) > 0.001:
        fail(f"{run}: the trace spans {span[0]:.3f} to {span[1]:.3f} ns, the window {start} to {end} ns")


# ---------------------------------------------------------------------------
# Power report
# ---------------------------------------------------------------------------
def read_report(run, path, annotated_min):
    text = read(path)
    for pattern in (r"^\[ERROR", r"^Error", r"STA-1452"):
        match = re.search(pattern + r".*$", text, re.MULTILINE)
        if match:
            fail(f"{run}: {match.group(0)} in {path}")

    # Activity annotation
    sources = {}
    for name, count in re.findall(r"^(vcd|saif|user|input|constant|clock|propagated|unannotated)\s+(\d+)$",
                                  text, re.MULTILINE):
        sources[name] = int(count)
    if sources.get("vcd", 0) == 0 and sources.get("saif", 0) == 0:
        fail(f"{run}: no activity was annotated from the trace, see {path}")
    pins = sum(sources.values())
    annotated = pins - sources.get("unannotated", 0)
    share = 100.0 * annotated / pins
    if share < annotated_min:
        fail(f"{run}: activity on {share:.1f}% of {pins} pins, at least {annotated_min}% needed")

    # Groups
    table = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", text, re.MULTILINE)
        if not match:
            fail(f"{run}: no {group} line in {path}")
        table[group] = dict(zip(PARTS, (float(value) * 1e3 for value in match.groups())))
    cells = {part: sum(table[group][part] for group in CELL_GROUPS) for part in PARTS}
    if cells["total"] <= 0.0:
        fail(f"{run}: no standard-cell power in {path}")
    parasitics = "extracted" if "parasitics extracted" in text else "estimated"
    return {"table": table, "cells": cells, "annotated": (annotated, pins, share), "parasitics": parasitics}


def judge(args):
    runs = {}
    for item in args.run:
        fields = item.split(",")
        if len(fields) != 7:
            fail(f"cannot parse --run {item}")
        name, report, simulation, rtl, trace, start, end = fields
        start, end = int(start), int(end)
        course = check_simulation(name, simulation, rtl, start, end)
        check_trace(name, trace, start, end)
        runs[name] = read_report(name, report, args.annotated_min)
        runs[name].update(window=(start, end), course=course)
    for name in ("idle", "one_link", "workload"):
        if name not in runs:
            fail(f"no {name} run given")

    # Figures of each run
    print(f"power_ratios: typical corner, parasitics {runs['workload']['parasitics']}, powers in mW")
    for name in ("workload", "one_link", "idle"):
        run = runs[name]
        start, end = run["window"]
        annotated, pins, share = run["annotated"]
        print(f"power_ratios: {name} window {start} to {end} ns ({end - start} ns), "
              f"activity on {annotated} of {pins} pins ({share:.1f}%), netlist run {run['course']}")
        print(f"    {'group':<16}{'internal':>12}{'switching':>12}{'leakage':>12}{'total':>12}")
        for group in GROUPS:
            values = run["table"][group]
            print(f"    {group:<16}" + "".join(f"{values[part]:12.4f}" for part in PARTS))
        print(f"    {'cells':<16}" + "".join(f"{run['cells'][part]:12.4f}" for part in PARTS))

    # Ratios
    full = runs["workload"]["cells"]["total"]
    missed = []
    for name, limit in (("idle", args.idle_max), ("one_link", args.one_link_max)):
        ratio = 100.0 * runs[name]["cells"]["total"] / full
        verdict = "met" if ratio <= limit else "MISSED"
        print(f"power_ratios: {name} / full load = {runs[name]['cells']['total']:.4f} / {full:.4f} mW "
              f"= {ratio:.1f}% (at most {limit}%) {verdict}")
        if ratio > limit:
            missed.append(name)
    if missed:
        fail(f"ratio above its limit: {' '.join(missed)}")
    print("power_ratios: PASS idle and one-link standard-cell power within their shares of full load")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    parser_window = commands.add_parser("window")
    parser_window.add_argument("--log", required=True)
    parser_window.add_argument("--run", required=True)
    parser_window.add_argument("--idle-settle-ns", type=int, default=2000)
    parser_window.add_argument("--idle-length-ns", type=int, default=4000)

    parser_judge = commands.add_parser("judge")
    parser_judge.add_argument("--run", action="append", default=[],
                              help="NAME,REPORT,NETLIST_LOG,RTL_LOG,TRACE,FROM_NS,TO_NS")
    parser_judge.add_argument("--idle-max", type=float, required=True)
    parser_judge.add_argument("--one-link-max", type=float, required=True)
    parser_judge.add_argument("--annotated-min", type=float, required=True)

    args = parser.parse_args()
    if args.command == "window":
        window(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
