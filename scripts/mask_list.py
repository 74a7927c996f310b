# ----------------------------------------------------------------------------
# mask_list.py
# GDS layers that differ between two layouts
# ----------------------------------------------------------------------------

import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The metals and vias of the back-end stack, which a metal-only revision may
# change. Every other layer in any datatype counts as front end, including
# MIM, Vmim, Passiv, the seal ring and the marker and boundary layers.
BACK_END = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
            "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

start = time.time()
lines = []
report_file = None


def say(text=""):
    print(text)
    lines.append(text)


def write_report():
    directory = os.path.dirname(report_file)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(report_file, "w") as file:
        file.write("\n".join(lines) + "\n")


def fail(text):
    say(f"FAIL  mask list: {text}")
    if report_file:
        try:
            write_report()
        except OSError as error:
            print(f"FAIL  mask list: report {report_file} not written: {error}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Kit layer table
# ----------------------------------------------------------------------------

# Names of every layer and datatype, from the layer properties of the kit's
# KLayout technology, since its stream map holds the back-end layers only
def read_layer_names():
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(path):
        fail(f"no layer table {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source")
        name = entry.findtext("name")
        if source and name:
            layer, datatype = source.split("/")
            names[(int(layer), int(datatype))] = name
    return names


# ----------------------------------------------------------------------------
# Cell contents
# ----------------------------------------------------------------------------

# Placed copies of each child cell in one cell, array elements counted
def child_counts(layout, index, memo):
    if index not in memo:
        counts = collections.Counter()
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += instance.size()
        memo[index] = counts
    return memo[index]


# Shapes of a cell as drawn, by layer and datatype
def drawn_shapes(layout, index, memo, child_memo):
    if index not in memo:
        cell = layout.cell(index)
        counts = collections.Counter()
        for layer_index in layout.layer_indexes():
            size = cell.shapes(layer_index).size()
            if size:
                info = layout.get_info(layer_index)
                counts[(info.layer, info.datatype)] += size
        for child, number in child_counts(layout, index, child_memo).items():
            for key, size in drawn_shapes(layout, child, memo, child_memo).items():
                counts[key] += size * number
        memo[index] = counts
    return memo[index]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read_layout(path, label):
    if not os.path.isfile(path):
        fail(f"{label} layout {path} is not a file")
    began = time.time()
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        fail(f"{label} layout {path} has {len(tops)} top cells: {' '.join(tops[:5])}")
    say(f"{label:<4} {path}  top cell {tops[0]}, {layout.cells()} cells, read in {time.time() - began:.1f} s")
    return layout


def compare(old, new):
    layouts = {"old": old, "new": new}
    local = collections.defaultdict(collections.Counter)
    extra = {side: collections.defaultdict(collections.Counter) for side in layouts}
    examples = {side: [] for side in layouts}
    current = {}

    def begin_cell(cell_old, cell_new):
        current["cell"] = (cell_old or cell_new).name

    def begin_layer(info, index_old, index_new):
        current["layer"] = (info.layer, info.datatype)

    def shape(*arguments):
        local[current["cell"]][current["layer"]] += 1

    def instance(side):
        def record(array, property_id):
            extra[side][current["cell"]][array.cell_index] += array.size()
            if current["cell"] == top_name and len(examples[side]) < 3:
                layout = layouts[side]
                text = f"{layout.cell(array.cell_index).name} {array.trans.to_s(dbu=layout.dbu)}"
                if array.is_regular_array():
                    text += f" array {array.na} x {array.nb}"
                examples[side].append(text)
        return record

    top_name = old.top_cell().name
    differ = db.LayoutDiff()
    differ.on_begin_cell = begin_cell
    differ.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        setattr(differ, f"on_{kind}_in_a_only", shape)
        setattr(differ, f"on_{kind}_in_b_only", shape)
    differ.on_instance_in_a_only = instance("old")
    differ.on_instance_in_b_only = instance("new")

    # Boxes and polygons compare as geometry and a duplicate adds nothing to
    # a mask. A layer that one layout lacks is compared as an empty one.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.IgnoreDuplicates
             | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers)
    began = time.time()
    equal = differ.compare(old, new, flags)
    say(f"cells and layers compared in {time.time() - began:.1f} s")

    shape_memo = {side: {} for side in layouts}
    child_memo = {side: {} for side in layouts}
    cell_memo = {}

    # Differences of a cell that both layouts define. An instance in one
    # layout only counts every shape of its cell, and an instance in both
    # counts what differs inside its cell.
    def cell_differences(name):
        if name in cell_memo:
            return cell_memo[name]
        counts = collections.Counter(local[name])
        for side, layout in layouts.items():
            for child, number in extra[side][name].items():
                for key, size in drawn_shapes(layout, child, shape_memo[side], child_memo[side]).items():
                    counts[key] += size * number
        cell = old.cell(name)
        changed = {}
        for child in cell.each_child_cell():
            child_name = old.cell(child).name
            if new.cell(child_name) is not None:
                differences = cell_differences(child_name)
                if differences:
                    changed[child] = differences
        if changed:
            placed = child_counts(old, cell.cell_index(), child_memo["old"])
            for child, differences in changed.items():
                matched = placed[child] - extra["old"][name][child]
                for key, size in differences.items():
                    counts[key] += size * matched
        cell_memo[name] = counts
        return counts

    differences = cell_differences(top_name)
    if equal and differences:
        fail("the comparison found the layouts equal yet recorded differences")
    instances = sum(sum(cell.values()) for side in layouts for cell in extra[side].values())
    if not equal and not differences and not instances:
        fail("the comparison found the layouts unequal without a differing shape or instance")

    drawn = {side: drawn_shapes(layout, layout.top_cell().cell_index(), shape_memo[side], child_memo[side])
             for side, layout in layouts.items()}
    redefined = sorted(name for name, counts in cell_memo.items() if name != top_name and counts)
    placed = {side: sum(extra[side][top_name].values()) for side in layouts}
    return differences, drawn, redefined, placed, examples


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

