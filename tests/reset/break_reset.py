#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: break_reset.py NETLIST BROKEN_NETLIST OUTPUT_PORT")
source, broken, port = sys.argv[1:]
text = open(source).read()

# DRIVERS
instance_pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
drivers = {}
for match in instance_pattern.finditer(text):
    pins = dict(pin_pattern.findall(match[3]))
    for pin in ("Q", "X", "Y"):
        if pin in pins:
            drivers[pins[pin]] = (match, pins)

# FLOP BEHIND THE PORT
# Buffers and the hold repair's delay cells are passed through.
net = port
while True:
    if net not in drivers:
        sys.exit(f"no cell drives {net} on the way from {port}")
    match, pins = drivers[net]
    if re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", match[1]):
        net = pins["A"]
        continue
    break
if "RESET_B" not in pins:
    sys.exit(f"{port} is driven by {match[1]} {match[2]}, which has no reset pin")

# TIE THE RESET HIGH
cell = re.sub(r"\.RESET_B\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", match[0])
open(broken, "w").write(text[:match.start()] + cell + text[match.end():])
print(f"break_reset: {match[1]} {match[2]} drives {port}, its RESET_B ({pins['RESET_B']}) is tied high")
