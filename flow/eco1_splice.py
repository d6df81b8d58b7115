# ECO 1: splice the wiring that the scratch session of flow/eco1_route.py routed into
# the pass's base database (the placed one in the first pass, the spliced one of the
# pass before in later ones), whose other nets keep their wires; then fill, supplies
# and checks. Writes the pass's database and DEF (the next pass's base), adds the nets
# to rerouted.txt (every net that the stage has routed) and lists them in latest.txt.

import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco1_wires

start = time.time()
build = os.environ["ECO1"] + "/route"
tech = Tech()
design = Design(tech)
base = os.environ.get("ECO1_BASE", build + "/placed")
out = os.environ["ECO1_OUT"]
design.readDb(base + ".odb")
block = design.getBlock()
dbtech = block.getTech()

changed = [net for net in block.getNets()
           if not net.isSpecial() and net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]
# the held nets that the routing rounds routed again (flow/eco1_route.py) and the
# nets of the last check's markers take their new wiring too
released = []
if os.path.exists(build + "/released.txt"):
    with open(build + "/released.txt") as channel:
        released = sorted({line.strip() for line in channel if line.strip()})
for name in released:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        raise SystemExit(f"eco1: released net {name} is missing or has no wires in {base}.odb")
    odb.dbWire_destroy(net.getWire())
    changed.append(net)
names = {net.getName() for net in changed}
wiring = eco1_wires.read_nets(build + "/changed.def", names)
missing = sorted(names - set(wiring))
if missing:
    raise SystemExit(f"eco1: {len(missing)} changed nets have no wiring in {build}/changed.def, "
                     f"e.g. {missing[:5]}")
for net in changed:
    eco1_wires.encode(odb, block, dbtech, net, wiring[net.getName()])
print(f"eco1: wiring of {len(changed)} nets spliced, {len(released)} of them released nets "
      f"({time.time() - start:.0f} s)")
rerouted = set()
if os.path.exists(build + "/rerouted.txt"):
    with open(build + "/rerouted.txt") as channel:
        rerouted = {line.strip() for line in channel if line.strip()}
rerouted |= names
print(f"eco1: {len(rerouted)} nets routed by the stage so far")

# the checks of the release's route stage, on the spliced database
eco1_wires.tcl(design, "source flow/checks.tcl")
eco1_wires.tcl(design, f"set ::build {build}")
eco1_wires.tcl(design, "report_cells eco1")
antennas = eco1_wires.tcl(design, f"check_antennas -report_file {build}/antennas.rpt")
eco1_wires.tcl(design, "filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R "
                     "FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}")
eco1_wires.tcl(design, "check_placement -verbose")
eco1_wires.tcl(design, "global_connect")
eco1_wires.tcl(design, "check_supplies")
unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]
print(f"eco1: {len(unrouted)} nets without wires")
design.writeDb(out + ".odb")
eco1_wires.tcl(design, f"write_def {out}.def")
with open(build + "/rerouted.txt", "w") as channel:
    channel.write("".join(name + "\n" for name in sorted(rerouted)))
with open(build + "/latest.txt", "w") as channel:
    channel.write("".join(name + "\n" for name in sorted(names)))
print(f"eco1: {antennas} nets with antenna violations after the splice")
if unrouted or str(antennas).strip() not in ("0", ""):
    raise SystemExit(f"eco1: {len(unrouted)} nets without wires, antennas: {antennas}")
