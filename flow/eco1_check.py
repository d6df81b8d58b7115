# ECO 1: the detailed router's own check on the spliced database, where every net is
# regular wiring again.
#
# In the scratch session of flow/eco1_route.py the held nets are special wiring, and
# the router's corner-spacing check does not see special wiring: the first spliced
# database had 105 corner spacings under 20 nm on M2 and M3, each between a rerouted
# net and a held one, which the router had not reported. Here drt::check_drc finds
# them. For each marker between a routed and a held net, a guard (a special box of the
# held net over the marker) is written to guards.txt, and the stage routes again
# (exit status 3); the router then keeps the routed net's wire clear of the guard.
# A marker between a routed net and a clock net gets no guard and is printed: the
# clock tree keeps its wires. Markers between held nets only, or on routed nets only,
# are release 1.0's wires as the checker reads them back (runs/016-eco1.rst) and are
# counted, not acted on.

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
design.readDb(build + "/wqe_engine.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
routed = set(eco1_wires.read_nets(build + "/changed.def").keys())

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
guards = []
by_clock = []
for kind, sources, *box, layer in entries:
    nets = {source[4:] for source in sources.split() if source.startswith("net:")}
    new = sorted(name for name in nets if name in routed)
    held = sorted(name for name in nets if name not in routed)
    side = "routed and held" if new and held else "routed only" if new else "held only"
    kinds[(kind, side)] += 1
    if new and held:
        x1, y1, x2, y2 = (round(float(value) * dbu) for value in box)
        for name in held:
            if block.findNet(name).getSigType() == "CLOCK":
                # A guard on a clock wire left a pin of a routed net no room in pass
                # 2 of run 017, and the clock tree keeps its wires, so such a marker
                # is left to sign-off.
                by_clock.append(f"{name} {layer} {x1} {y1} {x2} {y2} ({' '.join(new)})")
            else:
                guards.append(f"{name} {layer} {x1} {y1} {x2} {y2}")
for (kind, side), count in sorted(kinds.items()):
    print(f"eco1: check: {count} {kind} markers, {side}")

known = set()
if os.path.exists(build + "/guards.txt"):
    with open(build + "/guards.txt") as channel:
        known = {line.strip() for line in channel if line.strip()}
fresh = sorted(set(guards) - known)
print(f"eco1: check: {len(guards)} markers between routed and held nets, {len(fresh)} of them new "
      f"({time.time() - start:.0f} s)")
for line in by_clock:
    print(f"eco1: check: marker by a clock net, left to sign-off: {line}")
if fresh:
    with open(build + "/guards.txt", "a") as channel:
        for line in fresh:
            channel.write(line + "\n")
    sys.exit(3)
if guards:
    raise SystemExit("eco1: markers between routed and held nets remain where guards stand")
