# Global-route guides per tile and layer of a database, printed as one grid per layer (north row
# first), to see where the global router puts a block's wire.
# Run: openroad -python -exit -no_init scripts/guide_density.py DATABASE [TILE_UM]
import collections
import sys

import odb

database = sys.argv[1]
tile = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
columns = int(die.xMax() / dbu // tile) + 1
rows = int(die.yMax() / dbu // tile) + 1

counts = collections.defaultdict(int)
for net in block.getNets():
    for guide in net.getGuides():
        box = guide.getBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        counts[(guide.getLayer().getName(), int(x // tile), int(y // tile))] += 1

if not counts:
    sys.exit(f"{database}: no global-route guides")
for layer in sorted({key[0] for key in counts}):
    total = sum(value for key, value in counts.items() if key[0] == layer)
    print(f"{layer} guides {total}")
    for row in range(rows - 1, -1, -1):
        print(" ".join(f"{counts.get((layer, column, row), 0):4d}" for column in range(columns)))
