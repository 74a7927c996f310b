# ----------------------------------------------------------------------------
# handoff_layout.py
# Hand-off LEF pins against the hand-off GDS
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

handoff_dir = sys.argv[1]
layer_map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")

findings = []


def result(passed, text):
    print(("PASS  " if passed else "FAIL  ") + text)
    if not passed:
        findings.append(text)


def read_text(name):
    path = os.path.join(handoff_dir, name)
    if not os.path.isfile(path):
        result(False, f"no file {name}")
        return None
    with open(path) as file:
        return file.read()


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

# Drawn and pin shapes of a routing layer, and its port labels
layers = {}
for line in open(layer_map_file):
    fields = line.split()
    if len(fields) != 4 or line.startswith("#"):
        continue
    name, purpose, number, datatype = fields
    gds = (int(number), int(datatype))
    if name == "NAME" and purpose.endswith("/PIN"):
        layers.setdefault(purpose[:-4], {})["label"] = gds
    elif purpose == "NET,SPNET,PIN,LEFPIN,VIA":
        layers.setdefault(name, {})["drawing"] = gds
    elif purpose == "PIN,LEFPIN":
        layers.setdefault(name, {})["pin"] = gds

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# The abstract as write_abstract_lef writes it. A statement that this
# reader does not know inside the macro stops the check.
lef_text = read_text("shrikebill.lef")
macro = None
size = None
foreign = None
pins = {}
if lef_text is not None:
    pin = None
    port = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(lef_text.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "END" and words[1:] == [macro]:
            break
        elif in_obstruction:
            in_obstruction = keyword != "END"
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "FOREIGN":
            foreign = (words[1], float(words[2]), float(words[3]))
        elif keyword in ("CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            pass
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "ports": []}
            pins[words[1]] = pin
        elif pin is None:
            result(False, f"shrikebill.lef line {number} not read: {line.strip()}")
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            pass
        elif keyword == "PORT":
            port = []
            pin["ports"].append(port)
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and port is not None:
            port.append((layer, tuple(float(value) for value in words[1:5])))
        elif keyword == "END" and len(words) == 1:
            port = None
        elif keyword == "END" and words[1] == pin["name"]:
            pin = None
        else:
            result(False, f"shrikebill.lef line {number} not read: {line.strip()}")
    if macro is None or size is None:
        result(False, "shrikebill.lef holds no macro with a size")

# ----------------------------------------------------------------------------
# Netlist and timing view ports
# ----------------------------------------------------------------------------

# Port bits of the top module
def verilog_ports(name):
    text = read_text(name)
    if text is None:
        return None
    module = re.search(r"module\s+shrikebill\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if module is None:
        result(False, f"{name} holds no module shrikebill")
        return None
    ports = {}
    names = [word.strip() for word in module.group(1).split(",")]
    for direction, first, last, name_list in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(2), re.M):
        for port in name_list.split(","):
            port = port.strip()
            if port not in names:
                continue
            if first:
                low, high = sorted((int(first), int(last)))
                for bit in range(low, high + 1):
                    ports[f"{port}[{bit}]"] = direction
            else:
                ports[port] = direction
    return ports


def liberty_pins(name):
    text = read_text(name)
    if text is None:
        return None
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))


netlist_ports = verilog_ports("shrikebill.v")
supply_netlist_ports = verilog_ports("shrikebill_pg.v")

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

gds_file = os.path.join(handoff_dir, "shrikebill.gds")
layout = None
top = None
if os.path.isfile(gds_file):
    layout = db.Layout()
    layout.read(gds_file)
    tops = layout.top_cells()
    if len(tops) != 1:
        result(False, f"shrikebill.gds has {len(tops)} top cells")
    else:
        top = tops[0]
else:
    result(False, "no file shrikebill.gds")


def gds_layer(gds):
    index = layout.find_layer(gds[0], gds[1])
    return index if index is not None else layout.layer(gds[0], gds[1])


def micron_box(rect):
    return db.DBox(*rect).to_itype(layout.dbu)


