"""Passes when the top's floorplan check failed on the strap that break_top.py drew, and on nothing else."""

import json
import sys

items = json.load(open(sys.argv[1]))
failed = [item for item in items if item["status"] == "FAIL"]
strap = [item for item in failed if item["item"] == "M7 free tracks, special nets" and "VDD" in item["message"]]
others = [item for item in failed if item not in strap]
if not strap:
    print("floorplan check missed the VDD strap on the chip's M7 track")
    sys.exit(1)
if others:
    print("floorplan check failed on more than the strap: "
          + "; ".join(f"{item['check']} {item['item']}: {item['message']}" for item in others))
    sys.exit(1)
print(f"floorplan check failed as expected: {strap[0]['message']}")
