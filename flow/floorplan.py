# Floorplan of the whole design, run by nextpnr-ecp5 --pre-place
#
# Each EBR row (22, 46, 70) is cut into thirds. A third holds the two DP16KD
# of six units' copies, their address logic and the first crossbar stage of
# every lane pair for those copies. Each tap lane gets one DSP block of four
# MULT18X18D, spread along the DSP row of its row bus, and its second
# crossbar stage (and its tap logic, with TAP_BOX=1) sits in a box around
# that block. Everything else is left to the placer.
import os
import re

EBR_ROWS = [22, 46, 70]
DSP_ROWS = [10, 34, 58]
THIRDS = [(0, 42), (43, 84), (85, 126)]
DSP_BLOCKS = [4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114]
MULT_SITES = [(0, 0), (1, 1), (4, 4), (5, 5)]
MULT_ORDER = ["multiply_rr", "multiply_ri", "multiply_ir", "multiply_ii"]
LINE_BAND = 6
FIRST_STAGE_BAND = int(os.environ.get("FIRST_STAGE_BAND", "11"))
LANE_BAND = int(os.environ.get("LANE_BAND", "6"))
LANE_MARGIN = int(os.environ.get("LANE_MARGIN", "4"))
TAP_BOX = os.environ.get("TAP_BOX", "0") == "1"
X_LAST = 126
Y_LAST = 95

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

lanes = 0
for name in cells:
    lane = re.search(r"\.tap\[(\d+)\]\.lane_unit\.", name)
    if lane:
        lanes = max(lanes, int(lane.group(1)) + 1)
if lanes == 0:
    raise RuntimeError("floorplan: no tap lanes found in the netlist")

# tap rows as in tap_path
row_start = [0, (lanes + 2) // 3, (2 * lanes + 2) // 3, lanes]


def lane_row(lane):
    return 2 if lane >= row_start[2] else 1 if lane >= row_start[1] else 0


# Lanes of a row take evenly spaced DSP blocks.
lane_block = {}
lane_y = {}
for row in range(3):
    count = row_start[row + 1] - row_start[row]
    for index in range(count):
        block = (index * (len(DSP_BLOCKS) - 1) + (count - 1) // 2) // max(count - 1, 1)
        lane_block[row_start[row] + index] = DSP_BLOCKS[block]
        lane_y[row_start[row] + index] = DSP_ROWS[row]

for row, y in enumerate(EBR_ROWS):
    for third, (x0, x1) in enumerate(THIRDS):
        ctx.createRectangularRegion("ebr%d_%d" % (row, third), x0, y, x1, y)
        ctx.createRectangularRegion("line%d_%d" % (row, third), x0, y - LINE_BAND, x1, y + LINE_BAND)
        ctx.createRectangularRegion("first%d_%d" % (row, third), x0, max(y - FIRST_STAGE_BAND, 1),
                                    x1, min(y + FIRST_STAGE_BAND, Y_LAST - 1))

for lane in range(lanes):
    x = lane_block[lane]
    y = lane_y[lane]
    ctx.createRectangularRegion("lane%d" % lane, max(x - LANE_MARGIN, 1), max(y - LANE_BAND, 1),
                                min(x + 8 + LANE_MARGIN, X_LAST - 1), min(y + LANE_BAND, Y_LAST - 1))


# crossbar pairs as in read_path: lanes paired in order within each port group
lanes_a = (lanes + 1) // 2
pairs_a = (lanes_a + 1) // 2
pair_first = [2 * p for p in range(pairs_a)]
pair_first += [lanes_a + 2 * p for p in range((lanes - lanes_a + 1) // 2)]


def region_of(name, kind):
    unit = re.search(r"\.read\.unit\[(\d+)\]\.copy\[(\d)\]\.line\.", name)
    first = re.search(r"\.read_(?:lane|pair)\.row\[(\d)\]\.region\[(\d)\]\.", name)
    second = re.search(r"\.read\.lane\[(\d+)\]\.read_lane\.sample", name)
    pick = re.search(r"\.read\.pair\[(\d+)\]\.read_pair\.pick\[(\d)\]\.", name)
    tap = re.search(r"\.tap\.tap\[(\d+)\]\.lane_unit\.", name)
    if pick:
        return "lane%d" % (pair_first[int(pick.group(1))] + int(pick.group(2)))
    if unit:
        row, third = int(unit.group(2)), int(unit.group(1)) // 6
        if kind == "DP16KD":
            return "ebr%d_%d" % (row, third)
        if ".line.read_" in name:
            return "line%d_%d" % (row, third)
        return None
    if first:
        return "first%s_%s" % (first.group(1), first.group(2))
    if second:
        return "lane%s" % second.group(1)
    if tap and TAP_BOX and kind != "MULT18X18D":
        return "lane%s" % tap.group(1)
    return None


# Registers, EBRs and tap logic are constrained by name. The LUT in front of a
# register is packed into the same slice, so it must get the same region, and
# a LUT that feeds registers in two regions frees all of them.
wanted = {}
for name, cell in cells.items():
    if cell.type in ("DP16KD", "TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
        region = region_of(name, cell.type)
        if region and (cell.type != "TRELLIS_COMB" or ".tap.tap[" in name):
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
    if lut in wanted and wanted[lut] not in regions:
        regions.add(wanted[lut])
    if len(regions) == 1:
        wanted[lut] = regions.pop()
    else:
        for r in registers:
            wanted.pop(r, None)
        wanted.pop(lut, None)

placed = {}
for name, region in wanted.items():
    ctx.constrainCellToRegion(name, region)
    placed[region[:4]] = placed.get(region[:4], 0) + 1

# multipliers on fixed sites
pinned = 0
for name, cell in cells.items():
    if cell.type != "MULT18X18D":
        continue
    tap = re.search(r"\.tap\.tap\[(\d+)\]\.lane_unit\.(multiply_\w\w)\.", name)
    if not tap:
        continue
    lane = int(tap.group(1))
    dx, z = MULT_SITES[MULT_ORDER.index(tap.group(2))]
    cell.setAttr("BEL", "X%d/Y%d/MULT18_%d" % (lane_block[lane] + dx, lane_y[lane], z))
    pinned += 1

for kind in sorted(placed):
    print("floorplan: %d cells in %s regions" % (placed[kind], kind))
print("floorplan: %d multipliers pinned for %d lanes" % (pinned, lanes))
if pinned != 4 * lanes:
    raise RuntimeError("floorplan: expected %d tap multipliers, found %d" % (4 * lanes, pinned))
