# ============================================================================
# clocks.py : nextpnr pre-pack clock constraints from the clock table
# ============================================================================
# nextpnr-ecp5 derives the constraints of PLL, CLKDIVF and ECLKSYNCB outputs
# from their inputs during packing, so only clocks marked "script" are added
# here. Every net of the table must exist, because nextpnr drops a constraint
# on a missing net with a warning only.

import os

table = os.environ.get("KHICE_CLOCKS")
if not table:
    raise RuntimeError("clocks.py: KHICE_CLOCKS names no clock table")

# The net map iterator is not iterable itself, so no comprehension is used.
nets = set()
for item in ctx.nets:
    nets.add(item.first)
missing = []

with open(table) as handle:
    for number, line in enumerate(handle, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 5:
            raise RuntimeError(f"clocks.py: {table}:{number}: expected 5 fields, got '{line}'")
        clock, net, mhz, source, check = fields
        if source not in ("lpf", "derived", "script") or check not in ("fmax", "none"):
            raise RuntimeError(f"clocks.py: {table}:{number}: unknown source or check in '{line}'")
        if net not in nets:
            missing.append(f"{clock} ({net})")
            continue
        if source == "script":
            ctx.addClock(net, float(mhz))

if missing:
    raise RuntimeError("clocks.py: clock nets missing from the netlist: " + ", ".join(missing))

# ----------------------------------------------------------------------------
# Clock primitive sites
# ----------------------------------------------------------------------------
sites = os.environ.get("KHICE_CLOCK_SITES")
if sites:
    cells = set()
    for item in ctx.cells:
        cells.add(item.first)
    with open(sites) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                raise RuntimeError(f"clocks.py: {sites}:{number}: expected a cell and a site, got '{line}'")
            cell, site = fields
            if cell not in cells:
                raise RuntimeError(f"clocks.py: {sites}:{number}: no cell {cell} in the netlist")
            ctx.cells[cell].setAttr("BEL", site)
