# SLVT share of every level, starting utilization of the partitions and the
# width of the top's channels, from the databases
import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--revision", default="a")
parser.add_argument("--bank", required=True)
parser.add_argument("--merge", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--bank-start", required=True)
parser.add_argument("--merge-start", required=True)
parser.add_argument("--slvt-limit", type=float, default=25.0)
parser.add_argument("--channel-limit", type=float, default=12.0)
arguments = parser.parse_args()
failures = 0


def item(name, ok, detail):
    global failures
    print(("PASS " if ok else "FAIL ") + name + ": " + detail)
    if not ok:
        failures += 1


def load(path):
    if not os.path.isfile(path):
        item(f"read {path}", False, "missing")
        sys.exit(1)
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        item(f"read {path}", False, str(error))
        sys.exit(1)
    if database.getChip() is None:
        item(f"read {path}", False, "no design in the database")
        sys.exit(1)
    return database.getChip().getBlock()


# Starting utilization of the specification's Levels table. Revision A's
# figures are whole percents, so they hold to half a point; revision B's is
# "about 54%", which we hold to a point.
START = {"zrwa_bank": (52.0, 0.5), "zrwa_merge-a": (50.0, 0.5), "zrwa_merge-b": (54.0, 1.0)}
PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
merge_design = f"zrwa_merge-{arguments.revision}"
top_design = f"zrwa_top-{arguments.revision}"
blocks = {"zrwa_bank": load(arguments.bank), merge_design: load(arguments.merge), top_design: load(arguments.top)}
starts = {"zrwa_bank": load(arguments.bank_start), merge_design: load(arguments.merge_start)}


# Threshold voltage flavour of every logic cell; taps, fill and macros aside
def flavours(block):
    counts = {"L": 0, "R": 0, "SL": 0}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL:
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
        if match:
            counts[match.group(1)] += 1
        else:
            unknown.append(master.getName())
    return counts, unknown


chip = {"L": 0, "R": 0, "SL": 0}
copies = {"zrwa_bank": 4, merge_design: 1, top_design: 1}
for design, block in blocks.items():
    counts, unknown = flavours(block)
    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells if cells else 100.0
    if unknown:
        item(f"SLVT {design}", False, f"{len(unknown)} cells of no known flavour, first {sorted(set(unknown))[:3]}")
        continue
    item(f"SLVT {design}", cells > 0 and share <= arguments.slvt_limit,
         f"{share:.1f}% of {cells} cells (limit {arguments.slvt_limit:g}%), {counts['L']} LVT, {counts['R']} RVT")
    for flavour in chip:
        chip[flavour] += copies[design] * counts[flavour]
cells = sum(chip.values())
share = 100.0 * chip["SL"] / cells if cells else 100.0
item("SLVT chip", cells > 0 and share <= arguments.slvt_limit,
     f"{share:.1f}% of {cells} cells with the four banks (limit {arguments.slvt_limit:g}%)")


# Cells, taps and macros over the core, as the flow's placed report counts it
def utilization(block):
    core = block.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    return 100.0 * area / (core.dx() * core.dy())


# The specification's utilization is the starting one, at which the outlines
# are set from the placed netlists. Repair and the clock tree add to it
# later, so the later figure is only reported.
for design, block in starts.items():
    target, tolerance = START[design]
    start = utilization(block)
    later = utilization(blocks[design])
    item(f"utilization {design}", abs(start - target) <= tolerance,
         f"{start:.1f}% at the start (specification {target:g}%, within {tolerance:g} points), {later:.1f}% now")

# Channels of the top. Partitions whose heights overlap form a row. The
# channels are the gaps between neighbours in a row, between rows, and
# between the outer rows and the north and south edges. At the west and east
# ends of a row narrower than the die, a gap wider than the row is tall holds
# top logic (the front end, the AXI slave) and is reported as a region.
top = blocks[top_design]
dbu = top.getDbUnitsPerMicron()
die = top.getDieArea()
partitions = sorted((inst for inst in top.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: -inst.getBBox().yMax())
if len(partitions) != 5:
    item("partitions", False, f"{len(partitions)} in {top_design}, 5 expected")
    sys.exit(1)
rows = []
for inst in partitions:
    box = inst.getBBox()
    if rows and box.yMax() > min(other.getBBox().yMin() for other in rows[-1]):
        rows[-1].append(inst)
    else:
        rows.append([inst])
rows = [sorted(row, key=lambda inst: inst.getBBox().xMin()) for row in rows]
um = lambda value: value / dbu
channels = []
regions = []
for row in rows:
    for west, east in zip(row, row[1:]):
        channels.append((f"{west.getName()} to {east.getName()}", east.getBBox().xMin() - west.getBBox().xMax()))
    height = max(inst.getBBox().yMax() for inst in row) - min(inst.getBBox().yMin() for inst in row)
    for name, gap in ((f"west edge to {row[0].getName()}", row[0].getBBox().xMin() - die.xMin()),
                      (f"{row[-1].getName()} to east edge", die.xMax() - row[-1].getBBox().xMax())):
        (regions if gap > height else channels).append((name, gap))
for north, south in zip(rows, rows[1:]):
    south_top = max(inst.getBBox().yMax() for inst in south)
    for inst in north:
        channels.append((f"{inst.getName()} to the row below", inst.getBBox().yMin() - south_top))
for inst in rows[0]:
    channels.append((f"{inst.getName()} to north edge", die.yMax() - inst.getBBox().yMax()))
for inst in rows[-1]:
    channels.append((f"{inst.getName()} to south edge", inst.getBBox().yMin() - die.yMin()))
for name, gap in channels:
    item(f"channel {name}", 0 <= gap <= arguments.channel_limit * dbu,
         f"{um(gap):.3f} um (limit {arguments.channel_limit:g} um)")
for name, gap in regions:
    print(f"  region {name}: {um(gap):.3f} um of top logic")

print(f"{failures} failed")
sys.exit(1 if failures else 0)
