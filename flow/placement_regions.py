import os
import re
import sys

import odb

EGRESS_PORTS = 12
# flops of an egress slice, by egress number
SLICE_FLOPS = [
    re.compile(r"^match\.egress\[(\d+)\]\."),
    re.compile(r"^match\.grant_\w+\[(\d+)\]"),
    re.compile(r"^match\.ingress\[\d+\]\.non_posted_granted\[(\d+)\]"),
]
# queue summaries, by queue number: queue q of every ingress serves egress q mod 12
SUMMARY_FLOPS = re.compile(r"^match\.ingress\[\d+\]\.queue\[(\d+)\]\.")
OTHER = 1 << EGRESS_PORTS
SKIPPED_PINS = {"CLK", "SE", "SI"}


def flop_egress(name):
    name = name.replace("\\", "")
    for pattern in SLICE_FLOPS:
        match = pattern.match(name)
        if match and int(match.group(1)) < EGRESS_PORTS:
            return int(match.group(1))
    match = SUMMARY_FLOPS.match(name)
    if match and int(match.group(1)) < 2 * EGRESS_PORTS:
        return int(match.group(1)) % EGRESS_PORTS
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

# regions around the inner corner
# The slices tile the centre of the L east of the west leg: egresses 0 to 2 one above the other in the arm west of
# the vertical notch edge, north to south, and 3 to 11 in three columns of three below the horizontal notch edge,
# west to east and north to south. Each region is centred in its tile, sized for its cells, with channels between
# the tiles for the accept logic and the repair buffers.
west = round(float(os.environ["MATCHER_REGION_WEST"]) * dbu)
tiles = {}
height = (core.yMax() - notch) // 3
for egress in range(3):
    top = core.yMax() - egress * height
    tiles[egress] = (west, top - height, notch - gap, top)
width = (core.xMax() - west) // 3
height = (notch - gap - core.yMin()) // 3
for column in range(3):
    for row in range(3):
        top = notch - gap - row * height
        tiles[3 + 3 * column + row] = (west + column * width, top - height, west + (column + 1) * width, top)
boxes = {}
for egress, (west_tile, bottom_tile, east_tile, top_tile) in tiles.items():
    scale = (areas[egress] / ((east_tile - west_tile) * (top_tile - bottom_tile))) ** 0.5
    # Egress 0 holds about 1.5 times the cells of any other slice and fills its tile at 0.52, so below that
    # utilization it takes the whole tile.
    if scale > 1:
        print(f"egress {egress}: region needs {scale * scale:.2f} times its tile, so it takes the whole tile")
        scale = 1.0
    half_width = (east_tile - west_tile) * scale / 2
    half_height = (top_tile - bottom_tile) * scale / 2
    x = (west_tile + east_tile) / 2
    y = (bottom_tile + top_tile) / 2
    boxes[egress] = (round(x - half_width), round(y - half_height), round(x + half_width), round(y + half_height))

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
