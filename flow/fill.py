import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

STARTED = time.time()

# Every keep-out gets 10 nm on top of its rule, because sizing a 45-degree edge (seal ring and pad
# corners) rounds to the grid and could otherwise leave a box exactly on the limit.
MARGIN = 0.01

# Seal.b asks 4.9 um between the seal ring and Activ. Every layer keeps that distance.
SEAL_SPACE = 4.9

# A cell with an outline taller than four standard-cell rows is a macro or a pad-ring cell. Its
# whole outline is kept clear on every layer that it draws on.
BLOCK_HEIGHT = 4 * 3.78

FEOL_SPACE = 1.1
PWELL_BLOCK_SPACE = 1.5
FEOL_KEEPOUT = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing", "pSD.drawing", "nSD.block",
                "SalBlock.drawing", "NWell.drawing", "nBuLay.drawing", "TRANS.drawing",
                "Activ.filler", "GatPoly.filler", "dfpad.drawing"]

# Each 5 um cell holds an Activ bar below a GatPoly bar. The two never overlap, because the kit's
# LVS reads fill as device layers and an overlap would extract as a transistor. Bar widths leave
# AFil.b and GFil.c to the next cell.
FEOL_PITCH = 5.0
ACTIV_FILL = pya.DBox(0, 0, 4.5, 2.2)
GATPOLY_FILL = pya.DBox(0, 2.5, 4.15, 4.7)
FEOL_FILL_SPACE = 0.8

# layer: space to drawn metal, space between fill boxes, space to TRANS, passes of
# (box, pitch, lattice offsets). The box and pitch set the density in open areas.
METALS = {
    "Metal1": (0.42, 0.42, 1.0, [(3.0, 4.4, 2)]),
    "Metal2": (0.42, 0.42, 1.0, [(3.5, 4.4, 2)]),
    "Metal3": (0.42, 0.42, 1.0, [(3.0, 4.4, 2)]),
    "Metal4": (0.42, 0.42, 1.0, [(3.0, 4.4, 2)]),
    "Metal5": (0.42, 0.42, 1.0, [(3.0, 5.0, 2)]),
    "TopMetal1": (3.0, 3.0, 4.9, [(8.0, 12.0, 2), (5.0, 8.1, 4)]),
    "TopMetal2": (3.0, 3.0, 4.9, [(8.0, 12.0, 2), (5.0, 8.1, 4)]),
}

# Between routes the free area comes in pieces too small or too irregular for a box lattice. On
# Metal1 to Metal5 what the lattice leaves is filled as it is, in pieces at least MFil.a1 wide and
# cut to MFil.a2.
REMNANT = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
REMNANT_WIDTH = 1.0
REMNANT_SIZE = 5.0
GRID = 0.005
OFFSETS = [(0.0, 0.0), (0.5, 0.5), (0.5, 0.0), (0.0, 0.5)]


def fail(message):
    print(f"fill: {message}", flush=True)
    sys.exit(1)


def log(message):
    print(f"fill: {time.time() - STARTED:6.1f} s  {message}", flush=True)


def argument(name, default=None):
    value = globals().get(name)
    if isinstance(value, str):
        return value
    if default is None:
        fail(f"missing argument -rd {name}=...")
    return default


def read_kit_layers():
    technology = pya.Technology.technology_by_name("sg13g2")
    properties = technology.eff_layer_properties_file() if technology else ""
    if not properties or not os.path.isfile(properties):
        fail("the sg13g2 technology has no layer properties: run klayout -n sg13g2 with KLAYOUT_PATH set to the kit")
    layers = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = entry.findtext("name")
        source = (entry.findtext("source") or "").split("@")[0]
        if name and "/" in source:
            number, datatype = source.split("/")
            layers[name] = pya.LayerInfo(int(number), int(datatype))
    return properties, layers


# arguments
input_path = argument("input")
output_path = argument("output")
threads = int(argument("threads", "4"))
selected = argument("layers", "Activ,GatPoly," + ",".join(METALS)).split(",")

