"""usage: openroad -python tests/b0/instance_fault.py DATABASE FAULT OUT

Writes a copy of DATABASE with one instance fault (moved, added, removed,
master, orientation), planted on the first spare inverter."""

import sys

import odb

path, fault, out = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
victim = next(inst for inst in block.getInsts()
              if inst.getName().startswith("spare_") and inst.getMaster().getName() == "INVx1_ASAP7_75t_R")
twin = database.findMaster("INVx1_ASAP7_75t_SL")
x, y = victim.getLocation()
site = victim.getMaster().getSite().getWidth()

# spares are firm and dont_touch, which odb enforces on every edit
status = victim.getPlacementStatus()
victim.setDoNotTouch(False)
victim.setPlacementStatus("PLACED")

if fault == "moved":
    victim.setLocation(x + site, y)
elif fault == "added":
    extra = odb.dbInst_create(block, victim.getMaster(), "b0_fault_extra")
    extra.setLocation(x, y)
    extra.setPlacementStatus("PLACED")
elif fault == "removed":
    odb.dbInst_destroy(victim)
elif fault == "master":
    victim.swapMaster(twin)
elif fault == "orientation":
    victim.setOrient("MX" if victim.getOrient() != "MX" else "R0")
else:
    sys.exit(f"unknown fault {fault}")
if fault != "removed":
    victim.setPlacementStatus(status)
    victim.setDoNotTouch(True)
odb.write_db(database, out)
print(f"{fault}: {victim.getName() if fault != 'removed' else 'the first spare inverter'} in {out}")
