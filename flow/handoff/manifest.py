#!/usr/bin/env python3
# Hand-off manifest

import csv
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Name the commit, and mark a tree with changes or new files
# Usage: manifest.py MANIFEST FOLDER ENTRY... with each ENTRY file|level|kit|run|source|made_by.
manifest, folder = sys.argv[1], sys.argv[2]
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
if changes.strip():
    commit += "-dirty"

# Read each run's verdict and input checksums
entries = [entry.split("|") for entry in sys.argv[3:]]
reports = {}
for run in sorted({entry[3] for entry in entries}):
    with open(os.path.join(run, "report.json")) as handle:
        reports[run] = json.load(handle)

# List every view with its checksum beside the run's
# A copy of a file that the run read must carry the run's checksum of it. A copy of the run's own
# parasitics is marked as its output, and other views have no checksum in the run to match.
rows = []
faults = 0
for name, level, kit, run, source, made_by in entries:
    path = os.path.join(folder, name)
    digest = sha256(path)
    report = reports[run]
    if made_by != "copy":
        recorded = "-"
    elif source.startswith(run + "/"):
        recorded = "run output"
    elif source not in report["inputs"]:
        recorded = "-"
    else:
        recorded = report["inputs"][source]
        if recorded != digest:
            print(f"hand-off: {path} does not carry the checksum that {run} recorded for {source}")
            faults += 1
    rows.append([name, level, kit, os.path.getsize(path), digest, recorded, source, made_by,
                 run, report.get("verdict", "missing"), commit])
if faults:
    sys.exit(1)

# Write the manifest
with open(manifest + ".new", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["file", "level", "kit", "size_bytes", "sha256", "signoff_sha256", "source", "made_by",
                     "signoff_run", "verdict", "git_commit"])
    writer.writerows(rows)
os.replace(manifest + ".new", manifest)
print(f"hand-off manifest: {len(rows)} files in {manifest} at {commit}")
