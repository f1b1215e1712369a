import argparse
import sys
from pathlib import Path

from scratch_tables import read_table

parser = argparse.ArgumentParser()
parser.add_argument("out", type=Path, help="OUT_DIR of the scratch-top runs")
parser.add_argument("corners", nargs="+")
parser.add_argument("--optimistic", type=float, default=0.001,
                    help="largest input error in ns, with the top's derates, on the optimistic side")
parser.add_argument("--pessimistic", type=float, default=0.005,
                    help="largest input error in ns, with the top's derates, on the pessimistic side")
parser.add_argument("--outputs", type=float, default=0.001, help="largest output error in ns, either way")
parser.add_argument("--digits", type=int, default=3, help="decimals of the slack tables")
args = parser.parse_args()
failed = False


def spread(pairs):
    pairs = sorted(pairs, key=lambda pair: pair[1])
    return "%+.*f (%s) to %+.*f (%s)" % (args.digits, pairs[0][1], pairs[0][0], args.digits, pairs[-1][1], pairs[-1][0])


def fail(message):
    global failed
    print(f"compare: FAIL {message}")
    failed = True


for corner in args.corners:
    tables = {name: read_table(args.out / f"{name}_all_{corner}.txt")
              for name in ("model", "flat", "model_plain", "flat_plain")}
    ports = set(tables["flat"])
    if any(set(table) != ports for table in tables.values()):
        fail(f"{corner}, the model and the flat block have different ports")
        continue

    # Errors, model slack less flat slack, so a positive one is optimistic
    errors = {}
    for port in sorted(ports):
        direction = tables["flat"][port][0]
        for state, model, flat in (("derated", "model", "flat"), ("underated", "model_plain", "flat_plain")):
            for check, index in (("setup", 1), ("hold", 2)):
                model_slack = tables[model][port][index]
                flat_slack = tables[flat][port][index]
                if (model_slack is None) != (flat_slack is None):
                    fail(f"{corner} {port} {check} {state} is timed on one side only")
                    continue
                if model_slack is None:
                    continue
                reset = direction == "in" and tables["flat"][port][2] is None
                kind = "reset" if reset else direction
                errors.setdefault((kind, state, check), []).append((port, round(model_slack - flat_slack, args.digits)))

    inputs = len(errors.get(("in", "derated", "setup"), []))
    outputs = len(errors.get(("out", "derated", "setup"), []))
    print(f"compare: {corner} {inputs} inputs, {outputs} outputs timed on both sides, model less flat slack (ns)")
    for key in sorted(errors):
        kind, state, check = key
        print(f"compare: {corner}   {kind:5} {state:9} {check:5} {spread(errors[key])}")

    # Limits
    for check in ("setup", "hold"):
        for port, error in errors.get(("in", "derated", check), []):
            if error > args.optimistic:
                fail(f"{corner} {port} {check} {error:+.{args.digits}f} ns optimistic with derates")
            if error < -args.pessimistic:
                fail(f"{corner} {port} {check} {error:+.{args.digits}f} ns pessimistic with derates")
        for state in ("derated", "underated"):
            for port, error in errors.get(("out", state, check), []):
                if abs(error) > args.outputs:
                    fail(f"{corner} output {port} {check} {state} {error:+.{args.digits}f} ns apart")
    if not inputs:
        fail(f"{corner} has no input timed on both sides")
sys.exit(1 if failed else 0)
