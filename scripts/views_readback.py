import argparse
import math
import re
import sys

# Pin sides and corner reach of the floorplan; a pattern's first match wins.
SIDES = [("coef_*", "west"), ("blk_*", "west"), ("pred_*", "west"), ("rec_*", "west"), ("out_*", "east"),
         ("s_axi_*", "north"), ("scan_*", "south"), ("core_clk", "west"), ("axi_clk", "west"),
         ("core_rst_n", "west"), ("axi_rst_n", "west")]
CORNER_REACH = [("core_clk", 10.0), ("axi_clk", 10.0), ("core_rst_n", 10.0), ("axi_rst_n", 10.0), ("scan_*", 30.0)]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
# Layer numbers of the kit's stream map: drawing, label and pin purposes.
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
GDS_DIE = (235, 0)
GDS_LABEL = 2
GDS_PIN = 251
TOLERANCE = 0.0005


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_lef(path):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstruction = False
    for raw in open(path):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
        elif keyword == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin:
            pin["use"] = words[1]
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "LAYER":
            layer = words[1]
            if in_obstruction:
                macro["obstructions"].setdefault(layer, [])
        elif keyword == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                macro["obstructions"][layer].append(rect)
            elif pin:
                pin["rects"].append((layer, rect))
        elif keyword == "END" and len(words) > 1:
            if pin and words[1] == pin["name"]:
                pin = None
            elif words[1] == "recon":
                in_obstruction = False
        elif keyword == "END" and in_obstruction:
            in_obstruction = False
    if macro["size"] is None:
        sys.exit("%s: no SIZE" % path)
    return macro


def layer_directions(tech_lef):
    directions = {}
    layer = None
    for raw in open(tech_lef):
        words = raw.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and layer:
            directions[layer] = words[1]
    return directions


