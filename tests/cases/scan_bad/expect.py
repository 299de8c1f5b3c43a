#!/usr/bin/env python3
"""Passes when the scan shift check failed on every fault of the case, and only there."""

import json
import sys

EXPECTED = {
    0: None,
    1: None,
    2: "7 flops, stitched with 6",
    3: "5 flops, stitched with 6",
    4: "scan_out stuck at",
    5: "scan_out stuck at",
    6: "not traced",
}
PROBLEM = "scan flops on no chain"

report = json.load(open(sys.argv[1]))
misses = []
if report["verdict"] != "fail":
    misses.append(f"verdict {report['verdict']}")
levels = report["levels"]
chains = {entry["chain"]: entry for entry in levels[0]["chains"]} if len(levels) == 1 else {}
for chain, words in EXPECTED.items():
    entry = chains.get(chain)
    if entry is None:
        misses.append(f"chain {chain} not in the report")
    elif words is None and entry["result"] != "pass":
        misses.append(f"chain {chain} failed ({entry['reason']})")
    elif words is not None and (entry["result"] != "fail" or words not in (entry["reason"] or "")):
        misses.append(f"chain {chain} gave {entry['result']} ({entry['reason']}), expected '{words}'")
problems = [problem for level in levels for problem in level["problems"]] + report["setup"]
if not any(PROBLEM in problem for problem in problems):
    misses.append(f"no problem '{PROBLEM}'")
others = [problem for problem in problems if PROBLEM not in problem]
if others:
    misses.append("unexpected problems: " + "; ".join(others))
if misses:
    print("scan shift check on the bad case: " + "; ".join(misses))
    sys.exit(1)
print(f"scan shift check failed as expected on chains "
      f"{', '.join(str(chain) for chain, words in EXPECTED.items() if words)} and passed chains 0 and 1")
