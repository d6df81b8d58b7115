# ECO cone copy

import json
import os
import re
import subprocess
import sys
from collections import defaultdict

import odb

sys.setrecursionlimit(100000)

release_netlist = os.environ["ECO_RELEASE_NETLIST"]
eco_netlist = os.environ["ECO_NETLIST"]
release_db = os.environ["ECO_RELEASE_DB"]
build = os.environ["ECO_BUILD"]
prefix = "eco1_"

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
MACROS = {"fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"}
TIE_VALUE = {"TIEHIx1_ASAP7_75t_L": 1, "TIELOx1_ASAP7_75t_L": 0}


def log(text):
    print(f"eco1: {text}", flush=True)


# netlist reading

def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        body = text[1:-1]
        return [token for token in re.findall(r"\\\S+|[^\s,]+", body)]
    return [text] if text else []


def read_netlist(path):
    with open(path) as channel:
        source = channel.read()
    module = source[source.index("module "):]
    inputs = set()
    outputs = set()
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", module, re.M):
        direction, high, low, name = match.groups()
        bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        (inputs if direction == "input" else outputs).update(bits)
    if re.search(r"^\s*assign\s", module, re.M):
        raise SystemExit(f"eco1: {path} has assign statements, which this script does not read")
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(module):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", body):
            nets = split_nets(connection)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                width = len(nets)
                for index, net in enumerate(nets):
                    pins[f"{pin}[{width - 1 - index}]"] = net
        cells[db_name(name)] = (master, pins)
    return inputs, outputs, cells


def db_name(token):
    # Escaped identifiers keep their brackets as part of the name, which the
    # database marks with a backslash.
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def base_name(cell):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell)


def is_output(master, pin):
    if master in MACROS:
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def is_register(master):
    return master.startswith("DFF") or master.startswith("SDF") or master.startswith("ICG")


