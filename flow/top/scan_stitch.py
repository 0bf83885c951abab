# Scan chain stitching by location

import os

import odb
from openroad import Design, Tech

# Chains of the top's own flops: three on clk, one on mgmt_clk
CHAINS = {"clk": [32, 33, 34], "mgmt_clk": [35]}
PORT_BUFFER = "BUFx2_ASAP7_75t_L"

tech = Tech()
design = Design(tech)
design.readDb(os.environ["TOP_IN"])
db = design.getDb()
block = design.getBlock()


def driver(net):
    # The instance pin or port that drives a net
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_of(flop):
    # Follow the clock pin back through buffers, inverters and clock gates to a port
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        clock_inputs = [iterm for iterm in inputs if iterm.getMTerm().getName() == "CLK"]
        if clock_inputs:
            net = clock_inputs[0].getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            return None
    return None


def add_buffer(name, x, y):
    buffer = odb.dbInst_create(block, db.findMaster(PORT_BUFFER), name)
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    return buffer


def port_location(bterm):
    box = bterm.getBBox()
    core = block.getCoreArea()
    x = min(max(box.xMin(), core.xMin()), core.xMax() - 1000)
    y = min(max(box.yMin(), core.yMin()), core.yMax() - 1000)
    return x, y


def scan_input(chain):
    # The net behind scan_in[chain]'s input buffer, adding the buffer if the port has none
    bterm = block.findBTerm(f"scan_in[{chain}]")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_in_{chain}_port")
        bterm.connect(net)
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
        return loads[0].getInst().findITerm("Y").getNet()
    buffer = add_buffer(f"scan_in_{chain}_input_buffer", *port_location(bterm))
    buffer.findITerm("A").connect(net)
    inner = odb.dbNet_create(block, f"scan_in_{chain}_buffered")
    buffer.findITerm("Y").connect(inner)
    return inner


def connect_output(chain, net):
    # Drive scan_out[chain]'s output buffer from net, in place of the tie that the RTL left
    bterm = block.findBTerm(f"scan_out[{chain}]")
    port_net = bterm.getNet()
    source = driver(port_net) if port_net is not None else None
    if isinstance(source, odb.dbITerm) and source.getInst().getMaster().getName().startswith("BUF"):
        buffer_input = source.getInst().findITerm("A")
        buffer_input.disconnect()
        buffer_input.connect(net)
        return
    if port_net is not None:
        bterm.disconnect()
    buffer = add_buffer(f"scan_out_{chain}_output_buffer", *port_location(bterm))
    buffer.findITerm("A").connect(net)
    outer = odb.dbNet_create(block, f"scan_out_{chain}_port")
    buffer.findITerm("Y").connect(outer)
    bterm.connect(outer)


def loop(flops):
    # Run east along the north half of the die and back west along the south half, so that
    # the chain follows the strip and both of its ends lie near the scan pins on the west edge
    middle = (block.getCoreArea().yMin() + block.getCoreArea().yMax()) // 2
    north = [flop for flop in flops if flop.getLocation()[1] >= middle]
    south = [flop for flop in flops if flop.getLocation()[1] < middle]
    return (sorted(north, key=lambda flop: flop.getLocation()[0])
            + sorted(south, key=lambda flop: -flop.getLocation()[0]))


def split(flops, count):
    # Cut a clock's loop into consecutive pieces of equal length. Bands by height would
    # hold only the two ends' flops at mid-height and jump the length of the strip.
    ranked = loop(flops)
    size = -(-len(ranked) // count)
    return [ranked[index * size:(index + 1) * size] for index in range(count)]


# Group the scan flops by clock
flops = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        flops.setdefault(clock_of(inst), []).append(inst)
unknown = set(flops) - set(CHAINS)
assert not unknown, f"scan flops on clocks without chains: {unknown}"

# Stitch each clock's flops into its chains. Every SDFH stage inverts, since it has only QN.
report = open(os.path.join(os.environ["REPORTS"], "scan_chains.txt"), "w")
for clock, ports in CHAINS.items():
    assert flops.get(clock), f"no scan flops on {clock}"
    for chain, part in zip(ports, split(flops[clock], len(ports))):
        net = scan_input(chain)
        for flop in part:
            flop.findITerm("SI").connect(net)
            net = flop.findITerm("QN").getNet()
            if net is None:
                net = odb.dbNet_create(block, f"{flop.getName()}_scan_qn")
                flop.findITerm("QN").connect(net)
        connect_output(chain, net)
        print(f"Chain {chain} on {clock}: {len(part)} flops")
        report.write(f"chain {chain} clock {clock} length {len(part)} inversions {len(part)}\n")
        report.writelines(f"  {flop.getName()}\n" for flop in part)
report.close()

# Remove ties left with no load
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("TIE"):
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if outputs and len(outputs[0].getNet().getITerms()) + len(outputs[0].getNet().getBTerms()) == 1:
            dead = outputs[0].getNet()
            odb.dbInst_destroy(inst)
            odb.dbNet_destroy(dead)

design.evalTclString("global_connect")
design.writeDb(os.environ["TOP_OUT"])
