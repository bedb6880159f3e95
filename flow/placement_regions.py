import os
import re
import sys

import odb

# flops of an egress slice, with the divisor from bit index to egress
SLICE_FLOPS = [
    (re.compile(r"^match\.egress\[(\d+)\]\."), 1),
    (re.compile(r"^match\.grant_\w+\[(\d+)\]"), 1),
    (re.compile(r"^match\.ingress\[\d+\]\.non_posted_granted\[(\d+)\]"), 1),
]
EGRESS_PORTS = 12
OTHER = 1 << EGRESS_PORTS
SKIPPED_PINS = {"CLK", "SE", "SI"}


def flop_egress(name):
    name = name.replace("\\", "")
    for pattern, divisor in SLICE_FLOPS:
        match = pattern.match(name)
        if match and int(match.group(1)) // divisor < EGRESS_PORTS:
            return int(match.group(1)) // divisor
    return None


def slice_members(block):
    """Each slice's flops and the gates that lie in the input cone of that slice's flops alone."""
    insts = list(block.getInsts())
    index = {inst.getId(): n for n, inst in enumerate(insts)}
    registered = [inst.getMaster().isSequential() or inst.getMaster().isBlock() for inst in insts]
    fanin = [[] for _ in insts]
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        iterms = list(net.getITerms())
        drivers = [index[iterm.getInst().getId()] for iterm in iterms if iterm.isOutputSignal()]
        if len(drivers) != 1:
            continue
        for iterm in iterms:
            if iterm.isInputSignal() and iterm.getMTerm().getName() not in SKIPPED_PINS:
                fanin[index[iterm.getInst().getId()]].append(drivers[0])

    cones = [0] * len(insts)
    owner = [None] * len(insts)
    for n, inst in enumerate(insts):
        if registered[n]:
            owner[n] = flop_egress(inst.getName())
            cones[n] = OTHER if owner[n] is None else 1 << owner[n]
    for n in range(len(insts)):
        if not registered[n]:
            continue
        label = cones[n]
        stack = list(fanin[n])
        while stack:
            m = stack.pop()
            if registered[m] or cones[m] & label:
                continue
            cones[m] |= label
            stack.extend(fanin[m])

    members = [[] for _ in range(EGRESS_PORTS)]
    for n, inst in enumerate(insts):
        if inst.isFixed() or inst.getMaster().getType() != "CORE":
            continue
        if not registered[n] and cones[n] and cones[n] & (cones[n] - 1) == 0 and cones[n] < OTHER:
            owner[n] = cones[n].bit_length() - 1
        if owner[n] is not None:
            members[owner[n]].append(inst)
    return members


def snap(value, origin, pitch):
    return origin + (value - origin) // pitch * pitch


source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
if os.environ["MATCHER_REGIONS"] == "0":
    print("egress slice regions off")
    odb.write_db(db, target)
    sys.exit(0)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
row = next(iter(block.getRows()))
site_width = row.getSite().getWidth()
site_height = row.getSite().getHeight()
utilization = float(os.environ["MATCHER_REGION_UTILIZATION"])
gap = round(float(os.environ["MATCHER_REGION_GAP"]) * dbu)
side = block.getDieArea().xMax()
notch = min(blockage.getBBox().xMin() for blockage in block.getBlockages()
            if blockage.getBBox().xMax() >= side and blockage.getBBox().yMax() >= side)
field_east = max(inst.getBBox().xMax() for inst in block.getInsts() if inst.getMaster().isBlock())
field_east += round(float(os.environ["MACRO_HALO"]) * dbu)

members = slice_members(block)
areas = [sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in group) / utilization
         for group in members]

# regions beside the notch edges
# Egresses 0 to 5 sit in pairs west of the vertical notch edge and 6 to 11 in pairs south of the horizontal one,
# each near its own ports. The two slices of a pair share the span along the edge and stack away from it.
boxes = {}
span = (core.yMax() - notch) // 3
for pair in range(3):
    top = core.yMax() - pair * span
    bottom = notch if pair == 2 else top - span
    east = notch - gap
    for egress in (2 * pair, 2 * pair + 1):
        west = east - round(areas[egress] / (top - bottom))
        boxes[egress] = (west, bottom, east, top)
        east = west
span = (core.xMax() - notch) // 3
for pair in range(3):
    west = notch + pair * span
    east = core.xMax() if pair == 2 else west + span
    top = notch - gap
    for egress in (6 + 2 * pair, 7 + 2 * pair):
        bottom = top - round(areas[egress] / (east - west))
        boxes[egress] = (west, bottom, east, top)
        top = bottom

for egress, (west, bottom, east, top) in sorted(boxes.items()):
    west = snap(west, core.xMin(), site_width) + site_width
    east = snap(east, core.xMin(), site_width)
    bottom = snap(bottom, core.yMin(), site_height) + site_height
    top = snap(top, core.yMin(), site_height)
    if west < field_east:
        sys.exit(f"egress {egress}: region reaches the SRAM field at x {west / dbu:.2f} um")
    region = odb.dbRegion_create(block, f"egress_slice_{egress}")
    region.setRegionType("EXCLUSIVE")
    odb.dbBox_create(region, west, bottom, east, top)
    group = odb.dbGroup_create(region, f"egress_slice_{egress}")
    for inst in members[egress]:
        group.addInst(inst)
    box_area = (east - west) * (top - bottom)
    cell_area = areas[egress] * utilization
    print(f"egress {egress}: {len(members[egress])} cells, {cell_area / dbu / dbu:.1f} um2 in "
          f"({west / dbu:.2f} {bottom / dbu:.2f}) ({east / dbu:.2f} {top / dbu:.2f}), "
          f"utilization {cell_area / box_area:.3f}")

odb.write_db(db, target)
