# Regular net wiring of a DEF written by OpenROAD, for the ECO 1 route: read the
# NETS section, turn a net's wiring into shapes (to hold it as special wiring while
# the changed nets are routed), and write wiring into a database with the wire
# encoder, as the DEF reader does.

import re

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_nets(def_path, wanted=None):
    """Wiring of the NETS section: {net name: [path, ...]}, each path a dict with
    'layer', 'taper' and 'items' [('pt', x, y, ext or None), ('via', name),
    ('rect', dx1, dy1, dx2, dy2)]. Nets without wiring are left out; with wanted,
    only those names are kept."""
    nets = {}
    with open(def_path) as channel:
        for line in channel:
            if line.startswith("NETS "):
                break
        else:
            raise RuntimeError(f"{def_path}: no NETS section")
        text = []
        for line in channel:
            if line.startswith("END NETS"):
                break
            text.append(line)
        else:
            raise RuntimeError(f"{def_path}: NETS section does not end")
    statement = []
    for line in text:
        statement.append(line)
        if line.rstrip().endswith(";"):
            name, paths = parse_net(" ".join(statement))
            statement = []
            if paths and (wanted is None or name in wanted):
                nets[name] = paths
    if statement:
        raise RuntimeError(f"{def_path}: unterminated net statement")
    return nets


