"""Gives a placed partition's timing view an ideal clock, as the top has one before its tree."""

import re
import sys

# Before the clock tree, write_timing_model measures the bare clock net to
# every flop (over 1 ns and 400 fF in a bank). We drop those clock-tree arcs
# and give the clock pin the load of one tree buffer.
CLOCK_PIN_LOAD = 2.0

path = sys.argv[1]
text = open(path).read()
clock_pins = set()


def drop_tree_arc(match):
    return "" if re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", match.group(0)) else match.group(0)


def pin_body(match):
    body = match.group(2)
    if not re.search(r"(min|max)_clock_tree_path", body):
        return match.group(0)
    clock_pins.add(match.group(1))
    body = re.sub(r"\n\s*timing\(\) \{[^{}]*(\{[^{}]*\}[^{}]*)*\}", drop_tree_arc, body)
    body = re.sub(r"capacitance\s*:\s*[\d.]+;", f"capacitance : {CLOCK_PIN_LOAD};", body, count=1)
    return f'pin("{match.group(1)}") {{{body}\n    }}'


text = re.sub(r'pin\("(\w+)"\) \{(.*?)\n    \}', pin_body, text, flags=re.S)
if not clock_pins:
    sys.exit(f"{path}: no clock-tree arcs found")
open(path, "w").write(text)
print(f"{path}: ideal clock on {', '.join(sorted(clock_pins))}")
