#!/usr/bin/env python3

import argparse
import json
import os
import shutil
import subprocess
import sys

SOURCES = ["design.json", "rtl", "tb", "model", "tests", "doc/plan.rst", "doc/interface.rst"]


def fail(message):
    print(f"eco_source: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in the order given")
parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the project root")
args = parser.parse_args()

# COPY
if os.path.isabs(args.out) or args.out.startswith(".."):
    fail(f"{args.out} must lie inside the project")
shutil.rmtree(args.out, ignore_errors=True)
for source in SOURCES:
    if not os.path.exists(source):
        fail(f"no {source}")
    target = os.path.join(args.out, source)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    if os.path.isdir(source):
        shutil.copytree(source, target)
    else:
        shutil.copy2(source, target)

# PATCHES
for patch in args.patches:
    with open(patch) as handle:
        run = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", args.out], stdin=handle,
                             capture_output=True, text=True)
    if run.returncode != 0 or "offset" in run.stdout or "fuzz" in run.stdout:
        fail(f"{patch} does not apply exactly:\n{run.stdout}{run.stderr}")
    print(f"eco_source: {patch} applied, {run.stdout.count('patching file')} files")

# DESIGN DESCRIPTION
# Sign-off and synthesis read design.json's paths from the project root, so
# the copy's own files are named with the copy's folder in front.
path = os.path.join(args.out, "design.json")
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    if not os.path.exists(os.path.join(args.out, name)):
        fail(f"design.json names {name}, which the copy lacks")
    return os.path.join(args.out, name)


# The bench reads its data from the project root too, so the copy's bench is
# pointed at the copy's data folders.
bench_sources = list(design["bench"]["files"])
for folder in design["bench"]["inc"]:
    bench_sources += [os.path.join(folder, name) for name in sorted(os.listdir(os.path.join(args.out, folder)))
                      if name.endswith((".sv", ".svh", ".v", ".vh"))]
for folder in design["bench"]["data"]:
    count = 0
    for source in sorted(set(bench_sources)):
        copy = os.path.join(args.out, source)
        with open(copy) as handle:
            text = handle.read()
        count += text.count(f'"{folder}/')
        with open(copy, "w") as handle:
            handle.write(text.replace(f'"{folder}/', f'"{os.path.join(args.out, folder)}/'))
    if count == 0:
        fail(f"no bench file reads from {folder}/")
    print(f"eco_source: {count} reads of {folder}/ pointed at the copy")

design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(name) for name in design["bench"][key]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_source: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files in {args.out}")
