#!/usr/bin/env python3
import re
import sys

# Routed base slice (run slice-r2) and its core, inside the 1.08 um margins of the 155.52 x 146.88 um die
ROUTED_CELLS_UM2 = 9194.9
ROUTED_TAPS_UM2 = 110.3
ROUTED_MACROS_UM2 = 1732.2
CORE_UM2 = 153.36 * 144.72


def synthesis(folder):
    counts = {}
    with open(f"{folder}/synth_counts.txt") as handle:
        for line in handle:
            key, value = line.split()
            counts[key] = float(value)
    macro_area = 0.0
    with open(f"{folder}/synth_stat.txt") as handle:
        for line in handle:
            match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(fake\S+)\s*$", line)
            if match:
                macro_area += float(match.group(2))
    counts["cell_area_um2"] = counts["area_um2"] - macro_area
    return counts


base = synthesis(sys.argv[1])
revb = synthesis(sys.argv[2])
growth = revb["cell_area_um2"] / base["cell_area_um2"]

print(f"{'':24}{'base':>12}{'revision B':>12}{'change':>10}")
for key in ("cells", "flops", "buffers", "cell_area_um2"):
    change = 100.0 * (revb[key] / base[key] - 1.0)
    print(f"{key:24}{base[key]:12.1f}{revb[key]:12.1f}{change:9.1f}%")

for name, cells in (("base", ROUTED_CELLS_UM2), ("revision B", ROUTED_CELLS_UM2 * growth)):
    total = cells + ROUTED_TAPS_UM2 + ROUTED_MACROS_UM2
    print(f"utilization {name}: {cells:.1f} um2 cells + taps + macros = {total:.1f} um2, "
          f"{100.0 * total / CORE_UM2:.1f}% of the {CORE_UM2:.1f} um2 core")
