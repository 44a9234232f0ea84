import os
import sys

import odb

# Run as: openroad -python -exit scripts/net_lengths.py DATABASE OUTPUT
# The tool passes no arguments to the script, so both paths come from the environment.
database = os.environ.get("NET_LENGTHS_DB")
output = os.environ.get("NET_LENGTHS_OUT")
if not database or not output:
    sys.exit("net_lengths: set NET_LENGTHS_DB and NET_LENGTHS_OUT")
if not os.path.isfile(database):
    sys.exit(f"net_lengths: no database {database}")

db = odb.dbDatabase.create()
odb.read_db(db, database)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"net_lengths: no block in {database}")
block = chip.getBlock()
units = block.getDbUnitsPerMicron()

routed = 0
with open(output, "w") as handle:
    handle.write("net\twire_um\n")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        length = wire.getLength() / units if wire else 0.0
        routed += 1 if wire else 0
        handle.write(f"{net.getName()}\t{length:.2f}\n")
if routed == 0:
    sys.exit(f"net_lengths: no routed net in {database}")
print(f"net_lengths: {routed} routed nets written to {output}")
