# ============================================================================
# floorplan.py : nextpnr pre-place unit regions and locked shell sites
# ============================================================================
# Every cell of a unit is constrained to that unit's region of the region
# table, cipher units to the region "cipher" and glue cells to the union of
# the shell regions. With KHICE_LOCK the shell units and the glue are also
# bound to their sites in the committed shell placement of KHICE_VARIANT
# (flow/shell_placement.py). KHICE_REPLACE names shell units that are placed
# again: only their cells are constrained to their regions, and every other
# shell and glue cell is bound to its committed site.
# The fill of every region is written to KHICE_FLOORPLAN, and a region that
# cannot hold its cells stops the run before placement.

import os
import sys

table = os.environ.get("KHICE_REGIONS")
units = os.environ.get("KHICE_UNITS")
report = os.environ.get("KHICE_FLOORPLAN")
lock = os.environ.get("KHICE_LOCK")
if not (table or lock) or not units or not report:
    raise RuntimeError("floorplan.py: KHICE_REGIONS or KHICE_LOCK, and KHICE_UNITS and KHICE_FLOORPLAN must be set")
if lock and not os.environ.get("KHICE_VARIANT"):
    raise RuntimeError("floorplan.py: KHICE_LOCK needs KHICE_VARIANT")
replaced = os.environ.get("KHICE_REPLACE", "").split()
if replaced and not (lock and table):
    raise RuntimeError("floorplan.py: KHICE_REPLACE needs KHICE_LOCK and KHICE_REGIONS")

# ----------------------------------------------------------------------------
# Units and cells
# ----------------------------------------------------------------------------
# KHICE_UNITS lists NAME=INSTANCE for every unit; names starting with
# "cipher_" are cipher units.
prefixes = []
for item in units.split():
    name, _, instance = item.partition("=")
    if not instance:
        raise RuntimeError(f"floorplan.py: bad unit '{item}' in KHICE_UNITS")
    prefixes.append((instance + ".", name))
prefixes.sort(key=lambda item: -len(item[0]))
shell_units = [name for _, name in prefixes if not name.startswith("cipher_")]
unknown = sorted(set(replaced) - set(shell_units))
if unknown:
    raise RuntimeError(f"floorplan.py: KHICE_REPLACE names {' '.join(unknown)}, not shell units of KHICE_UNITS")
kept_units = [unit for unit in shell_units if unit not in replaced]

owners = {}
for item in ctx.cells:
    cell = item.first
    owners[cell] = next((name for prefix, name in prefixes if cell.startswith(prefix)), "glue")

# The packer adds the first and last CCU2C of some carry chains under names
# of its own ($nextpnr_CCU2C_n). They take the unit of their chain, so that a
# chain never spans two regions.
changed = True
while changed:
    changed = False
    for item in ctx.cells:
        cell = item.first
        if owners[cell] != "glue" or ctx.cells[cell].type != "TRELLIS_COMB":
            continue
        for port in ctx.cells[cell].ports:
            if port.first not in ("FCI", "FCO") or port.second.net is None:
                continue
            net = port.second.net
            neighbours = []
            if port.first == "FCI" and net.driver.cell is not None:
                neighbours.append(net.driver.cell.name)
            if port.first == "FCO":
                for user in net.users:
                    neighbours.append(user.cell.name)
            for neighbour in neighbours:
                if owners.get(neighbour, "glue") != "glue":
                    owners[cell] = owners[neighbour]
                    changed = True
                    break
            if owners[cell] != "glue":
                break

members = {}
for cell, owner in owners.items():
    members.setdefault(owner, []).append(cell)


def region_of(unit):
    if unit.startswith("cipher_"):
        return "cipher"
    if unit == "glue":
        return "shell"
    return unit


# ----------------------------------------------------------------------------
# Region table
# ----------------------------------------------------------------------------
if table:
    rectangles = {}
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 5:
                raise RuntimeError(f"floorplan.py: {table}:{number}: expected a region and x0 y0 x1 y1, got '{line}'")
            try:
                x0, y0, x1, y1 = (int(value) for value in fields[1:])
            except ValueError:
                raise RuntimeError(f"floorplan.py: {table}:{number}: bad coordinates in '{line}'")
            if x0 > x1 or y0 > y1:
                raise RuntimeError(f"floorplan.py: {table}:{number}: empty rectangle in '{line}'")
            rectangles.setdefault(fields[0], []).append((x0, y0, x1, y1))

    wanted = set(shell_units) | {"cipher"}
    if set(rectangles) != wanted:
        raise RuntimeError("floorplan.py: regions without a unit: " + " ".join(sorted(set(rectangles) - wanted))
                           + "; units without a region: " + " ".join(sorted(wanted - set(rectangles))))

    # Each tile belongs to at most one region.
    owner_of_tile = {}
    for region, rects in rectangles.items():
        for x0, y0, x1, y1 in rects:
            for x in range(x0, x1 + 1):
                for y in range(y0, y1 + 1):
                    other = owner_of_tile.setdefault((x, y), region)
                    if other != region:
                        raise RuntimeError(f"floorplan.py: regions {other} and {region} overlap at X{x}/Y{y}")

