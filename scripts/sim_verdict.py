#!/usr/bin/env python3
# Simulation log verdict

import re
import sys

name, path = sys.argv[1], sys.argv[2]
try:
    lines = open(path, errors="replace").read().splitlines()
except OSError as error:
    sys.exit(f"FAIL {name}: no log ({error})")

# look for failed checks anywhere
faults = [line for line in lines if re.search(r"\$error|\bERROR\b|Assertion failed|BENCH FAIL|%Error|FATAL", line, re.IGNORECASE)]
if faults:
    sys.exit(f"FAIL {name}: {faults[0].strip()}")

# find the closing line
closing = [line.strip() for line in lines if line.strip()]
if not closing:
    sys.exit(f"FAIL {name}: empty log")
last = closing[-1]
counts = [re.fullmatch(r"(?:\w+: )?(\d+) passed, (\d+) failed(?:, \d+ skipped)?", line.strip()) for line in lines]
counts = [match for match in counts if match]
if last == "BENCH PASS":
    print(f"PASS {name}")
elif counts and int(counts[-1].group(2)) == 0 and int(counts[-1].group(1)) > 0:
    print(f"PASS {name}: {counts[-1].group(0)}")
else:
    sys.exit(f"FAIL {name}: no passing closing line (last: {last})")
