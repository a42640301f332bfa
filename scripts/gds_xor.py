import collections
import os
import sys
import time
import xml.etree.ElementTree

import pya

ECO_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
started = time.time()


def stop(message):
    print(f"gds_xor: {message}")
    print("gds_xor: could not compare")
    sys.exit(2)


# INPUTS
# -rd a=A.gds -rd b=B.gds -rd report=OUT.txt, and optional -rd threads=N (4) and -rd tile=UM (250).
# Exit 0: only ECO layers differ; 1: a base layer differs; 2: no comparison.
params = {name: globals().get(name) for name in ("a", "b", "report", "threads", "tile")}
for name in ("a", "b", "report"):
    if not params[name]:
        stop(f"-rd {name}=... is missing")
try:
    threads = int(params["threads"] or 4)
    tile_um = float(params["tile"] or 250.0)
except ValueError:
    stop("threads and tile must be numbers")
if threads < 1 or tile_um <= 0:
    stop("threads and tile must be positive")

# LAYER NAMES
# The kit's layer properties name each layer and datatype: Metal1.drawing is 8/0.
pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    stop("PDK_ROOT is not set")
lyp = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
try:
    tree = xml.etree.ElementTree.parse(lyp)
except (OSError, xml.etree.ElementTree.ParseError) as error:
    stop(f"layer properties {lyp}: {error}")
names = {}
base_names = {}
for props in tree.iter("properties"):
    name, source = props.findtext("name"), props.findtext("source")
    if not name or not source:
        continue
    try:
        layer, datatype = (int(field) for field in source.split("@")[0].split("/"))
    except ValueError:
        continue
    names[(layer, datatype)] = name
    base_names.setdefault(layer, name.split(".")[0])
eco_numbers = {layer for layer, base in base_names.items() if base in ECO_LAYERS}
missing = sorted(set(ECO_LAYERS) - {base_names[layer] for layer in eco_numbers})
if missing:
    stop(f"{lyp} names no layer {', '.join(missing)}")


def layer_name(key):
    if key in names:
        return names[key]
    return f"{base_names.get(key[0], 'unknown')}.{key[1]}"


# LAYOUTS
layouts = {}
for side in ("a", "b"):
    layout = pya.Layout()
    try:
        layout.read(params[side])
    except RuntimeError as error:
        stop(f"{params[side]} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{params[side]} has {len(tops)} top cells, not one: {' '.join(sorted(c.name for c in tops)[:5])}")
    layouts[side] = layout
a_layout, b_layout = layouts["a"], layouts["b"]
a_top, b_top = a_layout.top_cells()[0], b_layout.top_cells()[0]
if a_top.name != b_top.name:
    stop(f"top cells differ: {a_top.name} in a, {b_top.name} in b")
if abs(a_layout.dbu - b_layout.dbu) > 1e-12:
    stop(f"database units differ: {a_layout.dbu} in a, {b_layout.dbu} in b")
print(f"gds_xor: read both files in {time.time() - started:.1f} s")

# LAYER SETS
# Every layer and datatype of either file, each made in the other if it lacks it.
present = {}
for side, layout in layouts.items():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            stop(f"{params[side]} holds layer '{info}' without a number")
        present.setdefault((info.layer, info.datatype), set()).add(side)
if not present:
    stop("neither file holds a layer")
keys = sorted(present)
indexes = {side: [layout.layer(pya.LayerInfo(*key)) for key in keys] for side, layout in layouts.items()}


# TILED XOR
# Both tops flattened tile by tile; each tile's XOR is clipped to it, so the areas add up exactly.
class Sum(pya.TileOutputReceiver):
    def __init__(self):
        self.value = 0
        self.box = pya.Box()

    def put(self, ix, iy, tile, obj, dbu, clip):
        if isinstance(obj, pya.Box):
            self.box += obj
        else:
            self.value += obj


areas = [Sum() for _ in keys]
pieces = [Sum() for _ in keys]
boxes = [Sum() for _ in keys]
seen = {side: [Sum() for _ in keys] for side in ("a", "b")}
polygon_shapes = pya.Shapes.SPolygons | pya.Shapes.SBoxes | pya.Shapes.SPaths
processor = pya.TilingProcessor()
processor.threads = threads
processor.dbu = a_layout.dbu
processor.tile_size(tile_um, tile_um)
script = []
for number, key in enumerate(keys):
    for side, top in (("a", a_top), ("b", b_top)):
        shapes = top.begin_shapes_rec(indexes[side][number])
        shapes.shape_flags = polygon_shapes
        processor.input(f"{side}{number}", shapes)
    processor.output(f"area{number}", areas[number])
    processor.output(f"pieces{number}", pieces[number])
    processor.output(f"box{number}", boxes[number])
    processor.output(f"seen_a{number}", seen["a"][number])
    processor.output(f"seen_b{number}", seen["b"][number])
    script.append(f"var x{number} = is_nil(_tile) ? a{number} ^ b{number} : (a{number} ^ b{number}) & _tile; _output(area{number}, x{number}.area); "
                  f"_output(pieces{number}, x{number}.count); _output(box{number}, x{number}.bbox); "
                  f"_output(seen_a{number}, a{number}.count); _output(seen_b{number}, b{number}.count)")
processor.queue("; ".join(script))
try:
    processor.execute("gds_xor")
except RuntimeError as error:
    stop(f"tiled XOR: {error}")
print(f"gds_xor: tiled XOR of {len(keys)} layers done at {time.time() - started:.1f} s")
if not any(seen[side][number].value for side in seen for number in range(len(keys))):
    stop("the tiles held no polygon of either file")


