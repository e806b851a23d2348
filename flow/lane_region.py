# Pre-place script for the lane unit out of context (make -f flow/lane.mk lane-ooc-region). Every cell is kept
# in the rectangles that the full-device floorplan gives lane 0: logic in its logic region, block RAM and
# multipliers in its block region. The lane is then placed and routed at the density it has in the whole
# image, with the routed timing report that a full-device run gives only after routing.
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import floorplan  # noqa: E402

logic = floorplan.logic_regions()["lane0"]
blocks = floorplan.block_regions()["lane0"]
ctx.createRectangularRegion("lane", *logic)
ctx.createRectangularRegion("lane_blocks", *blocks)
counts = {"logic": 0, "blocks": 0}
for name, cell in ctx.cells:
    kind = str(cell.type)
    if cell.bel is not None:
        continue
    if kind in floorplan.LOGIC_TYPES:
        ctx.constrainCellToRegion(name, "lane")
        counts["logic"] += 1
    elif kind in floorplan.BLOCK_TYPES:
        ctx.constrainCellToRegion(name, "lane_blocks")
        counts["blocks"] += 1
if counts["logic"] == 0:
    raise RuntimeError("lane_region: no logic cells to constrain")
print(f"lane_region: {counts['logic']} logic cells in {logic}, {counts['blocks']} block cells in {blocks}")