def netlist_ports(netlist, module):
    ports = []
    inside = False
    for line in open(netlist):
        if line.startswith("module %s " % module) or line.startswith("module %s(" % module):
            inside = True
            continue
        if not inside:
            continue
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
        if match:
            direction, high, low, name = match.groups()
            width = None if high is None else (int(high), int(low))
            ports.append((direction, width, name))
        elif re.match(r"\s*(wire|reg|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
            break
    if not ports:
        sys.exit("%s: no ports of module %s" % (netlist, module))
    return ports


def port_bits(ports):
    bits = []
    for direction, width, name in ports:
        if width is None:
            bits.append(name)
        else:
            high, low = width
            step = 1 if high >= low else -1
            bits.extend("%s[%d]" % (name, index) for index in range(low, high + step, step))
    return bits


# WRAPPER
def write_wrapper(arguments):
    ports = netlist_ports(arguments.netlist, "recon")
    lines = ["module recon_wrapper (%s);" % ", ".join(name for _, _, name in ports)]
    for direction, width, name in ports:
        lines.append("  %s %s%s;" % (direction, "" if width is None else "[%d:%d] " % width, name))
    lines.append("")
    connections = ",\n    ".join(".%s(%s)" % (name, name) for _, _, name in ports)
    lines.append("  recon u_recon (\n    %s\n  );" % connections)
    lines.append("endmodule")
    open(arguments.wrapper, "w").write("\n".join(lines) + "\n")
    with open(arguments.bits, "w") as table:
        for bit in port_bits(ports):
            table.write(bit + "\n")
    print("wrapper %s: %d ports, %d bits" % (arguments.wrapper, len(ports), len(port_bits(ports))))
    return 0


# ABSTRACT
def check_lef(arguments):
    macro = read_lef(arguments.lef)
    directions = layer_directions(arguments.tech_lef)
    width, height = macro["size"]
    findings = []

    def verdict(ok, text):
        print("%s %s" % ("ok  " if ok else "MISS", text))
        if not ok:
            findings.append(text)

    verdict(macro["origin"] == (0.0, 0.0), "origin at 0 0 (%g %g)" % macro["origin"])
    if arguments.die:
        die = tuple(float(value) for value in arguments.die.split())
        verdict(abs(die[2] - die[0] - width) < TOLERANCE and abs(die[3] - die[1] - height) < TOLERANCE,
                "outline %g x %g um equals the die %g x %g um" % (width, height, die[2] - die[0], die[3] - die[1]))

    bits = [line.strip() for line in open(arguments.bits) if line.strip()]
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = [bit for bit in bits if bit not in signals]
    extra = [name for name in signals if name not in bits]
    verdict(not missing, "every netlist port is a pin (%d of %d%s)" %
            (len(bits) - len(missing), len(bits), ", first missing %s" % missing[0] if missing else ""))
    verdict(not extra, "no pin outside the netlist (%d%s)" % (len(extra), ", first %s" % extra[0] if extra else ""))

    misplaced = []
    for name, pin in sorted(signals.items()):
        side = next((wanted for pattern, wanted in SIDES if glob_match(pattern, name)), None)
        if side is None:
            misplaced.append("%s has no side" % name)
            continue
        if len(pin["rects"]) != 1:
            misplaced.append("%s has %d shapes" % (name, len(pin["rects"])))
            continue
        layer, (x0, y0, x1, y1) = pin["rects"][0]
        on_edge = {"west": abs(x0) < TOLERANCE, "east": abs(x1 - width) < TOLERANCE,
                   "north": abs(y1 - height) < TOLERANCE, "south": abs(y0) < TOLERANCE}[side]
        wanted_direction = "HORIZONTAL" if side in ("west", "east") else "VERTICAL"
        if not on_edge:
            misplaced.append("%s off the %s edge" % (name, side))
        elif layer not in SIGNAL_LAYERS or directions.get(layer) != wanted_direction:
            misplaced.append("%s on %s, which does not leave the %s edge" % (name, layer, side))
        for pattern, reach in CORNER_REACH:
            if glob_match(pattern, name) and max(x0, y0) > reach:
                misplaced.append("%s %.1f um from the southwest corner, more than %g" % (name, max(x0, y0), reach))
    verdict(not misplaced, "every signal pin on its edge and layer (%d misplaced%s)" %
            (len(misplaced), ", first: %s" % misplaced[0] if misplaced else ""))
    for text in misplaced[1:10]:
        print("     %s" % text)

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(supply)
        layers = sorted({layer for layer, _ in pin["rects"]}) if pin else []
        verdict(pin is not None and pin["use"] == use and layers == ["M9"],
                "%s pin of use %s on M9 (%s)" % (supply, use, " ".join(layers) if layers else "absent"))

    blocked = macro["obstructions"]
    full = (0.0, 0.0, width, height)
    uncovered = [layer for layer in SIGNAL_LAYERS
                 if not any(all(abs(a - b) < TOLERANCE for a, b in zip(rect, full)) for rect in blocked.get(layer, []))]
    verdict(not uncovered, "obstructions cover the outline on M1 to M7 (%s)" %
            ("none missing" if not uncovered else "missing " + " ".join(uncovered)))
    others = sorted(layer for layer in blocked if layer not in SIGNAL_LAYERS)
    print("note obstructions also on %s" % (" ".join(others) if others else "no other layer"))
    supply_rects = [rect for name in ("VDD", "VSS") if name in macro["pins"]
                    for layer, rect in macro["pins"][name]["rects"] if layer == "M9"]
    covered = [rect for rect in supply_rects for block in blocked.get("M9", [])
               if block[0] < rect[2] and rect[0] < block[2] and block[1] < rect[3] and rect[1] < block[3]]
    if covered:
        print("note the M9 obstruction overlaps %d of %d supply pin shapes, so only a router that lets a pin "
              "override an obstruction can reach the supply" % (len(covered), len(supply_rects)))

    print("LEF %s: %d of its checks missed" % (arguments.lef, len(findings)))
    return 1 if findings else 0


# LAYOUT AGAINST ABSTRACT
def check_gds(arguments):
    import klayout.db as db

    macro = read_lef(arguments.lef)
    width, height = macro["size"]
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    wanted = [GDS_DIE] + [(number, purpose) for number in GDS_LAYERS.values() for purpose in (GDS_LABEL, GDS_PIN)]
    for index, (number, purpose) in enumerate(wanted):
        layer_map.map(db.LayerInfo(number, purpose), index)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(arguments.gds, options)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "recon":
        sys.exit("%s: top cells %s, expected recon alone" % (arguments.gds, [cell.name for cell in tops]))
    top = tops[0]
    findings = []

    def verdict(ok, text):
        print("%s %s" % ("ok  " if ok else "MISS", text))
        if not ok:
            findings.append(text)

    die_layer = layout.find_layer(*GDS_DIE)
    die_shapes = [] if die_layer is None else [shape.dbox for shape in top.shapes(die_layer).each() if shape.is_box()]
    expected = db.DBox(macro["origin"][0], macro["origin"][1], macro["origin"][0] + width, macro["origin"][1] + height)
    die_equal = len(die_shapes) == 1 and all(
        abs(a - b) < TOLERANCE for a, b in zip((die_shapes[0].left, die_shapes[0].bottom, die_shapes[0].right,
                                               die_shapes[0].top), (expected.left, expected.bottom, expected.right,
                                                                    expected.top)))
    verdict(die_equal, "die outline %s equals the LEF outline %s" %
            (" ".join(str(box) for box in die_shapes) or "absent", expected))
    bounding = top.dbbox()
    verdict(expected.contains(bounding.p1) and expected.contains(bounding.p2),
            "every pin shape and label inside the outline (bounding box %s)" % bounding)

    labels = {}
    pin_shapes = {}
    for layer, number in GDS_LAYERS.items():
        label_layer = layout.find_layer(number, GDS_LABEL)
        pin_layer = layout.find_layer(number, GDS_PIN)
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    text = shape.dtext
                    labels.setdefault((layer, text.string), []).append(db.DPoint(text.x, text.y))
        if pin_layer is not None:
            pin_shapes[layer] = [shape.dbbox() for shape in top.shapes(pin_layer).each()]

    def covered(layer, rect):
        x0, y0, x1, y1 = rect
        return any(box.left <= x0 + TOLERANCE and box.bottom <= y0 + TOLERANCE and box.right >= x1 - TOLERANCE and
                   box.top >= y1 - TOLERANCE for box in pin_shapes.get(layer, []))

    unlabelled = []
    unshaped = []
    for name, pin in sorted(macro["pins"].items()):
        label_found = False
        for layer, rect in pin["rects"]:
            if not covered(layer, rect):
                unshaped.append("%s %s %s" % (name, layer, rect))
            for point in labels.get((layer, name), []):
                if rect[0] - TOLERANCE <= point.x <= rect[2] + TOLERANCE and \
                        rect[1] - TOLERANCE <= point.y <= rect[3] + TOLERANCE:
                    label_found = True
        if not label_found:
            unlabelled.append(name)
    verdict(not unshaped, "every LEF pin shape has a pin shape on its layer (%d of %d pins%s)" %
            (len(macro["pins"]) - len({entry.split()[0] for entry in unshaped}), len(macro["pins"]),
             ", first missing %s" % unshaped[0] if unshaped else ""))
    verdict(not unlabelled, "every LEF pin has its label on its layer inside its shape (%d of %d%s)" %
            (len(macro["pins"]) - len(unlabelled), len(macro["pins"]),
             ", first missing %s" % unlabelled[0] if unlabelled else ""))
    strays = sorted({name for layer, name in labels if name not in macro["pins"]})
    verdict(not strays, "no label without a LEF pin (%d%s)" % (len(strays), ", first %s" % strays[0] if strays else ""))

    print("GDS %s against %s: %d of its checks missed" % (arguments.gds, arguments.lef, len(findings)))
    return 1 if findings else 0


# HAND-OFF CONSTRAINTS AGAINST THE PROJECT SDC
def read_slacks(path):
    worst = {}
    ports = {}
    for number, raw in enumerate(open(path), 1):
        words = raw.split()
        if len(words) == 3 and words[0] == "worst" and words[1] in ("setup", "hold"):
            worst[words[1]] = float(words[2])
        elif len(words) == 4 and words[0] == "port":
            ports[words[1]] = (words[2], words[3])
        else:
            sys.exit("%s line %d not understood: %s" % (path, number, raw.rstrip()))
    if set(worst) != {"setup", "hold"} or not ports:
        sys.exit("%s holds no worst setup and hold slack or no port" % path)
    return worst, ports


def compare_slacks(arguments):
    project_worst, project_ports = read_slacks(arguments.project)
    handoff_worst, handoff_ports = read_slacks(arguments.handoff)
    findings = []

    def verdict(ok, text):
        print("%s %s" % ("ok  " if ok else "MISS", text))
        if not ok:
            findings.append(text)

    for check in ("setup", "hold"):
        difference = abs(project_worst[check] - handoff_worst[check])
        verdict(difference <= arguments.tolerance, "%s worst %s slack %.4f ps with the project SDC, %.4f ps hand-off" %
                (arguments.label, check, project_worst[check], handoff_worst[check]))
    verdict(set(project_ports) == set(handoff_ports), "%s same %d ports in both runs" %
            (arguments.label, len(project_ports)))
    differences = []
    largest = 0.0
    timed = 0
    for name in sorted(set(project_ports) & set(handoff_ports)):
        for index, check in enumerate(("setup", "hold")):
            project = project_ports[name][index]
            handoff = handoff_ports[name][index]
            # An unconstrained check reads INF on both sides.
            try:
                values = (float(project), float(handoff))
            except ValueError:
                values = (float("nan"), float("nan"))
            if all(math.isfinite(value) for value in values):
                difference = abs(values[0] - values[1])
                largest = max(largest, difference)
                timed += 1
            else:
                difference = 0.0 if project == handoff else float("inf")
            if difference > arguments.tolerance:
                differences.append("%s %s %s against %s" % (name, check, handoff, project))
    verdict(timed > 0 and not differences,
            "%s every port slack within %g ps (%d timed, largest difference %.4f ps, %d differ%s)" %
            (arguments.label, arguments.tolerance, timed, largest, len(differences),
             ", first %s" % differences[0] if differences else ""))
    for text in differences[1:10]:
        print("     %s" % text)
    print("slack %s against %s: %d of its checks missed" % (arguments.handoff, arguments.project, len(findings)))
    return 1 if findings else 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
wrapper = commands.add_parser("wrapper")
wrapper.add_argument("netlist")
wrapper.add_argument("wrapper")
wrapper.add_argument("bits")
wrapper.set_defaults(run=write_wrapper)
lef = commands.add_parser("lef")
lef.add_argument("lef")
lef.add_argument("tech_lef")
lef.add_argument("bits")
lef.add_argument("--die", help="die box from the layout: x0 y0 x1 y1 in um")
lef.set_defaults(run=check_lef)
gds = commands.add_parser("gds")
gds.add_argument("gds")
gds.add_argument("lef")
gds.set_defaults(run=check_gds)
slacks = commands.add_parser("slacks")
slacks.add_argument("project")
slacks.add_argument("handoff")
slacks.add_argument("--label", default="")
slacks.add_argument("--tolerance", type=float, default=0.1, help="ps")
slacks.set_defaults(run=compare_slacks)
arguments = parser.parse_args()
sys.exit(arguments.run(arguments))
