import os
import sys

import odb

from netlist_walk import remove_dead_cells

SCAN_PREFIX = "SDFH"
CLOCK_PORTS = ("clk", "reg_clk")


def clock_source(inst):
    """Follow a flop's clock pin back through buffers, inverters and clock gates to its port."""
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
        driver = drivers[0].getInst()
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
        clock_inputs = [iterm for iterm in inputs if iterm.getMTerm().getName() == "CLK"]
        if clock_inputs:
            net = clock_inputs[0].getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            return None
    return None


def serpentine(inst):
    """Sort key along east-west bands, alternating direction from one band to the next."""
    x, y = inst.getLocation()
    row = y // band
    return (row, x if row % 2 == 0 else -x)


def output_net(inst):
    iterm = inst.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_{inst.getName()}_qn")
        iterm.connect(net)
    return net


def near_port(bterm):
    """A spot in the core next to the port's pin, which detailed placement legalizes."""
    pin = list(bterm.getBPins())[0].getBBox()
    core = block.getCoreArea()
    x = min(max((pin.xMin() + pin.xMax()) // 2, core.xMin()), core.xMax() - 1000)
    y = min(max((pin.yMin() + pin.yMax()) // 2, core.yMin()), core.yMax() - 1000)
    return x, y


def port_buffer(name, input_net, output_net, bterm):
    buffer = odb.dbInst_create(block, buffer_master, name)
    buffer.findITerm("A").connect(input_net)
    buffer.findITerm("Y").connect(output_net)
    buffer.setLocation(*near_port(bterm))
    buffer.setPlacementStatus("PLACED")


def buffer_tree(net, fanout):
    """Split a net with more loads than fanout into a tree of buffers over groups of neighbouring loads."""
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    level = 0
    made = 0
    while len(loads) > fanout:
        loads.sort(key=lambda iterm: serpentine(iterm.getInst()))
        inputs = []
        for start in range(0, len(loads), fanout):
            group = loads[start:start + fanout]
            name = f"{net.getName()}_tree_{level}_{start // fanout}"
            branch = odb.dbNet_create(block, name)
            for iterm in group:
                iterm.disconnect()
                iterm.connect(branch)
            # instance and net names differ, since Verilog keeps them in one name space
            buffer = odb.dbInst_create(block, tree_master, f"{net.getName()}_buffer_{level}_{start // fanout}")
            buffer.findITerm("Y").connect(branch)
            buffer.findITerm("A").connect(net)
            xs = [iterm.getInst().getLocation()[0] for iterm in group]
            ys = [iterm.getInst().getLocation()[1] for iterm in group]
            buffer.setLocation(sum(xs) // len(xs), sum(ys) // len(ys))
            buffer.setPlacementStatus("PLACED")
            inputs.append(buffer.findITerm("A"))
            made += 1
        loads = inputs
        level += 1
    return made


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
chains = int(os.environ["SCAN_CHAINS"])
register_chain = int(os.environ["REGISTER_CHAIN"])
band = int(block.getDbUnitsPerMicron() * float(os.environ["SCAN_BAND"]))
buffer_master = database.findMaster(os.environ["SCAN_BUFFER"])
tree_master = database.findMaster(os.environ["TREE_BUFFER"])

domains = {port: [] for port in CLOCK_PORTS}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith(SCAN_PREFIX):
        continue
    if inst.findITerm("SI").getNet() is not None:
        sys.exit(f"scan_stitch: {inst.getName()} is already stitched")
    source = clock_source(inst)
    if source not in domains:
        sys.exit(f"scan_stitch: the clock of {inst.getName()} comes from {source}, not a clock port")
    domains[source].append(inst)

# one chain for the register clock, the rest share the core clock's flops evenly
groups = {register_chain: sorted(domains["reg_clk"], key=serpentine)}
core = sorted(domains["clk"], key=serpentine)
core_chains = [chain for chain in range(chains) if chain != register_chain]
for index, chain in enumerate(core_chains):
    start = len(core) * index // len(core_chains)
    end = len(core) * (index + 1) // len(core_chains)
    groups[chain] = core[start:end]

report = []
for chain in range(chains):
    flops = groups[chain]
    if not flops:
        sys.exit(f"scan_stitch: chain {chain} has no flops")
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    # every port has a buffer of its own, as the other ports got theirs before placement
    port_net = scan_in.getNet()
    if port_net is None:
        port_net = odb.dbNet_create(block, scan_in.getName())
        scan_in.connect(port_net)
    previous = odb.dbNet_create(block, f"scan_in_{chain}_buffered")
    port_buffer(f"scan_in_buffer_{chain}", port_net, previous, scan_in)
    length = 0
    for position, inst in enumerate(flops):
        inst.findITerm("SI").connect(previous)
        previous = output_net(inst)
        if position:
            (x0, y0), (x1, y1) = flops[position - 1].getLocation(), inst.getLocation()
            length += abs(x1 - x0) + abs(y1 - y0)
    # the output port leaves its tie and is driven from the last flop through a buffer of its own
    tied = scan_out.getNet()
    scan_out.disconnect()
    if tied is not None and tied.getName() == scan_out.getName():
        tied.rename(f"{scan_out.getName()}_tie")
    port_net = odb.dbNet_create(block, scan_out.getName())
    scan_out.connect(port_net)
    port_buffer(f"scan_out_buffer_{chain}", previous, port_net, scan_out)
    domain = "reg_clk" if chain == register_chain else "clk"
    report.append(f"chain {chain} {domain} flops {len(flops)} length_um {length / block.getDbUnitsPerMicron():.0f} "
                  f"first {flops[0].getName()} last {flops[-1].getName()}")

# The scan enable and test mode nets reach every scan flop and clock gate (both on pins named SE). They get their
# trees by location here, which timing repair then sizes, because the repair's own buffering of nets that size
# takes hours.
fanout = int(os.environ["TREE_FANOUT"])
enables = {}
for inst in block.getInsts():
    iterm = inst.findITerm("SE")
    if iterm is not None and iterm.getNet() is not None:
        enables[iterm.getNet().getId()] = iterm.getNet()
for net in enables.values():
    report.append(f"tree on {net.getName()}: {buffer_tree(net, fanout)} buffers")

# the tie cells and buffers that drove the scan outputs before they were stitched
removed = remove_dead_cells(block, ("TIELO", "TIEHI", "BUF"))
report.append(f"tie and buffer cells removed {removed}")
with open(os.path.join(os.environ["FLOW_REPORTS"], "4_scan_chains.rpt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))

odb.write_db(database, sys.argv[2])
