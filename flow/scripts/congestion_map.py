#!/usr/bin/env python3
"""Sum the global router's congestion report into bins and print the fullest ones."""
import re
import sys
from collections import Counter

report, size = sys.argv[1], float(sys.argv[2]) if len(sys.argv) > 2 else 40.0
bins = Counter()
kinds = Counter()
kind = None
overflow = 0
for line in open(report):
    if line.startswith("violation type:"):
        kind = line.split(":", 1)[1].strip()
    match = re.search(r"overflow:(\d+)", line)
    if match:
        overflow = int(match.group(1))
    match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", line)
    if match:
        x, y = float(match.group(1)), float(match.group(2))
        bins[(int(x // size), int(y // size))] += overflow
        kinds[kind] += overflow
print("overflow by direction: " + ", ".join(f"{k} {v}" for k, v in kinds.items()))
print(f"total {sum(bins.values())}")
for (bx, by), value in bins.most_common(int(sys.argv[3]) if len(sys.argv) > 3 else 15):
    print(f"x {bx * size:6.0f} to {(bx + 1) * size:4.0f}  y {by * size:6.0f} to {(by + 1) * size:4.0f}  {value}")
