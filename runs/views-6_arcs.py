import re
import sys
from pathlib import Path

func_dir, shift_dir = Path(sys.argv[1]), Path(sys.argv[2])
corners = sys.argv[3:]
LOAD = 4  # index of 0.03354 pF in the output tables


# Pins of a model: name to (direction, [(related pin, timing type, {table: values})]).
def read_model(path):
    text = path.read_text()
    pins = {}
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\) \{', text):
        depth = 0
        for end in range(text.index("{", match.start()), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        body = text[match.start():end + 1]
        arcs = []
        for group in body.split("timing() {")[1:]:
            related = re.search(r'related_pin : "([^"]+)"', group)
            kind = re.search(r"timing_type : (\w+)", group).group(1)
            tables = {name: [float(value) for value in values.split(",")] for name, values in
                      re.findall(r'(\w+)\((?:scalar|template_1)\) \{.*?values\("([^"]+)"\)', group, re.S)}
            arcs.append((related.group(1) if related else "", kind, tables))
        pins[match.group(1)] = (re.search(r"direction : (\w+)", body).group(1), arcs)
    return pins


def arc(pins, pin, kind):
    return next(tables for related, found, tables in pins[pin][1] if found == kind)


for corner in corners:
    func = read_model(func_dir / f"ndec_func_{corner}.lib")
    shift = read_model(shift_dir / f"ndec_shift_{corner}.lib")

    # Arcs by kind
    kinds = {}
    for pin, (direction, arcs) in shift.items():
        for related, kind, tables in arcs:
            kinds.setdefault(kind, set()).add(pin)
    bare = sorted(pin for pin, (direction, arcs) in shift.items() if not arcs)
    print(f"arcs: {corner} {len(shift)} pins, " + ", ".join(f"{kind} {len(pins)}" for kind, pins in sorted(kinds.items())))
    print(f"arcs: {corner} no arcs: {' '.join(bare)}")

    # Insertion delays
    for clock in ("core_clk", "ctl_clk", "sym_clk"):
        figures = []
        for model in (shift, func):
            low, high = arc(model, clock, "min_clock_tree_path"), arc(model, clock, "max_clock_tree_path")
            figures.append("rise %.3f to %.3f, fall %.3f to %.3f" % (
                low["cell_rise"][0], high["cell_rise"][0], low["cell_fall"][0], high["cell_fall"][0]))
        print(f"arcs: {corner} {clock} insertion {figures[0]} (func {figures[1]})")

    # Scan ports
    scan = [pin for pin in shift if re.fullmatch(r"scan_(in|out)\[\d+\]", pin)]
    for pin in sorted(scan, key=lambda pin: (pin.split("[")[0], int(pin.split("[")[1][:-1]))):
        direction, arcs = shift[pin]
        if not arcs:
            continue
        related = arcs[0][0]
        if direction == "input":
            setup, hold = arc(shift, pin, "setup_rising"), arc(shift, pin, "hold_rising")
            print("arcs: %s %s %s setup %.3f/%.3f hold %.3f/%.3f (rise/fall)" % (corner, pin, related,
                  setup["rise_constraint"][0], setup["fall_constraint"][0], hold["rise_constraint"][0], hold["fall_constraint"][0]))
        else:
            edge = arc(shift, pin, "rising_edge")
            print("arcs: %s %s %s clock to output %.3f/%.3f at 33.5 fF (rise/fall)" % (corner, pin, related,
                  edge["cell_rise"][LOAD], edge["cell_fall"][LOAD]))

    # Differences from the functional model
    differ = []
    for pin in sorted(shift):
        values = [sorted((related, kind, name, tuple(table)) for related, kind, tables in model[pin][1]
                         for name, table in tables.items()) for model in (func, shift)]
        if [value[:3] for value in values[0]] != [value[:3] for value in values[1]]:
            differ.append(f"{pin} (arcs {len(func[pin][1])} func, {len(shift[pin][1])} shift)")
            continue
        worst = max([abs(a - b) for old, new in zip(*values) for a, b in zip(old[3], new[3])], default=0.0)
        if worst >= 0.0005:
            differ.append("%s %.3f" % (pin, worst))
    print(f"arcs: {corner} against the func model: {len(differ)} pins differ: {', '.join(differ)}")