if len(sys.argv) != 4:
    print("FAIL  mask list: usage: mask_list.py OLD.gds NEW.gds REPORT")
    sys.exit(1)
old_file, new_file, report_file = sys.argv[1:]

try:
    names = read_layer_names()
    missing = [name for name in BACK_END if not any(full.split(".")[0] == name for full in names.values())]
    if missing:
        fail(f"the kit's layer table has no {' '.join(missing)}")
    back_end = {layer for (layer, datatype), name in names.items() if name.split(".")[0] in BACK_END}

    say(f"Mask list, {old_file} against {new_file}")
    say()
    old = read_layout(old_file, "old")
    new = read_layout(new_file, "new")
    if old.top_cell().name != new.top_cell().name:
        fail(f"top cells differ: {old.top_cell().name} in old, {new.top_cell().name} in new")
    if abs(old.dbu - new.dbu) > 1e-12:
        fail(f"database units differ: {old.dbu} um in old, {new.dbu} um in new")

    differences, drawn, redefined, placed, examples = compare(old, new)
    say(f"top-cell instances in old only {placed['old']}, in new only {placed['new']}")
    for side in ("old", "new"):
        for example in examples[side]:
            say(f"  {side} only  {example}")
    say(f"cells defined differently: {' '.join(redefined) if redefined else 'none'}")
    say()

    # Table
    keys = sorted(set(drawn["old"]) | set(drawn["new"]) | set(differences))
    say(f"{'layer':<8} {'name':<22} {'stack':<10} {'differs':<8} {'shapes old':>12} {'shapes new':>12} {'differing':>10}")
    for key in keys:
        stack = "back end" if key[0] in back_end else "front end"
        name = names.get(key, "(not in kit)")
        say(f"{f'{key[0]}/{key[1]}':<8} {name:<22} {stack:<10} {'yes' if differences[key] else 'no':<8} "
            f"{drawn['old'][key]:>12} {drawn['new'][key]:>12} {differences[key]:>10}")
    say()
    say("Shapes count each placed copy, and differing shapes are those in one layout only.")
    say()

    front_end = [key for key in keys if differences[key] and key[0] not in back_end]
    back_end_changed = [key for key in keys if differences[key] and key[0] in back_end]
    say(f"mask list: {time.time() - start:.1f} s")
    if front_end:
        listed = ", ".join(f"{names.get(key, '(not in kit)')} {key[0]}/{key[1]}" for key in front_end)
        count = f"{len(front_end)} layer" + ("" if len(front_end) == 1 else "s")
        fail(f"front-end layers differ: {listed} ({count})")
    say(f"PASS  mask list: no front-end layer differs, differing back-end layers: {len(back_end_changed)}")
    write_report()
except Exception as error:
    fail(f"{type(error).__name__}: {error}")