# LABELS
# Labels hold no area, so those of the base layers are compared as string and placement. Where
# every cell that holds them, or holds a cell that does, has the same labels and placements of
# such cells in both files, the flat labels are the same; elsewhere the flat labels are compared.
def label_key(text, trans=None):
    if trans is not None:
        text = text.transformed(trans)
    return (text.string, text.trans.disp.x, text.trans.disp.y, text.trans.rot, text.trans.is_mirror())


def label_tree(layout, top, numbers, side):
    reach = set(top.called_cells()) | {top.cell_index()}
    local = {}
    for index in reach:
        cell = layout.cell(index)
        for number in numbers:
            found = collections.Counter(label_key(shape.text) for shape in
                                        cell.shapes(indexes[side][number]).each(pya.Shapes.STexts))
            if found:
                local[(index, number)] = found
    holds = {number: set() for number in numbers}
    for index in layout.each_cell_bottom_up():
        if index not in reach:
            continue
        children = set(layout.cell(index).each_child_cell())
        for number in numbers:
            if (index, number) in local or children & holds[number]:
                holds[number].add(index)
    # Placements and flat counts, parents first.
    placements = collections.defaultdict(collections.Counter)
    multiplicity = collections.Counter({top.cell_index(): 1})
    relevant = set().union(*holds.values())
    for index in layout.each_cell_top_down():
        if index not in relevant or index == top.cell_index():
            continue
        cell = layout.cell(index)
        for parent_inst in cell.each_parent_inst():
            parent = parent_inst.parent_cell_index()
            if parent not in reach:
                continue
            array = parent_inst.child_inst().cell_inst
            multiplicity[index] += multiplicity[parent] * array.size()
            key = (cell.name, str(array.cplx_trans), str(array.a), str(array.b), array.na, array.nb)
            for number in numbers:
                if index in holds[number]:
                    placements[(parent, number)][key] += 1
    trees = {}
    counts = {}
    for number in numbers:
        trees[number] = {layout.cell(index).name: (local.get((index, number)), placements.get((index, number)))
                         for index in holds[number]}
        counts[number] = sum(multiplicity[index] * sum(local.get((index, number), {}).values())
                             for index in holds[number])
    return trees, counts


def flat_labels(layout, top, index):
    found = collections.Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = pya.Shapes.STexts
    while not shapes.at_end():
        found[label_key(shapes.shape().text, shapes.trans())] += 1
        shapes.next()
    return found


base_numbers = [number for number, key in enumerate(keys) if key[0] not in eco_numbers]
a_trees, a_counts = label_tree(a_layout, a_top, base_numbers, "a")
b_trees, b_counts = label_tree(b_layout, b_top, base_numbers, "b")
label_results = {}
for number in base_numbers:
    if a_trees[number] == b_trees[number]:
        label_diffs = 0
    else:
        a_labels = flat_labels(a_layout, a_top, indexes["a"][number])
        b_labels = flat_labels(b_layout, b_top, indexes["b"][number])
        label_diffs = sum(((a_labels - b_labels) + (b_labels - a_labels)).values())
    label_results[number] = (a_counts[number], b_counts[number], label_diffs)
print(f"gds_xor: labels compared at {time.time() - started:.1f} s")

# REPORT
dbu = a_layout.dbu
lines = [
    f"# XOR of {params['a']} (a) and {params['b']} (b), top cell {a_top.name}, dbu {dbu} um, "
    f"tiles of {tile_um:g} um, {threads} threads",
    f"# eco layers: {', '.join(ECO_LAYERS)}, all datatypes; every other layer is base and must not differ",
    f"{'layer':<20} {'gds':<8} {'kind':<5} {'in':<4} {'tile_polys_a':>12} {'tile_polys_b':>12} {'xor_um2':>14} "
    f"{'pieces':>8} {'labels_a':>9} {'labels_b':>9} "
    f"{'label_diffs':>11}  verdict  where",
]
base_faults = []
eco_diffs = 0
for number, key in enumerate(keys):
    kind = "eco" if key[0] in eco_numbers else "base"
    area = areas[number].value * dbu * dbu
    count = int(pieces[number].value)
    labels_a, labels_b, label_diffs = label_results.get(number, ("-", "-", "-"))
    differs = count > 0 or label_diffs not in (0, "-")
    verdict = ("FAIL" if kind == "base" else "differs") if differs else "same"
    if differs and kind == "base":
        base_faults.append(layer_name(key))
    eco_diffs += differs and kind == "eco"
    box = boxes[number].box
    where = "" if box.empty() else f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f})"
    sides = "".join(sorted(present[key]))
    lines.append(f"{layer_name(key):<20} {f'{key[0]}/{key[1]}':<8} {kind:<5} {sides:<4} {int(seen['a'][number].value):>12} "
                 f"{int(seen['b'][number].value):>12} {area:>14.4f} {count:>8} "
                 f"{labels_a:>9} {labels_b:>9} {label_diffs:>11}  {verdict:<7}  {where}".rstrip())
if base_faults:
    lines.append(f"result: FAIL, {len(base_faults)} base layers differ: {', '.join(base_faults)}")
else:
    lines.append(f"result: pass, {len(keys)} layers compared, no base layer differs, {eco_diffs} eco layers differ")
try:
    with open(params["report"], "w") as out:
        out.write("\n".join(lines) + "\n")
except OSError as error:
    stop(f"report {params['report']}: {error}")
print("\n".join(lines))
print(f"gds_xor: {time.time() - started:.1f} s")
sys.exit(1 if base_faults else 0)