# ----------------------------------------------------------------------------
# Regions in nextpnr
# ----------------------------------------------------------------------------
# The packer gives the two LUT positions of a RAMW slice to cells of their
    # own ($RAMW_BLOCK0 and 1), so a RAMW adds no LUT to the demand.
    region_sites = {}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in ("TRELLIS_COMB", "TRELLIS_RAMW", "DP16KD", "TRELLIS_FF"):
            continue
        location = ctx.getBelLocation(bel)
        region = owner_of_tile.get((location.x, location.y))
        if region is not None:
            region_sites.setdefault(region, []).append((bel, kind))

    for region in rectangles:
        if region not in region_sites:
            raise RuntimeError(f"floorplan.py: region {region} holds no logic or RAM site")
        if replaced and region not in replaced:
            continue
        x0, y0, x1, y1 = rectangles[region][0]
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        for x0, y0, x1, y1 in rectangles[region][1:]:
            for bel, _ in region_sites[region]:
                location = ctx.getBelLocation(bel)
                if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                    ctx.addBelToRegion(region, bel)

    if not replaced:
        x0, y0, x1, y1 = rectangles[shell_units[0]][0]
        ctx.createRectangularRegion("shell", x0, y0, x1, y1)
        for unit in shell_units:
            for bel, _ in region_sites[unit]:
                ctx.addBelToRegion("shell", bel)

    # A replaced unit can hold only cells that a region constrains, since
    # any other cell would lose its committed site without a region.
    for unit in replaced:
        others = sorted({ctx.cells[cell].type for cell in members.get(unit, [])}
                        - {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"})
        if others:
            raise RuntimeError(f"floorplan.py: {unit} holds cells of type {' '.join(others)}, "
                               "which cannot be placed again inside a region")

    for unit, cells in members.items():
        if replaced and unit not in replaced:
            continue
        for cell in cells:
            if ctx.cells[cell].type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
                ctx.constrainCellToRegion(cell, region_of(unit))

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
    def demand(cells):
        luts = rams = flops = 0
        for cell in cells:
            kind = ctx.cells[cell].type
            luts += kind == "TRELLIS_COMB"
            flops += kind == "TRELLIS_FF"
            rams += kind == "DP16KD"
        return luts, flops, rams


    def supply(regions):
        luts = rams = flops = 0
        for region in regions:
            for _, kind in region_sites[region]:
                luts += kind == "TRELLIS_COMB"
                flops += kind == "TRELLIS_FF"
                rams += kind == "DP16KD"
        return luts, flops, rams


    # With units placed again, kept cells hold sites in every region, so only
    # the replaced regions get a fill, taken after the match check below.
    if replaced:
        open(report, "w").close()
    else:
        rows = []
        over = []
        groups = [(unit, [unit], members.get(unit, [])) for unit in shell_units]
        cipher_cells = [cell for unit, cells in members.items() if unit.startswith("cipher_") for cell in cells]
        groups.append(("cipher", ["cipher"], cipher_cells))
        shell_cells = [cell for unit in shell_units + ["glue"] for cell in members.get(unit, [])]
        groups.append(("shell and glue", shell_units, shell_cells))
        for name, regions, cells in groups:
            need = demand(cells)
            have = supply(regions)
            rows.append((name, have, need))
            for label, wanted_sites, free_sites in zip(("LUT", "FF", "DP16KD"), need, have):
                if wanted_sites > free_sites:
                    over.append(f"{name} needs {wanted_sites} {label} sites, its region has {free_sites}")

        with open(report, "w") as handle:
            handle.write(f"{'Region':<16}  {'LUT sites':>9}  {'LUTs':>6}  {'Fill':>6}  {'FF fill':>7}  {'DP16KD':>9}\n")
            for name, have, need in rows:
                handle.write(f"{name:<16}  {have[0]:9d}  {need[0]:6d}  {100.0 * need[0] / have[0]:5.1f}%  "
                             f"{100.0 * need[1] / have[1]:6.1f}%  {need[2]:4d}/{have[2]:<4d}\n")
        if over:
            raise RuntimeError("floorplan.py: " + "; ".join(over))

# ----------------------------------------------------------------------------
# Locked shell sites
# ----------------------------------------------------------------------------
# The committed placement is keyed by cell name, so a shell netlist that has
# changed since the reference run no longer matches and stops the run.
PACKER_PREFIX = "$nextpnr_"
CHAIN_PREFIX = "$chain:"


def chain_step(cell, port):
    net = None
    for item in ctx.cells[cell].ports:
        if item.first == port:
            net = item.second.net
    if net is None:
        return []
    if port == "FCO":
        following = []
        for user in net.users:
            if user.port == "FCI" and user.cell.name != cell:
                following.append(user.cell.name)
        return following
    driver = net.driver.cell
    if driver is None or net.driver.port != "FCO" or driver.name == cell:
        return []
    return [driver.name]


# The packer numbers its own carry cells across the whole design, so the maps
# key such a cell by the nearest named cell of its chain and its distance
# (flow/placement_maps.py).
def chain_key(cell):
    for port, sign in (("FCO", "-"), ("FCI", "+")):
        current, distance = cell, 0
        while current.startswith(PACKER_PREFIX):
            following = chain_step(current, port)
            if len(following) != 1:
                break
            current, distance = following[0], distance + 1
        if not current.startswith(PACKER_PREFIX):
            return f"{CHAIN_PREFIX}{current}:{sign}{distance}"
    raise RuntimeError(f"floorplan.py: the packer cell {cell} is on no carry chain with a named cell")


if lock:
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import shell_placement

    variant = os.environ.get("KHICE_VARIANT")
    committed = shell_placement.read(lock)
    if variant not in committed.variants:
        raise RuntimeError(f"floorplan.py: {lock} holds variants {' '.join(committed.variants)}, "
                           f"not '{variant}' (KHICE_VARIANT)")
    site_types = {}
    for bel in ctx.getBels():
        site_types[str(bel)] = ctx.getBelType(bel)

    # Every kept shell and glue cell must have its committed site and every
    # committed cell of this variant a cell, both of one type, or the run
    # stops here with the differences listed. A replaced unit is not matched.
    wanted = {}
    differences = []
    for unit in kept_units + ["glue"]:
        named = {chain_key(cell) if cell.startswith(PACKER_PREFIX) else cell: cell
                 for cell in members.get(unit, [])}
        sites = {key: site for key, (site, variants) in committed.units.get(unit, {}).items() if variant in variants}
        unplaced = sorted(set(named) - set(sites))
        absent = sorted(set(sites) - set(named))
        retyped = sorted(f"{key} ({ctx.cells[named[key]].type} on {site_types.get(sites[key], 'no site')} "
                         f"{sites[key]})"
                         for key in set(named) & set(sites)
                         if site_types.get(sites[key]) != ctx.cells[named[key]].type)
        for label, cells in (("cells without a committed site", unplaced),
                             ("committed cells missing from the netlist", absent),
                             ("cells of another type than their site", retyped)):
            if cells:
                differences.append(f"  {unit}: {len(cells)} {label}, first {', '.join(cells[:5])}")
        wanted[unit] = (named, sites)
    strangers = sorted(set(committed.units) - set(shell_units) - {"glue"})
    if strangers:
        differences.append(f"  units of the placement missing from the design: {' '.join(strangers)}")
    if differences:
        message = (f"the shell netlist of variant {variant} does not match the committed placement {lock}:\n"
                   + "\n".join(differences))
        print(f"floorplan.py: {message}", file=sys.stderr)
        with open(report, "a" if table else "w") as handle:
            handle.write(message + "\n")
        raise RuntimeError(f"floorplan.py: {len(differences)} differences from the committed placement, listed above")

    # Fill of the replaced regions
    # Kept cells stay on their sites inside a replaced region, so only the
    # sites that no kept cell holds count as free. The replaced unit's own
    # committed sites are freed.
    if replaced:
        held = {site for named, sites in wanted.values() for site in sites.values()}
        kinds = (("LUT", "TRELLIS_COMB"), ("FF", "TRELLIS_FF"), ("DP16KD", "DP16KD"))
        over = []
        with open(report, "w") as handle:
            handle.write(f"{'Placed again':<16}  {'Sites':>6}  {'Kept':>6}  {'Free':>6}  {'Cells':>6}  {'Fill':>6}\n")
            for unit in replaced:
                for label, kind in kinds:
                    total = sum(1 for _, site_kind in region_sites[unit] if site_kind == kind)
                    kept = sum(1 for bel, site_kind in region_sites[unit] if site_kind == kind and str(bel) in held)
                    need = sum(1 for cell in members.get(unit, []) if ctx.cells[cell].type == kind)
                    free = total - kept
                    fill = f"{100.0 * need / free:5.1f}%" if free else "-"
                    handle.write(f"{unit + ' ' + label:<16}  {total:6d}  {kept:6d}  {free:6d}  {need:6d}  {fill:>6}\n")
                    if need > free:
                        over.append(f"{unit} needs {need} {label} sites, its region has {free} free of {total}")
        if over:
            raise RuntimeError("floorplan.py: a replaced unit does not fit its region: " + "; ".join(over))

    locked = 0
    bound = {}
    with open(report, "a" if table else "w") as handle:
        run = committed.run
        handle.write(f"\nLocked to {lock} (variant {run['variant']}, seed {run['seed']}, "
                     f"commit {run['commit'][:12]}, {run['nextpnr']})\n")
        for unit in replaced:
            handle.write(f"  {unit:<16}  {len(members.get(unit, [])):6d} cells placed again in region {unit}\n")
        for unit, (named, sites) in wanted.items():
            for key, site in sites.items():
                cell = named[key]
                for attribute in ctx.cells[cell].attrs:
                    if attribute.first == "BEL" and str(attribute.second) != site:
                        raise RuntimeError(f"floorplan.py: {cell} is fixed at {attribute.second}, "
                                           f"the placement says {site}")
                ctx.cells[cell].setAttr("BEL", site)
                bound[cell] = site
                locked += 1
            handle.write(f"  {unit:<16}  {len(sites):6d} cells bound  {committed.hashes[unit]}\n")

        # The packer pairs a LUT that feeds several flip-flops with one of
        # them, and the choice can differ between the variants. A locked
        # flip-flop whose DI comes from a LUT in another slice position takes
        # the same net on M instead, so the reference sites stay legal.
        # The static placer leaves a free flip-flop paired with a locked LUT
        # unplaced, and nextpnr then fails in global routing. A replaced
        # flip-flop fed on DI by a locked cell therefore takes M as well and
        # is bound below. The reverse pairing cannot be resolved here.
        freed = {cell for unit in replaced for cell in members.get(unit, [])}
        rewired = 0
        anchored = []
        crossing = []
        for cell in list(bound) + sorted(freed):
            info = ctx.cells[cell]
            if info.type != "TRELLIS_FF":
                continue
            net = None
            for item in info.ports:
                if item.first == "DI":
                    net = item.second.net
            if net is None or net.driver.cell is None:
                continue
            driver = net.driver.cell.name
            if cell in bound:
                if driver in freed:
                    crossing.append(f"{cell} from {driver}")
                    continue
                if bound.get(driver) == bound[cell].replace(".FF", ".K"):
                    continue
            elif driver in bound:
                anchored.append((cell, driver))
            else:
                continue
            name = net.name
            ctx.disconnectPort(cell, "DI")
            has_m = False
            for item in info.ports:
                has_m = has_m or item.first == "M"
            if not has_m:
                info.addInput("M")
            ctx.connectPort(name, cell, "M")
            info.setParam("SD", "0")
            rewired += 1
        if crossing:
            raise RuntimeError(f"floorplan.py: {len(crossing)} locked flip-flops are fed on DI by a replaced LUT, "
                               f"first {', '.join(crossing[:5])}")
        handle.write(f"\n{rewired} flip-flops take their data on M instead of DI\n")

        # Replaced flip-flops beside locked cells
        # Each goes alone to the tile of its region nearest its driver that
        # no kept cell uses, because slices of one tile can share their clock
        # and set or reset, and the placer never moves a bound cell to resolve
        # a conflict with its neighbours.
        def tile(site):
            x, y = site.split("/")[:2]
            return int(x[1:]), int(y[1:])

        owner_unit = {cell: unit for unit in replaced for cell in members.get(unit, [])}
        empty = {}
        for unit in replaced:
            tiles = {}
            for bel, _ in region_sites[unit]:
                tiles.setdefault(tile(str(bel)), []).append(str(bel))
            empty[unit] = sorted(place for place, bels in tiles.items()
                                 if not any(bel in held for bel in bels)
                                 and f"X{place[0]}/Y{place[1]}/SLICEA.FF0" in bels)
        for cell, driver in anchored:
            unit = owner_unit[cell]
            if not empty[unit]:
                raise RuntimeError(f"floorplan.py: no tile of region {unit} is free of kept cells for {cell}")
            x, y = tile(bound[driver])
            chosen = min(empty[unit], key=lambda place: (abs(place[0] - x) + abs(place[1] - y), place))
            empty[unit].remove(chosen)
            site = f"X{chosen[0]}/Y{chosen[1]}/SLICEA.FF0"
            ctx.cells[cell].setAttr("BEL", site)
            handle.write(f"{cell} (fed by {driver} at {bound[driver]}) bound to {site}\n")
    print(f"floorplan.py: {locked} shell cells locked" + "".join(
        f", {len(members.get(unit, []))} cells of {unit} placed again in its region" for unit in replaced))
