#!/usr/bin/env python3
"""Wire budget of an SRAM address pin from the kit's ss tables (doc/plan.rst, "SRAM pin drivers")."""

import bisect
import os
import re
import sys

PIN_CAP = 0.00689  # pF, addr and wmask pins of the ss SRAM views
LIMIT = 0.040  # ns, 10-90% at the pin
SCALE = 0.8 / 0.6  # the cells' 20-80% slew read at 10-90%


def cell(text, name):
    start = text.find(f'cell ("sky130_fd_sc_hd__{name}")')
    if start < 0:
        sys.exit(f"budget: no cell {name}")
    end = text.find("\n    cell (", start + 10)
    return text[start:end]


def table(text, key):
    match = re.search(key + r'\s*\("[^"]*"\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);'
                      r'\s*values\s*\((.*?)\);', text, re.S)
    if not match:
        sys.exit(f"budget: no {key} table")
    slews = [float(x) for x in match.group(1).split(",")]
    loads = [float(x) for x in match.group(2).split(",")]
    values = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
    return slews, loads, values


def lookup(grid, slew, load):
    slews, loads, values = grid

    def bracket(axis, x):
        k = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
        return k, (x - axis[k]) / (axis[k + 1] - axis[k])

    i, fi = bracket(slews, slew)
    j, fj = bracket(loads, load)
    return (values[i][j] * (1 - fi) * (1 - fj) + values[i + 1][j] * fi * (1 - fj)
            + values[i][j + 1] * (1 - fi) * fj + values[i + 1][j + 1] * fi * fj)


def main():
    kit = os.environ.get("KIT_DIR") or sys.exit("budget: set KIT_DIR")
    with open(f"{kit}/lib/sky130_fd_sc_hd__ss_100C_1v60.lib") as handle:
        text = handle.read()
    inverter = cell(text, "clkinv_8")
    rise = table(inverter, "rise_transition")
    fall = table(inverter, "fall_transition")
    input_cap = float(re.search(r'pin \("A"\).*?capacitance\s*:\s*([0-9.]+)', inverter, re.S).group(1))

    print("u_first input  u_first edge (ns)  wire budget at u_last (fF)")
    for source in (0.05, 0.08, 0.12):
        # u_first drives u_last's input and about 1 fF of wire.
        edge_rise = lookup(rise, source, input_cap + 0.001)
        edge_fall = lookup(fall, source, input_cap + 0.001)
        wire = 0.0
        while wire < 5.0:
            load = PIN_CAP + wire * 1e-3
            slew = max(lookup(fall, edge_rise, load), lookup(rise, edge_fall, load)) * SCALE
            if slew > LIMIT:
                break
            wire += 0.01
        print(f"{source:13.3f}  {edge_rise:.4f} / {edge_fall:.4f}    {wire - 0.01:.2f}")


if __name__ == "__main__":
    main()