known = ["Activ", "GatPoly"] + list(METALS)
unknown = [name for name in selected if name not in known]
if unknown:
    fail(f"unknown fill layer {', '.join(unknown)} (known: {', '.join(known)})")
if ("Activ" in selected) != ("GatPoly" in selected):
    fail("Activ and GatPoly are filled together")

properties, kit_layers = read_kit_layers()


def kit(name):
    if name not in kit_layers:
        fail(f"layer {name} is not in {properties}")
    return kit_layers[name]


for name in FEOL_KEEPOUT + ["PWell.block", "Activ.nofill", "GatPoly.nofill", "EdgeSeal.drawing",
                            "prBoundary.boundary", "NoMetFiller.drawing"]:
    kit(name)
for name in METALS:
    for purpose in ("drawing", "pin", "filler", "nofill", "slit"):
        kit(f"{name}.{purpose}")

if not os.path.isfile(input_path):
    fail(f"no input layout {input_path}")

# input
layout = pya.Layout()
layout.read(input_path)
if len(layout.top_cells()) != 1:
    fail(f"{input_path} has {len(layout.top_cells())} top cells, expected one")
top = layout.top_cell()
dbu = layout.dbu
log(f"read {input_path}, top cell {top.name}")
if layout.has_cell(f"{top.name}_fill"):
    fail(f"{input_path} already holds fill ({top.name}_fill)")


def units(microns):
    return int(round(microns / dbu))


# area inside the seal ring
seal_index = layout.find_layer(kit("EdgeSeal.drawing"))
seal = pya.Region(top.begin_shapes_rec(seal_index)) if seal_index is not None else pya.Region()
inside = pya.Region()
for polygon in seal.merged().each():
    for hole in range(polygon.holes()):
        inside.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
if inside.is_empty():
    fail("no seal ring (EdgeSeal.drawing with an opening) in the input")
inside = inside.sized(-units(SEAL_SPACE + MARGIN))

# cell outlines and blocks
outline_index = layout.find_layer(kit("prBoundary.boundary"))
if outline_index is None:
    fail("no cell outlines (prBoundary.boundary) in the input")
outlined = []
blocks = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.shapes(outline_index).is_empty():
        continue
    outlined.append(cell)
    if cell.dbbox_per_layer(outline_index).height() > BLOCK_HEIGHT:
        blocks.append(cell)
log(f"{len(outlined)} outlined cells, {len(blocks)} of them macros or pad-ring cells")

# Marker layers carry each outline box through the hierarchy. They are removed before writing.
# Every box is measured before the first one is inserted, since an insertion makes the layout
# recompute its bounding boxes.
feol_indexes = [layout.find_layer(kit(name)) for name in FEOL_KEEPOUT + ["PWell.block"]]
feol_boxes = []
for cell in outlined:
    box = cell.bbox_per_layer(outline_index)
    for index in feol_indexes:
        if index is not None:
            box += cell.bbox_per_layer(index)
    feol_boxes.append((cell, box))

block_boxes = {}
for name in METALS:
    block_boxes[name] = []
    drawn = [layout.find_layer(kit(f"{name}.{purpose}")) for purpose in ("drawing", "pin")]
    for cell in blocks:
        box = pya.Box()
        for index in drawn:
            if index is not None:
                box += cell.bbox_per_layer(index)
        if not box.empty():
            block_boxes[name].append((cell, box + cell.bbox_per_layer(outline_index)))

markers = {}
for name, boxes in [("feol", feol_boxes)] + list(block_boxes.items()):
    markers[name] = layout.insert_layer(pya.LayerInfo())
    for cell, box in boxes:
        cell.shapes(markers[name]).insert(box)

# free area per layer, tile by tile
processor = pya.TilingProcessor()
processor.dbu = dbu
processor.threads = threads
processor.tile_size(200.0, 200.0)
processor.tile_border(SEAL_SPACE + 1.0, SEAL_SPACE + 1.0)
processor.input("inside", inside)


