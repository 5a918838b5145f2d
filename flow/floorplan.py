# Pre-place script for nextpnr-ecp5: radio units toward the left edge, fronthaul units
# toward the right edge, engines between them.
REGIONS = {
    "radio": (2, 2, 40, 93),
    "fronthaul": (100, 2, 124, 93),
}

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

for cell_name, cell in ctx.cells:
    lowered = cell_name.lower()
    if "radio_rx_bridge" in lowered or "radio_tx_bridge" in lowered:
        ctx.constrainCellToRegion(cell_name, "radio")
    elif "fh_rx_bridge" in lowered or "fh_tx_bridge" in lowered:
        ctx.constrainCellToRegion(cell_name, "fronthaul")
