# Writes a faulty copy of the top's placed database for scripts/check_floorplan.py:
# flops 10 and 20 of the second scan chain are moved into the first, so that
# the clk chains are no longer balanced. Run with openroad -python from the
# folder that holds build/flow/bicm_top.
import os

import odb

chains = []
for line in open("build/flow/bicm_top/scan_chains.txt"):
    if line.startswith("chain"):
        chains.append([])
    else:
        chains[-1].append(line.strip())
db = odb.dbDatabase.create()
odb.read_db(db, "build/flow/bicm_top/5_place.odb")
block = db.getChip().getBlock()
inst = lambda name: block.findInst(name.replace("[", "\\[").replace("]", "\\]")) or block.findInst(name)
# flops 10 and 20 of chain 1 move into chain 0
for k in (10, 20):
    f, s = inst(chains[1][k]), inst(chains[1][k + 1])
    g, h = inst(chains[0][k]), inst(chains[0][k + 1])
    f_in = f.findITerm("SI").getNet()
    for term, net in ((s.findITerm("SI"), f_in), (f.findITerm("SI"), g.findITerm("QN").getNet()),
                      (h.findITerm("SI"), f.findITerm("QN").getNet())):
        term.disconnect()
        term.connect(net)
os.makedirs("build/flow/bad", exist_ok=True)
odb.write_db(db, "build/flow/bad/bad_chain.odb")
print("moved", f.getName())
