# ECO 1: the detailed router's own check on the spliced database, where every net is
# regular wiring again.
#
# In the scratch session of flow/eco1_route.py the held nets are special wiring, and
# the router's corner-spacing check does not see special wiring: the first spliced
# database of run 017 had 105 corner spacings under 20 nm on M2 and M3, each between
# a rerouted net and a held one, which the router had not reported. Here
# drt::check_drc finds them. For a marker between two or more nets, one of which the
# stage has routed and one of which the last pass held:
# - the nets of the marker that the last pass routed go to the next pass
#   (released.txt, exit status 3), which routes only such nets and holds every other
#   wire, the earlier passes' included, so that each pass works on fewer nets (where
#   the last pass routed none of them, the marker's nets that the stage has routed
#   go);
# - each held net of the marker keeps its wires and gets a guard (guards.txt: a
#   special box of that net over the marker), which the router keeps the new wire
#   clear of. Should a guard leave a pin no room, the router's violation against it
#   releases its net in the next round, and the guard lapses.
# Markers on one net alone, on nets of the last pass only (which the router saw), and
# on release 1.0's nets only (its wires as the checker reads them back,
# runs/016-eco1.rst) are counted, not acted on.

import collections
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
tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO1_OUT"] + ".odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
def names_in(path):
    with open(path) as channel:
        return {line.strip() for line in channel if line.strip()}


rerouted = names_in(build + "/rerouted.txt")
latest = names_in(build + "/latest.txt")

eco1_wires.tcl(design, "source flow/settings.tcl")
eco1_wires.tcl(design, "set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]")
eco1_wires.tcl(design, f"set_thread_count {threads}")
eco1_wires.tcl(design, f"drt::check_drc -output_file {build}/check_drc.rpt")
with open(build + "/check_drc.rpt") as channel:
    report = channel.read()
entries = re.findall(r"^violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)",
                     report, re.M)
if len(entries) != len(re.findall(r"^violation type:", report, re.M)):
    raise SystemExit("eco1: a marker of the router's check was not parsed")

kinds = collections.Counter()
release = set()
guards = []
for kind, sources, *box, layer in entries:
    nets = {source[4:] for source in sources.split() if source.startswith("net:")}
    if not nets & rerouted:
        side = "release 1.0's nets only"
    elif len(nets) < 2:
        side = "one rerouted net alone"
    elif nets <= latest:
        side = "nets of the last pass only"
    else:
        side = "a rerouted net and a held one"
        print(f"eco1: check: {kind} on {layer} at {box[0]} {box[1]}: {' '.join(sorted(nets))}")
        moved = (nets & latest) or (nets & rerouted)
        release |= moved
        x1, y1, x2, y2 = (round(float(value) * dbu) for value in box)
        for name in sorted(nets - moved):
            # supply nets keep their special wiring and get no guard
            if not block.findNet(name).isSpecial():
                guards.append(f"{name} {layer} {x1} {y1} {x2} {y2}")
    kinds[(kind, side)] += 1
for (kind, side), count in sorted(kinds.items()):
    print(f"eco1: check: {count} {kind} markers, {side}")
clocks = sorted(name for name in set(line.split()[0] for line in guards)
                if block.findNet(name).getSigType() == "CLOCK")
print(f"eco1: check: {sum(count for (kind, side), count in kinds.items() if side.startswith('a rerouted'))} markers "
      f"between a rerouted net and a held one: {len(release)} rerouted nets to route again, {len(guards)} guards "
      f"on held nets, {len(clocks)} of them clock nets ({time.time() - start:.0f} s)")
with open(build + "/released.txt", "w") as channel:
    channel.write("".join(name + "\n" for name in sorted(release)))
with open(build + "/guards.txt", "a") as channel:
    channel.write("".join(line + "\n" for line in guards))
if release:
    sys.exit(3)
