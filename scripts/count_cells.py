#!/usr/bin/env python3
"""Print cell counts of a yosys stat report: all cells, macros, buffers, ties and logic cells."""
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: count_cells.py SYNTH_STAT")

counts = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+\S+\s+((?:sg13g2_|RM_IHPSG13)\w+)\s*$", line)
    if match:
        counts[match[2]] = counts.get(match[2], 0) + int(match[1])
if not counts:
    sys.exit(f"no cell lines in {sys.argv[1]}")

macros = sum(number for name, number in counts.items() if name.startswith("RM_IHPSG13"))
buffers = sum(number for name, number in counts.items() if re.match(r"sg13g2_buf_\d+$", name))
ties = sum(number for name, number in counts.items() if name.startswith("sg13g2_tie"))
flops = sum(number for name, number in counts.items() if re.match(r"sg13g2_s?df", name))
total = sum(counts.values())
print(f"cells {total} macros {macros} buffers {buffers} ties {ties} flops {flops} logic_cells {total - macros - buffers - ties}")
