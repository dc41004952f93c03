import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

# KLayout ends with status 0 on sys.exit with a message, and prints nothing, so a failed check
# prints its message and exits with a number.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# ARGUMENTS
# Run as klayout -zz -rd base=OLD.gds -rd patched=NEW.gds -rd out=LIST.rst -r mask_list.py.
base_file = globals().get("base", "")
patched_file = globals().get("patched", "")
out_file = globals().get("out", "")
if not out_file:
    fail("mask_list: no output, give -rd out=FILE.rst")
for role, path in (("base", base_file), ("patched", patched_file)):
    if not path:
        fail(f"mask_list: no {role} layout, give -rd {role}=FILE.gds")
    if not os.path.isfile(path):
        fail(f"mask_list: no {role} layout {path}")
started = time.time()

# LAYER NAMES
# The layer properties name most layers, as in "20 / 0 M2 drawing". The layer map of the LEF/DEF
# reader in the technology names a few more (DIEAREA on 235/0, V0.LABEL on 29/0).
platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout")
properties_file = os.path.join(platform, "asap7.lyp")
technology_file = os.path.join(platform, "asap7.lyt")
for path in (properties_file, technology_file):
    if not os.path.isfile(path):
        fail(f"mask_list: no layer names, {path} is missing")

names = {}
for node in ElementTree.parse(properties_file).iter("properties"):
    source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
    if source is None:
        continue
    number = (int(source.group(1)), int(source.group(2)))
    label = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", node.findtext("name") or "").strip()
    if label:
        names.setdefault(number, label)

technology = pya.Technology()
technology.load(technology_file)
layer_map = ElementTree.parse(technology_file).findtext("reader-options/lefdef/layer-map") or ""
for label, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map):
    names.setdefault((int(layer), int(datatype)), label)
if not names:
    fail(f"mask_list: no layer names found in {properties_file} or {technology_file}")

# LAYER CLASSES
# Metal and via are M1 to M9 and V0 to V9 (V9 is the kit's via above M9, which the design leaves
# empty). Pin, label, net and blockage purposes, the boundary, text and die area carry no mask.
# Every other drawn layer is a base layer: well, fin, gate, dummy, gate cut, active, the select
# and threshold implants, SDT, SRAMDRC, SRAMVT, and LIG and LISD, the local interconnect under
# V0, which belongs to the cells' front end.
no_mask_purposes = {"pin", "label", "net", "blockage"}
no_mask_layers = {"BOUNDARY", "TEXT", "COMP", "DIEAREA", "Die"}

def layer_class(label):
    words = re.split(r"[ .]", label)
    purpose = " ".join(words[1:]).lower()
    if purpose in no_mask_purposes or words[0] in no_mask_layers:
        return "none"
    if re.fullmatch(r"M[1-9]|V[0-9]", words[0]) and purpose in ("", "drawing"):
        return "metal"
    return "base"

def mask_name(label):
    return re.sub(r"[ .](drawing)$", "", label)


# LAYOUTS
def read_layout(path):
    layout = pya.Layout()
    try:
        layout.read(path, technology.load_layout_options)
    except Exception as error:
        fail(f"mask_list: can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"mask_list: {path} has {len(tops)} top cells, expected exactly one")
    return layout, tops[0]

base_layout, base_top = read_layout(base_file)
patched_layout, patched_top = read_layout(patched_file)
if base_top.name != patched_top.name:
    fail(f"mask_list: top cell {base_top.name} in {base_file} but {patched_top.name} in {patched_file}")
if abs(base_layout.dbu - patched_layout.dbu) > 1e-12:
    fail(f"mask_list: database unit {base_layout.dbu} in {base_file} but {patched_layout.dbu} in {patched_file}")
area_scale = base_layout.dbu * base_layout.dbu

numbers = set()
for layout in (base_layout, patched_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        numbers.add((info.layer, info.datatype))

# COMPARE
# Both tops go into one deep shape store, so that the XOR runs cell by cell over the slices and
# standard cells instead of over the flat layout. The two one-sided differences are only formed
# when the XOR is not empty, because each costs a full pass over the layer.
store = pya.DeepShapeStore()
store.threads = 4

def layer_region(layout, top, number):
    index = layout.find_layer(*number)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index), store)

