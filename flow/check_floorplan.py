import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # plain Python has no OpenDB: run again inside OpenROAD's interpreter
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__, *sys.argv[1:]])

from netlist_walk import through_buffers

SRAM_MASTER = "fakeregfile_64x64"
VERTICAL_EDGE_LAYERS = ("M4", "M2", "M6")
HORIZONTAL_EDGE_LAYERS = ("M5", "M3", "M7")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--unstitched", action="store_true", help="a database from before scan stitching")
parser.add_argument("--global", dest="global_only", action="store_true",
                    help="a database from global placement, whose cells may still overlap keep-outs and the notch")
args = parser.parse_args()

# the flow's settings, from flow.mk unless make has exported them
settings = {}
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "flow.mk")) as handle:
    for line in handle:
        match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
settings.update({key: value for key, value in os.environ.items() if key in settings})

database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
failures = []
notes = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def um(value):
    return value / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# outline
die = block.getDieArea()
side = die.xMax()
corners = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
inner_corners = [point for point in corners if point[0] not in (0, side) and point[1] not in (0, side)]
check(die.xMin() == 0 and die.yMin() == 0 and die.xMax() == die.yMax(), f"outline: bounding box {box_of(die)} is not a square at the origin")
if check(len(inner_corners) == 1, f"outline: the die is not an L, corners {corners}"):
    inner = inner_corners[0][0]
    notch = side - inner
    fraction = float(settings["NOTCH_FRACTION"])
    check(abs(notch - fraction * side) <= 0.54 * dbu, f"outline: notch {um(notch):.2f} um is not {fraction:.0%} of {um(side):.2f} um")
    check(inner_corners[0][1] == inner, "outline: the notch is not square")
else:
    inner, notch = side, 0
notch_box = (inner, inner, side, side)
if settings.get("DIE_SIDE"):
    check(abs(um(side) - float(settings["DIE_SIDE"])) < 1e-3, f"outline: side {um(side):.3f} um differs from the frozen {settings['DIE_SIDE']} um")
notes.append(f"outline: side {um(side):.3f} um, notch {um(notch):.3f} um")

# utilization
core = block.getCoreArea()
box_area = core.dx() * core.dy()
margin = core.xMin()
l_area = box_area - (core.xMax() - (inner - margin)) * (core.yMax() - (inner - margin))
# fillers of the finished block are left out
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if inst.getMaster().getType() != "CORE_SPACER")
l_utilization = cell_area / l_area
box_utilization = cell_area / box_area
ceiling = float(settings["UTILIZATION_CEILING"])
notes.append(f"utilization: {l_utilization:.1%} of the L's core ({um(um(l_area)):.0f} um2), {box_utilization:.1%} of the bounding box")
check(l_utilization <= ceiling, f"utilization: {l_utilization:.1%} of the L's core exceeds {ceiling:.0%}")
check(any(overlaps(box_of(row.getBBox()), notch_box) for row in block.getRows()) is False, "notch: rows reach into the notch")

# notch blockage
blockages = [box_of(blockage.getBBox()) for blockage in block.getBlockages()]
check(any(b[0] <= inner and b[1] <= inner and b[2] >= side and b[3] >= side for b in blockages), "notch: no placement blockage covers it")
covered = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
           if obstruction.getBBox().xMin() <= inner and obstruction.getBBox().yMin() <= inner
           and obstruction.getBBox().xMax() >= side and obstruction.getBBox().yMax() >= side}
routing_layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
missing = [layer for layer in routing_layers if layer not in covered]
check(not missing, f"notch: no routing obstruction on {' '.join(missing)}")
intruders = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(box_of(inst.getBBox()), notch_box)]
if args.global_only:
    check(not [name for name in intruders if block.findInst(name).getMaster().isBlock()], "notch: a macro lies inside it")
    notes.append(f"notch: {len(intruders)} cells overlap it before legalization, which is not judged")
else:
    check(not intruders, f"notch: {len(intruders)} instances inside it, such as {intruders[:3]}")

