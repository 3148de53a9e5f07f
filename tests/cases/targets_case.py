# ----------------------------------------------------------------------------
# targets_case.py    SLVT cells and unplaced slices in a case
# ----------------------------------------------------------------------------

import sys

import odb


def to_slvt(block, count):
    db = block.getDb()
    swapped = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        twin = db.findMaster(name.replace("_ASAP7_75t_L", "_ASAP7_75t_SL"))
        if swapped < count and name.endswith("_ASAP7_75t_L") and twin is not None:
            inst.swapMaster(twin)
            swapped += 1
    if swapped < count:
        sys.exit(f"targets_case: only {swapped} cells have an SLVT twin")


def unplace(block, name):
    block.findInst(name).setPlacementStatus("UNPLACED")


if __name__ == "__main__":
    if len(sys.argv) != 5 or sys.argv[1] not in ("slvt", "unplace"):
        sys.exit("usage: targets_case.py slvt INPUT OUTPUT COUNT | unplace INPUT OUTPUT INSTANCE")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[2])
    block = db.getChip().getBlock()
    if sys.argv[1] == "slvt":
        to_slvt(block, int(sys.argv[4]))
    else:
        unplace(block, sys.argv[4])
    odb.write_db(db, sys.argv[3])
