#!/usr/bin/env python3
# Cut one scan chain link

import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: scan_cut_link.py NETLIST OUTPUT")
if not os.path.isfile(sys.argv[1]):
    sys.exit(f"scan_cut_link: netlist {sys.argv[1]} is missing")
text = open(sys.argv[1]).read()

# Tie the scan input of the 500th scan flip-flop low
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(.*?\.SI\(([^()]*)\)", text, re.M | re.S))
if len(flops) < 500:
    sys.exit(f"scan_cut_link: only {len(flops)} scan flip-flops in {sys.argv[1]}")
flop = flops[499]
start, end = flop.span(2)
text = text[:start] + "1'b0" + text[end:]
open(sys.argv[2], "w").write(text)
print(f"scan_cut_link: tied SI of {flop.group(1)} low (was {flop.group(2).strip()})")
