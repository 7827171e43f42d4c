# ============================================================================
# eco_route.py : detailed route of an ECO's unrouted nets, every other wire held
# ============================================================================
#
# The detailed router rips up and routes again every net it reads with a
# guide, and every routed net in its workers' first pass: started on a routed
# database it routes the whole design again (the partition's first ECO stood at
# 592,143 violations at 40% of its second pass). Here it works on a scratch
# copy read from DEF: every routed signal net is made special, its wire turned
# into special boxes and vias, so that the router keeps it
# as a fixed shape; only the listed nets, read with their guides, are routed.
# def_splice.py then puts their wiring into the ECO's DEF, whose other nets
# keep their own wires.
#
# openroad -python -exit eco_route.py
#   env: ECO_STEM (eco_handoff's files: STEM.def, STEM_nets.txt, STEM.guide,
#        STEM_lefs.txt, technology LEF first), ECO_DEF_OUT, ECO_DRC (router's
#        violation report), ECO_SETUP (Tcl ahead of the route:
#        set_routing_layers), ECO_ROUTE_OPTIONS (further detailed_route
#        flags), FLOW_THREADS, ECO_KEEPOUT (optional file of keep-out boxes:
#        "net layer x0 y0 x1 y1" in database units, added to the held net's
#        special wire in this session alone; eco_repair.py writes it)

import os
import re
import sys
import time

import odb
import openroad
from openroad import Design, Tech

env = os.environ
stem = env["ECO_STEM"]
started = time.time()
tech = Tech()
with open(f"{stem}_lefs.txt") as f:
    for lef in f.read().split():
        tech.readLef(lef)
design = Design(tech)
design.readDef(f"{stem}.def")
block = design.getBlock()


def tcl(command):
    """A Tcl command in the session; its error ends the script."""
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_message]")
    status = design.evalTclString("set ::eco_status")
    if status != "0":
        sys.exit(f"eco_route: {command}: {design.evalTclString('set ::eco_message')}")


tcl(f"set_thread_count {int(env.get('FLOW_THREADS', '8'))}")

with open(f"{stem}_nets.txt") as f:
    routed_now = {line.strip() for line in f if line.strip()}
if not routed_now:
    sys.exit("eco_route: no net to route")

# Guides of the listed nets alone; each must have some
guides = f"{env['ECO_DEF_OUT']}.guide"
guided = set()
with open(f"{stem}.guide") as f, open(guides, "w") as out:
    name = None
    for line in f:
        text = line.strip()
        if name is None:
            name = text
            keep = name in routed_now
            if keep:
                guided.add(name)
        if keep:
            out.write(line)
        if text == ")":
            name = None
missing = [name for name in routed_now if block.findNet(name) is None]
if missing:
    sys.exit(f"eco_route: {len(missing)} listed nets are not in the DEF, first {missing[0]}")

# A listed net without guides (a held net that a round's violation names, in
# a database read from DEF) gets one on each layer up to the signal layers'
# top, the box of its pins grown by a gcell, as eco_handoff gives them.
unguided = sorted(routed_now - guided)
if unguided:
    match = re.search(r"-signal\s+\S+-(\S+)", env.get("ECO_SETUP", ""))
    if not match:
        sys.exit("eco_route: ECO_SETUP names no signal layers for the guides of unguided nets")
    layers = []
    for layer in block.getTech().getLayers():
        if layer.getType() == "ROUTING":
            layers.append(layer.getName())
            if layer.getName() == match.group(1):
                break
    grid = block.getGCellGrid().getGridX()
    step = grid[1] - grid[0]
    die = block.getDieArea()
    with open(guides, "a") as out:
        for name in unguided:
            net = block.findNet(name)
            boxes = [term.getInst().getBBox() for term in net.getITerms()]
            boxes += [term.getBBox() for term in net.getBTerms()]
            x0 = max(die.xMin(), min(box.xMin() for box in boxes) - step)
            y0 = max(die.yMin(), min(box.yMin() for box in boxes) - step)
            x1 = min(die.xMax(), max(box.xMax() for box in boxes) + step)
            y1 = min(die.yMax(), max(box.yMax() for box in boxes) + step)
            out.write(f"{name}\n(\n")
            for layer in layers:
                out.write(f"{x0} {y0} {x1} {y1} {layer}\n")
            out.write(")\n")
    print(f"eco_route: {len(unguided)} listed nets without guides get their pins' box, first {unguided[0]}")

# Keep-out boxes by held net
keepout = {}
if env.get("ECO_KEEPOUT"):
    with open(env["ECO_KEEPOUT"]) as f:
        for line in f:
            name, layer, *corners = line.split()
            keepout.setdefault(name, []).append((layer, [int(value) for value in corners]))

held = 0
boxes = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if net.getName() in routed_now:
        if wire is not None:
            sys.exit(f"eco_route: listed net {net.getName()} still has a wire")
        continue
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getVia() or shape.getTechVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            boxes += 1
    for layer, (x0, y0, x1, y1) in keepout.pop(net.getName(), []):
        odb.dbSBox_create(swire, block.getTech().findLayer(layer), x0, y0, x1, y1, "NONE")
        boxes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
if keepout:
    sys.exit(f"eco_route: keep-out boxes of {len(keepout)} nets that are not held, first {sorted(keepout)[0]}")
print(f"eco_route: {held} nets held as special wires ({boxes} boxes), "
      f"{len(routed_now)} nets to route, {time.time() - started:.0f} s")


tcl(env.get("ECO_SETUP", ""))
tcl(f"read_guides {guides}")
options = env.get("ECO_ROUTE_OPTIONS", "")
tcl(f"detailed_route {options} -output_drc {env['ECO_DRC']} -verbose 1")

unrouted = [name for name in routed_now if block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"eco_route: {len(unrouted)} listed nets have no wire after the route, first {unrouted[0]}")
tcl(f"write_def {env['ECO_DEF_OUT']}")
with open(env["ECO_DRC"]) as f:
    violations = sum(1 for line in f if line.startswith("violation type"))
print(f"eco_route: done in {time.time() - started:.0f} s, {violations} violations left")
