#!/usr/bin/env python3
"""Put the timing groups of each pin of a Liberty file in a fixed order.

write_timing_model writes the timing groups of a pin that is timed against
two clocks in an order that changes from one session to the next: run 17's
slow model listed scan_en's bus_clk arcs first in one build and its
core_clk arcs first in the next, from the same layout. Each run of timing
groups that follow one another inside one group is sorted here by related
pin, timing type and then the group's text. Nothing else is changed.

Usage: liberty_arc_order.py INPUT OUTPUT
"""

import re
import sys

TIMING_OPEN = re.compile(r"^\s*timing\s*\(\s*\)\s*\{\s*$")
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]*)"?\s*;\s*$')


def fail(message):
    print(f"liberty_arc_order: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def depth_change(line):
    return line.count("{") - line.count("}")


def read_group(lines, start):
    """Return the end index (exclusive) of the group that opens at start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += depth_change(lines[index])
        if depth == 0:
            return index + 1
    fail(f"the group that opens on line {start + 1} is not closed")


def group_key(block):
    """Related pin and timing type of a timing group, at its own level."""
    key = {"related_pin": "", "timing_type": ""}
    depth = 0
    for line in block:
        if depth == 1:
            match = ATTRIBUTE.match(line)
            if match:
                key[match.group(1)] = match.group(2)
        depth += depth_change(line)
    return (key["related_pin"], key["timing_type"], "".join(block))


def order(lines):
    out = []
    index = 0
    runs = 0
    while index < len(lines):
        if not TIMING_OPEN.match(lines[index]):
            out.append(lines[index])
            index += 1
            continue
        blocks = []
        while index < len(lines) and TIMING_OPEN.match(lines[index]):
            end = read_group(lines, index)
            blocks.append(lines[index:end])
            index = end
        if len(blocks) > 1:
            runs += 1
        for block in sorted(blocks, key=group_key):
            out.extend(block)
    return out, runs


def main():
    if len(sys.argv) != 3:
        fail("usage: liberty_arc_order.py INPUT OUTPUT")
    try:
        with open(sys.argv[1]) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    if not any(TIMING_OPEN.match(line) for line in lines):
        fail(f"{sys.argv[1]} has no timing group")
    out, runs = order(lines)
    if sorted(out) != sorted(lines):
        fail("the ordered file does not hold the same lines")
    with open(sys.argv[2], "w") as handle:
        handle.writelines(out)
    print(f"liberty_arc_order: {runs} runs of timing groups put in order in {sys.argv[2]}")


if __name__ == "__main__":
    main()
