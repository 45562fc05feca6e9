#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_ratios.py  Idle and one-link power against full load
# ---------------------------------------------------------------------------

import argparse
import collections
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
# Net activity of a netlist trace
# ---------------------------------------------------------------------------
# The trace of the flat netlist holds every net as a variable of the device's
# scope, and read_vcd matches variables to pins only. Each net's transitions
# and high time are counted here and handed to the power report by net name.
UNIT_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
NAME = re.compile(r"[^\s{}\\*?]+")


def read_header(run, trace, path, scope):
    words = []
    definitions_end = False
    for line in trace:
        fields = line.split()
        words.extend(fields)
        definitions_end = definitions_end or "$enddefinitions" in fields
        if definitions_end and words[-1] == "$end":
            break
    else:
        fail(f"{run}: no end of definitions in {path}")

    unit_ps = None
    stack = []
    nets = []
    position = 0
    while position < len(words):
        end = words.index("$end", position)
        keyword, fields = words[position], words[position + 1:end]
        position = end + 1
        if keyword == "$timescale":
            match = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", " ".join(fields))
            if not match:
                fail(f"{run}: cannot read the time scale {' '.join(fields)} in {path}")
            unit_ps = int(match.group(1)) * UNIT_PS[match.group(2)]
        elif keyword == "$scope":
            stack.append(fields[1])
        elif keyword == "$upscope":
            stack.pop()
        elif keyword == "$var" and stack == scope:
            if len(fields) not in (4, 5):
                fail(f"{run}: cannot read the variable {' '.join(fields)} in {path}")
            width, code, name = int(fields[1]), fields[2], fields[3]
            bits = fields[4] if len(fields) == 5 else ""

            # Escaped names lose their backslash, as in the layout's own names.
            if name.startswith("\\"):
                name = name[1:]
            if not NAME.fullmatch(name):
                fail(f"{run}: the trace name {fields[3]} cannot be matched to the layout")
            range_match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", bits)
            if bits and not range_match:
                fail(f"{run}: cannot read the range {bits} of {name} in {path}")
            if width == 1:
                names = [f"{name}{bits}"]
            else:
                high, low = width - 1, 0
                if range_match and range_match.group(2) is not None:
                    high, low = int(range_match.group(1)), int(range_match.group(2))
                if abs(high - low) + 1 != width:
                    fail(f"{run}: the range {bits} of {name} does not hold {width} bits")
                step = -1 if high >= low else 1
                names = [f"{name}[{index}]" for index in range(high, low + step, step)]
            nets.append((code, names))
    if unit_ps is None:
        fail(f"{run}: no time scale in {path}")
    if not nets:
        fail(f"{run}: no variables in the scope {'.'.join(scope)} of {path}")
    return unit_ps, nets