def parse_net(statement):
    tokens = statement.split()
    if not tokens or tokens[0] != "-":
        raise RuntimeError(f"unparsed net statement: {statement[:80]}")
    name = tokens[1]
    paths = []
    i = 2
    # connections and properties up to the routing
    while i < len(tokens) and not (tokens[i] == "+" and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")):
        i += 1
    path = None
    while i < len(tokens):
        token = tokens[i]
        if token == ";":
            break
        if token == "+":
            key = tokens[i + 1]
            if key in ("ROUTED", "FIXED", "COVER"):
                path = {"layer": tokens[i + 2], "taper": False, "items": []}
                paths.append(path)
                i += 3
                continue
            raise RuntimeError(f"net {name}: unparsed '+ {key}' after the routing")
        if token == "NEW":
            path = {"layer": tokens[i + 1], "taper": False, "items": []}
            paths.append(path)
            i += 2
            continue
        if path is None:
            raise RuntimeError(f"net {name}: wiring before a layer")
        if token == "TAPER":
            path["taper"] = True
            i += 1
        elif token == "(":
            end = tokens.index(")", i)
            values = tokens[i + 1:end]
            if len(values) not in (2, 3):
                raise RuntimeError(f"net {name}: unparsed point {values}")
            previous = last_point(path)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            path["items"].append(("pt", x, y, ext))
            i = end + 1
        elif token == "RECT":
            if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                raise RuntimeError(f"net {name}: unparsed RECT")
            path["items"].append(("rect",) + tuple(int(v) for v in tokens[i + 2:i + 6]))
            i += 7
        elif token in ("MASK", "STYLE", "TAPERRULE", "VIRTUAL", "SHAPE"):
            raise RuntimeError(f"net {name}: {token} is not handled")
        elif re.match(r"^[A-Za-z_][\w\-\.]*$", token):
            path["items"].append(("via", token))
            i += 1
            if i < len(tokens) and tokens[i] in ORIENTS:
                raise RuntimeError(f"net {name}: rotated via {token} is not handled")
        else:
            raise RuntimeError(f"net {name}: unparsed token {token}")
    return name, paths


def last_point(path):
    for item in reversed(path["items"]):
        if item[0] == "pt":
            return item[1], item[2]
    return None, None


def find_via(block, tech, name):
    via = tech.findVia(name)
    if via is None:
        via = block.findVia(name)
    if via is None:
        raise RuntimeError(f"via {name} is not defined")
    return via


def via_layers(via):
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


def shapes(block, tech, net, paths):
    """Shapes of a net's wiring: [('rect', layer, x1, y1, x2, y2, length of the
    centre line)] and
    [('via', via, x, y)], as the DEF reader builds them (regular wiring: a segment
    extends by half its width beyond each point, unless the point gives its own
    extension)."""
    out = []
    rule = net.getNonDefaultRule()
    for path in paths:
        layer = tech.findLayer(path["layer"])
        if layer is None:
            raise RuntimeError(f"net {net.getName()}: layer {path['layer']} is not defined")
        anchor = None
        for item in path["items"]:
            width = layer.getWidth()
            if rule is not None and not path["taper"]:
                layer_rule = rule.getLayerRule(layer)
                if layer_rule is not None:
                    width = layer_rule.getWidth()
            if item[0] == "pt":
                _, x, y, ext = item
                if anchor is not None:
                    ax, ay, aext = anchor
                    if ax != x and ay != y:
                        raise RuntimeError(f"net {net.getName()}: diagonal segment")
                    e0 = width // 2 if aext is None else aext
                    e1 = width // 2 if ext is None else ext
                    half = width // 2
                    if ay == y:
                        lo, hi = (ax, x) if ax <= x else (x, ax)
                        elo, ehi = (e0, e1) if ax <= x else (e1, e0)
                        out.append(("rect", layer, lo - elo, y - half, hi + ehi, y + half, hi - lo))
                    else:
                        lo, hi = (ay, y) if ay <= y else (y, ay)
                        elo, ehi = (e0, e1) if ay <= y else (e1, e0)
                        out.append(("rect", layer, x - half, lo - elo, x + half, hi + ehi, hi - lo))
                anchor = (x, y, ext)
            elif item[0] == "via":
                if anchor is None:
                    raise RuntimeError(f"net {net.getName()}: via without a point")
                via = find_via(block, tech, item[1])
                out.append(("via", via, anchor[0], anchor[1]))
                bottom, top = via_layers(via)
                if layer.getName() == bottom:
                    layer = tech.findLayer(top)
                elif layer.getName() == top:
                    layer = tech.findLayer(bottom)
                else:
                    raise RuntimeError(f"net {net.getName()}: via {item[1]} is not on {layer.getName()}")
                anchor = (anchor[0], anchor[1], None)
            elif item[0] == "rect":
                if anchor is None:
                    raise RuntimeError(f"net {net.getName()}: RECT without a point")
                _, dx1, dy1, dx2, dy2 = item
                out.append(("rect", layer, anchor[0] + dx1, anchor[1] + dy1, anchor[0] + dx2, anchor[1] + dy2, 0))
    return out


def encode(odb, block, tech, net, paths):
    """Write a net's wiring into its (new) dbWire, as the DEF reader does."""
    if net.getWire() is not None:
        raise RuntimeError(f"net {net.getName()} already has wires")
    rule = net.getNonDefaultRule()
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        layer = tech.findLayer(path["layer"])
        # a path of a net with a non-default rule takes the rule's width, unless it
        # is tapered, as in the DEF reader
        layer_rule = None if rule is None or path["taper"] else rule.getLayerRule(layer)
        if layer_rule is None:
            encoder.newPath(layer, "ROUTED")
        else:
            encoder.newPath(layer, "ROUTED", layer_rule)
        for item in path["items"]:
            if item[0] == "pt":
                if item[3] is None:
                    encoder.addPoint(item[1], item[2])
                else:
                    encoder.addPoint(item[1], item[2], item[3])
            elif item[0] == "via":
                via = find_via(block, tech, item[1])
                if isinstance(via, odb.dbTechVia):
                    encoder.addTechVia(via)
                else:
                    encoder.addVia(via)
            else:
                encoder.addRect(*item[1:])
    encoder.end()
    return wire


def tcl(design, command):
    """Run a Tcl command in the session and raise on its error: evalTclString returns
    an error's message as if it were a result."""
    design.evalTclString("set ::eco1_status [catch {" + command + "} ::eco1_result]")
    result = design.evalTclString("set ::eco1_result")
    if design.evalTclString("set ::eco1_status") != "0":
        raise RuntimeError(f"Tcl command failed: {command}: {result}")
    return result
