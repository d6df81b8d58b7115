# ECO 1: splice the changed nets' wiring, routed in the scratch session of
# flow/eco1_route.py, into the placed database, whose other nets keep release 1.0's
# wires; then fill, supplies and checks.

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
design.readDb(build + "/placed.odb")
block = design.getBlock()
dbtech = block.getTech()

changed = [net for net in block.getNets()
           if not net.isSpecial() and net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]
# the held nets that the routing rounds routed again (flow/eco1_route.py) take their
# new wiring too
released = []
if os.path.exists(build + "/released.txt"):
    with open(build + "/released.txt") as channel:
        released = sorted({line.strip() for line in channel if line.strip()})
for name in released:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        raise SystemExit(f"eco1: released net {name} is missing or has no wires in the placed database")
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
print(f"eco1: wiring of {len(changed)} nets spliced, {len(released)} of them held nets routed again "
      f"({time.time() - start:.0f} s)")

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
design.writeDb(build + "/wqe_engine.odb")
print(f"eco1: {antennas} nets with antenna violations after the splice")
if unrouted or str(antennas).strip() not in ("0", ""):
    raise SystemExit(f"eco1: {len(unrouted)} nets without wires, antennas: {antennas}")
