"""Passes when the floorplan check failed on every break that break.py made."""

import json
import sys

items = json.load(open(sys.argv[1]))
failed = {(item["check"], item["item"]) for item in items if item["status"] == "FAIL"}
expected = {
    "macros": "orientation R90",
    "pins": "on the wrong side",
    "keepouts": "placement blockage there",
    "scan": "chain 1",
    "routing": "layers",
}
missing = []
for check, words in expected.items():
    hits = [item for item in items if item["status"] == "FAIL" and item["check"] == check
            and (words in item["message"] or words in item["item"])]
    if not hits:
        missing.append(f"{check} ({words})")
if missing:
    print("floorplan check missed: " + ", ".join(missing))
    sys.exit(1)
print(f"floorplan check failed as expected on {len(failed)} items")
