# nextpnr-ecp5 pre-place script for the read path: each EBR row is cut into
# three regions of six units, and a region's EBRs, output registers and
# first crossbar stage share one box around its part of the row. The second
# stage can be kept near the lane's DSP row.
import os
import re

EBR_ROWS = [22, 46, 70]
DSP_ROWS = [10, 34, 58]
REGION_X = [(0, 42), (43, 81), (82, 126)]
LINE_BAND = 6
FIRST_STAGE_BAND = 11
SECOND_STAGE_BAND = int(os.environ.get("SECOND_STAGE_BAND", "6"))
X_LAST = 126

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

lanes = 0
for name in cells:
    pair = re.match(r"pair\[(\d+)\]\.read_pair\.pick\[(\d)\]", name)
    if pair:
        lanes = max(lanes, 2 * int(pair.group(1)) + int(pair.group(2)) + 1)

for row, y in enumerate(EBR_ROWS):
    for region, (x0, x1) in enumerate(REGION_X):
        ctx.createRectangularRegion("ebr%d_%d" % (row, region), x0, y, x1, y)
        ctx.createRectangularRegion("line%d_%d" % (row, region), x0, y - LINE_BAND, x1, y + LINE_BAND)
        ctx.createRectangularRegion("first%d_%d" % (row, region), x0, y - FIRST_STAGE_BAND,
                                    x1, y + FIRST_STAGE_BAND)
if SECOND_STAGE_BAND > 0:
    for row, y in enumerate(DSP_ROWS):
        ctx.createRectangularRegion("second%d" % row, 0, y - SECOND_STAGE_BAND, X_LAST, y + SECOND_STAGE_BAND)


def region_of(name, kind):
    unit = re.match(r"unit\[(\d+)\]\.(?:copy\[(\d)\]\.)?line\.", name)
    first = re.match(r"pair\[\d+\]\.read_pair\.row\[(\d)\]\.region\[(\d)\]\.", name)
    second = re.match(r"pair\[(\d+)\]\.read_pair\.pick\[(\d)\]\.word", name)
    if unit and (kind == "DP16KD" or ".line.read_" in name):
        row = int(unit.group(2) or 0)
        part = int(unit.group(1)) // 6
        return ("ebr%d_%d" if kind == "DP16KD" else "line%d_%d") % (row, part)
    if first:
        return "first%s_%s" % (first.group(1), first.group(2))
    if second and lanes > 0 and SECOND_STAGE_BAND > 0:
        return "second%d" % (3 * (2 * int(second.group(1)) + int(second.group(2))) // lanes)
    return None


# Registers, EBRs and the regional AND-OR trees are pinned by name. The LUT
# in front of a register is packed into the same slice, so it must get the
# same region. Synthesis shares some decode LUTs between regions and names
# them after one of them, so a LUT that feeds registers in two regions frees
# all of them.
wanted = {}
for name, cell in cells.items():
    tree = cell.type == "TRELLIS_COMB" and ".part_" in name
    if cell.type in ("DP16KD", "TRELLIS_FF") or tree:
        region = region_of(name, cell.type)
        if region:
            wanted[name] = region

front = {}
for name, region in list(wanted.items()):
    cell = cells[name]
    if cell.type != "TRELLIS_FF":
        continue
    try:
        net = cell.ports["DI"].net
    except KeyError:
        continue
    if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_COMB":
        continue
    front.setdefault(net.driver.cell.name, set()).add(name)

for lut, registers in front.items():
    regions = set(wanted[r] for r in registers)
    if len(regions) == 1:
        wanted[lut] = regions.pop()
    else:
        for r in registers:
            del wanted[r]

placed = {}
for name, region in wanted.items():
    ctx.constrainCellToRegion(name, region)
    placed[region] = placed.get(region, 0) + 1

for region in sorted(placed):
    print("floorplan: %d cells in %s" % (placed[region], region))
