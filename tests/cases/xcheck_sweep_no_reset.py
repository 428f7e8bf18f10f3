#!/usr/bin/env python3
# Remove the reset of the sweep

import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: xcheck_sweep_no_reset.py NETLIST OUTPUT")
if not os.path.isfile(sys.argv[1]):
    sys.exit(f"xcheck_sweep_no_reset: netlist {sys.argv[1]} is missing")
text = open(sys.argv[1]).read()

# Tie the rst pin of the sweep instance low
# Its done flag then keeps the unknown value it powers up with, and so does
# req_ready, which waits for that flag.
instance = re.search(r"^\s*\\l2_sweep\S*\s+u_sweep\s*\((.*?)\);", text, re.M | re.S)
if instance is None:
    sys.exit(f"xcheck_sweep_no_reset: no u_sweep instance in {sys.argv[1]}")
pins = instance.group(1)
tied, count = re.subn(r"\.rst\([^()]*\)", ".rst(1'b0)", pins)
if count != 1:
    sys.exit(f"xcheck_sweep_no_reset: u_sweep has {count} rst pins")
text = text[:instance.start(1)] + tied + text[instance.end(1):]
open(sys.argv[2], "w").write(text)
print("xcheck_sweep_no_reset: tied u_sweep rst low")
