#!/usr/bin/env python3
# Simulation log verdict

import re
import sys

name, path = sys.argv[1], sys.argv[2]
expect_fail = sys.argv[3:] == ["expect-fail"]
try:
    lines = open(path, errors="replace").read().splitlines()
except OSError as error:
    sys.exit(f"FAIL {name}: no log ({error})")

# A run on a design with a known fault passes only when the bench ran to its
# end and failed its own checks.
if expect_fail:
    summary = [line for line in lines if re.fullmatch(r"\d+ errors?", line.strip())]
    verdict = [line for line in lines if "BENCH FAIL" in line]
    if summary and verdict and int(summary[-1].split()[0]) > 0:
        first = next(line.strip() for line in lines if "ERROR" in line)
        print(f"PASS {name}: failed as expected with {summary[-1].strip()}, first: {first}")
        sys.exit(0)
    sys.exit(f"FAIL {name}: the run did not fail its own checks")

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
