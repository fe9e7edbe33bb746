#!/usr/bin/env python3
"""Compare a hand-off's manifest with a reference hand-off's.

Usage: changes.py REFERENCE/manifest.txt manifest.txt

Prints each file with its state: same, same-but-date (a SPEF whose only
difference is its *DATE line), changed, new or missing, then a total line.
Exits 1 on a manifest that it cannot read or parse, and on a file of the
reference that the new hand-off lacks.
"""
import os, sys
if len(sys.argv) != 3:
    sys.exit("handoff: ERROR usage: changes.py REFERENCE/manifest.txt manifest.txt")
def read(path):
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("file "):
        sys.exit(f"handoff: ERROR {path} is not a manifest")
    files = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) < 3:
            sys.exit(f"handoff: ERROR unparsed line in {path}: {line}")
        files[fields[0]] = fields[2]
    return files
released, changed = read(sys.argv[1]), read(sys.argv[2])
# A SPEF's header names the time of its extraction, so two extractions of
# the same wires differ in that line alone
def undated(path):
    with open(path, "rb") as handle:
        return [line for line in handle if not line.startswith(b"*DATE ")]
def same_but_date(name):
    if not name.endswith(".spef"):
        return False
    folders = [os.path.dirname(path) for path in sys.argv[1:]]
    return undated(os.path.join(folders[0], name)) == undated(os.path.join(folders[1], name))
print(f"{'file':44} against {sys.argv[1]}")
counts = {}
for name in sorted(set(released) | set(changed)):
    if name not in changed:
        state = "missing"
    elif name not in released:
        state = "new"
    else:
        if released[name] == changed[name]:
            state = "same"
        elif same_but_date(name):
            state = "same-but-date"
        else:
            state = "changed"
    counts[state] = counts.get(state, 0) + 1
    print(f"{name:44} {state}")
print("total: " + ", ".join(f"{count} {state}" for state, count in sorted(counts.items())))
missing = [name for name in sorted(released) if name not in changed]
if missing:
    sys.exit(f"handoff: ERROR {len(missing)} views of the reference are missing: {', '.join(missing)}")