def add_input(name, source, skip_cells=None):
    index = layout.find_layer(source) if isinstance(source, pya.LayerInfo) else source
    if index is None:
        processor.input(name, pya.Region())
        return name
    shapes = top.begin_shapes_rec(index)
    if skip_cells:
        shapes.unselect_cells([cell.cell_index() for cell in skip_cells])
    processor.input(name, shapes)
    return name


free = {}
if "Activ" in selected:
    # Outlined cells are covered by their outline box, so their own shapes are not read.
    near = [add_input(f"feol{number}", kit(name), outlined) for number, name in enumerate(FEOL_KEEPOUT)]
    add_input("pwell_block", kit("PWell.block"), outlined)
    add_input("feol_outlines", markers["feol"])
    add_input("activ_nofill", kit("Activ.nofill"))
    add_input("gatpoly_nofill", kit("GatPoly.nofill"))
    processor.var("feol_space", units(FEOL_SPACE + MARGIN))
    processor.var("pwell_block_space", units(PWELL_BLOCK_SPACE + MARGIN))
    free["Activ"] = pya.Region()
    processor.output("free_feol", free["Activ"])
    processor.queue(
        "var keep = (" + " + ".join(near) + ").sized(feol_space)"
        " + (feol_outlines + pwell_block).sized(pwell_block_space) + activ_nofill + gatpoly_nofill;"
        " _output(free_feol, (inside & _tile) - keep)")

add_input("trans", kit("TRANS.drawing"))
add_input("pads", kit("dfpad.drawing"))
add_input("no_metal_fill", kit("NoMetFiller.drawing"))
for number, name in enumerate(METALS):
    if name not in selected:
        continue
    space, _, trans_space, _ = METALS[name]
    metal = f"m{number}"
    for purpose in ("drawing", "pin", "filler", "nofill", "slit"):
        add_input(f"{metal}_{purpose}", kit(f"{name}.{purpose}"))
    add_input(f"{metal}_block", markers[name])
    processor.var(f"{metal}_space", units(space + MARGIN))
    processor.var(f"{metal}_trans_space", units(trans_space + MARGIN))
    free[name] = pya.Region()
    processor.output(f"{metal}_free", free[name])
    processor.queue(
        f"var keep = ({metal}_drawing + {metal}_pin + {metal}_filler + {metal}_block + pads).sized({metal}_space)"
        f" + trans.sized({metal}_trans_space) + {metal}_nofill + {metal}_slit + no_metal_fill;"
        f" _output({metal}_free, (inside & _tile) - keep)")

processor.execute("fill keep-outs")
for index in markers.values():
    layout.delete_layer(index)
log("free area per layer: " + ", ".join(f"{name} {region.area() * dbu * dbu * 1e-6:.3f} mm2"
                                         for name, region in free.items()))

# fill
fill_top = layout.create_cell(f"{top.name}_fill")
top.insert(pya.CellInstArray(fill_top.cell_index(), pya.Trans()))
die_area = top.bbox().area() * dbu * dbu


def pattern(name, shapes):
    cell = layout.create_cell(f"{top.name}_fill_{name}")
    for info, box in shapes:
        cell.shapes(layout.layer(info)).insert(box)
    return cell


