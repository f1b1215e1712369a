import sys
from pathlib import Path

from scratch_tables import read_table

out = Path(sys.argv[1])
corners = sys.argv[2:]
failed = False


def spread(pairs):
    pairs = sorted(pairs, key=lambda pair: pair[1])
    return "%.3f to %.3f (%s)" % (pairs[0][1], pairs[-1][1], pairs[-1][0])


for corner in corners:
    model = read_table(out / f"model_all_{corner}.txt")
    model_plain = read_table(out / f"model_plain_all_{corner}.txt")
    flat = read_table(out / f"flat_all_{corner}.txt")
    flat_plain = read_table(out / f"flat_plain_all_{corner}.txt")
    if set(model) != set(flat):
        print(f"compare: FAIL {corner}, the model and the flat block have different ports")
        failed = True
        continue

    # One-sided and untimed checks
    one_side = []
    untimed = []
    for port in sorted(flat):
        for check, index in (("setup", 1), ("hold", 2)):
            timed = (model[port][index] is not None, flat[port][index] is not None)
            if timed[0] != timed[1]:
                one_side.append(f"{port} {check} ({'model' if timed[0] else 'flat'} only)")
        if all(table[port][1] is None and table[port][2] is None for table in (model, flat)):
            untimed.append(port)

    # Errors, model slack less flat slack
    rows = {"in": {"setup": [], "hold": [], "plain setup": [], "plain hold": []},
            "out": {"setup": [], "hold": [], "plain setup": [], "plain hold": []}}
    for port, (direction, flat_setup, flat_hold) in flat.items():
        pairs = (("setup", model[port][1], flat_setup), ("hold", model[port][2], flat_hold),
                 ("plain setup", model_plain[port][1], flat_plain[port][1]),
                 ("plain hold", model_plain[port][2], flat_plain[port][2]))
        if direction == "in" and (flat_hold is None or model[port][2] is None):
            continue
        for kind, model_slack, flat_slack in pairs:
            if model_slack is not None and flat_slack is not None:
                rows[direction][kind].append((port, model_slack - flat_slack))

    # Input errors keep their sign, since a positive one is optimistic. The
    # others are given as a distance.
    print(f"compare: {corner} {len(rows['in']['setup'])} inputs, {len(rows['out']['setup'])} outputs timed on both sides")
    for direction in ("in", "out"):
        for kind, pairs in rows[direction].items():
            if direction == "out" or kind.startswith("plain"):
                pairs = [(port, abs(error)) for port, error in pairs]
            scan = [pair for pair in pairs if pair[0].startswith("scan_")]
            other = [pair for pair in pairs if not pair[0].startswith("scan_")]
            print(f"compare: {corner}   {direction:3} {kind:11} scan {spread(scan)}, others {spread(other)}")
    print(f"compare: {corner}   timed on one side only: {', '.join(one_side) if one_side else 'none'}")
    print(f"compare: {corner}   untimed on both sides: {' '.join(untimed)}")
sys.exit(1 if failed else 0)
