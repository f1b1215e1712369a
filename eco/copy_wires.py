import argparse
import glob
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="placed database whose changed nets have no wire")
parser.add_argument("--placed-def", required=True, help="DEF of that database")
parser.add_argument("--routed-def", required=True, help="DEF of the scratch session with the changed nets routed")
parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
parser.add_argument("--out", required=True, help="routed database")
parser.add_argument("--out-def", required=True, help="DEF of the routed database, for the comparison")
args = parser.parse_args()


def fail(message):
    print(f"functional_eco: FAIL, {message}")
    sys.exit(1)


# DATABASES
# The scratch DEF is read into a database of its own with the same LEFs.
target = odb.dbDatabase.create()
odb.read_db(target, args.db)
block = target.getChip().getBlock()

scratch = odb.dbDatabase.create()
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + sorted(glob.glob(os.path.join(os.environ["KIT_DIR"], "sram", "*.lef")))
for lef in lefs:
    odb.read_lef(scratch, lef)
odb.read_def(scratch.getTech(), args.routed_def)
routed = scratch.getChip().getBlock()

with open(args.nets) as handle:
    names = [line.strip() for line in handle if line.strip()]

# WIRE COPY
# Each changed net's wire is decoded in the scratch database and encoded
# again in the target, step by step, with its junctions renumbered.
tech = target.getTech()
D = odb.dbWireDecoder


def copy_wire(source_net, net, patches):
    decoder = odb.dbWireDecoder()
    decoder.begin(source_net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == D.END_DECODE:
            break
        if opcode in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            wire_type = decoder.getWireType()
            if decoder.peek() == D.RULE:
                fail(f"{net.getName()} has a non-default rule, which the copy does not take")
            if opcode == D.PATH:
                encoder.newPath(tech.findLayer(decoder.getLayer().getName()), wire_type)
            elif opcode == D.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], wire_type)
            else:
                fail(f"{net.getName()} has a short or virtual wire, which the copy does not take")
        elif opcode == D.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == D.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == D.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == D.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                fail(f"{net.getName()} uses via {decoder.getVia().getName()}, which the database lacks")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == D.RECT:
            if not patches:
                fail(f"{net.getName()} has more patches in its wire than in the DEF")
            encoder.addRect(*patches.pop(0))
        elif opcode == D.ITERM:
            source = decoder.getITerm()
            iterm = block.findInst(source.getInst().getName()).findITerm(source.getMTerm().getName())
            encoder.addITerm(iterm)
        elif opcode == D.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"{net.getName()} has wire opcode {opcode}, which the copy does not take")
    encoder.end()


# ANTENNA DIODES
# Cells that the scratch session added are the antenna repair's diodes. Each
# takes its place in the database, in place of the fill cells under it.
fill = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sky130_fd_sc_hd__fill_"):
        fill.setdefault(inst.getBBox().yMin(), []).append(inst)
diodes = 0
fill_removed = 0
for inst in routed.getInsts():
    if block.findInst(inst.getName()) is not None:
        continue
    if inst.getMaster().getName() != "sky130_fd_sc_hd__diode_2":
        fail(f"the scratch session added {inst.getName()}, a {inst.getMaster().getName()}")
    box = inst.getBBox()
    for other in list(fill.get(box.yMin(), [])):
        other_box = other.getBBox()
        if other_box.xMin() < box.xMax() and other_box.xMax() > box.xMin():
            fill[box.yMin()].remove(other)
            odb.dbInst_destroy(other)
            fill_removed += 1
    diode = odb.dbInst_create(block, target.findMaster(inst.getMaster().getName()), inst.getName())
    diode.setOrient(inst.getOrient())
    diode.setLocation(*inst.getLocation())
    diode.setPlacementStatus("PLACED")
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and not iterm.getNet().isSpecial():
            if iterm.getNet().getName() not in names:
                fail(f"antenna diode {inst.getName()} is on {iterm.getNet().getName()}, whose wire is held")
            diode.findITerm(iterm.getMTerm().getName()).connect(block.findNet(iterm.getNet().getName()))
    diodes += 1
for inst in routed.getInsts():
    original = block.findInst(inst.getName())
    if original.getLocation() != inst.getLocation() or original.getOrient() != inst.getOrient():
        fail(f"{inst.getName()} moved in the scratch session")
print(f"functional_eco: {diodes} antenna diodes placed on {fill_removed} fill cells")

# The Python decoder does not return a patch's rectangle, so the patches are
# taken from the scratch DEF in the order of the wire. The comparison below
# shows any patch out of place.
with open(args.routed_def) as handle:
    text = handle.read()
patches = {}
for entry in text[text.index("\nNETS "):text.index("\nEND NETS")].split("\n    - ")[1:]:
    rects = re.findall(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", entry)
    patches[entry.split()[0]] = [tuple(int(value) for value in rect) for rect in rects]
del text

for name in names:
    net = block.findNet(name)
    source_net = routed.findNet(name)
    if net is None or source_net is None:
        fail(f"net {name} is missing from a database")
    if net.getWire() is not None:
        fail(f"net {name} already has a wire")
    if source_net.getWire() is None:
        fail(f"net {name} has no wire after routing")
    left = patches.get(name, [])
    copy_wire(source_net, net, left)
    if left:
        fail(f"{name} has more patches in the DEF than in its wire")

odb.write_db(target, args.out)
odb.write_def(block, args.out_def)


# COMPARISON
# Every net of the routed database must carry, as DEF text, the routing of
# the placed DEF, or of the scratch DEF for a changed net.
def routing(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split()[0]
        match = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b(.*?)(?:;\s*$|\n\s+\+ (?:USE|PROPERTY|SOURCE|WEIGHT))",
                          entry, re.S)
        nets[name] = " ".join(match.group(1).split()) if match else ""
    return nets


placed = routing(args.placed_def)
scratch_routes = routing(args.routed_def)
result = routing(args.out_def)
changed = set(names)
if set(placed) != set(result):
    fail(f"the routed database has other nets than the placed one ({len(result)} against {len(placed)})")
for name, route in result.items():
    expected = scratch_routes.get(name) if name in changed else placed[name]
    if route != expected:
        fail(f"net {name} does not carry its {'new' if name in changed else 'held'} routing")
    if name in changed and not route:
        fail(f"changed net {name} is not routed")
print(f"functional_eco: routed {len(changed)} nets, {len(result) - len(changed)} other nets checked unchanged")
