import odb


def through_buffers(net):
    """The net itself and every net reached from it through single-input buffers, hold buffers (HB) included."""
    nets = [net]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0].getNet()
            if output is not None:
                nets += through_buffers(output)
    return nets


def remove_dead_cells(block, prefixes):
    """Remove cells of the given masters whose outputs drive nothing, until none is left."""
    removed = 0
    changed = True
    while changed:
        changed = False
        for inst in list(block.getInsts()):
            if not inst.getMaster().getName().startswith(prefixes) or inst.isDoNotTouch():
                continue
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            if all(iterm.getNet() is None or (len(iterm.getNet().getITerms()) == 1 and not iterm.getNet().getBTerms())
                   for iterm in outputs):
                for iterm in outputs:
                    if iterm.getNet() is not None:
                        odb.dbNet_destroy(iterm.getNet())
                odb.dbInst_destroy(inst)
                removed += 1
                changed = True
    return removed