def layer_texts(layout, top, number):
    index = layout.find_layer(*number)
    found = collections.Counter()
    if index is None:
        return found

    # The flat walk takes seconds even on a layer without labels, so it is skipped when no
    # cell holds one.
    cells = [top.cell_index()] + list(top.called_cells())
    if not any(next(iter(layout.cell(cell).shapes(index).each(pya.Shapes.STexts)), None) for cell in cells):
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = pya.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found

rows = []
for number in sorted(numbers):
    old = layer_region(base_layout, base_top, number)
    new = layer_region(patched_layout, patched_top, number)
    old_texts = layer_texts(base_layout, base_top, number)
    new_texts = layer_texts(patched_layout, patched_top, number)

    difference = old ^ new
    area = difference.area() * area_scale
    removed = added = 0
    if not difference.is_empty():
        removed = (difference & old).count()
        added = (difference & new).count()

    # A label counts as one changed polygon when its string or place differs.
    removed += sum((old_texts - new_texts).values())
    added += sum((new_texts - old_texts).values())

    rows.append({
        "number": number,
        "name": names.get(number),
        "old": old.count() + sum(old_texts.values()),
        "new": new.count() + sum(new_texts.values()),
        "changed": removed + added,
        "area": area,
    })
    del old, new, difference, old_texts, new_texts

# VERDICT
# A layer that the kit does not name can't be classed, so it may not change. The DEF reader
# gives its placement blockages and regions such layers in both files alike.
unnamed = [row for row in rows if row["name"] is None and row["changed"]]
unnamed_unchanged = [row for row in rows if row["name"] is None and not row["changed"]]
base_changes = [row for row in rows if row["name"] and row["changed"] and layer_class(row["name"]) == "base"]
new_masks = []
for row in rows:
    row["mask"] = bool(row["name"] and row["changed"] and layer_class(row["name"]) != "none")
    if row["mask"] and mask_name(row["name"]) not in new_masks:
        new_masks.append(mask_name(row["name"]))

if len(new_masks) > 1:
    summary = "New masks are needed for " + ", ".join(new_masks[:-1]) + " and " + new_masks[-1] + "."
elif new_masks:
    summary = f"A new mask is needed for {new_masks[0]}."
else:
    summary = "No layer needs a new mask."
problems = []
if base_changes:
    listed = ", ".join(f"{row['name']} ({row['number'][0]}/{row['number'][1]})" for row in base_changes)
    problems.append(f"The change is not metal-only, since base layers differ: {listed}.")
if unnamed:
    listed = ", ".join(f"{row['number'][0]}/{row['number'][1]}" for row in unnamed)
    problems.append(f"The kit has no name for layers {listed}, so their class is unknown.")
if unnamed_unchanged:
    listed = ", ".join(f"{row['number'][0]}/{row['number'][1]}" for row in unnamed_unchanged)
    summary += f" Layers {listed}, which the kit does not name, are unchanged."

# REPORT
header = ("layer name", "layer/datatype", "shapes old", "shapes new", "changed polygons", "changed area um2", "new mask")
table = [header]
for row in rows:
    table.append((
        row["name"] or "(no name)",
        f"{row['number'][0]}/{row['number'][1]}",
        str(row["old"]),
        str(row["new"]),
        str(row["changed"]),
        f"{row['area']:.6f}",
        "yes" if row["mask"] else "no",
    ))
widths = [max(len(line[column]) for line in table) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [f".. generated by flow/common/mask_list.py from {base_file} and {patched_file}", ""]
lines.append(rule)
lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
lines.append(rule)
for line in table[1:]:
    lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
lines.append(rule)
lines.append("")
lines.append(summary)
for problem in problems:
    lines.append("")
    lines.append(problem)
try:
    with open(out_file, "w") as stream:
        stream.write("\n".join(lines) + "\n")
except OSError as error:
    fail(f"mask_list: can't write {out_file}: {error}")

changed_layers = sum(1 for row in rows if row["changed"])
print(f"mask_list: {len(rows)} layers of {base_top.name} compared, {changed_layers} changed, "
      f"{time.time() - started:.0f} s, wrote {out_file}")
print(f"mask_list: {summary}")
if problems:
    fail("\n".join(f"mask_list: FAIL. {problem}" for problem in problems))
