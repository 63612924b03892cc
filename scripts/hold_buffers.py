# Hold buffers by class
#
# Usage: openroad -python -no_init scripts/hold_buffers.py DATABASE [DATABASE...]
# A hold buffer is a BUF that repair_timing named holdN. Each chain of hold buffers is traced back to
# the first other driver and forward to its loads: a chain that starts at an input port or its port
# buffer is an input-port chain, one that ends on scan inputs (SI) is a scan chain, and the rest are
# functional.
import sys

import odb


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("cell", iterm.getInst())
    return ("none", None)


def is_hold(inst):
    name = inst.getName()
    return name.startswith("hold") and name[4:].isdigit() and inst.getMaster().getName().startswith("BUF")


def is_port_buffer(inst):
    # The flow's input buffers drive the port's logic from a BUF whose input is the port.
    if not inst.getName().startswith("input"):
        return False
    net = inst.findITerm("A").getNet()
    return net is not None and any(b.getIoType() == "INPUT" for b in net.getBTerms())


def classify(inst):
    # Walk back to the first driver that is not a hold buffer.
    current = inst
    for _ in range(1000):
        net = current.findITerm("A").getNet()
        kind, driver = driver_of(net)
        if kind == "port":
            return "input ports"
        if kind == "none":
            return "functional"
        if not is_hold(driver):
            if is_port_buffer(driver):
                return "input ports"
            break
        current = driver

    # Walk forward to the loads of the chain.
    pending = [inst]
    loads = []
    while pending:
        current = pending.pop()
        net = current.findITerm("Y").getNet()
        if net is None:
            continue
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            if is_hold(load):
                pending.append(load)
            else:
                loads.append(iterm.getMTerm().getName())
    if loads and all(name == "SI" for name in loads):
        return "scan"
    return "functional"


def main():
    if len(sys.argv) < 2:
        print("usage: hold_buffers.py DATABASE [DATABASE...]")
        sys.exit(2)
    for path in sys.argv[1:]:
        db = odb.dbDatabase.create()
        if odb.read_db(db, path) is None:
            print(f"hold buffers: cannot read {path}")
            sys.exit(1)
        block = db.getChip().getBlock()
        cells = 0
        counts = {"input ports": 0, "scan": 0, "functional": 0}
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
                continue
            if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            cells += 1
            if is_hold(inst):
                counts[classify(inst)] += 1
        total = sum(counts.values())
        print(f"hold buffers: {path}")
        print(f"hold buffers: {total} of {cells} cells ({100.0 * total / max(cells, 1):.1f}%)")
        for name, count in counts.items():
            print(f"hold buffers: {name:12s} {count:6d}")


main()
