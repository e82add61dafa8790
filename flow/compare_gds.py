# ----------------------------------------------------------------------------
# compare_gds.py  Layer-by-layer comparison of two GDS files
# ----------------------------------------------------------------------------

import collections
import os
import re
import sys
import tempfile
import time

import pya


def fail(message):
    # Under klayout -r a sys.exit with a text ends with status 0, so the
    # message is written here and the status is given as a number.
    sys.stderr.write("compare_gds: %s\n" % message)
    sys.stdout.flush()
    sys.exit(1)


def variable(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail("%s is not set" % name)
    return value


start = time.time()

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

base_path = variable("GDS_BASE")
changed_path = variable("GDS_CHANGED")
report_path = variable("COMPARE_REPORT")
map_path = variable("LAYER_MAP")
listed = os.environ.get("COMPARE_LIST", "20")
if not listed.isdigit():
    fail("COMPARE_LIST must be a count of shapes, not %s" % listed)
listed = int(listed)


def read(path):
    if not os.path.isfile(path):
        fail("cannot read %s: no such file" % path)
    layout = pya.Layout()

    # The reader skips some broken records, such as a boundary of fewer
    # than three points, with only a warning on the console. The console
    # is caught during the read, and any warning ends the comparison.
    error = None
    sys.stdout.flush()
    sys.stderr.flush()
    with tempfile.TemporaryFile() as console:
        saved = [os.dup(1), os.dup(2)]
        os.dup2(console.fileno(), 1)
        os.dup2(console.fileno(), 2)
        try:
            layout.read(path)
        except RuntimeError as problem:
            error = str(problem)
        finally:
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for descriptor in saved:
                os.close(descriptor)
        console.seek(0)
        messages = console.read().decode(errors="replace").splitlines()
    if error:
        fail("cannot read %s: %s" % (path, error))
    warnings = [line for line in messages if re.match(r"(warning|error)", line, re.IGNORECASE)]
    if warnings:
        fail("the reader warned on %s, so its shapes cannot be compared exactly:\n%s" %
             (path, "\n".join(messages)))
    for line in messages:
        print(line)
    if layout.cells() == 0:
        fail("%s holds no cell" % path)
    return layout


base = read(base_path)
changed = read(changed_path)
if abs(base.dbu - changed.dbu) > 1e-12:
    fail("database units differ: %g in %s, %g in %s" % (base.dbu, base_path, changed.dbu, changed_path))
dbu = base.dbu

# Layer names
if not os.path.isfile(map_path):
    fail("cannot read the layer map %s" % map_path)
technology = pya.Technology()
technology.load(map_path)
options = technology.load_layout_options
config = options.lefdef_config
names = {}
for line in config.layer_map.to_string().splitlines():
    match = re.match(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", line)
    if match:
        names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
if not names:
    fail("the layer map %s names no layer" % map_path)


def layer_name(key):
    return names.get(key, "-")


# ----------------------------------------------------------------------------
# Via cells
# ----------------------------------------------------------------------------

# A via cell is a leaf cell drawn only on metal and cut layers, with at
# least one cut. Its instances are compared as the shapes they place in
# the parent, so a via counts on its cut layer and both metal layers.
# Kit cells also carry cut and metal shapes but always hold their device
# layers, so they stay instances.
def via_cells(layout):
    found = set()
    for cell in layout.each_cell():
        if cell.child_cells() > 0:
            continue
        drawn = [layer_name((layout.get_info(index).layer, layout.get_info(index).datatype))
                 for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if drawn and all(re.match(r"[MV]\d+$", name) for name in drawn) \
                and any(name.startswith("V") for name in drawn):
            found.add(cell.name)
    return found


base_vias = via_cells(base)
changed_vias = via_cells(changed)
base_names = set(cell.name for cell in base.each_cell())
changed_names = set(cell.name for cell in changed.each_cell())

# A cell that is a via in one file only is kept as an instance in both, so
# that both sides are counted alike.
vias = set(name for name in base_vias if name not in changed_names or name in changed_vias)
vias |= set(name for name in changed_vias if name not in base_names)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


layer_keys = sorted(set(layer_indexes(base)) | set(layer_indexes(changed)))

uncomparable = pya.Shapes.SEdges | pya.Shapes.SEdgePairs | pya.Shapes.SPoints | pya.Shapes.SUserObjects
solid = pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths

# ----------------------------------------------------------------------------
# Cell contents
# ----------------------------------------------------------------------------

class Side:

    def __init__(self, layout):
        self.layout = layout
        self.layers = layer_indexes(layout)
        self.cell_names = dict((cell.cell_index(), cell.name) for cell in layout.each_cell())
        self.via_list = [layout.cell(name).cell_index() for name in vias if layout.has_cell(name)]
        self.via_shapes = {}

    def local(self, cell, key):
        index = self.layers.get(key)
        if index is None:
            return pya.Region(), []
        shapes = cell.shapes(index)
        if shapes.is_empty():
            return pya.Region(), []
        if any(True for _ in shapes.each(uncomparable)):
            fail("cell %s layer %d/%d holds edges, points or user objects, which a GDS "
                 "comparison does not cover" % ((cell.name,) + key))

        # The net names that the shapes carry as properties are dropped.
        region = pya.Region(shapes)
        region.remove_properties()
        region.merged_semantics = False
        return region, [shape.text for shape in shapes.each(pya.Shapes.STexts)]

    def via(self, name, key):
        if (name, key) not in self.via_shapes:
            region, texts = self.local(self.layout.cell(name), key)
            self.via_shapes[(name, key)] = (region, list(region.each()), texts)
        return self.via_shapes[(name, key)]

    def children(self, cell):
        placed = collections.Counter()
        others = collections.Counter()
        for instance in cell.each_inst():
            name = self.cell_names[instance.cell_index]
            array = instance.cell_inst
            trans = array.cplx_trans
            key = (name, trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag,
                   array.a.x, array.a.y, array.b.x, array.b.y, max(array.na, 1), max(array.nb, 1))
            if name in vias:
                placed[key] += 1
            else:
                others[key] += 1
        return placed, others

    def nearby(self, cell, key, window):
        index = self.layers.get(key)
        if index is None:
            return pya.Region()
        shapes = pya.RecursiveShapeIterator(self.layout, cell, [index], window, False)
        shapes.max_depth = 1
        shapes.unselect_all_cells()
        shapes.select_cells(self.via_list + [cell.cell_index()])
        shapes.shape_flags = solid
        region = pya.Region(shapes)
        region.merged_semantics = True
        return region


def placements(key):
    name, x, y, angle, mirror, magnification, ax, ay, bx, by, na, nb = key
    for i in range(na):
        for j in range(nb):
            yield pya.ICplxTrans(magnification, angle, mirror, x + i * ax + j * bx, y + i * ay + j * by)


def place(side, counter, vias_placed, key):
    for via_key, number in vias_placed.items():
        polygons, texts = side.via(via_key[0], key)[1:]
        if not polygons and not texts:
            continue
        for trans in placements(via_key):
            for polygon in polygons:
                counter[polygon.transformed(trans)] += number
            for text in texts:
                counter[text.transformed(trans)] += number


def xor_area(first_side, first_cell, second_side, second_cell, key, changed_shapes):
    # The XOR lies within the changed shapes, so it is taken only over the
    # shapes of either side that touch their boxes. The result is exact and
    # stays fast on the top's full layers.
    window = pya.Region()
    for item in changed_shapes:
        window.insert(item.bbox())
    if window.is_empty():
        return 0
    window.merge()
    first = first_side.nearby(first_cell, key, window)
    second = second_side.nearby(second_cell, key, window)
    return (first ^ second).area()


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def shape_text(item):
    if isinstance(item, pya.Text):
        return "text %s" % item.to_dtype(dbu)
    if item.is_box():
        return "box %s" % item.bbox().to_dtype(dbu)
    return "polygon %s" % item.to_dtype(dbu)


def instance_text(key):
    name, x, y, angle, mirror, magnification, ax, ay, bx, by, na, nb = key
    text = "%s at %.4f,%.4f r%g" % (name, x * dbu, y * dbu, angle)
    if mirror:
        text += " mirrored"
    if magnification != 1:
        text += " mag %g" % magnification
    if na > 1 or nb > 1:
        text += " array %dx%d step %.4f,%.4f %.4f,%.4f" % (na, nb, ax * dbu, ay * dbu, bx * dbu, by * dbu)
    return text


def listing(lines, counter, describe, order):
    for sign, items in (("-", counter[0]), ("+", counter[1])):
        flat = sorted((item for item, number in items.items() for _ in range(number)), key=order)
        for item in flat[:listed]:
            lines.append("    %s %s" % (sign, describe(item)))
        if len(flat) > listed:
            lines.append("    %s %d more" % (sign, len(flat) - listed))


def difference(first, second):
    # Counter subtraction and equality run Python loops, the plain dict
    # equality does not.
    if dict.__eq__(first, second):
        return collections.Counter(), collections.Counter()
    return first - second, second - first


base_side = Side(base)
changed_side = Side(changed)

# Via cells drawn alike in both files. The instances of any other via cell
# never cancel, so that a via redrawn in place shows on its layers.
stable = set()
for name in vias:
    if name in base_names and name in changed_names:
        if all(dict.__eq__(collections.Counter(base_side.via(name, key)[1] + base_side.via(name, key)[2]),
                           collections.Counter(changed_side.via(name, key)[1] + changed_side.via(name, key)[2]))
               for key in layer_keys):
            stable.add(name)

Row = collections.namedtuple("Row", "base changed only_base only_changed xor")
totals = collections.OrderedDict((key, Row(0, 0, 0, 0, 0)) for key in layer_keys)
cell_reports = []
differing_cells = []
common = sorted(base_names & changed_names)

for name in common:
    base_cell = base.cell(name)
    changed_cell = changed.cell(name)
    first_vias, first_instances = base_side.children(base_cell)
    second_vias, second_instances = changed_side.children(changed_cell)
    lines = []

    # A via instance found at the same place in both files draws the same
    # shapes, so only the others are expanded on the layers below.
    only_first_vias = collections.Counter()
    only_second_vias = collections.Counter()
    if not dict.__eq__(first_vias, second_vias) or any(key[0] not in stable for key in first_vias):
        for key, number in first_vias.items():
            left = number - (second_vias.get(key, 0) if key[0] in stable else 0)
            if left > 0:
                only_first_vias[key] = left
        for key, number in second_vias.items():
            left = number - (first_vias.get(key, 0) if key[0] in stable else 0)
            if left > 0:
                only_second_vias[key] = left

    # Placed vias by cell, for the shape counts
    first_placed = collections.Counter()
    second_placed = collections.Counter()
    for key, number in first_vias.items():
        first_placed[key[0]] += number * key[10] * key[11]
    for key, number in second_vias.items():
        second_placed[key[0]] += number * key[10] * key[11]

    for key in layer_keys:
        first_region, first_texts = base_side.local(base_cell, key)
        second_region, second_texts = changed_side.local(changed_cell, key)
        first_count = first_region.count() + len(first_texts)
        second_count = second_region.count() + len(second_texts)
        for via_name, number in first_placed.items():
            shapes = base_side.via(via_name, key)
            first_count += number * (len(shapes[1]) + len(shapes[2]))
        for via_name, number in second_placed.items():
            shapes = changed_side.via(via_name, key)
            second_count += number * (len(shapes[1]) + len(shapes[2]))
        if first_count == 0 and second_count == 0:
            continue

        # Shapes of each side as multisets
        first_shapes = collections.Counter(first_region.each())
        first_shapes.update(first_texts)
        place(base_side, first_shapes, only_first_vias, key)
        second_shapes = collections.Counter(second_region.each())
        second_shapes.update(second_texts)
        place(changed_side, second_shapes, only_second_vias, key)
        only_first, only_second = difference(first_shapes, second_shapes)

        area = 0
        if only_first or only_second:
            area = xor_area(base_side, base_cell, changed_side, changed_cell, key,
                            [item for item in list(only_first) + list(only_second)
                             if not isinstance(item, pya.Text)])

        row = totals[key]
        totals[key] = Row(row.base + first_count, row.changed + second_count,
                          row.only_base + sum(only_first.values()),
                          row.only_changed + sum(only_second.values()), row.xor + area)

        if only_first or only_second:
            lines.append("  %-10s %-8s only base %d, only changed %d, XOR %.6f um2" %
                         (layer_name(key), "%d/%d" % key, sum(only_first.values()),
                          sum(only_second.values()), area * dbu * dbu))
            listing(lines, (only_first, only_second), shape_text,
                    lambda item: (item.bbox().left, item.bbox().bottom, shape_text(item)))

    # Via instances are listed for reference only, since their shapes are
    # counted on the layers above.
    for title, first_group, second_group in (("instances", first_instances, second_instances),
                                             ("via instances", only_first_vias, only_second_vias)):
        only_first, only_second = difference(first_group, second_group)
        if only_first or only_second:
            lines.append("  %-19s only base %d, only changed %d" %
                         (title, sum(only_first.values()), sum(only_second.values())))
            listing(lines, (only_first, only_second), instance_text, lambda key: key)

    if lines:
        differing_cells.append(name)
        cell_reports.append("Cell %s" % name)
        cell_reports.extend(lines)
        cell_reports.append("")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

only_base_cells = sorted(base_names - changed_names)
only_changed_cells = sorted(changed_names - base_names)
differing_layers = [key for key, row in totals.items() if row.only_base or row.only_changed]


def name_list(items):
    return " ".join(items) if items else "none"


report = []
report.append("GDS comparison")
report.append("")
report.append("  %-10s %s" % ("base", os.path.abspath(base_path)))
report.append("  %-10s %s" % ("changed", os.path.abspath(changed_path)))
report.append("  %-10s %s" % ("layer map", os.path.abspath(map_path)))
report.append("  %-10s base %d, changed %d, compared %d, via cells %d" %
              ("cells", base.cells(), changed.cells(), len(common), len(vias)))
report.append("")
report.append("Shapes are compared exactly as polygons and texts in each cell found in")
report.append("both files, and the instances of via cells as the shapes they place.")
report.append("The XOR is taken in each cell over the same shapes, not through its other")
report.append("instances. Net name properties are not compared.")
report.append("")
report.append("Layers")
report.append("")
report.append("  %-10s %-8s %10s %10s %10s %12s %16s" %
              ("layer", "gds", "base", "changed", "only base", "only changed", "XOR um2"))
for key, row in totals.items():
    if row.base or row.changed:
        report.append("  %-10s %-8s %10d %10d %10d %12d %16.6f" %
                      (layer_name(key), "%d/%d" % key, row.base, row.changed,
                       row.only_base, row.only_changed, row.xor * dbu * dbu))
report.append("")
report.append("Layers that differ: %s" %
              name_list(["%s (%d/%d)" % ((layer_name(key),) + key) if key in names else "%d/%d" % key
                         for key in differing_layers]))
report.append("Cells that differ: %s" % name_list(differing_cells))
report.append("Cells only in base: %s" % name_list(only_base_cells))
report.append("Cells only in changed: %s" % name_list(only_changed_cells))
report.append("")
report.extend(cell_reports)

try:
    with open(report_path, "w") as output:
        output.write("\n".join(report).rstrip() + "\n")
except OSError as error:
    fail("cannot write %s: %s" % (report_path, error))

same = not (differing_layers or differing_cells or only_base_cells or only_changed_cells)
print("figure compare_gds layers_differ %s" %
      name_list([layer_name(key) if key in names else "%d/%d" % key for key in differing_layers]))
print("figure compare_gds cells_differ %s" % name_list(differing_cells))
print("figure compare_gds cells_only_base %s" % name_list(only_base_cells))
print("figure compare_gds cells_only_changed %s" % name_list(only_changed_cells))
print("figure compare_gds verdict %s" % ("same" if same else "differ"))
print("figure compare_gds seconds %.0f" % (time.time() - start))
print("wrote %s" % report_path)