# A bit that changes more than once in one time step counts only its change
# over the step, since the zero-delay run settles its logic in steps without
# width. Unknown values count neither as transitions nor as high time.
def activity(args):
    run = args.run
    start_ns, end_ns = args.window
    scope = [part for part in re.split(r"[./]", args.scope) if part]
    try:
        trace = open(args.trace, errors="replace")
    except OSError as error:
        fail(f"{run}: cannot read {args.trace}: {error}")
    unit_ps, nets = read_header(run, trace, args.trace, scope)
    start = round(start_ns * 1000 / unit_ps)
    end = round(end_ns * 1000 / unit_ps)

    # Bits of the traced variables
    names = []
    scalars = {}
    vectors = {}
    for code, bits in nets:
        indices = list(range(len(names), len(names) + len(bits)))
        names.extend(bits)
        (scalars if len(bits) == 1 else vectors).setdefault(code, []).append(indices)
    repeated = sorted(name for name, uses in collections.Counter(names).items() if uses > 1)[:5]
    if repeated:
        fail(f"{run}: the trace names one net twice, first {' '.join(repeated)}")
    count = len(names)
    value = ["x"] * count
    since = [start] * count
    high = [0] * count
    unknown = [0] * count
    toggles = [0] * count
    step_time = [-1] * count
    step_value = ["x"] * count

    def change(index, new, time):
        if step_time[index] != time:
            old = value[index]
            if old == "1":
                high[index] += time - since[index]
            elif old == "x":
                unknown[index] += time - since[index]
            since[index] = time
            step_time[index] = time
            step_value[index] = old
        first = step_value[index]
        if first != "x":
            toggles[index] += (new != "x" and new != first) - (value[index] != "x" and value[index] != first)
        value[index] = new

    # Value changes
    known = {"0": "0", "1": "1", "x": "x", "X": "x", "z": "x", "Z": "x"}
    time = None
    for line in trace:
        head = line[:1]
        if head == "#":
            if time is None and int(line[1:]) != start:
                fail(f"{run}: the trace starts at {int(line[1:]) * unit_ps / 1000:.3f} ns, "
                     f"the window at {start_ns} ns")
            time = int(line[1:])
            if time < start or time > end:
                fail(f"{run}: the trace time {time * unit_ps / 1000:.3f} ns lies outside the window "
                     f"{start_ns} to {end_ns} ns")
        elif head in known:
            if time is None:
                fail(f"{run}: a value change before the first time in {args.trace}")
            for indices in scalars.get(line[1:].strip(), ()):
                change(indices[0], known[head], time)
        elif head in "bB":
            if time is None:
                fail(f"{run}: a value change before the first time in {args.trace}")
            bits, code = line[1:].split()
            for indices in vectors.get(code, ()):
                width = len(indices)
                if len(bits) < width:
                    fill = bits[0] if bits[0] in "xXzZ" else "0"
                    bits = fill * (width - len(bits)) + bits
                for index, bit in zip(indices, bits[-width:]):
                    bit = known[bit]
                    if bit != value[index] or step_time[index] == time:
                        change(index, bit, time)
        elif line.startswith("$dumpoff"):
            fail(f"{run}: the trace goes on past $dumpoff in {args.trace}")
        elif head in "rR":
            fail(f"{run}: a real value in {args.trace}")
        elif head not in "$ \n\t" and line.strip():
            fail(f"{run}: cannot read the trace line {line.strip()[:60]}")
    trace.close()
    if time is None:
        fail(f"{run}: no value changes in {args.trace}")
    for index in range(count):
        change(index, value[index], end)

    # Activity file
    length = end - start
    length_ns = length * unit_ps / 1000
    partly_unknown = sum(1 for part in unknown if part > 0)
    with open(args.out, "w") as out:
        out.write(f"# Net activity of the {run} run over {start_ns} to {end_ns} ns, "
                  f"in transitions per ns and high fraction\n")
        out.write(f"set trace_window_ns {{{start_ns} {end_ns}}}\n")
        out.write("set trace_activity {\n")
        for index, name in enumerate(names):
            out.write(f"    {{{name}}} {toggles[index] / length_ns:.6g} {high[index] / length:.6f}\n")
        out.write("}\n")
    print(f"power_ratios: {run} trace, {count} nets of {len(nets)} variables, {sum(toggles)} transitions "
          f"over {length_ns:.0f} ns, {partly_unknown} nets unknown for part of the window")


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
    traced = re.search(r"^power_report: trace activity on (\d+) nets and (\d+) pins, (\d+) trace nets not in "
                       r"the layout, (\d+) layout nets not traced$", text, re.MULTILINE)
    clock = re.search(r"^power_report: clock pins with trace activity (\d+) of (\d+)$", text, re.MULTILINE)
    if not traced or not clock:
        fail(f"{run}: no account of the trace activity in {path}")
    nets, traced_pins, missing, untraced = (int(value) for value in traced.groups())
    sources = {}
    for name, count in re.findall(r"^(vcd|saif|user|input|constant|clock|propagated|unannotated)\s+(\d+)$",
                                  text, re.MULTILINE):
        sources[name] = int(count)
    if sources.get("input", 0) == 0 or "unannotated" not in sources:
        fail(f"{run}: no activity was annotated from the trace, see {path}")
    if sources["input"] != traced_pins:
        fail(f"{run}: {traced_pins} pins were given trace activity, the report counts {sources['input']}")
    pins = sum(sources.values())
    annotated = pins - sources["unannotated"]
    share = 100.0 * annotated / pins
    if share < annotated_min:
        fail(f"{run}: activity on {share:.1f}% of {pins} pins, at least {annotated_min}% needed")
    clock_traced, clock_pins = int(clock.group(1)), int(clock.group(2))
    if clock_pins == 0 or clock_traced != clock_pins:
        fail(f"{run}: trace activity on {clock_traced} of {clock_pins} register and macro clock pins")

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
    parasitics = re.search(r"^power_report: parasitics (extracted from the routed layout \(\S+\)|estimated from "
                           r"placement)$", text, re.MULTILINE)
    if not parasitics:
        fail(f"{run}: no parasitics line in {path}")
    parasitics = parasitics.group(1)
    corner = re.search(r"^power_report: (\w+) corner \(", text, re.MULTILINE)
    if not corner:
        fail(f"{run}: no corner line in {path}")
    return {"table": table, "cells": cells, "annotated": (annotated, pins, share), "parasitics": parasitics,
            "nets": (nets, missing, untraced), "clock": clock_pins, "corner": corner.group(1),
            "groups": read_groups(run, path, text)}


