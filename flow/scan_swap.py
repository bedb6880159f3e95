import os
import re
import sys

import odb

# ASAP7 scan flops have only the inverted output, like the DFFHQN flops they replace, so function is kept and every
# chain inverts from one stage to the next.
PLAIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("scan_swap: port scan_en has no net")
enable_net = scan_enable.getNet()

swapped = 0
kept = {}
for inst in list(block.getInsts()):
    master = inst.getMaster()
    name = master.getName()
    match = PLAIN.match(name)
    if match:
        scan_master = database.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if scan_master is None:
            sys.exit(f"scan_swap: no scan twin for {name}")
        # the scan flop has two more pins, which rules out swapMaster: the flop is rebuilt under its own name
        instance_name = inst.getName()
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, scan_master, instance_name)
        for pin, net in nets.items():
            scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SE").connect(enable_net)
        swapped += 1
    elif master.isSequential() and not master.isBlock():
        kept[name] = kept.get(name, 0) + 1

print(f"scan_swap: {swapped} flops now scan flops")
for name, count in sorted(kept.items()):
    print(f"scan_swap: {count} {name} kept out of the chains")
# Synchronizer flops (DFFASRHQNx1) have no scan twin and stay out of the chains, which also keeps every chain
# off a synchronizer's first stage.
unexpected = [name for name in kept if not name.startswith(("DFFASRHQN", "ICG"))]
if unexpected:
    sys.exit(f"scan_swap: flops with no scan twin outside the synchronizers: {' '.join(unexpected)}")

with open(os.path.join(os.environ["FLOW_REPORTS"], "2_scan_swap.rpt"), "w") as report:
    report.write(f"scan flops {swapped}\n")
    for name, count in sorted(kept.items()):
        report.write(f"not scanned {name} {count}\n")

odb.write_db(database, sys.argv[2])
