#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_sdc_liberty.py  Kit Liberty with the clock gate arcs mended
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

# A clock gate held open (SE at 1 in shift) would pass no rising edge,
# because the condition of its falling-only arc disables the default arc.
# The condition is dropped, as the sign-off's timing sessions do, so that
# the registers behind the gates count towards the mean clock arrival.
GATE_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
for name in sys.argv[2:]:
    source = Path(name)
    if not source.is_file():
        sys.exit(f"missing Liberty file {source}")
    if source.suffix != ".lib":
        print(source)
        continue
    text, count = GATE_CONDITION.subn(r"\1", source.read_text(errors="replace"))
    if not count:
        print(source)
        continue
    mended = folder / source.name
    mended.write_text(text)
    print(mended)
