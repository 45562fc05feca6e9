#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# router_violations_log.py  Deliberate test bug: router violations left
# ---------------------------------------------------------------------------
# Deliberate test bug, never applied to the design. It writes a copy of a
# routing stage's log whose last router count after fill reads 3 violations,
# so that the route check must fail.

import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: router_violations_log.py IN.log OUT.log")
lines = open(sys.argv[1]).read().split("\n")
counts = [index for index, line in enumerate(lines) if re.match(r"^Router violations after fill: \d+\s*$", line)]
if not counts:
    sys.exit(f"router_violations_log: no router count after fill in {sys.argv[1]}")
lines[counts[-1]] = "Router violations after fill: 3"

# The copy replaces its target in one step, which never writes through a link.
temporary = sys.argv[2] + ".partial"
open(temporary, "w").write("\n".join(lines))
os.replace(temporary, sys.argv[2])
print(f"router_violations_log: last router count set to 3 violations in {sys.argv[2]}")
