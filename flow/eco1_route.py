# ECO 1 detailed routing of the changed nets, in a scratch session.
#
# The detailed router also moves wires of nets that it was not asked to route, and on
# this block it stopped with DRT-1231 where it ripped up such a net, whose pins have
# no access points. So the pass's base database is read here from its DEF, every net
# that keeps its wires is made special with those wires as special wiring, which the
# router treats as fixed shapes, and only the nets without wires (the changed nets, in
# the first pass) and the released nets are routed. flow/eco1_splice.py then writes
# their wiring into the base database.
#
# The base (ECO1_BASE, without its extension) is the placed database in the first pass
# and the spliced database of the pass before in later ones; released.txt then starts
# with the nets of the markers that flow/eco1_check.py found.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco1_wires

start = time.time()
build = os.environ["ECO1"] + "/route"
threads = int(os.environ.get("THREADS", "8"))
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
tech = Tech()
tech.readLef(platform + "/lef/asap7_tech_1x_201209.lef")
for tag in ("L", "R", "SL"):
    tech.readLef(platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % tag)
for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"):
    tech.readLef(platform + "/lef/%s.lef" % macro)
design = Design(tech)
base = os.environ.get("ECO1_BASE", build + "/placed")
print(f"eco1: base {base}.def")
design.readDef(base + ".def")
block = design.getBlock()
dbtech = block.getTech()

# Nets that an earlier round of this pass found in violations against the new
# wires, and the nets of the markers of the pass before, are routed again too.
released = set()
if os.path.exists(build + "/released.txt"):
    with open(build + "/released.txt") as channel:
        released = {line.strip() for line in channel if line.strip()}
for name in sorted(released):
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        raise RuntimeError(f"released net {name} is missing or has no wires")
    odb.dbWire_destroy(net.getWire())
print(f"eco1: {len(released)} released nets (earlier rounds' violations, the last check's markers) routed again")

# Hold every other routed net as special wiring with the shapes of its wires.
wiring = eco1_wires.read_nets(base + ".def")
held = 0
boxes = 0
free = []
held_boxes = {}
ndr_boxes = 0
ndr_nets = set()
centre = 0
length = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        if net.getName() in wiring and net.getName() not in released:
            raise RuntimeError(f"net {net.getName()} has wiring in the DEF but not in the database")
        free.append(net)
        continue
    paths = wiring.get(net.getName())
    if paths is None:
        raise RuntimeError(f"net {net.getName()} has wires but no wiring in the DEF")
    shapes = eco1_wires.shapes(block, dbtech, net, paths)
    # the centre lines, against the wires' own length (the two count patches and
    # extensions differently, so they are compared in total only)
    centre += sum(shape[6] for shape in shapes if shape[0] == "rect")
    length += wire.getLength()
    boxes_of_net = []
    for shape in shapes:
        if shape[0] == "rect":
            level = shape[1].getRoutingLevel()
            boxes_of_net.append((shape[2], shape[3], shape[4], shape[5], level, level))
        else:
            via_box = shape[1].getBBox()
            boxes_of_net.append((shape[2] + via_box.xMin(), shape[3] + via_box.yMin(),
                                 shape[2] + via_box.xMax(), shape[3] + via_box.yMax(),
                                 shape[1].getBottomLayer().getRoutingLevel(),
                                 shape[1].getTopLayer().getRoutingLevel()))
    held_boxes[net.getName()] = boxes_of_net
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape[0] == "rect":
            odb.dbSBox_create(swire, shape[1], shape[2], shape[3], shape[4], shape[5], "NONE")
        else:
            odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "NONE")
        boxes += 1
    # A net with a non-default rule keeps that rule's spacing from the new wires: the
    # router spaces wires from special wiring at the layer's own spacing, so each wire
    # of such a net from M3 up gets a box widened on both sides by the rule's extra
    # spacing. The box is part of the held net, so it never reaches the database.
    rule = net.getNonDefaultRule()
    if rule is not None:
        for shape in shapes:
            if shape[0] != "rect" or shape[1].getRoutingLevel() < 3:
                continue
            layer_rule = rule.getLayerRule(shape[1])
            if layer_rule is None:
                continue
            extra = layer_rule.getSpacing() - shape[1].getSpacing()
            if extra <= 0:
                continue
            x1, y1, x2, y2 = shape[2], shape[3], shape[4], shape[5]
            if x2 - x1 >= y2 - y1:
                y1, y2 = y1 - extra, y2 + extra
            else:
                x1, x2 = x1 - extra, x2 + extra
            odb.dbSBox_create(swire, shape[1], x1, y1, x2, y2, "NONE")
            ndr_boxes += 1
            ndr_nets.add(net.getName())
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
dbu = block.getDbUnitsPerMicron()
# Guards from flow/eco1_check.py: a special box of a held net over a spot where an
# earlier pass broke a rule that the router does not check against special wiring.
# A guard of a released net lapses.
guards = 0
if os.path.exists(build + "/guards.txt"):
    with open(build + "/guards.txt") as channel:
        for line in channel:
            if not line.strip():
                continue
            name, layer_name, x1, y1, x2, y2 = line.split()
            net = block.findNet(name)
            if net is None:
                raise RuntimeError(f"guard on a missing net {name}")
            if not net.isSpecial():
                continue
            # the marker's box, one nanometre larger all round, since a marker can
            # be a line or a point, and the router stops on a box without area
            grow = dbu // 1000
            swires = list(net.getSWires())
            odb.dbSBox_create(swires[0], dbtech.findLayer(layer_name), int(x1) - grow, int(y1) - grow,
                              int(x2) + grow, int(y2) + grow, "NONE")
            guards += 1
