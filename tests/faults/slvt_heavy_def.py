#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slvt_heavy_def.py  Deliberate test bug: RVT cells turned into SLVT
# ---------------------------------------------------------------------------
# Deliberate test bug, never applied to the design. It writes a copy of a DEF
# in which every RVT standard cell is named as its SLVT twin, so that the
# SLVT share check must fail.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: slvt_heavy_def.py IN.def OUT.def")
text = open(sys.argv[1]).read()
head, body, tail = re.split(r"(?m)^(?=COMPONENTS |END COMPONENTS)", text, maxsplit=2)
body, count = re.subn(r"(\s- \S+ \w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", body)
if count == 0:
    sys.exit(f"slvt_heavy_def: no RVT cell in {sys.argv[1]}")
open(sys.argv[2], "w").write(head + body + tail)
print(f"slvt_heavy_def: {count} RVT cells named as SLVT in {sys.argv[2]}")
