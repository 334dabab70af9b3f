# Faults for the shares check, each in a copy of a database: SLVT swapped in
# for most of a bank's cells, bank 1 moved east out of its channel, and the
# merge's core cut short, which raises its starting utilization.
# Run as: openroad -python -exit tests/cases/checks_plant.py BANK TOP MERGE_START OUT
import re
import sys

import odb

bank_path, top_path, merge_path, out = sys.argv[1:5]


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


# Most bank cells in SLVT
database, block = load(bank_path)
swapped = 0
cells = [inst for inst in block.getInsts() if re.search(r"_ASAP7_75t_(L|R)$", inst.getMaster().getName())]
for inst in cells[: len(cells) * 6 // 10]:
    master = database.findMaster(re.sub(r"_(L|R)$", "_SL", inst.getMaster().getName()))
    if master is not None and inst.swapMaster(master):
        swapped += 1
odb.write_db(database, f"{out}/bank.odb")
print(f"fault: {swapped} of {len(cells)} bank cells swapped to SLVT")

# Bank 1 moved 2.112 um east, widening its west channel to 14.016 um
database, block = load(top_path)
bank = block.findInst("u_bank_1")
x, y = bank.getLocation()
bank.setPlacementStatus("PLACED")
bank.setLocation(x + int(2.112 * block.getDbUnitsPerMicron()), y)
odb.write_db(database, f"{out}/top.odb")
print("fault: u_bank_1 moved 2.112 um east")

# The merge's core a tenth shorter
database, block = load(merge_path)
core = block.getCoreArea()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - core.dy() // 10))
odb.write_db(database, f"{out}/merge_start.odb")
print(f"fault: merge core cut from {core.dy()} to {block.getCoreArea().dy()} database units tall")