class Netlist:
    def __init__(self, path):
        self.inputs, self.outputs, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.signature = {}
        self.alias = {}
        self.anonymous = False

    # registers, macros and ports in the fan-in and the fan-out of a net, which
    # restructuring of the logic between them does not change
    def support(self, net, forward):
        seen = set()
        found = set()
        work = [net]
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            if forward:
                for cell, pin in self.loads.get(current, []):
                    master, pins = self.cells[cell]
                    if master in MACROS or is_register(master):
                        found.add((self.label(cell), pin))
                    else:
                        work.extend(pins[p] for p in pins if is_output(master, p))
                if current in self.outputs:
                    found.add(("port", current))
            else:
                if current in self.inputs:
                    found.add(("port", current))
                    continue
                if current not in self.driver:
                    continue
                cell, pin = self.driver[current]
                master, pins = self.cells[cell]
                if master in MACROS or is_register(master) or master in TIE_VALUE:
                    found.add((self.label(cell), pin))
                else:
                    work.extend(pins[p] for p in pins if not is_output(master, p))
        return frozenset(found)

    def label(self, cell):
        name = self.alias.get(cell, base_name(cell))
        if self.anonymous and re.fullmatch(r"_\d+_", name):
            return "unnamed"
        return name

    # Structural signature of a net: the same number in both netlists means the
    # same gates over the same registers, macros and ports.
    def sig(self, net, shared):
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            key = None
            if current in self.inputs:
                key = ("port", current)
            elif current not in self.driver:
                key = ("undriven", current)
            else:
                cell, pin = self.driver[current]
                master, pins = self.cells[cell]
                if master in TIE_VALUE:
                    key = ("constant", TIE_VALUE[master])
                elif master in MACROS:
                    key = ("macro", cell, pin)
                elif is_register(master):
                    key = ("register", self.label(cell), pin)
                else:
                    waiting = [pins[p] for p in sorted(pins) if not is_output(master, p) and pins[p] not in self.signature]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    key = ("gate", master, pin, tuple((p, self.signature[pins[p]]) for p in sorted(pins) if not is_output(master, p)))
            self.signature[current] = shared.intern(key)
            stack.pop()
        return self.signature[net]

    # every input pin of a register or macro, and every output port
    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if master in MACROS or is_register(master):
                label = name if master in MACROS else self.label(name)
                for pin, net in pins.items():
                    if not is_output(master, pin) and pin not in ("CLK", "clk"):
                        points[(label, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points


class Shared:
    def __init__(self):
        self.ids = {}

    def intern(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.ids)
        return self.ids[key]


log(f"reading {release_netlist}")
release = Netlist(release_netlist)
log(f"reading {eco_netlist}")
eco = Netlist(eco_netlist)

# Registers that synthesis left unnamed are paired by the registers, macros and ports
# in their fan-in and fan-out.
unnamed = {}
for netlist in (release, eco):
    netlist.anonymous = True
    found = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        if is_register(master) and re.fullmatch(r"_\d+_", base_name(name)):
            key = (netlist.support(pins["D"], False), netlist.support(pins["QN"], True))
            found[key].append(name)
    unnamed[netlist] = found
    netlist.anonymous = False
for key, names in unnamed[eco].items():
    partners = unnamed[release].get(key, [])
    if len(names) != 1 or len(partners) != 1:
        raise SystemExit(f"eco1: unnamed registers {names} have no single partner ({partners})")
    eco.alias[names[0]] = base_name(partners[0])
log(f"{len(eco.alias)} unnamed registers paired")
shared = Shared()

# compare every endpoint of the two netlists
release_points = release.endpoints()
eco_points = eco.endpoints()
if set(release_points) != set(eco_points):
    only_release = sorted(set(release_points) - set(eco_points))[:10]
    only_eco = sorted(set(eco_points) - set(release_points))[:10]
    raise SystemExit(f"eco1: endpoints differ, release only {only_release}, ECO only {only_eco}")
differ = []
for point in sorted(eco_points):
    if release.sig(release_points[point], shared) != eco.sig(eco_points[point], shared):
        differ.append(point)
log(f"{len(eco_points)} endpoints compared, {len(differ)} differ in structure")


# Endpoints whose gates differ are proved equal or not by Yosys, with every register,
# macro and port as a free input.
def cone_module(netlist, points, inputs):
    wires = set()
    cells = set()
    work = [netlist_points[netlist][point] for point in points]
    while work:
        net = work.pop()
        if net in wires:
            continue
        wires.add(net)
        if net in netlist.inputs or net not in netlist.driver:
            inputs.setdefault(("port", net) if net in netlist.inputs else ("undriven", net), None)
            continue
        cell, pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        if master in MACROS or is_register(master):
            label = cell if master in MACROS else netlist.label(cell)
            inputs.setdefault((label, pin), None)
            continue
        if cell in cells:
            continue
        cells.add(cell)
        work.extend(pins[p] for p in pins if not is_output(master, p))
    return wires, cells


def boundary_key(netlist, net):
    if net in netlist.inputs:
        return ("port", net)
    if net not in netlist.driver:
        return ("undriven", net)
    cell, pin = netlist.driver[net]
    master = netlist.cells[cell][0]
    if master in MACROS:
        return (cell, pin)
    if is_register(master):
        return (netlist.label(cell), pin)
    return None


def write_cones(path, points):
    inputs = {}
    cones = {}
    for netlist in (release, eco):
        cones[netlist] = cone_module(netlist, points, inputs)
    keys = sorted(inputs, key=str)
    input_name = {key: f"in_{index}" for index, key in enumerate(keys)}
    with open(path, "w") as channel:
        for netlist, module in ((release, "gold"), (eco, "gate")):
            wires, cells = cones[netlist]
            local = {}
            for index, net in enumerate(sorted(wires)):
                key = boundary_key(netlist, net)
                local[net] = input_name[key] if key is not None else f"{module}_{index}"
            ports = [input_name[key] for key in keys] + [f"out_{index}" for index in range(len(points))]
            channel.write(f"module {module}({', '.join(ports)});\n")
            for key in keys:
                channel.write(f"  input {input_name[key]};\n")
            for index in range(len(points)):
                channel.write(f"  output out_{index};\n")
            for net, name in local.items():
                if not name.startswith("in_"):
                    channel.write(f"  wire {name};\n")
            for number, cell in enumerate(sorted(cells)):
                master, pins = netlist.cells[cell]
                connections = ", ".join(f".{p}({local[n]})" for p, n in sorted(pins.items()))
                channel.write(f"  {master} {module}_cell_{number} ({connections});\n")
            for index, point in enumerate(points):
                channel.write(f"  assign out_{index} = {local[netlist_points[netlist][point]]};\n")
            channel.write("endmodule\n")


netlist_points = {release: release_points, eco: eco_points}
compare = f"{build}/compare.v"
write_cones(compare, differ)
libraries = " ".join(f"read_liberty -ignore_miss_func {path};" for path in os.environ["ECO_LIBERTY"].split())
script = f"{libraries} read_verilog {compare}; hierarchy -check; flatten; equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_status"
log(f"proving {len(differ)} endpoints with Yosys, log in {build}/compare.log")
with open(f"{build}/compare.log", "w") as channel:
    subprocess.run(["yosys", "-p", script], stdout=channel, stderr=subprocess.STDOUT, check=False)
unproven = set()
with open(f"{build}/compare.log") as channel:
    text = channel.read()
if "Found" not in text or "$equiv cells" not in text:
    raise SystemExit(f"eco1: the proof did not run, see {build}/compare.log")
for match in re.finditer(r"Unproven \$equiv \S+: \\?out_(\d+)_gold \\?out_\d+_gate", text):
    unproven.add(int(match.group(1)))
summary_line = re.findall(r"Found \d+ \$equiv cells.*|Of those cells \d+ are proven and \d+ are unproven.*", text)
log("; ".join(summary_line))
changed = [point for index, point in enumerate(differ) if index in unproven]
log(f"{len(changed)} endpoints changed")

# size of the changed registers' cones, from the registers back to registers, macros
# and ports, in each netlist
cone_sizes = {}
for netlist, label in ((release, "release"), (eco, "eco")):
    wires, cells = cone_module(netlist, changed, {})
    cone_sizes[label] = len(cells)
log(f"cone of the changed registers: {cone_sizes['eco']} gates resynthesized, {cone_sizes['release']} in the release netlist")
for point in changed:
    log(f"changed endpoint {point[0]}/{point[1]}")

# the database
db = odb.dbDatabase.create()
odb.read_db(db, release_db)
block = db.getChip().getBlock()
registers = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() in MACROS:
        registers[inst.getName()] = inst
    elif is_register(master.getName()):
        registers[base_name(inst.getName())] = inst

# Nets of the release netlist that survive in the database with the same driver
# can feed the copied gates, so the copy stops at them.
reusable = {}
for net, (cell, pin) in release.driver.items():
    master = release.cells[cell][0]
    if master in TIE_VALUE or master in MACROS or is_register(master):
        continue
    dbnet = block.findNet(db_name(net))
    if dbnet is None:
        continue
    drivers = [it for it in dbnet.getITerms() if it.isOutputSignal()]
    if len(drivers) == 1 and drivers[0].getInst().getName() == db_name(cell) and drivers[0].getMTerm().getName() == pin:
        signature = release.sig(net, shared)
        reusable.setdefault(signature, dbnet)
log(f"{len(reusable)} release nets can be reused")


def port_net(name):
    bterm = block.findBTerm(db_name(name))
    if bterm is None:
        raise SystemExit(f"eco1: port {name} not in the database")
    net = bterm.getNet()
    loads = [it for it in net.getITerms() if it.isInputSignal()]
    # take the port buffer's output, so that the port keeps one load
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
        for it in loads[0].getInst().getITerms():
            if it.isOutputSignal():
                return it.getNet()
    return net


# Every edit is made here and written as a Tcl command, so that the ECO stage can
# replay it on the release database while the global router follows the changes.
edits = []


def tcl_name(name):
    return "{" + name + "}"


def create_net(name):
    edits.append(f"odb::dbNet_create $block {tcl_name(name)}")
    return odb.dbNet_create(block, name)


def create_inst(master, name):
    edits.append(f"odb::dbInst_create $block [$db findMaster {master}] {tcl_name(name)}")
    return odb.dbInst_create(block, library[master], name)


def connect(inst, pin, net):
    edits.append(f"[[$block findInst {tcl_name(inst.getName())}] findITerm {pin}] connect [$block findNet {tcl_name(net.getName())}]")
    inst.findITerm(pin).connect(net)


def disconnect(inst, pin):
    edits.append(f"[[$block findInst {tcl_name(inst.getName())}] findITerm {pin}] disconnect")
    inst.findITerm(pin).disconnect()


def destroy_inst(inst):
    edits.append(f"odb::dbInst_destroy [$block findInst {tcl_name(inst.getName())}]")
    odb.dbInst_destroy(inst)


def destroy_net(net):
    edits.append(f"odb::dbNet_destroy [$block findNet {tcl_name(net.getName())}]")
    odb.dbNet_destroy(net)


# copy the changed cones
new_cells = []
new_nets = []
mapped = {}
ties = {}
library = {}
for lib in db.getLibs():
    for master in lib.getMasters():
        library[master.getName()] = master


def net_for(net):
    if net in mapped:
        return mapped[net]
    signature = eco.sig(net, shared)
    if net in eco.inputs:
        result = port_net(net)
    elif signature in reusable:
        result = reusable[signature]
    elif net not in eco.driver:
        raise SystemExit(f"eco1: {net} has no driver in the ECO netlist")
    else:
        cell, pin = eco.driver[net]
        master, pins = eco.cells[cell]
        if master in MACROS or is_register(master):
            label = cell if master in MACROS else eco.label(cell)
            inst = registers.get(label)
            if inst is None:
                raise SystemExit(f"eco1: {label} not in the database")
            result = inst.findITerm(pin).getNet()
        else:
            result = create_net(f"{prefix}net_{len(new_nets)}")
            new_nets.append(result)
            mapped[net] = result
            inst = create_inst(master, f"{prefix}cell_{len(new_cells)}")
            new_cells.append(inst)
            connect(inst, pin, result)
            for input_pin, input_net in sorted(pins.items()):
                if not is_output(master, input_pin):
                    connect(inst, input_pin, net_for(input_net))
    mapped[net] = result
    return result


# endpoint pins of the database
def endpoint_iterm(point):
    label, pin = point
    if label == "port":
        return None
    inst = registers.get(label)
    if inst is None:
        raise SystemExit(f"eco1: endpoint {label} not in the database")
    iterm = inst.findITerm(pin)
    if iterm is None:
        raise SystemExit(f"eco1: {label} has no pin {pin}")
    return iterm


old_nets = set()
for point in changed:
    if point[0] == "port":
        raise SystemExit(f"eco1: output port {point[1]} changed, which this script does not patch")
    iterm = endpoint_iterm(point)
    target = net_for(eco_points[point])
    old = iterm.getNet()
    if old is not None:
        old_nets.add(old.getName())
        disconnect(iterm.getInst(), iterm.getMTerm().getName())
    connect(iterm.getInst(), iterm.getMTerm().getName(), target)
log(f"cells added: {len(new_cells)}")

# Sweep gates left without loads, from the old endpoint nets backwards, so that the
# old cones go.
removed = []
orphaned = set()
work = [block.findNet(name) for name in sorted(old_nets)]
while work:
    net = work.pop()
    if net is None or net.getITermCount() + net.getBTermCount() == 0:
        continue
    if net.getBTerms() or any(it.isInputSignal() for it in net.getITerms()):
        continue
    drivers = [it.getInst() for it in net.getITerms() if it.isOutputSignal()]
    for inst in drivers:
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock() or is_register(master) or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        outputs = [it.getNet() for it in inst.getITerms() if it.isOutputSignal() and it.getNet() is not None]
        if any(out.getBTerms() or any(it.isInputSignal() for it in out.getITerms()) for out in outputs):
            continue
        inputs = [it.getNet() for it in inst.getITerms() if it.isInputSignal() and it.getNet() is not None]
        orphaned.update(net.getName() for net in inputs if not net.isSpecial())
        removed.append((inst.getName(), master))
        destroy_inst(inst)
        for out in outputs:
            if out.getITermCount() == 0 and out.getBTermCount() == 0:
                destroy_net(out)
        work.extend(inputs)
log(f"cells removed: {len(removed)}")

# new cells at the centre of what they connect to, for the legalizer
placed = {}
for inst in block.getInsts():
    if inst.isPlaced():
        placed[inst.getName()] = inst.getLocation()
for rounds in range(8):
    for inst in new_cells:
        points = []
        for it in inst.getITerms():
            net = it.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            for other in net.getITerms():
                name = other.getInst().getName()
                if other.getInst() != inst and name in placed:
                    points.append(placed[name])
        if points:
            x = sum(p[0] for p in points) // len(points)
            y = sum(p[1] for p in points) // len(points)
            placed[inst.getName()] = (x, y)
for inst in new_cells:
    x, y = placed.get(inst.getName(), (0, 0))
    edits.append(f"[$block findInst {tcl_name(inst.getName())}] setLocation {x} {y}")
    edits.append(f"[$block findInst {tcl_name(inst.getName())}] setPlacementStatus PLACED")
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")

# Changed nets: new ones, those whose pins changed, and those that lost a pin to the
# sweep, whose wires would otherwise keep vias onto the removed cells' pins.
changed_nets = sorted({net.getName() for net in new_nets} | {name for name in old_nets | orphaned if block.findNet(name)} |
                      {inst.findITerm(p[1]).getNet().getName() for p in changed for inst in [registers[p[0]]]})
for inst in new_cells:
    for it in inst.getITerms():
        if it.getNet() is not None and it.getNet().getSigType() not in ("POWER", "GROUND"):
            changed_nets.append(it.getNet().getName())
changed_nets = sorted(set(changed_nets))

summary = {
    "cone_gates": cone_sizes,
    "endpoints_changed": [f"{label}/{pin}" for label, pin in changed],
    "cells_added": [inst.getName() for inst in new_cells],
    "cells_added_masters": [inst.getMaster().getName() for inst in new_cells],
    "cells_removed": [name for name, master in removed],
    "cells_removed_masters": [master for name, master in removed],
    "nets_changed": changed_nets,
}
with open(f"{build}/cones.json", "w") as channel:
    json.dump(summary, channel, indent=1)
with open(f"{build}/cones.tcl", "w") as channel:
    channel.write("# Generated by flow/eco1_cones.py from the two netlists and the release database. Do not edit.\n")
    channel.write("\n".join(edits) + "\n")
log(f"{len(changed_nets)} nets to route, {len(edits)} edits written to {build}/cones.tcl")