print(f"eco1: {guards} guards on held nets")
print(f"eco1: {ndr_boxes} spacing boxes on {len(ndr_nets)} held nets with a non-default rule")
routable = [net for net in free if net.getITermCount() + net.getBTermCount() > 1]
print(f"eco1: {held} nets held as special wiring ({boxes} shapes), {len(routable)} nets to route "
      f"({time.time() - start:.0f} s)")
print(f"eco1: held centre lines {centre / 1000:.1f} um, the wires' own length {length / 1000:.1f} um")

eco1_wires.tcl(design, "source flow/settings.tcl")
eco1_wires.tcl(design, "set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]")
eco1_wires.tcl(design, f"read_guides {build}/guides.txt")
eco1_wires.tcl(design, f"set_thread_count {threads}")
eco1_wires.tcl(design, f"detailed_route -output_drc {build}/route_drc.rpt -droute_end_iter 20 -verbose 1")
with open(build + "/route_drc.rpt") as channel:
    report = channel.read()
violations = len(re.findall(r"^violation type:", report, re.M))
print(f"eco1: {violations} violations after detailed route of the changed nets ({time.time() - start:.0f} s)")
unrouted = [net.getName() for net in routable if net.getWire() is None]
print(f"eco1: {len(routable) - len(unrouted)} of {len(routable)} changed nets routed")
eco1_wires.tcl(design, f"write_def {build}/changed.def")
if violations:
    # A violation against a held net, whose wires the router may not move, sends that
    # net to the next round (exit status 3), which routes it again with the changed
    # nets, every one of them unrouted so that each has pin access. A violation between
    # routed nets only, which the router could not clear among the held wires around
    # it, sends the held nets with shapes within half a micron of it, on its layer and
    # the layers next to it. Clock nets are released like the others (a non-default
    # rule goes with them): the clock tree keeps its cells and sinks, not every wire.
    dbu = block.getDbUnitsPerMicron()
    entries = re.findall(r"^\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)",
                         report, re.M)
    if len(entries) != violations:
        raise RuntimeError(f"eco1: {violations} violations in the router's report, {len(entries)} parsed")
    held_names = set()
    for sources, *box, layer_name in entries:
        found = {source[4:] for source in sources.split()
                 if source.startswith("net:") and source[4:] in held_boxes}
        if not found:
            layer = dbtech.findLayer(layer_name)
            if layer.getType() == "ROUTING":
                low, high = layer.getRoutingLevel() - 1, layer.getRoutingLevel() + 1
            else:
                low, high = layer.getLowerLayer().getRoutingLevel(), layer.getUpperLayer().getRoutingLevel()
            x1, y1, x2, y2 = (round(float(value) * dbu) for value in box)
            x1, y1, x2, y2 = x1 - dbu // 2, y1 - dbu // 2, x2 + dbu // 2, y2 + dbu // 2
            for name, boxes in held_boxes.items():
                if any(a < x2 and c > x1 and b < y2 and d > y1 and lo <= high and hi >= low
                       for a, b, c, d, lo, hi in boxes):
                    found.add(name)
        held_names |= found
    new = held_names - released
    if new:
        with open(build + "/released.txt", "a") as channel:
            for name in sorted(new):
                channel.write(name + "\n")
        print(f"eco1: {violations} violations touch {len(new)} held nets, which the next round routes again: "
              + " ".join(sorted(new)[:20]))
        sys.exit(3)
if violations or unrouted:
    raise SystemExit(f"eco1: {violations} routing violations, {len(unrouted)} nets unrouted")
