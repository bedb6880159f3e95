import math
import os
import sys

import odb

CLOCK_PORTS = ("clk", "reg_clk")


def micron(value):
    return int(round(value * dbu))


def located(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_location(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def is_clock_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def clock_sinks(net):
    """Register clock pins and macro pins reached from a port's net, with the buffers passed on the way."""
    sinks, macro_pins, buffers = [], [], []
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for iterm in current.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                macro_pins.append(iterm)
            elif iterm.getMTerm().getSigType() == "CLOCK":
                sinks.append(iterm)
            elif master.getName().startswith("BUF"):
                buffers.append(inst)
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    frontier.append(output)
            else:
                sys.exit(f"clock_trunk: {net.getName()} reaches {inst.getName()}/{iterm.getMTerm().getName()}, "
                         f"which is neither a clock pin nor a buffer")
    return sinks, macro_pins, buffers


def legal_spot(x, y, master):
    """The lower left corner nearest (x, y) that puts the cell on a row of the core, clear of every keep-out."""
    width, height = master.getWidth(), master.getHeight()
    for _ in range(8):
        x = min(max(x, core.xMin() + width), core.xMax() - 2 * width)
        y = min(max(y, core.yMin() + height), core.yMax() - 2 * height)
        hits = [box for box in keepouts if x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1]]
        if not hits:
            break
        box = hits[0]
        moves = [(box[0] - width - x, 0), (box[2] - x, 0), (0, box[1] - height - y), (0, box[3] - y)]
        dx, dy = min(moves, key=lambda move: abs(move[0]) + abs(move[1]))
        x, y = x + dx, y + dy
    row = min(rows, key=lambda candidate: abs(candidate.getOrigin()[1] - y))
    origin_x, origin_y = row.getOrigin()
    site = row.getSite().getWidth()
    return origin_x + ((x - origin_x) // site) * site, origin_y, row.getOrient()


def place_at(inst, x, y):
    """Centre the cell on (x, y), or as near as a legal spot allows."""
    master = inst.getMaster()
    left, bottom, orient = legal_spot(x - master.getWidth() // 2, y - master.getHeight() // 2, master)
    inst.setOrient(orient)
    inst.setLocation(left, bottom)
    inst.setPlacementStatus("PLACED")


def place_buffer(name, master, x, y, input_net):
    """A buffer at (x, y) driving a new clock net named after it."""
    inst = odb.dbInst_create(block, master, name)
    place_at(inst, x, y)
    if input_net is not None:
        inst.findITerm("A").connect(input_net)
    # a net must not share its buffer's name, since Verilog keeps both in one name space
    output = odb.dbNet_create(block, f"{name}_net")
    output.setSigType("CLOCK")
    inst.findITerm("Y").connect(output)
    return inst, output


def split(points):
    """Halves of equal count, cut across the longer side of their bounding box."""
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(points, key=lambda point: (point[axis], point[1 - axis]))
    half = len(ordered) // 2
    return ordered[:half], ordered[half:]


def mean_point(points):
    return sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points)


def span(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def local_groups(points, most, reach):
    """Halve the points until every group has at most most members within a half perimeter of reach."""
    if len(points) <= most and span(points) <= reach:
        return [points]
    first, second = split(points)
    return local_groups(first, most, reach) + local_groups(second, most, reach)


def repeat(name, start, end, count, input_net):
    """count repeaters spaced evenly from start to end; the last one's net is returned."""
    net = input_net
    for step in range(1, count + 1):
        x = start[0] + (end[0] - start[0]) * step // (count + 1)
        y = start[1] + (end[1] - start[1]) * step // (count + 1)
        inst, net = place_buffer(f"{name}_repeater_{step}", trunk_master, x, y, net)
        trunk_buffers.append(inst)
    return net


def grow(prefix, drivers, depth, levels, input_net, label):
    """A trunk buffer at the centroid of the leaf drivers below it. The two halves sit at equal distances from
    it, so every path from the root crosses the same number of buffers and about the same length of wire."""
    x, y = mean_point(drivers)
    name = f"{prefix}_tap_{label}" if depth == levels else f"{prefix}_trunk_{label or 'top'}"
    inst, net = place_buffer(name, trunk_master, x, y, input_net)
    trunk_buffers.append(inst)
    if depth == levels:
        for driver in drivers:
            driver[2].connect(net)
        taps.append((inst, drivers))
        return
    here = located(inst)
    # a lone driver still passes one buffer per level, to keep its depth equal to the other trunk's
    halves = split(drivers) if len(drivers) > 1 else [drivers]
    targets = [mean_point(half) for half in halves]
    count = max(0, math.ceil(max(distance(here, target) for target in targets) / reach) - 1)
    for index, (half, target) in enumerate(zip(halves, targets)):
        branch = repeat(f"{prefix}_trunk_{label}{index}", here, target, count, net)
        grow(prefix, half, depth + 1, levels, branch, f"{label}{index}")


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
rows = list(block.getRows())
keepouts = []
for box in [blockage.getBBox() for blockage in block.getBlockages()] + \
        [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]:
    keepouts.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
settings = os.environ
trunk_master = database.findMaster(settings["CLOCK_TRUNK_BUFFER"])
leaf_master = database.findMaster(settings["CLOCK_LEAF_BUFFER"])
macro_master = database.findMaster(settings["CLOCK_MACRO_BUFFER"])
small_gate = database.findMaster(settings["CLOCK_GATE"])
large_gate = database.findMaster(settings["CLOCK_GATE_LARGE"])
if None in (trunk_master, leaf_master, macro_master, small_gate, large_gate):
    sys.exit("clock_trunk: a clock buffer or clock gate master is missing")
reach = micron(float(settings["CLOCK_TRUNK_REACH"]))
leaf_span = micron(float(settings["CLOCK_LEAF_SPAN"]))

# clock gates
# A gate drives its registers directly, as a leaf buffer does. A gate whose registers lie far apart is cloned, one
# copy beside each local group, because one gate's wire across the block reached 600 ps of clock transition.
# Groups above CLOCK_GATE_FANOUT registers take the larger gate.
gate_fanout = int(settings["CLOCK_GATE_FANOUT"])
gates = [inst for inst in block.getInsts() if is_clock_gate(inst)]
test_enables = [(located(gate), gate.findITerm("SE").getNet()) for gate in gates if gate.findITerm("SE").getNet()]
cloned = 0
moved = 0
for inst in gates:
    gated = inst.findITerm("GCLK").getNet()
    if gated is None:
        continue
    points = [(*located(iterm.getInst()), iterm) for iterm in gated.getITerms() if iterm.getIoType() == "INPUT"]
    groups = local_groups(points, int(settings["CLOCK_GATE_MOST"]), micron(float(settings["CLOCK_GATE_SPAN"])))
    for index, group in enumerate(groups):
        gate = inst
        if index:
            gate = odb.dbInst_create(block, small_gate, f"{inst.getName()}_clone_{index}")
            for pin in ("CLK", "ENA"):
                gate.findITerm(pin).connect(inst.findITerm(pin).getNet())
            net = odb.dbNet_create(block, f"{gated.getName()}_clone_{index}")
            gate.findITerm("GCLK").connect(net)
            for point in group:
                point[2].disconnect()
                point[2].connect(net)
            cloned += 1
        master = large_gate if len(group) > gate_fanout else small_gate
        if gate.getMaster() != master:
            gate.swapMaster(master)
        # A gate left far from its registers is moved to them as well: the register port's read-data gate,
        # placed 45 um from its 30 registers, gave them 109.5 ps of clock transition.
        if len(groups) > 1 or distance(located(gate), mean_point(group)) > micron(float(settings["CLOCK_GATE_SPAN"])):
            place_at(gate, *mean_point(group))
            moved += 1
            # test_mode reaches the gates through a tree built by location, so a moved gate takes its nearest branch
            here = located(gate)
            gate.findITerm("SE").disconnect()
            gate.findITerm("SE").connect(min(test_enables, key=lambda enable: distance(enable[0], here))[1])
large = sum(1 for inst in block.getInsts() if inst.getMaster() == large_gate)
report = [f"clock gates: {len(gates)} in the netlist, {cloned} clones added, {moved} placed beside their registers, {large} of all gates {large_gate.getName()}"]

trunk_buffers = []
for clock in CLOCK_PORTS:
    port = block.findBTerm(clock)
    port_net = port.getNet()
    sinks, macro_pins, old_buffers = clock_sinks(port_net)

    # every sink leaves the synthesized net
    for iterm in sinks + macro_pins:
        iterm.disconnect()
    for inst in old_buffers:
        output = inst.findITerm("Y").getNet()
        odb.dbInst_destroy(inst)
        if output is not None and output.getName() != port_net.getName():
            odb.dbNet_destroy(output)
    port_net.setSigType("CLOCK")

    # leaf buffers
    # Registers and clock gates take separate leaf buffers, each over a local group of its own kind.
    leaves = []
    registers = [(*located(iterm.getInst()), iterm) for iterm in sinks if not is_clock_gate(iterm.getInst())]
    clock_gates = [(*located(iterm.getInst()), iterm) for iterm in sinks if is_clock_gate(iterm.getInst())]
    for kind, points, most in (("registers", registers, int(settings["CLOCK_LEAF_FANOUT"])),
                               ("gates", clock_gates, int(settings["CLOCK_GATE_GROUP"]))):
        if not points:
            continue
        for group in local_groups(points, most, leaf_span):
            name = f"{clock}_leaf_{len(leaves)}"
            inst, net = place_buffer(name, leaf_master, *mean_point(group), None)
            for point in group:
                point[2].connect(net)
            leaves.append((inst, net, kind, group))

    # SRAM clock pins
    # Each SRAM's two clock pins take a leaf buffer of their own beside them, because the SRAM's view gives each
    # pin 25 fF, as much as 50 registers. It hangs on the register tree like any leaf, not on a macro tree.
    macros = {}
    for iterm in macro_pins:
        macros.setdefault(iterm.getInst().getName(), []).append(iterm)
    for name, pins in sorted(macros.items()):
        inst, net = place_buffer(f"{clock}_leaf_{len(leaves)}", macro_master, *mean_point([pin_location(pin) for pin in pins]), None)
        for pin in pins:
            pin.connect(net)
        leaves.append((inst, net, "macro", [(*pin_location(pin), pin) for pin in pins]))

    # trunk
    # A root buffer beside the pin feeds two trunks. The main one ends at taps over the registers' leaf buffers. The
    # short one, a level less deep, carries the leaf buffers whose own stage is slower: those over clock gates,
    # which add the gate's delay, and those of the SRAMs, with their heavy pins. Either way a register is clocked
    # through the same number of cells.
    main_drivers = [(*located(leaf[0]), leaf[0].findITerm("A")) for leaf in leaves if leaf[2] == "registers"]
    short_drivers = [(*located(leaf[0]), leaf[0].findITerm("A")) for leaf in leaves if leaf[2] != "registers"]
    tap_fanout = int(settings["CLOCK_TAP_FANOUT"])
    levels = max(0, math.ceil(math.log2(max(len(main_drivers), 1) / tap_fanout)))
    # The short trunk gets taps of its own, and the main one is made deep enough for both to keep CLOCK_TAP_FANOUT.
    # Hung on the root's repeater instead, every reg_clk leaf buffer over a clock gate shared one net along the
    # south edge.
    if short_drivers:
        levels = max(levels, 1 + max(0, math.ceil(math.log2(len(short_drivers) / tap_fanout))))
    taps = []
    root, root_net = place_buffer(f"{clock}_trunk_root", trunk_master, *located(port), port_net)
    trunk_buffers.append(root)
    here = located(root)
    target = mean_point(main_drivers + short_drivers)
    count = max(0, math.ceil(distance(here, target) / reach) - 1)
    start = repeat(f"{clock}_trunk_root", here, target, count, root_net)
    grow(clock, main_drivers, 0, levels, start, "")
    if short_drivers:
        grow(f"{clock}_short", short_drivers, 0, levels - 1, start, "")

    # SRAM clock lead
    # Every SRAM input comes from a register and needs 50 ps of hold at each corner. On slvt-4's trunk 1,079 of
    # the 1,680 SRAM input pins missed hold at the fast corner before repair. Each SRAM's leaf buffer is therefore
    # hung CLOCK_MACRO_LEAD trunk buffers up its own branch, which clocks the SRAM earlier. Its inputs keep over
    # 150 ps of setup slack, and its read data leaves earlier.
    for leaf in leaves:
        if leaf[2] != "macro":
            continue
        pin = leaf[0].findITerm("A")
        net = pin.getNet()
        for _ in range(int(settings["CLOCK_MACRO_LEAD"])):
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                break
            net = drivers[0].getInst().findITerm("A").getNet()
        pin.disconnect()
        pin.connect(net)

    report.append(f"clock {clock}: {len(sinks)} clock pins of registers and gates, {len(macro_pins)} SRAM clock pins, "
                  f"{len(old_buffers)} synthesis buffers removed")
    report.append(f"  leaf buffers {len(main_drivers)} over registers, {len(short_drivers)} over clock gates and SRAMs, "
                  f"trunk levels {levels}, taps {len(taps)} of {min(len(tap[1]) for tap in taps)} to "
                  f"{max(len(tap[1]) for tap in taps)} leaf buffers")
    for leaf in leaves:
        for point in leaf[3]:
            if point[2].getInst().getMaster().isBlock():
                report.append(f"  {point[2].getInst().getName()}/{point[2].getMTerm().getName()} on {leaf[1].getName()}")

report.append(f"trunk buffers {len(trunk_buffers)} ({trunk_master.getName()})")
for inst in trunk_buffers:
    x, y = located(inst)
    report.append(f"  {inst.getName()} at ({x / dbu:.1f}, {y / dbu:.1f}) um")
with open(os.path.join(settings["FLOW_REPORTS"], "5_0_clock_trunk.rpt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report[:20]))

odb.write_db(database, sys.argv[2])
