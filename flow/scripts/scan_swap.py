# Scan flop swap
#
# Every DFFHQNxN becomes SDFHxN of the same flavour. Both have only the QN
# output and SDFH with SE low is DFFHQN, so the function is unchanged. Flops
# named by SCAN_EXCLUDE (synchronizer first stages) and flops without a scan
# twin (the asynchronously reset ones of the reset synchronizers) stay as they are.
import fnmatch
import os
import re
import sys

import odb

FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def supply_nets(block):
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            nets.setdefault(net.getSigType(), net)
    return nets


def swap_to_scan(block, scan_enable, excluded):
    db = block.getDb()
    supplies = supply_nets(block)
    swapped = kept = 0
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        match = FLOP.match(master.getName())
        if not match:
            continue
        name = inst.getName()
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded):
            kept += 1
            print(f"kept as a plain flop: {name}")
            continue
        scan_master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if scan_master is None:
            raise SystemExit(f"error: no scan twin for {master.getName()}")

        # Rebuild the instance on the scan master with the same nets
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        scan = odb.dbInst_create(block, scan_master, name + "_scan")
        for pin in ("CLK", "D", "QN"):
            if nets.get(pin) is not None:
                scan.findITerm(pin).connect(nets[pin])
        scan.findITerm("SE").connect(scan_enable)
        for iterm in scan.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in supplies:
                iterm.connect(supplies[kind])
        odb.dbInst_destroy(inst)
        scan.rename(name)
        swapped += 1

    others = sorted({inst.getMaster().getName() for inst in block.getInsts()
                     if re.match(r"^(DFF|DHL|DLL|ASYNC)", inst.getMaster().getName())})
    return swapped, kept, others


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["INPUT"])
    block = db.getChip().getBlock()
    enable = block.findBTerm("scan_en")
    if enable is None or enable.getNet() is None:
        raise SystemExit("error: no scan_en port")
    excluded = os.environ.get("SCAN_EXCLUDE", "").split()

    print("swapping flops to scan flops")
    swapped, kept, others = swap_to_scan(block, enable.getNet(), excluded)
    print(f"scan flops: {swapped}, excluded: {kept}")
    if others:
        print("flops left without scan: " + ", ".join(others))
    if swapped == 0:
        raise SystemExit("error: no flop was swapped")

    odb.write_db(db, os.environ["OUTPUT"])


if __name__ == "__main__":
    sys.exit(main())
