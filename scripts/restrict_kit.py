#!/usr/bin/env python3

import argparse
import os
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SRAMS = [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
]

DRIVE_12_16 = re.compile(r"_(12|16)$")
STACK_FAMILIES = re.compile(r"__(a2111|o2111|a41|o41)(o|oi|a|ai)_\d+$")
DELAY_CELLS = re.compile(r"__(dlygate|dlymetal)")

# Cells the flow avoids although the approved list allows them: probes carry
# shapes on every layer, and the lpflow cells need a second supply.
FLOW_AVOID = re.compile(r"__(probe_p|probec_p|lpflow_)")

CELL_HEAD = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
LATCH_HEAD = re.compile(r"\blatch\s*\(")
SPECIAL = re.compile(r'"[^"]*"|/\*.*?\*/|[{}]', re.S)


def group_end(text, start):
    """Index just past the brace that closes the group whose '{' is at start."""
    depth = 0
    index = start
    while True:
        match = SPECIAL.search(text, index)
        if not match:
            raise ValueError("unbalanced braces")
        token = match.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return match.end()
        index = match.end()


def liberty_cells(text):
    """Yield (name, start, end) of every cell group, start at its line start."""
    position = 0
    while True:
        match = CELL_HEAD.search(text, position)
        if not match:
            return
        brace = match.end() - 1
        end = group_end(text, brace)
        start = text.rfind("\n", 0, match.start()) + 1
        yield match.group(1), start, end
        position = end


def exclusion_reason(name, body):
    if DRIVE_12_16.search(name):
        return "drive 12 or 16"
    if STACK_FAMILIES.search(name):
        return "four-high series stack"
    if DELAY_CELLS.search(name):
        return "delay cell"
    if LATCH_HEAD.search(body):
        return "latch group"
    return None


def filtered_liberty(text, excluded):
    pieces = []
    position = 0
    for name, start, end in liberty_cells(text):
        if name in excluded:
            pieces.append(text[position:start])
            position = end
            if position < len(text) and text[position] == "\n":
                position += 1
    pieces.append(text[position:])
    return "".join(pieces)


def sram_liberty_for_flow(text):
    """Drop the 0.04 ns max_transition from the addr and wmask buses."""
    out = []
    bus = None
    removed = 0
    for line in text.splitlines(keepends=True):
        head = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if head:
            bus = head.group(1)
        if bus and re.match(r"(addr|wmask)\d", bus) and re.match(r"\s*max_transition\s*:", line):
            removed += 1
            continue
        out.append(line)
    return "".join(out), removed


def sram_lef_with_antenna(text):
    """Give every input pin a gate area, so that the router repairs antennas into it."""
    out = []
    added = 0
    for line in text.splitlines(keepends=True):
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA 0.06 ;\n")
            added += 1
    return "".join(out), added


def cell_lef_for_antennas(text):
    """The cells' LEF with antenna areas that match their layouts.

    The kit's LEF gives the diode cell's pin an ANTENNAGATEAREA equal to its
    diffusion, though the cell's layout holds no poly, so check_antennas
    counted every diode as gate area as well. The copy keeps the diffusion
    and drops that gate area from every antenna cell. Any other input pin
    without a gate area gets 0.06 um2.
    """
    out = []
    antenna_cell = False
    in_pin = False
    pin_lines = []
    dropped = added = cells = 0
    for line in text.splitlines(keepends=True):
        if re.match(r"MACRO\s+\S+", line):
            antenna_cell = False
        if re.match(r"\s*CLASS\s+CORE\s+ANTENNACELL\s*;", line):
            antenna_cell = True
            cells += 1
        if re.match(r"\s*PIN\s+\S+", line):
            in_pin = True
            pin_lines = []
        if not in_pin:
            out.append(line)
            continue
        if antenna_cell and re.match(r"\s*ANTENNAGATEAREA\s", line):
            dropped += 1
            continue
        pin_lines.append(line)
        if re.match(r"\s*END\s+\S+", line):
            in_pin = False
            body = "".join(pin_lines)
            if (not antenna_cell and re.search(r"^\s*DIRECTION\s+INPUT\s*;", body, re.M)
                    and not re.search(r"^\s*ANTENNAGATEAREA\s", body, re.M)):
                for index, pin_line in enumerate(pin_lines):
                    if re.match(r"\s*DIRECTION\s+INPUT\s*;", pin_line):
                        indent = re.match(r"\s*", pin_line).group(0)
                        pin_lines.insert(index + 1, f"{indent}ANTENNAGATEAREA 0.06 ;\n")
                        added += 1
                        break
            out.extend(pin_lines)
    return "".join(out), cells, dropped, added


