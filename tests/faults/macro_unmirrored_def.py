#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# macro_unmirrored_def.py  Deliberate test bug: one west SRAM not mirrored
# ---------------------------------------------------------------------------
# Deliberate test bug, never applied to the design. It writes a copy of a
# placed DEF in which the SRAM of link 0, chain 0 stands unmirrored, with its
# pins facing west, so that the floorplan check must fail on the macros.

import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: macro_unmirrored_def.py IN.def OUT.def")
text = open(sys.argv[1]).read()
pattern = re.compile(r"(?m)^(\s*- gen_link\\\[0\\\]\.u_capture\.gen_chain\\\[0\\\]\S*\s+fakeram_256x128\s+"
                     r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )FN( ;)")
text, count = pattern.subn(r"\1N\2", text)
if count != 1:
    sys.exit(f"macro_unmirrored_def: found {count} mirrored SRAMs of link 0, chain 0 in {sys.argv[1]}")

# The copy replaces its target in one step, which never writes through a link.
temporary = sys.argv[2] + ".partial"
open(temporary, "w").write(text)
os.replace(temporary, sys.argv[2])
print(f"macro_unmirrored_def: SRAM of link 0, chain 0 turned from FN to N in {sys.argv[2]}")
