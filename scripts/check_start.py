#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_start.py  :  ECO start DEF against its recorded checksum
# ----------------------------------------------------------------------

import argparse
import hashlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--sum", dest="sum_path", required=True)
args = parser.parse_args()

# recorded checksum, first line that is not a comment
recorded = None
with open(args.sum_path) as sums:
    for line in sums:
        if line.strip() and not line.startswith("#"):
            recorded = line.split()[0]
            break
if recorded is None or len(recorded) != 64:
    print(f"check_start: FAIL no SHA-256 in {args.sum_path}")
    sys.exit(1)

digest = hashlib.sha256()
with open(args.def_path, "rb") as layout:
    for block in iter(lambda: layout.read(1 << 20), b""):
        digest.update(block)
found = digest.hexdigest()

if found != recorded:
    print(f"check_start: FAIL {args.def_path} has SHA-256 {found}, release 1.1 recorded {recorded}")
    sys.exit(1)
print(f"check_start: PASS {args.def_path} equals release 1.1's start DEF ({found})")
