# Scan chain stitching by location
#
# The scan flops are split into twice as many columns as there are chains,
# with equal counts. Chain k climbs column 2k from the south edge and comes
# back down column 2k+1, so that it starts and ends near the scan pins on
# the south edge, taking each channel of a column in a pass of its own. Every SDFH has only QN, so each stage inverts the shifted
# data; the chain report gives each chain's parity.
import os
import sys

import odb


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def columns_of(flops, count):
    ordered = sorted(flops, key=lambda inst: (centre(inst)[0], centre(inst)[1]))
    size = len(ordered) / count
    return [ordered[round(i * size):round((i + 1) * size)] for i in range(count)]


def clusters_of(column, gap):
    """Split a column into groups of flops between which no flop lies within gap in x."""
    ordered = sorted(column, key=lambda inst: centre(inst)[0])
    groups = [[ordered[0]]]
    for inst in ordered[1:]:
        if centre(inst)[0] - centre(groups[-1][-1])[0] > gap:
            groups.append([])
        groups[-1].append(inst)
    return groups


def order_chains(flops, chains, gap):
    # A column can hold flops of two channels with an SRAM between them. Each
    # channel's flops are taken in one pass, alternately up and down, so that
    # the chain crosses the SRAM once rather than at every step.
    result = []
    columns = columns_of(flops, 2 * chains)
    for k in range(chains):
        chain = []
        upward = True
        for column in (columns[2 * k], columns[2 * k + 1]):
            for group in clusters_of(column, gap):
                chain += sorted(group, key=lambda inst: centre(inst)[1] if upward else -centre(inst)[1])
                upward = not upward
        result.append(chain)
    return result


def output_net(block, flop):
    iterm = flop.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, flop.getName() + "_scan_qn")
        iterm.connect(net)
    return net


def stitch(block, chain, scan_in, scan_out):
    # Move a flop whose output already drives a port away from the chain's end
    while any(True for _ in output_net(block, chain[-1]).getBTerms()):
        chain.insert(0, chain.pop())
    previous = scan_in.getNet()
    if previous is None:
        previous = odb.dbNet_create(block, scan_in.getName())
        scan_in.connect(previous)
    for flop in chain:
        si = flop.findITerm("SI")
        si.disconnect()
        si.connect(previous)
        previous = output_net(block, flop)

    # The RTL ties the scan output low: drop the tie and drive it from the chain
    old = scan_out.getNet()
    scan_out.disconnect()
    if old is not None and old.getBTermCount() == 0 and len(old.getITerms()) == 1:
        tie = old.getITerms()[0].getInst()
        odb.dbInst_destroy(tie)
        odb.dbNet_destroy(old)
    scan_out.connect(previous)


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["INPUT"])
    block = db.getChip().getBlock()
    chains = int(os.environ["SCAN_CHAINS"])
    reports = os.environ["REPORTS"]

    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    unplaced = [inst.getName() for inst in flops if not inst.isPlaced()]
    if unplaced:
        raise SystemExit(f"error: {len(unplaced)} scan flops are not placed")
    if len(flops) < 2 * chains:
        raise SystemExit("error: too few scan flops for the chains")
    print(f"stitching {len(flops)} scan flops into {chains} chains")

    lines = []
    gap = int(float(os.environ.get("SCAN_CLUSTER_GAP", "3.0")) * block.getDbUnitsPerMicron())
    for k, chain in enumerate(order_chains(flops, chains, gap)):
        scan_in = block.findBTerm(f"scan_in[{k}]")
        scan_out = block.findBTerm(f"scan_out[{k}]")
        if scan_in is None or scan_out is None:
            raise SystemExit(f"error: no scan port for chain {k}")
        stitch(block, chain, scan_in, scan_out)
        parity = "inverted" if len(chain) % 2 else "true"
        print(f"chain {k}: {len(chain)} flops, scan_out[{k}] is {parity}")
        lines.append(f"chain {k} {len(chain)} flops, scan_out {parity}")
        lines += [f"  {flop.getName()}" for flop in chain]

    with open(os.path.join(reports, "scan_chains.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    odb.write_db(db, os.environ["OUTPUT"])


if __name__ == "__main__":
    sys.exit(main())
