#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# saif_scope.py  Keeps one top-level scope of a SAIF file
# ----------------------------------------------------------------------------

import re
import sys

source_path, scope, out_path = sys.argv[1:4]

# OpenSTA stops at a second top-level INSTANCE, and the simulator writes one
# for every package beside the bench, so only the bench's scope is copied.
parenthesis = re.compile(r"(?<!\\)[()]")
instance = re.compile(r"^\s*\(INSTANCE\s+(\S+)")

depth = 0
keep = True
kept = 0
with open(source_path) as source, open(out_path, "w") as out:
    for line in source:
        if depth == 1:
            match = instance.match(line)
            if match:
                keep = match.group(1) == scope
                kept += keep
        if keep or depth == 0:
            out.write(line)
        for mark in parenthesis.findall(line):
            depth += 1 if mark == "(" else -1
        if depth == 1 and not keep:
            keep = True

if depth != 0:
    sys.exit(f"saif_scope: {source_path} ends at depth {depth}")
if kept != 1:
    sys.exit(f"saif_scope: {source_path} has {kept} top-level scopes named {scope}")