# ---------------------------------------------------------------------------
# Group tables of a power report
# ---------------------------------------------------------------------------
SECTIONS = ("clock network", "data by unit", "tool groups", "cell kinds", "gating by unit")
CLOCK_ROWS = ("trunk buffers", "H-tree buffers", "tap leaf buffers", "tree-builder buffers, ungated",
              "tree-builder buffers, behind gates", "delay buffers", "SRAM clock cells (estimate)",
              "clock gates of the RTL", "clock gates from synthesis", "clk_fabric tree", "clock cells",
              "register clock pins, gated", "register clock pins, ungated", "register clock pins, clk_fabric",
              "clock total")
UNITS = tuple(f"link{link}.{unit}" for link in range(3)
              for unit in ("capture", "detector", "agc", "cfo", "lane", "engines", "derotator", "peak_select")) \
    + ("reg_bus", "other", "data total")
KINDS = ("register", "gate", "buffer", "logic", "macro", "physical", "all cells")
TOOL_ROWS = ("sequential", "combinational", "clock", "macro", "pad", "total")
LABEL_WIDTH = 34

# Release 1.0 hung each SRAM clock pin on a buffer and release 1.1 on a gate,
# and reports of both are read.
LABELS = {"SRAM clock buffers (estimate)": "SRAM clock cells (estimate)",
          "SRAM clock gates (estimate)": "SRAM clock cells (estimate)"}


def read_groups(run, path, text):
    sections = {}
    current = None
    for line in text.splitlines():
        if line.startswith("power_groups: "):
            title = line[len("power_groups: "):]
            current = title if title in SECTIONS else None
            if current:
                sections[current] = {}
        elif current and line.startswith("    "):
            label = line[4:4 + LABEL_WIDTH].strip()
            try:
                values = [float(field) for field in line[4 + LABEL_WIDTH:].split()]
            except ValueError:
                if label not in ("group", "unit", "kind"):
                    fail(f"{run}: cannot read the line '{line.strip()}' of {current} in {path}")
                continue
            sections[current][LABELS.get(label, label)] = values
        elif current and line.strip():
            current = None
    if not re.search(r"^power_groups: done$", text, re.MULTILINE):
        fail(f"{run}: the group tables of {path} did not finish")
    for title, rows in (("clock network", CLOCK_ROWS), ("data by unit", UNITS), ("cell kinds", KINDS),
                        ("tool groups", TOOL_ROWS)):
        if title not in sections:
            fail(f"{run}: no {title} table in {path}")
        missing = [row for row in rows if row not in sections[title]]
        if missing:
            fail(f"{run}: no {', '.join(missing)} in the {title} table of {path}")
    if "gating by unit" not in sections or "total" not in sections["gating by unit"]:
        fail(f"{run}: no gating table in {path}")
    untraced = re.search(r"^power_groups: clock pins without trace activity (\d+), first:(.*)$", text, re.MULTILINE)
    other = re.search(r"^power_groups: other loads of clock nets (\d+), first:(.*)$", text, re.MULTILINE)
    if not untraced or not other:
        fail(f"{run}: no account of the clock pins in {path}")
    if int(untraced.group(1)) > 0:
        fail(f"{run}: {untraced.group(1)} clock-network pins without trace activity, first:{untraced.group(2)}")

    # Every cell counted once, and the groups against the tool's own
    clock, data, kinds, tool = (sections[title] for title in ("clock network", "data by unit", "cell kinds",
                                                              "tool groups"))
    total = kinds["all cells"][4]
    pieces = clock["clock total"][4] + data["data total"][4] + kinds["macro"][4] + kinds["physical"][4]
    checks = (("all cells", total, tool["total"][4]),
              ("clock, data, macros and physical cells", pieces, total),
              ("clock cells and the tool's clock group", clock["clock cells"][4], tool["clock"][4]))
    for name, value, reference in checks:
        if abs(value - reference) > max(1e-3, 1e-3 * abs(reference)):
            fail(f"{run}: {name} differ, {value:.4f} against {reference:.4f} mW in {path}")
    clock_pins = sum(clock[row][0] for row in CLOCK_ROWS if row.startswith("register clock pins"))
    if int(clock_pins) != int(kinds["register"][0]):
        fail(f"{run}: {int(clock_pins)} register clock pins against {int(kinds['register'][0])} registers in {path}")
    sections["untraced clock pins"] = (int(untraced.group(1)), untraced.group(2).strip())
    sections["other clock loads"] = (int(other.group(1)), other.group(2).strip())
    return sections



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
        nets, missing, untraced = run["nets"]
        print(f"power_ratios: {name} window {start} to {end} ns ({end - start} ns), "
              f"activity on {annotated} of {pins} pins ({share:.1f}%), netlist run {run['course']}")
        print(f"    trace activity on {nets} nets and all {run['clock']} register and macro clock pins, "
              f"{missing} trace nets not in the layout, {untraced} layout nets not traced")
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


