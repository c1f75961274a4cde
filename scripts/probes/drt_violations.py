# ============================================================================
# drt_violations.py : detailed-route violations by layer, type and cell
# ============================================================================

# openroad -python -exit drt_violations.py DATABASE DRC_REPORT
#
# Reads one pass's violation report of the detailed router and the database
# that the router started from. Each violation is counted by layer and type,
# by the cells under it, and by whether it lies over a signal pin's bounding
# box.

import collections
import re
import sys

from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: drt_violations.py DATABASE DRC_REPORT")
database_path, report_path = sys.argv[1:]

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

type_pattern = re.compile(r"^violation type:\s*(.+?)\s*$")
box_pattern = re.compile(r"bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*"
                         r"\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*on Layer\s+(\S+)")
violations = []
kind = None
with open(report_path) as report:
    for number, line in enumerate(report, 1):
        text = line.strip()
        if not text:
            continue
        match = type_pattern.match(text)
        if match:
            kind = match.group(1)
            continue
        match = box_pattern.search(text)
        if match:
            if kind is None:
                sys.exit(f"drt_violations: box without a type at line {number}")
            box = [int(round(float(value) * micron)) for value in match.groups()[:4]]
            violations.append((kind, match.group(5), box))
            kind = None
            continue
        if text.startswith("srcs:") or text.startswith("congestion information") or \
                text.startswith("comment:"):
            continue
        sys.exit(f"drt_violations: unparsed line {number}: {text}")
if kind is not None:
    sys.exit("drt_violations: the report ends inside a violation")
if not violations:
    sys.exit("drt_violations: no violations in the report")

# ----------------------------------------------------------------------------
# Cells and pins under each violation
# ----------------------------------------------------------------------------

# Cells are indexed on a grid of 1 um buckets.
bucket = micron
cells = collections.defaultdict(list)
for inst in block.getInsts():
    box = inst.getBBox()
    for bx in range(box.xMin() // bucket, box.xMax() // bucket + 1):
        for by in range(box.yMin() // bucket, box.yMax() // bucket + 1):
            cells[(bx, by)].append(inst)


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def family(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master.getName())


by_layer = collections.Counter()
by_cell = collections.Counter()
at_pin = collections.Counter()
for kind, layer, box in violations:
    by_layer[(layer, kind)] += 1
    found = set()
    touches_pin = False
    for bx in range(box[0] // bucket, box[2] // bucket + 1):
        for by in range(box[1] // bucket, box[3] // bucket + 1):
            for inst in cells.get((bx, by), []):
                cell_box = inst.getBBox()
                if inst in found or not overlaps(box, [cell_box.xMin(), cell_box.yMin(),
                                                       cell_box.xMax(), cell_box.yMax()]):
                    continue
                found.add(inst)
                for term in inst.getITerms():
                    if term.getSigType() in ("POWER", "GROUND"):
                        continue
                    pin_box = term.getBBox()
                    if overlaps(box, [pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax()]):
                        touches_pin = True
    for name in {family(inst.getMaster()) for inst in found}:
        by_cell[name] += 1
    at_pin["over a signal pin" if touches_pin else "off signal pins"] += 1

print(f"{len(violations)} violations in {report_path}")
print()
print(f"{'layer':8s} {'type':20s} {'count':>7s}")
for (layer, kind), count in sorted(by_layer.items(), key=lambda item: -item[1]):
    print(f"{layer:8s} {kind:20s} {count:7d}")
print()
print(f"{'cell under the violation':28s} {'count':>7s}")
for name, count in by_cell.most_common(20):
    print(f"{name:28s} {count:7d}")
print()
for name, count in at_pin.items():
    print(f"{name:28s} {count:7d}")
