import collections
import os
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Signals run on M1 to M7; M8, M9 and their vias carry power only
TOP_SIGNAL_METAL = 7
MESSAGE_LIMIT = 40

# A small DEF through the technology's DEF reader: it tells the layer
# numbers that the reader gives to the layers it makes beyond its layer map
PROBE_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layer_probe ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
REGIONS 1 ;
- probe_region ( 0 0 ) ( 4000 4000 ) + TYPE FENCE ;
END REGIONS
BLOCKAGES 1 ;
- PLACEMENT RECT ( 8000 8000 ) ( 12000 12000 ) ;
END BLOCKAGES
END DESIGN
"""


class CheckError(Exception):
    pass


# LAYER NAMES
def properties_names(path):
    names = {}
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError("cannot read the layer properties %s: %s" % (path, error))
    for element in tree.iter():
        if element.tag not in ("properties", "group-members"):
            continue
        source = (element.findtext("source") or "").strip()
        name = (element.findtext("name") or "").strip()
        match = re.match(r"^(\d+)/(\d+)(@\d+)?$", source)
        if not match or not name:
            continue
        # The kit's names carry their own numbers in front ("19 / 0  M1 drawing")
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", name)
        names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise CheckError("no layer names in %s" % path)
    return names


def technology_names(path):
    technology = db.Technology()
    try:
        technology.load(path)
    except RuntimeError as error:
        raise CheckError("cannot read the technology %s: %s" % (path, error))
    folder = os.path.dirname(os.path.abspath(path))

    # The base path names the technology's folder relative to the flow's
    # home, and the LEF paths are relative to that home
    base = os.path.normpath(technology.base_path() or ".")
    root = folder
    if os.path.isabs(base):
        folder = base
    elif base != "." and folder.endswith(os.sep + base):
        root = folder[: -len(base) - 1]
    if not technology.layer_properties_file:
        raise CheckError("the technology %s names no layer properties file" % path)
    properties = os.path.join(folder, technology.layer_properties_file)
    names = properties_names(properties)
    sources = [os.path.basename(properties)]

    options = technology.load_layout_options
    lefdef = options.lefdef_config
    mapped = 0
    for line in lefdef.layer_map.to_string().splitlines():
        match = re.match(r"^\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*$", line)
        if match:
            names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
            mapped += 1
        elif line.strip() and not re.match(r"^\s*[\w.]+\s*:\s*$", line):
            raise CheckError("cannot read the layer map line '%s' of %s" % (line.strip(), path))
    sources.append("%d entries of its layer map" % mapped)

    lef_files = []
    for lef in lefdef.lef_files:
        lef_path = lef if os.path.isabs(lef) else os.path.normpath(os.path.join(root, lef))
        if not os.path.isfile(lef_path):
            raise CheckError("the technology's LEF %s is not at %s" % (lef, lef_path))
        lef_files.append(lef_path)
    lefdef.lef_files = lef_files
    options.lefdef_config = lefdef
    with tempfile.TemporaryDirectory() as scratch:
        probe_path = os.path.join(scratch, "layer_probe.def")
        with open(probe_path, "w") as probe_file:
            probe_file.write(PROBE_DEF)
        probe = db.Layout()
        try:
            probe.read(probe_path, options)
        except RuntimeError as error:
            raise CheckError("the technology's DEF reader fails on a probe: %s" % error)
    made = []
    for index in probe.layer_indexes():
        info = probe.get_info(index)
        if info.name and info.layer >= 0 and (info.layer, info.datatype) not in names:
            names[(info.layer, info.datatype)] = info.name
            made.append("%s %d/%d" % (info.name, info.layer, info.datatype))
    sources.append("the layers its DEF reader adds (%s)" % (", ".join(made) or "none"))
    return names, sources


def layer_names(path):
    if path.endswith(".lyt"):
        return technology_names(path)
    if path.endswith(".lyp"):
        return properties_names(path), [os.path.basename(path)]
    raise CheckError("%s is neither a KLayout technology (.lyt) nor layer properties (.lyp)" % path)


def layer_class(name):
    base = re.split(r"[\s.]", name.strip(), maxsplit=1)[0].upper()
    match = re.match(r"^([MV])(\d+)$", base)
    if match:
        level = int(match.group(2))
        if match.group(1) == "M" and 1 <= level <= TOP_SIGNAL_METAL:
            return "signal"
        if match.group(1) == "V" and 1 <= level < TOP_SIGNAL_METAL:
            return "signal"
        if level >= TOP_SIGNAL_METAL:
            return "above M7"
    return "below M1 or marker"


# GDS READ
def read_gds(path, role):
    if not os.path.isfile(path):
        raise CheckError("no %s GDS at %s" % (role, path))
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError("cannot read the %s GDS %s: %s" % (role, path, error))
    if not layout.top_cells():
        raise CheckError("the %s GDS holds no cell" % role)
    return layout


# The design's top is the top cell that both files have; any other top
# cell is a cell that is placed nowhere
def design_top(layout_a, layout_b):
    names_a = {cell.name for cell in layout_a.top_cells()}
    names_b = {cell.name for cell in layout_b.top_cells()}
    common = names_a & names_b
    if len(common) != 1:
        raise CheckError("no single top cell in both files: %s before, %s after" % (
            " ".join(sorted(names_a)), " ".join(sorted(names_b))))
    name = common.pop()
    unplaced = [("before", other) for other in sorted(names_a - {name})]
    unplaced += [("after", other) for other in sorted(names_b - {name})]
    return layout_a.cell(name), layout_b.cell(name), unplaced


def instance_counts(layout, top):
    cells = vias = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        count = sum(1 for parent in cell.each_parent_inst() if parent.parent_cell_index() == top.cell_index())
        if cell.name.startswith("VIA_"):
            vias += count
        else:
            cells += count
    return cells, vias


# COMPARISON
# The layout comparison lists the top's shapes and instances that are in one
# file only, and every cell whose own contents differ
class Differences:
    def __init__(self, top_name):
        self.top_name = top_name
        self.cell = None
        self.layer = None
        self.shapes = {"a": [], "b": []}
        self.texts = {"a": [], "b": []}
        self.instances = {"a": [], "b": []}
        self.changed_cells = {}
        self.cells_only = {"a": [], "b": []}
        self.unreadable = []

    def attach(self, diff):
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(self.begin_layer)
        diff.on_cell_in_a_only(lambda cell: self.cells_only["a"].append(cell.name))
        diff.on_cell_in_b_only(lambda cell: self.cells_only["b"].append(cell.name))
        diff.on_instance_in_a_only(lambda array, prop: self.instance("a", array, prop))
        diff.on_instance_in_b_only(lambda array, prop: self.instance("b", array, prop))
        for side in ("a", "b"):
            for kind in ("polygon", "box", "path"):
                getattr(diff, "on_%s_in_%s_only" % (kind, side))(self.shape_handler(side))
            getattr(diff, "on_text_in_%s_only" % side)(self.text_handler(side))
            getattr(diff, "on_edge_in_%s_only" % side)(self.unreadable_handler("edge"))
            getattr(diff, "on_edge_pair_in_%s_only" % side)(self.unreadable_handler("edge pair"))
        diff.on_dbu_differs(lambda dbu_a, dbu_b: self.unreadable.append("database units %g and %g" % (dbu_a, dbu_b)))

    def found(self):
        lists = [self.shapes, self.texts, self.instances, self.cells_only]
        return bool(any(items for side in lists for items in side.values()) or self.changed_cells or self.unreadable)

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def in_top(self):
        return self.cell == self.top_name

    def mark_cell(self, what):
        self.changed_cells.setdefault(self.cell, set()).add(what)

    def instance(self, side, array, prop):
        if self.in_top():
            self.instances[side].append((array.dup(), prop))
        else:
            self.mark_cell("instances")

    def shape_handler(self, side):
        def handler(shape, prop):
            if self.in_top():
                self.shapes[side].append((self.layer, shape.dup()))
            else:
                self.mark_cell("%d/%d" % self.layer)
        return handler

    def text_handler(self, side):
        def handler(text, prop):
            if self.in_top():
                self.texts[side].append((self.layer, text.dup()))
            else:
                self.mark_cell("%d/%d texts" % self.layer)
        return handler

    def unreadable_handler(self, kind):
        def handler(item, prop):
            self.unreadable.append("%s on %d/%d in %s" % (kind, self.layer[0], self.layer[1], self.cell))
        return handler


def instance_record(layout, array, prop):
    name = ""
    if prop:
        values = dict(layout.properties(prop))
        name = str(values.get(1, values))
    trans = array.cplx_trans
    cell = layout.cell(array.cell_index).name
    key = (cell, str(trans))
    if array.is_regular_array():
        key += (str(array.a), str(array.b), array.na, array.nb)
    return {"cell": cell, "name": name, "key": key,
            "orientation": str(trans).split()[0],
            "place": "(%.3f, %.3f)" % (trans.disp.x * layout.dbu, trans.disp.y * layout.dbu)}


def compare_instances(layout_a, layout_b, differences):
    records = {"a": [], "b": []}
    vias = {"a": 0, "b": 0}
    for side, layout in (("a", layout_a), ("b", layout_b)):
        for array, prop in differences.instances[side]:
            record = instance_record(layout, array, prop)
            if record["cell"].startswith("VIA_"):
                vias[side] += 1
            else:
                records[side].append(record)

    # Same cell and place under another name is no change of the masks
    renamed = 0
    remaining_b = {}
    for record in records["b"]:
        remaining_b.setdefault(record["key"], []).append(record)
    remaining_a = []
    for record in records["a"]:
        if remaining_b.get(record["key"]):
            remaining_b[record["key"]].pop()
            renamed += 1
        else:
            remaining_a.append(record)
    remaining_b = [record for group in remaining_b.values() for record in group]

    messages = []
    by_name = {record["name"]: record for record in remaining_b if record["name"]}
    for before in remaining_a:
        after = by_name.pop(before["name"], None) if before["name"] else None
        label = before["name"] or "(unnamed)"
        if after is None:
            messages.append("instance %s of %s at %s %s removed" % (
                label, before["cell"], before["place"], before["orientation"]))
            continue
        changes = []
        if before["cell"] != after["cell"]:
            changes.append("swapped from %s to %s" % (before["cell"], after["cell"]))
        if before["orientation"] != after["orientation"]:
            changes.append("flipped from %s to %s" % (before["orientation"], after["orientation"]))
        if before["place"] != after["place"]:
            changes.append("moved from %s to %s um" % (before["place"], after["place"]))
        if not changes:
            changes.append("changed from %s to %s" % (" ".join(map(str, before["key"][1:])),
                                                      " ".join(map(str, after["key"][1:]))))
        messages.append("instance %s of %s %s" % (label, before["cell"], ", ".join(changes)))
    added = [record for record in remaining_b if not record["name"] or record["name"] in by_name]
    for record in added:
        messages.append("instance %s of %s at %s %s added" % (
            record["name"] or "(unnamed)", record["cell"], record["place"], record["orientation"]))
    return messages, renamed, vias


# XOR
# Whatever the comparison found in one file only goes into a cell of its
# own in that file. The true XOR lies inside the XOR of these two cells,
# since all else is common to both files, so both layouts are clipped to
# that region and XORed there.
def difference_cell(layout, top, differences, side, changed):
    name = "MASK_LIST_%s_ONLY" % ("BEFORE" if side == "a" else "AFTER")
    while layout.has_cell(name):
        name += "_"
    cell = layout.create_cell(name)
    for (number, datatype), shape in differences.shapes[side] + differences.texts[side]:
        cell.shapes(layout.layer(number, datatype)).insert(shape)
    for array, prop in differences.instances[side]:
        cell.insert(array)

    # Every placement in the top of a cell whose contents differ
    for cell_name in changed:
        if not layout.has_cell(cell_name):
            continue
        changed_cell = layout.cell(cell_name)
        for index in [changed_cell.cell_index()] + list(changed_cell.caller_cells()):
            for parent in layout.cell(index).each_parent_inst():
                if parent.parent_cell_index() == top.cell_index():
                    cell.insert(parent.child_inst().cell_inst)
    return cell


def layer_index(layout, key):
    index = layout.find_layer(key[0], key[1])
    return index if index is not None and index >= 0 else None


# Texts are no mask geometry: those placed in one file only are counted
def layer_texts(layouts, cells, key):
    counts = []
    for layout, cell in zip(layouts, cells):
        index = layer_index(layout, key)
        texts = db.Texts(cell.begin_shapes_rec(index)) if index is not None else db.Texts()
        counts.append(collections.Counter(text.to_s() for text in texts.each()))
    return sum(((counts[0] - counts[1]) + (counts[1] - counts[0])).values())


def layer_xor(layouts, tops, cells, key):
    regions = []
    for layout, cell in zip(layouts, cells):
        index = layer_index(layout, key)
        regions.append(db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region())
    candidate = regions[0] ^ regions[1]
    if candidate.is_empty():
        return 0.0, 0
    search = candidate.extents().merged()
    clipped = []
    for layout, top in zip(layouts, tops):
        index = layer_index(layout, key)
        if index is None:
            clipped.append(db.Region())
            continue
        shapes = db.RecursiveShapeIterator(layout, top, [index], search, True)
        clipped.append(db.Region(shapes) & candidate)
    xor = clipped[0] ^ clipped[1]
    return xor.area() * layouts[0].dbu * layouts[0].dbu, xor.count()


# CHECK
def check(before_path, after_path, names_path, report):
    failures = []
    start = time.time()
    names, sources = layer_names(names_path)
    report.append("mask_list: before %s" % before_path)
    report.append("mask_list: after %s" % after_path)
    report.append("mask_list: layer names from %s: %d named layers, from %s" % (
        names_path, len(names), ", ".join(sources)))

    layout_a = read_gds(before_path, "before")
    layout_b = read_gds(after_path, "after")
    read_seconds = time.time() - start
    top_a, top_b, unplaced = design_top(layout_a, layout_b)

    keys = set()
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer < 0:
                raise CheckError("a layer without a GDS number (%s)" % info)
            keys.add((info.layer, info.datatype))
    unknown = sorted(key for key in keys if key not in names)
    for key in unknown:
        failures.append("FAIL unknown layer: %d/%d is in the GDS and the layer names do not name it" % key)

    counts_a = instance_counts(layout_a, top_a)
    counts_b = instance_counts(layout_b, top_b)

    stage = time.time()
    differences = Differences(top_a.name)
    diff = db.LayoutDiff()
    differences.attach(diff)
    identical = diff.compare(top_a, top_b, db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers
                             | db.LayoutDiff.NoLayerNames)
    compare_seconds = time.time() - stage
    for item in differences.unreadable:
        failures.append("FAIL unreadable: %s" % item)

    # CELLS
    cell_messages, renamed, vias = compare_instances(layout_a, layout_b, differences)
    for role, name in unplaced:
        cell_messages.append("cell %s of the %s GDS is placed nowhere" % (name, role))
    changed = sorted(name for name in differences.changed_cells if name != top_a.name)
    via_notes = []
    for name in changed:
        detail = ", ".join(sorted(differences.changed_cells[name]))
        if name.startswith("VIA_"):
            via_notes.append("via cell %s differs (%s)" % (name, detail))
        else:
            cell_messages.append("definition of %s differs (%s)" % (name, detail))
    for side, role in (("a", "before"), ("b", "after")):
        for name in sorted(differences.cells_only[side]):
            if name.startswith("VIA_"):
                via_notes.append("via cell %s only in the %s GDS" % (name, role))
            else:
                cell_messages.append("cell %s only in the %s GDS" % (name, role))
    for message in cell_messages[:MESSAGE_LIMIT]:
        failures.append("FAIL cells: %s" % message)
    if len(cell_messages) > MESSAGE_LIMIT:
        failures.append("FAIL cells: %d more differences" % (len(cell_messages) - MESSAGE_LIMIT))

    # LAYERS
    stage = time.time()
    cell_a = difference_cell(layout_a, top_a, differences, "a", changed)
    cell_b = difference_cell(layout_b, top_b, differences, "b", changed)
    rows = []
    for key in sorted(keys):
        area, polygons = layer_xor((layout_a, layout_b), (top_a, top_b), (cell_a, cell_b), key)
        only_a = sum(1 for layer, shape in differences.shapes["a"] if layer == key)
        only_b = sum(1 for layer, shape in differences.shapes["b"] if layer == key)
        texts = layer_texts((layout_a, layout_b), (cell_a, cell_b), key)
        name = names.get(key, "(unknown)")
        rows.append({"key": key, "name": name, "class": layer_class(name), "area": area, "polygons": polygons,
                     "only_a": only_a, "only_b": only_b, "texts": texts, "differs": polygons > 0 or texts > 0})
    xor_seconds = time.time() - stage

    report.append("mask_list: read %.1f s, layout comparison %.1f s, XOR %.1f s" % (
        read_seconds, compare_seconds, xor_seconds))
    report.append("")
    report.append("LAYERS")
    report.append("before_only and after_only count the top cell's own shapes that are in one file only, texts")
    report.append("counts the texts placed in one file only, and xor_um2 is the area of the layer's XOR")
    report.append("%-24s %-8s %-19s %12s %12s %6s %14s  %s" % (
        "layer", "gds", "class", "before_only", "after_only", "texts", "xor_um2", "result"))
    for row in rows:
        report.append("%-24s %-8s %-19s %12d %12d %6d %14.6f  %s" % (
            row["name"], "%d/%d" % row["key"], row["class"], row["only_a"], row["only_b"], row["texts"],
            row["area"], "differs" if row["differs"] else "same"))
    report.append("")
    report.append("CELLS")
    report.append("instances: %d cells and %d vias before, %d cells and %d vias after" % (
        counts_a + counts_b))
    report.append("cell instances that differ: %d; renamed only: %d" % (
        len([message for message in cell_messages if message.startswith("instance")]), renamed))
    report.append("via instances: %d before only, %d after only" % (vias["a"], vias["b"]))
    report.append("cell definitions that differ, are in one file only or are placed nowhere: %d" % (
        len([message for message in cell_messages if not message.startswith("instance")])))
    for note in via_notes:
        report.append(note)
    report.append("")

    for row in rows:
        if not row["differs"] or row["class"] == "signal":
            continue
        failures.append("FAIL layer %s: %s (%d/%d) differs, XOR %.6f um2, %d texts" % (
            row["class"], row["name"], row["key"][0], row["key"][1], row["area"], row["texts"]))
    changed_layers = [row for row in rows if row["differs"]]
    if not changed_layers:
        failures.append("FAIL no mask changed: no layer differs between the two GDS files")
    if not identical and not differences.found():
        failures.append("FAIL unreadable: the layout comparison finds a difference of a kind that the check "
                        "does not read")

    if failures:
        return failures
    masks = ", ".join("%s (%d/%d%s)" % (row["name"], row["key"][0], row["key"][1],
                                         "" if row["polygons"] else ", texts only") for row in changed_layers)
    return ["PASS mask_list: %d masks change: %s" % (len(changed_layers), masks)]


def main():
    if len(sys.argv) != 5:
        print("FAIL mask_list: arguments are BEFORE.gds AFTER.gds LAYER_NAMES REPORT")
        return 1
    before_path, after_path, names_path, report_path = sys.argv[1:5]
    report = []
    try:
        verdict = check(before_path, after_path, names_path, report)
    except CheckError as error:
        verdict = ["FAIL read: %s" % error]
    except Exception as error:
        verdict = ["FAIL read: %s: %s" % (type(error).__name__, error)]
    report.extend(verdict)
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    try:
        with open(report_path, "w") as report_file:
            report_file.write(text)
    except OSError as error:
        print("FAIL read: cannot write the report %s: %s" % (report_path, error))
        return 1
    return 1 if verdict[0].startswith("FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
