# ============================================================================
# floorplan.py : harness bridge region, as in the full design
# ============================================================================
ctx.createRectangularRegion("bridge", 60, 1, 120, 24)
for name, cell in ctx.cells:
    if name.startswith("bridge."):
        ctx.constrainCellToRegion(name, "bridge")
