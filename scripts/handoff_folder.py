#!/usr/bin/env python3
# ==============================================================================
# handoff_folder.py
# One level's hand-off folder with its manifest
# ==============================================================================
# Usage: python3 scripts/handoff_folder.py OUT_DIR COMMIT ITEM...
# ITEM is DEST=SOURCE for a file or note:TEXT for a line of NOTES.txt.

import hashlib
import os
import shutil
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


if len(sys.argv) < 4:
    sys.exit("usage: handoff_folder.py OUT_DIR COMMIT ITEM...")
out_dir = os.path.normpath(sys.argv[1])
commit = sys.argv[2]

# ------------------------------------------------------------------------------
# Items
# ------------------------------------------------------------------------------
files = {}
notes = []
for item in sys.argv[3:]:
    if item.startswith("note:"):
        notes.append(item[len("note:"):])
        continue
    dest, separator, source = item.partition("=")
    if not separator or not dest or not source:
        fail(f"unreadable item {item!r}")
    if dest in files:
        fail(f"{dest} is given twice")
    files[dest] = source

for dest, source in files.items():
    if not os.path.isfile(source):
        fail(f"missing {source}")
    if os.path.getsize(source) == 0:
        fail(f"empty {source}")

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------
# The folder is built beside its final place and replaces it only when whole.
work_dir = out_dir + ".new"
shutil.rmtree(work_dir, ignore_errors=True)
for dest, source in files.items():
    target = os.path.join(work_dir, dest)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)

if notes:
    with open(os.path.join(work_dir, "NOTES.txt"), "w") as stream:
        stream.writelines(f"{note}\n" for note in notes)
    files["NOTES.txt"] = "handoff.mk"

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------
rows = [("path", "bytes", "sha256", "commit", "source")]
for dest in sorted(files):
    target = os.path.join(work_dir, dest)
    rows.append((dest, str(os.path.getsize(target)), sha256(target), commit, files[dest]))
with open(os.path.join(work_dir, "MANIFEST.tsv"), "w") as stream:
    stream.writelines("\t".join(row) + "\n" for row in rows)

shutil.rmtree(out_dir, ignore_errors=True)
os.rename(work_dir, out_dir)
print(f"{out_dir}: {len(files)} files, commit {commit}")
