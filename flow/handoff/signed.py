#!/usr/bin/env python3
# Files as a sign-off run read them

import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Read the checksums that the run recorded of its inputs
# Usage: signed.py RUN FILE... where FILE may be SOURCE=COPY to hold a copy to the source's checksum.
run = sys.argv[1]
report = os.path.join(run, "report.json")
if not os.path.isfile(report):
    sys.exit(f"hand-off: no sign-off run in {run} ({report} is missing); run make signoff first")
with open(report) as handle:
    inputs = json.load(handle).get("inputs")
if not inputs:
    sys.exit(f"hand-off: {report} lists no inputs, so nothing can be matched to it")

# Compare each file with the run's checksum of it
faults = 0
for word in sys.argv[2:]:
    source, _, copy = word.partition("=")
    copy = copy or source
    if source not in inputs:
        print(f"hand-off: {run} did not read {source}")
        faults += 1
    elif not os.path.isfile(copy):
        print(f"hand-off: {copy} is missing")
        faults += 1
    elif sha256(copy) != inputs[source]:
        print(f"hand-off: {copy} is not the {source} that {run} read; "
              f"sign off the new layout or rebuild the one that was signed off")
        faults += 1
sys.exit(1 if faults else 0)
