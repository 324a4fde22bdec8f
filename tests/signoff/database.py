import os
import sys

import odb

MAGIC = b"EHTABDAN"


def fail(reason):
    print(f"FAIL {reason}")
    sys.exit(1)


# OpenDB aborts the whole process on a file that is not a database, so the
# header is checked first to fail with a reason instead.
def read_block(path):
    if not os.path.isfile(path):
        fail(f"no database at {path}")
    with open(path, "rb") as file:
        if file.read(len(MAGIC)) != MAGIC:
            fail(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return db, chip.getBlock()
