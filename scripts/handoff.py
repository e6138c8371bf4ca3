#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff.py  Hand-off folder check and manifest
# ----------------------------------------------------------------------------

import argparse
import datetime
import hashlib
import mmap
import re
import shutil
import struct
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--files", required=True)
parser.add_argument("--stamps", required=True)
parser.add_argument("--source", action="append", default=[], metavar="FILE=SOURCE")
parser.add_argument("--verdict", action="append", default=[], metavar="FILE=PATTERN")
parser.add_argument("--merged", action="append", default=[], metavar="GDS=STRUCTURE")
parser.add_argument("--rcx-rules", action="append", default=[], metavar="LEVEL=RULES")
parser.add_argument("--checkout", default=".")
args = parser.parse_args()

folder = Path(args.folder)
manifest_path = folder / "MANIFEST"


def pairs(values, option):
    result = []
    for value in values:
        key, _, rest = value.partition("=")
        if not key or not rest:
            sys.exit(f"handoff: {option} expects KEY=VALUE, got {value}")
        result.append((key, rest))
    return result


def stop(problems):
    for problem in problems:
        print(f"handoff: {problem}")
    print(f"handoff: FAIL, {len(problems)} problem(s), no MANIFEST written")
    sys.exit(1)


# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

entries = []
for line in Path(args.files).read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 4:
        sys.exit(f"handoff: unparsed line in {args.files}: {line}")
    entries.append(fields)
listed = {entry[0] for entry in entries}

# ----------------------------------------------------------------------------
# Reports copied in, then presence of every file
# ----------------------------------------------------------------------------

manifest_path.unlink(missing_ok=True)
problems = []
for name, source in pairs(args.source, "--source"):
    if name not in listed:
        sys.exit(f"handoff: --source names {name}, which {args.files} does not list")
    target = folder / name
    target.unlink(missing_ok=True)
    if Path(source).is_file():
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
    else:
        problems.append(f"{name} is missing, its source {source} does not exist")

for name, _, _, stamp in entries:
    path = folder / name
    if not path.is_file():
        if not any(problem.startswith(f"{name} ") for problem in problems):
            problems.append(f"{name} is missing")
    elif path.stat().st_size == 0:
        problems.append(f"{name} is empty")
    if stamp != "-" and not (Path(args.stamps) / stamp).is_file():
        problems.append(f"{name}: stamp {Path(args.stamps) / stamp} is missing, so its stage did not finish")

for path in sorted(folder.rglob("*")):
    name = path.relative_to(folder).as_posix()
    if path.is_file() and name not in listed and name not in ("MANIFEST", "MANIFEST.new"):
        problems.append(f"{name} is in the folder but not listed in {args.files}")

if problems:
    stop(problems)

# ----------------------------------------------------------------------------
# Extraction corners, verdicts and merged layout
# ----------------------------------------------------------------------------

notes = []
for level, rules in pairs(args.rcx_rules, "--rcx-rules"):
    text = Path(rules).read_text(errors="replace") if Path(rules).is_file() else ""
    match = re.search(r"^DensityRate\s+(\d+)", text, re.MULTILINE)
    if not match:
        problems.append(f"no DensityRate line in the extraction rules {rules} of {level}")
        continue
    corners = int(match.group(1))
    if corners != 1:
        problems.append(f"the extraction rules {rules} of {level} hold {corners} corners, the hand-off one SPEF")
        continue
    notes.append(("extraction", f"{level}: one extraction corner, so one SPEF, extracted by OpenRCX with {rules}"))

for name, pattern in pairs(args.verdict, "--verdict"):
    lines = [line for line in (folder / name).read_text(errors="replace").splitlines() if line.strip()]
    if not lines or not re.match(pattern, lines[-1]):
        problems.append(f"{name} does not end in a verdict line matching {pattern}")
        continue
    notes.append(("verdict", f"{name}: {lines[-1]}"))


def structures(path):
    """Element count of every structure of a GDS file, and the count of
    references to each structure name"""
    counts = {}
    references = {}
    current = None
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        offset = 0
        size = len(data)
        while offset + 4 <= size:
            length, kind = struct.unpack_from(">HB", data, offset)
            if length < 4:
                raise ValueError(f"record of length {length} at byte {offset}")
            if kind in (0x06, 0x12):
                text = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace")
                if kind == 0x06:
                    current = text
                    counts[current] = 0
                else:
                    references[text] = references.get(text, 0) + 1
            elif kind in (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x2D) and current is not None:
                counts[current] += 1
            elif kind == 0x04:
                return counts, references
            offset += length
    raise ValueError("no ENDLIB record")


merged = dict(pairs(args.merged, "--merged"))
for name in merged:
    if name not in listed:
        sys.exit(f"handoff: --merged names {name}, which {args.files} does not list")
for name, *_ in entries:
    if not name.endswith(".gds"):
        continue
    try:
        counts, references = structures(folder / name)
    except ValueError as error:
        problems.append(f"{name} is not a readable GDS file: {error}")
        continue
    tops = sorted(cell for cell in counts if cell not in references)
    notes.append(("layout", f"{name}: {len(counts)} structures, top structure {', '.join(tops)}"))
    if name in merged:
        if counts.get(merged[name], 0) == 0:
            problems.append(f"{name} holds no layout of {merged[name]}")
            continue
        notes.append(("layout", f"{name}: {merged[name]} merged with {counts[merged[name]]} elements"))
    undefined = sorted(cell for cell in references if cell not in counts)
    if undefined:
        notes.append(("layout", f"{name}: placed by name only, without layout: "
                      + ", ".join(f"{cell} ({references[cell]} placements)" for cell in undefined)))

if problems:
    stop(problems)

# ----------------------------------------------------------------------------
# Checkout
# ----------------------------------------------------------------------------


def git(*words):
    result = subprocess.run(["git", "-C", args.checkout, *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


commit = git("rev-parse", "HEAD").strip()
changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
tree = f"dirty, {len(changed)} paths changed or untracked" if changed else "clean"

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


rows = []
total = 0
for name, made_by, stage, stamp in entries:
    path = folder / name
    size = path.stat().st_size
    total += size
    inputs = (Path(args.stamps) / stamp).read_text().strip()[:12] if stamp != "-" else "-"
    rows.append("\t".join([name, str(size), sha256(path), made_by, stage, inputs]))

written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
header = [
    "# MANIFEST  Hand-off of the VRF block, vrf_top with eight vrf_bank",
    f"# commit\t{commit}",
    f"# tree\t{tree}",
    f"# written\t{written}",
    "# liberty\tslow is SS, typical TT, fast FF; tables over the input transition with the SDC's derates",
]
header += [f"# {key}\t{text}" for key, text in notes]
header += [
    "# inputs\tfirst 12 hex digits of the flow stamp, the hash of the stage's inputs",
    "file\tbytes\tsha256\tmade_by\tstage\tinputs",
]
temporary = manifest_path.with_suffix(".new")
temporary.write_text("\n".join(header + rows) + "\n")
temporary.rename(manifest_path)
print(f"handoff: {manifest_path} lists {len(rows)} files, {total / 1e6:.1f} MB, commit {commit[:12]} ({tree})")
