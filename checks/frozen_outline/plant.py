#!/usr/bin/env python3
"""Frozen outline bad input."""
import re
import sys

# Move the die's east edge and the first signal pin by one site
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, count = re.subn(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                      lambda match: f"DIEAREA ( 0 0 ) ( {int(match.group(1)) - 480} {match.group(2)} )", text, count=1)
if count != 1:
    sys.exit(f"plant: no DIEAREA in {source}")
pins = text.index("\nPINS ")
match = re.compile(r"(- (?!VDD|VSS)\S+ \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \))", re.S).search(text, pins)
if not match:
    sys.exit(f"plant: no placed signal pin in {source}")
text = text[:match.start(2)] + str(int(match.group(2)) + 480) + text[match.end(2):]
open(target, "w").write(text)
print(f"plant: die 0.48 um narrower and pin {match.group(1).split()[1]} 0.48 um east in {target}")