# Top-cell labels by layer
labels = {}
if top is not None:
    for name, purposes in layers.items():
        found = []
        for purpose in ("label", "pin"):
            if purpose not in purposes:
                continue
            shapes = top.shapes(gds_layer(purposes[purpose]))
            for shape in shapes.each(db.Shapes.STexts):
                found.append((shape.text_string, shape.text_pos))
        labels[name] = found

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if top is not None and pins:
    bounds = top.dbbox()
    print(f"GDS top cell {top.name}, box {bounds.left:.3f} {bounds.bottom:.3f} {bounds.right:.3f} {bounds.top:.3f} um")
    result(top.name == macro, f"GDS top cell {top.name} is the LEF macro {macro}")
    if foreign is not None:
        result(foreign[0] == top.name and foreign[1:] == (0.0, 0.0),
               f"LEF foreign cell {foreign[0]} at {foreign[1]} {foreign[2]}")
    same_size = (round(bounds.width() / layout.dbu) == round(size[0] / layout.dbu)
                 and round(bounds.height() / layout.dbu) == round(size[1] / layout.dbu)
                 and round(bounds.left / layout.dbu) == 0 and round(bounds.bottom / layout.dbu) == 0)
    result(same_size, f"LEF size {size[0]:.3f} x {size[1]:.3f} um, GDS box {bounds.width():.3f} x {bounds.height():.3f} um from the origin")

    print(f"{'Pin':<16} {'Use':<7} {'Ports':>5} {'Rects':>5}  {'Layers':<20} {'On metal':>8} {'Labelled':>8}  Result")
    for name in sorted(pins):
        pin = pins[name]
        rect_count = 0
        covered = 0
        labelled_ports = 0
        pin_layers = sorted({layer for port in pin["ports"] for layer, rect in port})
        problems = []
        for port in pin["ports"]:
            port_labelled = False
            for layer, rect in port:
                rect_count += 1
                if layer not in layers or "drawing" not in layers[layer]:
                    problems.append(f"no GDS layer for {layer}")
                    continue
                box = micron_box(rect)
                metal = db.Region()
                for purpose in ("drawing", "pin"):
                    if purpose in layers[layer]:
                        metal.insert(db.RecursiveShapeIterator(layout, top, gds_layer(layers[layer][purpose]), box))
                if (db.Region(box) - metal).is_empty():
                    covered += 1
                else:
                    problems.append(f"{layer} rect {' '.join(f'{value:g}' for value in rect)} not covered by metal")
                for text, position in labels.get(layer, []):
                    if text == name and box.contains(position):
                        port_labelled = True
            labelled_ports += port_labelled
        if covered == rect_count and labelled_ports == len(pin["ports"]) and rect_count:
            verdict = "PASS"
        else:
            verdict = "FAIL"
            if labelled_ports < len(pin["ports"]):
                problems.append(f"{len(pin['ports']) - labelled_ports} of {len(pin['ports'])} ports without a label {name}")
            findings.append(f"pin {name}: " + ", ".join(problems))
        print(f"{name:<16} {str(pin['use']):<7} {len(pin['ports']):>5} {rect_count:>5}  {','.join(pin_layers):<20} "
              f"{covered:>8} {labelled_ports:>8}  {verdict}")
        for problem in problems[:4]:
            print(f"      {problem}")

# Pin names across the views
lef_pins = set(pins)
lef_signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
if netlist_ports is not None:
    missing = sorted(set(netlist_ports) - lef_signal_pins)
    extra = sorted(lef_signal_pins - set(netlist_ports))
    result(not missing and not extra,
           f"{len(lef_signal_pins)} LEF signal pins, {len(netlist_ports)} ports of shrikebill.v"
           + (f", not in LEF: {' '.join(missing)}" if missing else "")
           + (f", not in shrikebill.v: {' '.join(extra)}" if extra else ""))
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    wrong = sorted(name for name in lef_signal_pins & set(netlist_ports)
                   if directions.get(pins[name]["direction"]) != netlist_ports[name])
    result(not wrong, "LEF pin directions equal the netlist's" + (f", not for {' '.join(wrong)}" if wrong else ""))
if supply_netlist_ports is not None:
    missing = sorted(set(supply_netlist_ports) - lef_pins)
    extra = sorted(lef_pins - set(supply_netlist_ports))
    result(not missing and not extra,
           f"{len(lef_pins)} LEF pins, {len(supply_netlist_ports)} ports of shrikebill_pg.v"
           + (f", not in LEF: {' '.join(missing)}" if missing else "")
           + (f", not in shrikebill_pg.v: {' '.join(extra)}" if extra else ""))
for corner in ("slow", "typ", "fast"):
    view_pins = liberty_pins(f"shrikebill_{corner}.lib")
    if view_pins is None:
        continue
    missing = sorted(lef_pins - view_pins)
    extra = sorted(view_pins - lef_pins)
    result(not missing and not extra,
           f"{len(view_pins)} pins of shrikebill_{corner}.lib, {len(lef_pins)} LEF pins"
           + (f", not in the view: {' '.join(missing)}" if missing else "")
           + (f", not in LEF: {' '.join(extra)}" if extra else ""))

if findings:
    print(f"layout: FAIL ({len(findings)} findings)")
    sys.exit(1)
print("layout: PASS")
