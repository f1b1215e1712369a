import re
import sys
from pathlib import Path

if len(sys.argv) < 4:
    sys.exit("usage: views-7_arcs.py PLAIN_DIR DERATED_DIR CORNER...")
plain_dir, derated_dir = Path(sys.argv[1]), Path(sys.argv[2])
failed = False


def fail(message):
    global failed
    print(f"arcs: FAIL {message}")
    failed = True


for corner in sys.argv[3:]:
    name = f"ndec_func_{corner}.lib"
    plain = (plain_dir / name).read_text().split("\n")
    derated = (derated_dir / name).read_text().split("\n")
    if len(plain) != len(derated):
        fail(f"{corner} has {len(plain)} lines underated and {len(derated)} derated")
        continue

    # Header and comment may differ, and check values only upward
    offsets = {}
    pin = ""
    kind = ""
    data = ""
    in_header = True
    checks = 0
    for number, (old, new) in enumerate(zip(plain, derated), 1):
        if old.startswith("library ("):
            in_header = False
        match = re.match(r'\s*pin\("([^"]+)"\)', old)
        if match:
            pin, kind = match.group(1), ""
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", old)
        if match:
            kind = match.group(1)
        match = re.match(r"\s*(rise|fall)_constraint", old)
        if match:
            data = match.group(1)
        check = re.match(r"(setup|hold|recovery|removal)_", kind)
        value_line = re.match(r'(\s*values\(")([-0-9.]+)("\);)$', old)
        if check and value_line:
            checks += 1
        if old == new:
            continue
        if in_header or re.match(r"\s*comment\s*:", old):
            continue
        match = re.match(r'(\s*values\(")([-0-9.]+)("\);)$', new)
        if not (check and value_line and match and match.group(1) == value_line.group(1)):
            fail(f"{corner} line {number} differs outside a check value: {old.strip()!r} against {new.strip()!r}")
            continue
        offset = float(match.group(2)) - float(value_line.group(2))
        if offset < 0:
            fail(f"{corner} {pin} {kind} {data} lowered by {-offset:.5f} ns")
        group = "reset" if pin.endswith("_rst_n") else check.group(1)
        offsets.setdefault(group, []).append((f"{pin} {data}", offset))

    raised = sum(offset > 0 for pairs in offsets.values() for port, offset in pairs)
    print(f"arcs: {corner} {raised} of {checks} check values raised")
    for group in sorted(offsets):
        pairs = sorted(offsets[group], key=lambda pair: pair[1])
        print(f"arcs: {corner}   {group:5} {pairs[0][1]:+.3f} ({pairs[0][0]}) to {pairs[-1][1]:+.3f} ({pairs[-1][0]}) ns")
    if not raised:
        fail(f"{corner} has no raised check")
sys.exit(1 if failed else 0)
