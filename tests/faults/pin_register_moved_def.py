#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_register_moved_def.py  Deliberate test bug: pin register moved east
# ---------------------------------------------------------------------------
# Deliberate test bug, never applied to the design. It writes a copy of a DEF
# in which the first register whose name holds u_sample_port.pin_data stands
# 60 um east of its place, so that the pin distance check must fail.

import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: pin_register_moved_def.py IN.def OUT.def")
text = open(sys.argv[1]).read()
pattern = re.compile(r"^(\s*- \S*u_sample_port\.pin_data\S* \S+ \+ PLACED \( )(\d+)( \d+ \) \w+ ;)", re.MULTILINE)
match = pattern.search(text)
if not match:
    sys.exit(f"pin_register_moved_def: no placed pin_data register in {sys.argv[1]}")
moved = int(match.group(2)) + 60000
text = text[:match.start()] + match.group(1) + str(moved) + match.group(3) + text[match.end():]

# The copy replaces its target in one step, which never writes through a link.
temporary = sys.argv[2] + ".partial"
open(temporary, "w").write(text)
os.replace(temporary, sys.argv[2])
print(f"pin_register_moved_def: {match.group(1).split()[1]} moved 60 um east in {sys.argv[2]}")
