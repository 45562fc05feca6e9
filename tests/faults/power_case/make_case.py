#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_case.py  Constructed power reports from routed ones
# ---------------------------------------------------------------------------
# The constructed case must pass the power-ratio judgement clean and fail with
# its idle and full-load reports swapped. Every power figure of the full-load
# report is multiplied by one factor, which keeps its group sums and cell
# counts, so that idle comes to the given share of full load.

import argparse
import math
import os
import re
import sys

GENERATOR = "tests/faults/power_case/make_case.py"
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
TOOL_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s")
TOOL_NUMBER = re.compile(r"\d\.\d{6}e[-+]\d{2}")
GROUP_NUMBER = re.compile(r" +\d+\.\d{4}")


def fail(message):
    sys.exit(f"make_case: {message}")


# Report body from the corner line to the end of the group tables
def read_body(path):
    try:
        lines = [line.rstrip() for line in open(path)]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    starts = [index for index, line in enumerate(lines) if re.match(r"^power_report: \w+ corner \(", line)]
    if not starts or "power_groups: done" not in lines:
        fail(f"no corner line or no end of the group tables in {path}")
    lines = lines[starts[0]:lines.index("power_groups: done") + 1]

    # The judge reads only the total of the gating table.
    body = []
    section = None
    for line in lines:
        if line.startswith("power_groups: "):
            section = line[len("power_groups: "):]
        elif section == "gating by unit" and line.startswith("    "):
            label = line[4:38].strip()
            if label not in ("unit", "total"):
                continue
        body.append(re.sub(r"^(power_report: parasitics extracted from the routed layout) \(\S+\)$",
                           r"\1 (constructed)", line))
    return body


def cell_power(path, body):
    rows = [line.split() for line in body if TOOL_ROW.match(line) and line.split()[0] in CELL_GROUPS]
    if len(rows) != len(CELL_GROUPS):
        fail(f"no standard-cell rows of the power table in {path}")
    return sum(float(row[4]) for row in rows) * 1e3


# Counts carry no decimals, so only power figures match the patterns.
def scale(body, factor):
    scaled = []
    section = None
    for line in body:
        if TOOL_ROW.match(line):
            line = TOOL_NUMBER.sub(lambda match: f"{float(match.group(0)) * factor:.6e}", line)
        elif line.startswith("power_groups: "):
            section = line[len("power_groups: "):]
        elif section and section != "gating by unit" and line.startswith("    "):
            line = line[:38] + GROUP_NUMBER.sub(
                lambda match: f"{float(match.group(0)) * factor:{len(match.group(0))}.4f}", line[38:])
        scaled.append(line)
    return scaled


def write(path, note, body):
    header = ["# Constructed case of the power-ratio judgement, not a run of the design.",
              f"# Written by {GENERATOR} {note}."]
    temporary = path + ".partial"
    with open(temporary, "w") as out:
        out.write("\n".join(header + body) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("idle", help="typical power report of the idle run")
    parser.add_argument("one_link", help="typical power report of the one-link run")
    parser.add_argument("workload", help="typical power report of the full-load run")
    parser.add_argument("out_dir")
    parser.add_argument("--idle-share", type=float, default=12.0, help="idle power in percent of full load")
    args = parser.parse_args()

    bodies = {run: read_body(getattr(args, run)) for run in ("idle", "one_link", "workload")}
    powers = {run: cell_power(getattr(args, run), body) for run, body in bodies.items()}

    # Factor rounded up to two decimals
    factor = math.ceil(100.0 * powers["idle"] / (args.idle_share / 100.0 * powers["workload"])) / 100.0

    for run, title in (("idle", "idle"), ("one_link", "one-link")):
        write(os.path.join(args.out_dir, f"{run}.power.log"), f"from the typical report of a routed {title} run",
              bodies[run])
    write(os.path.join(args.out_dir, "workload.power.log"),
          f"from the typical report of a routed full-load run, every power figure multiplied by {factor:.2f}",
          scale(bodies["workload"], factor))

    full = powers["workload"] * factor
    print(f"make_case: full-load power multiplied by {factor:.2f}, standard cells {full:.4f} mW, "
          f"idle {100.0 * powers['idle'] / full:.1f}%, one link {100.0 * powers['one_link'] / full:.1f}%")


if __name__ == "__main__":
    main()