# macros
halo = int(round(float(settings["MACRO_HALO"]) * dbu))
gap = int(round(float(settings["SRAM_PIN_GAP"]) * dbu))
srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
check(len(srams) == 12, f"macros: {len(srams)} SRAMs, not 12")
macro_boxes = {inst.getName(): box_of(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()}
for inst in srams:
    name = inst.getName()
    box = macro_boxes[name]
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro {name}: status {inst.getPlacementStatus()}, not fixed")
    check(inst.getOrient() in ("R0", "MY"), f"macro {name}: orientation {inst.getOrient()}, not R0 or MY")
    check(all(value % tech.getManufacturingGrid() == 0 for value in box) if tech.hasManufacturingGrid() else True,
          f"macro {name}: off the manufacturing grid")
    check(core.xMin() <= box[0] and core.yMin() <= box[1] and box[2] <= core.xMax() and box[3] <= core.yMax()
          and not overlaps(box, notch_box), f"macro {name}: outside the core")
    for other, other_box in macro_boxes.items():
        if other != name and overlaps(box, other_box):
            failures.append(f"macro {name}: overlaps {other}")
    # pin edge, from the signal pins as placed
    xs = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "SIGNAL":
            pin = iterm.getBBox()
            xs.append((pin.xMin() + pin.xMax()) // 2)
    west = sum(1 for x in xs if x - box[0] < box[2] - x)
    edge = "west" if west > len(xs) / 2 else "east"
    front = (box[0] - gap, box[1], box[0], box[3]) if edge == "west" else (box[2], box[1], box[2] + gap, box[3])
    blocking = [other for other, other_box in macro_boxes.items() if other != name and overlaps(front, other_box)]
    check(not blocking, f"macro {name}: pin edge ({edge}) faces {blocking[0] if blocking else ''} within {um(gap):.1f} um")
    check(core.xMin() <= front[0] and front[2] <= core.xMax(), f"macro {name}: pin edge ({edge}) faces the core boundary within {um(gap):.1f} um")
    keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    check(any(b[0] <= keepout[0] and b[1] <= keepout[1] and b[2] >= keepout[2] and b[3] >= keepout[3] for b in blockages),
          f"macro {name}: no keep-out of {um(halo):.2f} um around it")
    notes.append(f"macro {name}: {inst.getOrient()} at ({um(box[0]):.3f}, {um(box[1]):.3f}), pins {edge}")
inside_keepouts = 0
keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macro_boxes.values()]
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = box_of(inst.getBBox())
    if any(overlaps(box, keepout) for keepout in keepouts):
        inside_keepouts += 1
if args.global_only:
    notes.append(f"keep-outs: {inside_keepouts} cells overlap macro keep-outs before legalization, which is not judged")
else:
    check(inside_keepouts == 0, f"keep-outs: {inside_keepouts} cells inside macro keep-outs")

# pins
def pin_place(name):
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        failures.append(f"pins: {name} is not placed")
        return None
    shape = list(bterm.getBPins())[0].getBoxes()[0]
    x, y = (shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2
    layer = shape.getTechLayer().getName()
    if shape.xMin() == 0:
        edge = "west"
    elif shape.yMin() == 0:
        edge = "south"
    elif shape.xMax() == inner and y >= inner:
        edge = "notch_vertical"
    elif shape.yMax() == inner and x >= inner:
        edge = "notch_horizontal"
    else:
        edge = "other"
    allowed = VERTICAL_EDGE_LAYERS if edge in ("west", "notch_vertical") else HORIZONTAL_EDGE_LAYERS
    check(layer in allowed, f"pins: {name} on {layer}, not one of {' '.join(allowed)}")
    return edge, x, y


def group(prefixes, port):
    names = []
    for bterm in block.getBTerms():
        match = re.match(r"(\w+)\[(\d+)\]$", bterm.getName())
        if not match or not match.group(1).startswith(prefixes):
            continue
        width = {"ing_valid": 1, "ing_desc": 32, "ing_ready": 1, "ing_free": 24, "crd_valid": 1, "crd_class": 2,
                 "crd_data": 9, "gnt_valid": 1, "gnt_desc": 32, "ufc_valid": 1, "ufc_class": 2, "ufc_hdr": 12,
                 "ufc_data": 16, "rdo_valid": 1}[match.group(1)]
        if int(match.group(2)) // width == port:
            names.append(bterm.getName())
    return names


previous = None
for port in range(12):
    places = [pin_place(name) for name in group(("ing_", "crd_"), port)]
    places = [place for place in places if place]
    check(len(places) == 70, f"pins: ingress port {port} has {len(places)} pins, not 70")
    check(all(edge == "west" for edge, x, y in places), f"pins: ingress port {port} is not wholly on the west edge")
    if places and previous is not None:
        check(max(y for edge, x, y in places) < previous, f"pins: ingress port {port} is not south of port {port - 1}")
    previous = min(y for edge, x, y in places) if places else previous
previous = None
for port in range(12):
    places = [pin_place(name) for name in group(("gnt_", "ufc_", "rdo_"), port)]
    places = [place for place in places if place]
    check(len(places) == 65, f"pins: egress port {port} has {len(places)} pins, not 65")
    if port < 6:
        check(all(edge == "notch_vertical" for edge, x, y in places), f"pins: egress port {port} is not on the notch's vertical edge")
        if places and previous is not None:
            check(max(y for edge, x, y in places) < previous, f"pins: egress port {port} is not south of port {port - 1}")
        previous = min(y for edge, x, y in places) if places else previous
    else:
        check(all(edge == "notch_horizontal" for edge, x, y in places), f"pins: egress port {port} is not on the notch's horizontal edge")
        if places and port > 6 and previous is not None:
            check(min(x for edge, x, y in places) > previous, f"pins: egress port {port} is not east of port {port - 1}")
        previous = max(x for edge, x, y in places) if places else previous
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if name.startswith("reg_"):
        place = pin_place(name)
        if place:
            check(place[0] == "south" and place[1] < side / 2, f"pins: {name} is not in the west half of the south edge")
    elif name.startswith(("scan_", "test_mode")):
        place = pin_place(name)
        if place:
            check(place[0] == "south" and place[1] > side / 2, f"pins: {name} is not in the east half of the south edge")
    elif name in ("clk", "rst_n"):
        place = pin_place(name)
        if place:
            check(place[0] == "south", f"pins: {name} is not on the south edge")

# routing layers
top = settings["SIGNAL_TOP_LAYER"]
check(LAYER_ORDER.index(top) <= LAYER_ORDER.index("M7"), f"routing: the flow's signal top layer {top} is above M7")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            if LAYER_ORDER.index(shape.getTechLayer().getName()) > LAYER_ORDER.index(top):
                failures.append(f"routing: pin {bterm.getName()} on {shape.getTechLayer().getName()}")
high_wires = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and LAYER_ORDER.index(layer.getName()) > LAYER_ORDER.index(top):
            high_wires += 1
            break
check(high_wires == 0, f"routing: {high_wires} signal nets have wires above {top}")

# scan chains
def clock_source(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        clocks = [iterm for iterm in inputs if iterm.getMTerm().getName() == "CLK"]
        net = clocks[0].getNet() if clocks else inputs[0].getNet() if len(inputs) == 1 else None
    return None


scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
stitched = [inst for inst in scan_flops if inst.findITerm("SI").getNet() is not None]
chains_expected = int(settings["SCAN_CHAINS"])
register_chain = int(settings["REGISTER_CHAIN"])
if args.unstitched:
    check(not stitched, "scan: the database was given as unstitched but has stitched flops")
    notes.append(f"scan: {len(scan_flops)} scan flops, chains not stitched yet, so chain count and domains are not checked")
else:
    seen = set()
    for chain in range(chains_expected):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if not check(scan_in is not None and scan_out is not None and scan_in.getNet() is not None, f"scan: chain {chain} has no ports"):
            continue
        flops = []
        net = scan_in.getNet()
        while True:
            following = [iterm.getInst() for candidate in through_buffers(net) for iterm in candidate.getITerms()
                         if iterm.getMTerm().getName() == "SI"]
            if len(following) != 1:
                ends = scan_out.getNet().getId() in {candidate.getId() for candidate in through_buffers(net)}
                check(ends and not following, f"scan: chain {chain} branches or breaks after {len(flops)} flops")
                break
            inst = following[0]
            if inst.getName() in seen:
                failures.append(f"scan: chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            flops.append(inst)
            net = inst.findITerm("QN").getNet()
            if net is None:
                failures.append(f"scan: chain {chain} stops at {inst.getName()}, whose output is open")
                break
        domains = {clock_source(inst) for inst in flops}
        check(len(domains) == 1, f"scan: chain {chain} mixes clock domains {sorted(map(str, domains))}")
        expected = "reg_clk" if chain == register_chain else "clk"
        check(domains == {expected}, f"scan: chain {chain} is clocked by {sorted(map(str, domains))}, not {expected}")
        notes.append(f"scan: chain {chain} {expected} {len(flops)} flops")
    check(len(seen) == len(scan_flops), f"scan: {len(scan_flops) - len(seen)} scan flops are on no chain")
    synchronizers = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFASRHQN")
                     and (inst.findITerm("CLK") and any(iterm.getMTerm().getName() == "SI" for iterm in
                          (inst.findITerm("QN").getNet().getITerms() if inst.findITerm("QN").getNet() else [])))]
    check(not synchronizers, f"scan: synchronizer stages feed a chain: {synchronizers[:3]}")
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFFHQN?x", inst.getMaster().getName())]
    check(not plain, f"scan: {len(plain)} flops were not swapped to scan flops, such as {plain[:3]}")

# threshold voltage flavours
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]
slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
share = slvt / max(len(cells), 1)
notes.append(f"flavours: {slvt} of {len(cells)} cells SLVT ({share:.1%})")
check(share <= float(settings["SLVT_MAX_SHARE"]), f"flavours: SLVT share {share:.1%} exceeds {float(settings['SLVT_MAX_SHARE']):.0%}")

for note in notes:
    print(note)
for failure in failures:
    print(f"FAIL {failure}")
print(f"check_floorplan: {len(failures)} failures")
sys.exit(1 if failures else 0)