# ---------------------------------------------------------------------------
# Power report at every corner
# ---------------------------------------------------------------------------
# The sample buffer has a typical view only, so every figure that holds its
# power, or the load of its clock pins, is an estimate.
RUN_ORDER = ("idle", "one_link", "workload")


def read_corners(args):
    corners = {}
    windows = {}
    for corner, items in args.corner:
        runs = {}
        for item in items:
            fields = item.split(",")
            if len(fields) != 7:
                fail(f"cannot parse --run {item}")
            name, report, simulation, rtl, trace, start, end = fields
            start, end = int(start), int(end)
            if name not in windows:
                course = check_simulation(name, simulation, rtl, start, end)
                check_trace(name, trace, start, end)
                windows[name] = (start, end, course)
            runs[name] = read_report(name, report, args.annotated_min)
            if runs[name]["corner"] != corner:
                fail(f"{name}: {report} holds the {runs[name]['corner']} corner, not {corner}")
        missing = [name for name in RUN_ORDER if name not in runs]
        if missing:
            fail(f"no {' '.join(missing)} run given at the {corner} corner")
        corners[corner] = runs
    if not corners:
        fail("no corner given")
    return corners, windows


def table_row(label, values, width=12):
    return f"    {label:<36}" + "".join(f"{value:>{width}.3f}" if isinstance(value, float) else f"{value:>{width}}"
                                      for value in values)


