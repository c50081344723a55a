"""Two-pin signal nets whose routed wire is much longer than their half perimeter.

Run with OpenROAD's Python on a routed database:

    openroad -python -no_init -no_splash -exit scripts/route_detours.py DATABASE [RATIO] [MIN_UM]

Prints the count of two-pin nets of more than MIN_UM (20) of half perimeter
whose wire is over RATIO (3) times that, then the 15 worst with their pins'
instances and positions in um. The half perimeter counts instance pin centres
and port pins.
"""
import sys

import odb

if len(sys.argv) < 2:
    sys.exit("usage: route_detours.py DATABASE [RATIO] [MIN_UM]")
ratio = float(sys.argv[2]) if len(sys.argv) > 2 else 3.0
min_um = float(sys.argv[3]) if len(sys.argv) > 3 else 20.0
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
if block is None:
    sys.exit(f"ERROR no block in {sys.argv[1]}")
dbu = block.getDbUnitsPerMicron()
found = []
routed = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    iterms = net.getITerms()
    if wire is None:
        continue
    routed += 1
    points = []
    for iterm in iterms:
        ok, x, y = iterm.getAvgXY()
        if ok:
            points.append((x, y, iterm.getInst().getName()))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            points.append((box.xCenter(), box.yCenter(), bterm.getName()))
    if len(points) != 2:
        continue
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    half = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    length = wire.getLength() / dbu
    if half > min_um and length > ratio * half:
        found.append((length / half, length, half, net.getName(),
                      [(p[2], round(p[0] / dbu, 1), round(p[1] / dbu, 1)) for p in points]))
if routed == 0:
    sys.exit(f"ERROR no routed net in {sys.argv[1]}")
found.sort(reverse=True)
print(f"{len(found)} two-pin nets over {min_um:g} um of half perimeter routed over {ratio:g} times it, of {routed} routed nets")
for item in found[:15]:
    print(f"{item[0]:5.2f}x {item[1]:8.1f} um wire, {item[2]:6.1f} um half perimeter, {item[3]}: {item[4]}")
