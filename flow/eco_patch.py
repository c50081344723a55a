import json
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
level = os.environ["LEVEL"]
patch_file = os.environ.get("PATCH_FILE", f"flow/{level}/wire_patches.json")
check_box_um = 2.0


def fail(message):
    print(f"[ERROR FLW-0190] {message}")
    sys.exit(1)


# PATCH LIST
with open(patch_file) as file:
    patches = json.load(file)["patches"]
if not patches:
    fail(f"{patch_file} lists no patch")

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/eco.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
Decoder = odb.dbWireDecoder
RECT_OPCODE = 14
OPCODE_MASK = 0x1F


# WIRE DECODE AND ENCODE
# The decoder gives no rectangle values to Python, so a patch rectangle is
# taken from the raw wire data, in the decoder's order.
def decode(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            rects.append([wire.getData(index + k) for k in range(4)])
    items = []
    decoder = Decoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            break
        if op == Decoder.PATH:
            items.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif op == Decoder.JUNCTION:
            items.append(("junction", decoder.getJunctionValue(), decoder.getWireType()))
        elif op == Decoder.SHORT:
            items.append(("short", decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType()))
        elif op == Decoder.VWIRE:
            items.append(("vwire", decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType()))
        elif op == Decoder.POINT:
            x, y = decoder.getPoint()[:2]
            items.append(("point", x, y, decoder.getJunctionId()))
        elif op == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()[:3]
            items.append(("point_ext", x, y, extension, decoder.getJunctionId()))
        elif op == Decoder.TECH_VIA:
            items.append(("tech_via", decoder.getTechVia(), decoder.getJunctionId()))
        elif op == Decoder.VIA:
            items.append(("via", decoder.getVia(), decoder.getJunctionId()))
        elif op == Decoder.RECT:
            items.append(("rect", rects.pop(0)))
        elif op == Decoder.ITERM:
            items.append(("iterm", decoder.getITerm()))
        elif op == Decoder.BTERM:
            items.append(("bterm", decoder.getBTerm()))
        else:
            fail(f"wire opcode {op} of {wire.getNet().getName()} is not handled")
    if rects:
        fail(f"{len(rects)} rectangles of {wire.getNet().getName()} were not decoded")
    return items


def encode(wire, items):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for item in items:
        kind = item[0]
        if kind == "path":
            encoder.newPath(item[1], item[2])
        elif kind == "junction":
            encoder.newPath(junctions[item[1]], item[2])
        elif kind == "short":
            encoder.newPathShort(junctions[item[1]], item[2], item[3])
        elif kind == "vwire":
            encoder.newPathVirtualWire(junctions[item[1]], item[2], item[3])
        elif kind == "point":
            junctions[item[3]] = encoder.addPoint(item[1], item[2])
        elif kind == "point_ext":
            junctions[item[4]] = encoder.addPoint(item[1], item[2], item[3])
        elif kind == "tech_via":
            junctions[item[2]] = encoder.addTechVia(item[1])
        elif kind == "via":
            junctions[item[2]] = encoder.addVia(item[1])
        elif kind == "rect":
            encoder.addRect(*item[1])
        elif kind == "iterm":
            encoder.addITerm(item[1])
        elif kind == "bterm":
            encoder.addBTerm(item[1])
    encoder.end()


def raw(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


# A moved stack can land on a via of its own net or leave a segment of no
# length. Both are dropped: a second via on one spot is a cut short.
def merge(items):
    paths = []
    for item in items:
        if item[0] in ("path", "junction", "short", "vwire") or not paths:
            paths.append([item])
        else:
            paths[-1].append(item)
    kept = []
    seen = set()
    dropped_ids = set()
    for path in paths:
        kinds = [item[0] for item in path]
        drop = False
        if kinds == ["path", "point", "tech_via"]:
            key = (path[0][1].getName(), path[1][1], path[1][2], path[2][1].getName())
            drop = key in seen
            seen.add(key)
        elif kinds == ["path", "point", "point"]:
            drop = path[1][1:3] == path[2][1:3]
        if drop:
            dropped_ids.update(item[-1] for item in path[1:])
        else:
            kept.append(path)
    for path in kept:
        if path[0][0] in ("junction", "short", "vwire") and path[0][1] in dropped_ids:
            fail("a dropped point starts a junction")
    return [item for path in kept for item in path]


# MOVES
# A via stack that stands in a macro pin's end-of-line keep-out is moved to
# another track: every point of the listed layers at x_from within the y
# span goes to x_to, and the segments on both sides follow.
boxes = []
for patch in patches:
    net = block.findNet(patch["net"])
    if net is None or net.getWire() is None:
        fail(f"net {patch['net']} has no wire")
    wire = net.getWire()
    items = decode(wire)

    scratch = odb.dbNet.create(block, "eco_patch_scratch")
    encode(odb.dbWire.create(scratch), items)
    if raw(scratch.getWire()) != raw(wire):
        fail(f"the wire of {patch['net']} does not encode back to itself")
    odb.dbNet.destroy(scratch)

    x_from = round(patch["x_from"] * dbu)
    x_to = round(patch["x_to"] * dbu)
    y_low = round(patch["y_min"] * dbu)
    y_high = round(patch["y_max"] * dbu)
    layers = set(patch["layers"])
    moved = 0
    layer = None
    patched = []
    for item in items:
        if item[0] in ("path", "short", "vwire"):
            layer = item[-2].getName()
        if item[0] in ("point", "point_ext") and layer in layers \
                and item[1] == x_from and y_low <= item[2] <= y_high:
            item = (item[0], x_to) + item[2:]
            moved += 1
        patched.append(item)
    if moved == 0:
        fail(f"no point of {patch['net']} at x {patch['x_from']} in the listed span")
    patched = merge(patched)
    encode(wire, patched)
    print(f"[INFO FLW-0191] {patch['net']}: {moved} points moved from x {patch['x_from']} to {patch['x_to']} um")

    half = check_box_um
    boxes.append((min(x_from, x_to) / dbu - half, y_low / dbu - half,
                  max(x_from, x_to) / dbu + half, y_high / dbu + half))

# ROUTER CHECK
# The router's own checker around each patch must find nothing, and every
# marker that the route stage left must lie inside a patched box.
markers = []
with open(f"{build}/route_drc.rpt") as file:
    for line in file:
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if match:
            markers.append([float(value) for value in match.groups()])
for marker in markers:
    if not any(box[0] <= marker[0] and marker[2] <= box[2] and box[1] <= marker[1] and marker[3] <= box[3]
               for box in boxes):
        fail(f"route marker at {marker} is outside every patch")

for index, box in enumerate(boxes):
    report = f"{build}/eco_patch_drc_{index}.rpt"
    box_dbu = " ".join(str(round(value * dbu)) for value in box)
    design.evalTclString(f"drt::check_drc -box {{{box_dbu}}} -output_file {report}")
    if not os.path.exists(report):
        fail(f"the router's check around patch {index} wrote no report")
    with open(report) as file:
        found = file.read().count("violation type:")
    if found:
        fail(f"{found} router markers around patch {index} after the move, see {report}")
    print(f"[INFO FLW-0192] patch {index}: no router marker in {box}")

print(f"[INFO FLW-0193] {len(patches)} patches, {len(markers)} route markers covered")
odb.write_db(block.getDataBase(), f"{build}/eco.odb")