def report(args):
    corners, windows = read_corners(args)
    first = corners[next(iter(corners))]
    print(f"power: parasitics {first['workload']['parasitics']}, powers in mW")
    for name in RUN_ORDER:
        start, end, course = windows[name]
        annotated, pins, share = first[name]["annotated"]
        print(f"power: {name} window {start} to {end} ns, activity on {annotated} of {pins} pins ({share:.2f}%) "
              f"with every clock-network pin, netlist run {course}")

    for corner, runs in corners.items():
        print()
        print(f"power: {corner} corner")
        print(table_row("tool group", RUN_ORDER))
        for group in GROUPS[:-1]:
            label = "Macro (SRAM, estimate)" if group == "Macro" else group
            print(table_row(label, [runs[name]["table"][group]["total"] for name in RUN_ORDER]))
        print(table_row("standard cells", [runs[name]["cells"]["total"] for name in RUN_ORDER]))
        print(table_row("total (estimate)", [runs[name]["table"]["Total"]["total"] for name in RUN_ORDER]))
        full = runs["workload"]["cells"]["total"]
        for name in ("idle", "one_link"):
            print(f"    {name} / full load, standard cells: {100.0 * runs[name]['cells']['total'] / full:.1f}%")

        print()
        print(f"power: {corner} corner, clock network (cells, then total mW per run)")
        print(table_row("group", ("cells",) + RUN_ORDER))
        for row in CLOCK_ROWS:
            values = [runs[name]["groups"]["clock network"][row] for name in RUN_ORDER]
            print(table_row(row, [int(values[0][0])] + [value[4] for value in values]))
        print(f"    switching power of the clock nets, by the level of their drivers, mW")
        print(table_row("group", RUN_ORDER))
        for row in CLOCK_ROWS[:10]:
            print(table_row(row, [runs[name]["groups"]["clock network"][row][2] for name in RUN_ORDER]))

        print()
        print(f"power: {corner} corner, data by unit (registers without their clock pins, and logic), mW")
        print(table_row("unit", ("registers", "logic") + RUN_ORDER))
        for unit in UNITS:
            values = [runs[name]["groups"]["data by unit"][unit] for name in RUN_ORDER]
            print(table_row(unit, [int(values[0][0]), int(values[0][2])] + [value[4] for value in values]))
        unreached = [runs[name]["groups"]["data by unit"].get("unreached") for name in RUN_ORDER]
        if unreached[0]:
            print(table_row("logic feeding no register or port", [int(unreached[0][0]), int(unreached[0][2])]
                            + [value[4] for value in unreached]))

    gating = corners[next(iter(corners))]["idle"]["groups"]["gating by unit"]
    print()
    print("power: registers by the nearest clock gate above them, synthesized gates, and the gates whose")
    print("       clock input and gated clock toggle in every cycle of the idle run")
    print(f"    {'unit':<36}" + "".join(f"{title:>11}" for title in ("registers", "ungated", "RTL gate", "syn. gate",
                                                                       "under RTL", "syn. gates", "CLK every",
                                                                       "GCLK every")))
    for unit, values in gating.items():
        print(f"    {unit:<36}" + "".join(f"{int(value):>11}" for value in values))
    print("power: PASS every run reported at every corner with its group tables")


# Each --run belongs to the --corner before it.
class CornerAction(argparse.Action):
    def __call__(self, parser, namespace, value, option_string=None):
        corners = getattr(namespace, "corner", None) or []
        if option_string == "--corner":
            corners.append((value, []))
        elif not corners:
            parser.error("--run before any --corner")
        else:
            corners[-1][1].append(value)
        namespace.corner = corners


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    parser_window = commands.add_parser("window")
    parser_window.add_argument("--log", required=True)
    parser_window.add_argument("--run", required=True)
    parser_window.add_argument("--idle-settle-ns", type=int, default=2000)
    parser_window.add_argument("--idle-length-ns", type=int, default=4000)

    parser_activity = commands.add_parser("activity")
    parser_activity.add_argument("--run", required=True)
    parser_activity.add_argument("--trace", required=True)
    parser_activity.add_argument("--scope", required=True)
    parser_activity.add_argument("--window", type=int, nargs=2, required=True, metavar=("FROM_NS", "TO_NS"))
    parser_activity.add_argument("--out", required=True)

    parser_judge = commands.add_parser("judge")
    parser_judge.add_argument("--run", action="append", default=[],
                              help="NAME,REPORT,NETLIST_LOG,RTL_LOG,TRACE,FROM_NS,TO_NS")
    parser_judge.add_argument("--idle-max", type=float, required=True)
    parser_judge.add_argument("--one-link-max", type=float, required=True)
    parser_judge.add_argument("--annotated-min", type=float, required=True)

    parser_report = commands.add_parser("report")
    parser_report.add_argument("--corner", action=CornerAction, default=[], metavar="CORNER",
                               help="a corner, followed by its --run options")
    parser_report.add_argument("--run", action=CornerAction, help="NAME,REPORT,NETLIST_LOG,RTL_LOG,TRACE,FROM_NS,TO_NS")
    parser_report.add_argument("--annotated-min", type=float, required=True)

    args = parser.parse_args()
    if args.command == "window":
        window(args)
    elif args.command == "activity":
        activity(args)
    elif args.command == "report":
        report(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