def write(path, text, generator_line):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(generator_line)
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    cells_lib = os.path.join(args.pdk, "libs.ref", "sky130_fd_sc_hd", "lib")
    sram_ref = os.path.join(args.pdk, "libs.ref", "sky130_sram_macros")
    generated = "generated by scripts/restrict_kit.py from the installed sky130A kit"

    # EXCLUDED CELLS
    # Every corner is read, so that a cell that only one view marks as a latch is still caught.
    texts = {}
    excluded = {}
    all_cells = set()
    for corner in CORNERS:
        path = os.path.join(cells_lib, f"sky130_fd_sc_hd__{corner}.lib")
        with open(path) as handle:
            texts[corner] = handle.read()
        for name, start, end in liberty_cells(texts[corner]):
            all_cells.add(name)
            reason = exclusion_reason(name, texts[corner][start:end])
            if reason and name not in excluded:
                excluded[name] = reason
    if not excluded or not any(r == "latch group" for r in excluded.values()):
        sys.exit("restrict_kit: no latch found by its group, the Liberty parse is wrong")

    lines = [f"{name} {excluded[name]}\n" for name in sorted(excluded)]
    write(os.path.join(args.out, "excluded.txt"), "".join(lines), f"# {generated}\n")

    avoid = sorted(name for name in all_cells if FLOW_AVOID.search(name) and name not in excluded)
    dont_use = sorted(excluded) + avoid
    write(os.path.join(args.out, "dont_use.txt"), "".join(f"{n}\n" for n in dont_use), f"# {generated}\n")

    # RUN-TIME LIBERTY COPIES
    for corner in CORNERS:
        text = filtered_liberty(texts[corner], excluded)
        left = {name for name, _, _ in liberty_cells(text)}
        if left & set(excluded):
            sys.exit(f"restrict_kit: {corner} copy still holds excluded cells")
        write(os.path.join(args.out, "lib", f"sky130_fd_sc_hd__{corner}.lib"), text, f"/* {generated} */\n")

    # SRAM VIEWS
    # The signoff and SDC views keep the 0.04 ns pin limit. Only the flow's copy
    # drops it, because repair_design stops on it at the slow corner.
    for sram in SRAMS:
        with open(os.path.join(sram_ref, "lib", f"{sram}_TT_1p8V_25C.lib")) as handle:
            text, removed = sram_liberty_for_flow(handle.read())
        if removed == 0:
            sys.exit(f"restrict_kit: no addr or wmask limit found in {sram}")
        # One copy for each corner of the flow, since a library name may be loaded only once.
        for corner in ("ss", "ff"):
            named = re.sub(r"^library\s*\(\s*(\w+)\s*\)", rf"library (\1_{corner})", text, count=1, flags=re.M)
            write(os.path.join(args.out, "sram", f"{sram}_{corner}.lib"), named, f"/* {generated} */\n")

        with open(os.path.join(sram_ref, "lef", f"{sram}.lef")) as handle:
            text, added = sram_lef_with_antenna(handle.read())
        if added == 0:
            sys.exit(f"restrict_kit: no input pin found in {sram}.lef")
        write(os.path.join(args.out, "sram", f"{sram}.lef"), text, f"# {generated}\n")

    # CELL LEF
    with open(os.path.join(args.pdk, "libs.ref", "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")) as handle:
        text, cells, dropped, added = cell_lef_for_antennas(handle.read())
    if cells == 0 or dropped == 0:
        sys.exit("restrict_kit: no antenna cell with a gate area found in the cells' LEF")
    write(os.path.join(args.out, "lef", "sky130_fd_sc_hd.lef"), text, f"# {generated}\n")
    print(f"restrict_kit: cells' LEF: gate area dropped from {dropped} pins of {cells} antenna cells, "
          f"0.06 um2 given to {added} input pins")

    counts = {}
    for reason in excluded.values():
        counts[reason] = counts.get(reason, 0) + 1
    summary = ", ".join(f"{count} {reason}" for reason, count in sorted(counts.items()))
    print(f"restrict_kit: {len(excluded)} excluded cells ({summary}), {len(avoid)} more avoided by the flow")


if __name__ == "__main__":
    main()
