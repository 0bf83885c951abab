# Deliberate test bug: a database with one scan flop cut out of its chain
#
# Run with: openroad -python -exit tests/faults/break_scan_chain.py -- INPUT OUTPUT

import sys

import odb

arguments = [word for word in sys.argv[1:] if word != "--"]
source, target = arguments

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def driven_by_scan_flop(net):
    return any(iterm.getMTerm().getName() == "QN" and iterm.getInst().getMaster().getName().startswith("SDFH")
               for iterm in net.getITerms())


# Pick a flop in the middle of a chain and leave its SI open
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
linked = [flop for flop in flops if flop.findITerm("SI").getNet() is not None
          and driven_by_scan_flop(flop.findITerm("SI").getNet())]
victim = linked[len(linked) // 2]
print(f"cut {victim.getName()} from net {victim.findITerm('SI').getNet().getName()}")
victim.findITerm("SI").disconnect()

odb.write_db(db, target)
