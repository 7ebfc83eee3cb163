#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain broken at a flop's SCD pin.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--mode", choices=["tie", "skip"], default="tie",
                    help="tie SCD to 1'b0, or connect it to the flop two places up the chain")
args = parser.parse_args()

text = open(args.netlist).read()

# INSTANCES AND DRIVERS
instances = {}
drivers = {}
for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
    cell, name, body = match[1], match[2].strip(), match[3]
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances[name] = (cell, pins, match.span())
    for pin, net in pins.items():
        if pin in OUTPUTS and net:
            drivers[net] = name

# CHAIN TRACE
# Walk back from scan_out through buffers and delay cells, and from each flop through its SCD.
net = f"scan_out[{args.chain}]"
chain = []
seen = set()
while net != f"scan_in[{args.chain}]":
    if net not in drivers:
        sys.exit(f"chain {args.chain}: net {net} has no driver")
    name = drivers[net]
    if name in seen:
        sys.exit(f"chain {args.chain} loops back to {name}")
    seen.add(name)
    cell, pins, _ = instances[name]
    if cell.startswith("sg13g2_sdf"):
        chain.append(name)
        net = pins["SCD"]
    elif re.match(r"sg13g2_(buf|dlygate)", cell):
        net = pins["A"]
    else:
        sys.exit(f"chain {args.chain}: unexpected {cell} {name} on the chain")
chain.reverse()
if len(chain) < 3:
    sys.exit(f"chain {args.chain} has only {len(chain)} flops")

# BREAK
position = len(chain) // 2
victim = chain[position]
if args.mode == "tie":
    source = "1'b0"
else:
    source = instances[chain[position - 2]][1]["Q"]
start, end = instances[victim][2]
statement = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({source} )", text[start:end], count=1)
open(args.output, "w").write(text[:start] + statement + text[end:])
print(f"chain {args.chain}: {len(chain)} flops, SCD of flop {position + 1} ({victim}) now on {source}")
