import os
import sys

import odb

from netlist_walk import remove_dead_cells, through_buffers


def chain_flops(chain):
    """The flops of a chain in their present order, traced from its scan input port."""
    flops = []
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    while True:
        following = [iterm.getInst() for candidate in through_buffers(net) for iterm in candidate.getITerms()
                     if iterm.getMTerm().getName() == "SI"]
        if not following:
            return flops, net
        if len(following) != 1:
            sys.exit(f"scan_order: chain {chain} branches after {len(flops)} flops")
        flops.append(following[0])
        net = following[0].findITerm("QN").getNet()


def centre(points):
    return sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest_first(items, start, where):
    """Items in the order of a walk that always steps to the nearest item not yet visited."""
    order = []
    here = start
    left = list(items)
    while left:
        step = min(left, key=lambda item: distance(here, where(item)))
        left.remove(step)
        order.append(step)
        here = where(step)
    return order


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# chains in the order of their clock nets
# Stitched by location before the tree existed, consecutive flops of a chain mostly hang on different leaf nets,
# and the skew between two leaves needed hold buffers on 12,064 shift paths of slvt-4. Each chain keeps its
# flops, so no chain changes domain, and walks through them one clock net at a time: first the leaf or gated
# net nearest the scan input, then the nearest net not yet visited, and within a net the nearest flop.
report = []
for chain in range(int(os.environ["SCAN_CHAINS"])):
    flops, last_net = chain_flops(chain)
    scan_out_buffer = [iterm for candidate in through_buffers(last_net) for iterm in candidate.getITerms()
                       if iterm.isInputSignal() and iterm.getInst().getName() == f"scan_out_buffer_{chain}"]
    if not flops or len(scan_out_buffer) != 1:
        sys.exit(f"scan_order: chain {chain} does not run from scan_in[{chain}] to its scan output buffer")
    groups = {}
    for inst in flops:
        groups.setdefault(inst.findITerm("CLK").getNet().getName(), []).append(inst)
    first_input = [iterm for candidate in through_buffers(block.findBTerm(f"scan_in[{chain}]").getNet())
                   for iterm in candidate.getITerms() if iterm.getMTerm().getName() == "SI"][0]
    source = first_input.getNet()
    start = flops[0].getLocation()
    located = {name: centre([inst.getLocation() for inst in members]) for name, members in groups.items()}
    ordered = []
    for name in nearest_first(groups, start, lambda name: located[name]):
        ordered += nearest_first(groups[name], ordered[-1].getLocation() if ordered else start,
                                 lambda inst: inst.getLocation())
    before = sum(1 for a, b in zip(flops, flops[1:]) if a.findITerm("CLK").getNet() != b.findITerm("CLK").getNet())
    previous = source
    for inst in ordered:
        scan_input = inst.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(previous)
        previous = inst.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet_create(block, f"scan_{inst.getName()}_qn")
            inst.findITerm("QN").connect(previous)
    scan_out_buffer[0].disconnect()
    scan_out_buffer[0].connect(previous)
    after = sum(1 for a, b in zip(ordered, ordered[1:]) if a.findITerm("CLK").getNet() != b.findITerm("CLK").getNet())
    report.append(f"chain {chain}: {len(ordered)} flops on {len(groups)} clock nets, "
                  f"steps between clock nets {before} before and {after} after")

report.append(f"buffers left without loads and removed: {remove_dead_cells(block, ("BUF", "HB"))}")
with open(os.path.join(os.environ["FLOW_REPORTS"], "5_0_scan_order.rpt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))

odb.write_db(database, sys.argv[2])