def place(region, cell, footprint, pitch, offsets, fill_space):
    """Fills region with a lattice per offset and returns what is left, fill_space away from every box."""
    step = units(pitch)
    # Boxes are grown by half the lattice gap at least, so that what is left between neighbours
    # drops out. Left in, it forms a mesh with a hole per box that slows every later pass.
    margin = max(units(fill_space), (step - footprint.width() + 1) // 2)
    for offset_x, offset_y in OFFSETS[:offsets]:
        remaining = pya.Region()
        untouched = pya.Region()
        origin = pya.Point(units(offset_x * pitch), units(offset_y * pitch))
        fill_top.fill_region(region, cell.cell_index(), footprint, pya.Vector(step, 0), pya.Vector(0, step),
                             origin, remaining, pya.Vector(margin, margin), untouched)
        region = remaining + untouched
    return region


def placed_area(cell, infos):
    """Returns the area that cell adds on each of infos, and removes the cell if it was never placed."""
    count = sum(instance.cell_inst.size() for instance in fill_top.each_inst()
                if instance.cell_index == cell.cell_index())
    areas = [count * cell.bbox_per_layer(layout.layer(info)).area() * dbu * dbu for info in infos]
    if count == 0:
        layout.delete_cell(cell.cell_index())
    return areas


def remnant(region, space):
    """Returns the parts of region that can stand as fill pieces of their own."""
    radius = units(REMNANT_WIDTH + MARGIN) // 2
    pieces = region.sized(-radius).sized(radius)

    large = pieces.with_bbox_max(units(REMNANT_SIZE) + 1, None, False)
    if not large.is_empty():
        cut = units(space + MARGIN)
        pitch = units(REMNANT_SIZE - MARGIN) + cut
        frame = large.bbox()
        cuts = pya.Region()
        for x in range(frame.left - frame.left % pitch, frame.right, pitch):
            cuts.insert(pya.Box(x, frame.bottom, x + cut, frame.top))
        for y in range(frame.bottom - frame.bottom % pitch, frame.top, pitch):
            cuts.insert(pya.Box(frame.left, y, frame.right, y + cut))
        pieces = (pieces - large) + (large - cuts).sized(-radius).sized(radius)

    # Opening can leave two pieces facing each other across a short neck that it removed, so
    # pieces closer than the fill space are dropped. So are pieces off the 5 nm grid or with
    # 45-degree edges, which come from sizing the seal ring and pad corners.
    pieces = pieces.not_interacting(pieces.space_check(units(space + MARGIN)).polygons(1))
    pieces = pieces.not_interacting(pieces.width_check(units(REMNANT_WIDTH)).polygons(1))
    pieces = pieces.not_interacting(pieces.grid_check(units(GRID), units(GRID)).polygons(1))
    return pieces - pieces.non_rectilinear()


if "Activ" in selected:
    activ = ACTIV_FILL.to_itype(dbu)
    gatpoly = GATPOLY_FILL.to_itype(dbu)
    cell = pattern("feol", [(kit("Activ.filler"), activ), (kit("GatPoly.filler"), gatpoly)])
    place(free["Activ"].merged(), cell, activ + gatpoly, FEOL_PITCH, 2, FEOL_FILL_SPACE + MARGIN)
    activ_area, gatpoly_area = placed_area(cell, [kit("Activ.filler"), kit("GatPoly.filler")])
    log(f"Activ fill {activ_area * 1e-6:.3f} mm2 ({100 * activ_area / die_area:.1f}% of the die), "
        f"GatPoly fill {gatpoly_area * 1e-6:.3f} mm2 ({100 * gatpoly_area / die_area:.1f}%)")

for name in METALS:
    if name not in selected:
        continue
    _, fill_space, _, passes = METALS[name]
    info = kit(f"{name}.filler")
    region = free[name].merged()
    total = 0.0
    for size, pitch, offsets in passes:
        box = pya.Box(0, 0, units(size), units(size))
        cell = pattern(f"{name.lower()}_{size:g}", [(info, box)])
        region = place(region, cell, box, pitch, offsets, fill_space + MARGIN)
        total += placed_area(cell, [info])[0]
    if name in REMNANT:
        pieces = remnant(region, fill_space)
        cell = pattern(f"{name.lower()}_remnant", [])
        cell.shapes(layout.layer(info)).insert(pieces)
        fill_top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
        total += pieces.area() * dbu * dbu
    log(f"{name} fill {total * 1e-6:.3f} mm2 ({100 * total / die_area:.1f}% of the die)")

# output
layout.write(output_path)
log(f"wrote {output_path}")
