#!/usr/bin/env python3
"""Passes when the flat timing check failed on the renamed bank port, and for that reason alone."""

import json
import sys

BANKS = [f"u_bank{bank}" for bank in range(4)]
EXPECTED = [f"{bank}/bank_stall of the top's database is missing from the linked design" for bank in BANKS] + \
           [f"{bank}/bank_stall_renamed is left unconnected by linking" for bank in BANKS]

report = json.load(open(sys.argv[1]))
misses = []
if report.get("status") != "fail":
    misses.append(f"status {report.get('status')}")
errors = report.get("errors", [])
if len(errors) != 1:
    misses.append(f"{len(errors)} errors, expected one")
text = " ".join(errors)
misses += [f"no '{words}'" for words in EXPECTED if words not in text]
if "8 block pins differ" not in text:
    misses.append("no count of 8 differing block pins")
if misses:
    print("flat timing check on the bad case: " + "; ".join(misses))
    print("errors: " + " | ".join(errors))
    sys.exit(1)
print("flat timing check on the bad case: failed as expected")
