#!/usr/bin/env python3
# ============================================================================
# placement_maps.py : cell-to-site map of every unit after routing
# ============================================================================
"""Write one map per unit from a routed nextpnr netlist, each line a cell and
its site, and print the SHA-256 of every map. Cells outside every unit go to
the glue map."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

PACKER_PREFIX = "$nextpnr_"
CHAIN_PREFIX = "$chain:"
TILE = re.compile(r"X(\d+)/Y(\d+)/")


def top_cells(path):
    """Cells of the top module of a nextpnr netlist."""
    with open(path) as handle:
        design = json.load(handle)
    top = [module for module in design["modules"].values()
           if module.get("attributes", {}).get("top") not in (None, "0", "00000000000000000000000000000000")]
    if len(top) != 1:
        raise ValueError(f"expected one top module, found {len(top)}")
    return top[0]["cells"]


def read_regions(path):
    """Rectangles of every region of a region table (flow/draw_regions.py)."""
    rectangles = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 5 or not all(re.fullmatch(r"\d+", value) for value in fields[1:]):
                raise ValueError(f"{path}:{number}: expected a region and x0 y0 x1 y1, got '{line.strip()}'")
            rectangles.setdefault(fields[0], []).append(tuple(int(value) for value in fields[1:]))
    return rectangles


def unit_cells(cells, units):
    """Owner unit and map key of every cell: {unit: {key: cell}}, and the
    packer cells that have no key. units holds (NAME, INSTANCE) pairs."""
    prefixes = sorted(((instance + ".", name) for name, instance in units), key=lambda item: -len(item[0]))
    owners = {cell: next((name for prefix, name in prefixes if cell.startswith(prefix)), "glue") for cell in cells}

    # Carry-chain cells that the packer names itself belong to their chain's
    # unit, as in flow/floorplan.py.
    carry_in = {}
    carry_out = {}
    for cell, body in cells.items():
        for bit in body.get("connections", {}).get("FCI", []):
            carry_in.setdefault(bit, []).append(cell)
        for bit in body.get("connections", {}).get("FCO", []):
            carry_out.setdefault(bit, []).append(cell)
    changed = True
    while changed:
        changed = False
        for cell, body in cells.items():
            if owners[cell] != "glue" or body.get("type") != "TRELLIS_COMB":
                continue
            connections = body.get("connections", {})
            neighbours = [other for bit in connections.get("FCI", []) for other in carry_out.get(bit, [])]
            neighbours += [other for bit in connections.get("FCO", []) for other in carry_in.get(bit, [])]
            owner = next((owners[other] for other in neighbours if owners[other] != "glue"), None)
            if owner:
                owners[cell] = owner
                changed = True

    # The packer numbers its own carry cells across the whole design, so such
    # a cell is keyed by the nearest named cell of its chain and its distance.
    def chain_key(cell):
        for port, step, sign in (("FCO", carry_in, "-"), ("FCI", carry_out, "+")):
            current, distance = cell, 0
            while current.startswith(PACKER_PREFIX):
                bits = cells[current].get("connections", {}).get(port, [])
                following = [other for bit in bits for other in step.get(bit, []) if other != current]
                if len(following) != 1:
                    break
                current, distance = following[0], distance + 1
            if not current.startswith(PACKER_PREFIX):
                return f"{CHAIN_PREFIX}{current}:{sign}{distance}"
        return None

    keyed = {name: {} for name, _ in units}
    keyed["glue"] = {}
    keys = set()
    unkeyed = []
    for cell in cells:
        key = cell
        if cell.startswith(PACKER_PREFIX):
            key = chain_key(cell)
            if key is None or key in keys:
                unkeyed.append(cell)
                continue
        keys.add(key)
        keyed[owners[cell]][key] = cell
    return keyed, unkeyed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed")
    parser.add_argument("--unit", nargs=2, action="append", metavar=("NAME", "INSTANCE"), default=[])
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--reference", type=Path, help="map folder whose shell sites must be kept")
    parser.add_argument("--placement", type=Path, help="committed shell placement whose sites must be kept")
    parser.add_argument("--variant", help="variant of the run, with --placement")
    parser.add_argument("--replaced", nargs="+", default=[], metavar="UNIT",
                        help="shell units placed again, each inside its region of --regions")
    parser.add_argument("--regions", type=Path, help="region table of the replaced units")
    args = parser.parse_args()
    if args.placement and not args.variant:
        parser.error("--placement needs --variant")
    if args.replaced and not (args.placement and args.regions):
        parser.error("--replaced needs --placement and --regions")

    try:
        cells = top_cells(args.routed)
    except (OSError, ValueError, KeyError) as error:
        print(f"placement_maps: cannot read {args.routed}: {error}", file=sys.stderr)
        return 1

    keyed, unkeyed = unit_cells(cells, args.unit)
    unplaced = [cell for cell, body in cells.items() if not body.get("attributes", {}).get("NEXTPNR_BEL")]
    if unplaced:
        print(f"placement_maps: {len(unplaced)} cells without a site, first {unplaced[0]}", file=sys.stderr)
        return 1
    if unkeyed:
        print(f"placement_maps: {len(unkeyed)} packer cells outside a carry chain, first {unkeyed[0]}", file=sys.stderr)
        return 1
    maps = {name: [f"{key} {cells[cell]['attributes']['NEXTPNR_BEL']}" for key, cell in members.items()]
            for name, members in keyed.items()}
    empty = [name for name, lines in maps.items() if not lines and name != "glue"]
    if empty:
        print(f"placement_maps: no cells placed for {', '.join(empty)}", file=sys.stderr)
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    print(f"{'Unit':<16}  {'Cells':>6}  SHA-256")
    for name, lines in maps.items():
        text = "\n".join(sorted(lines)) + "\n"
        (args.out / f"{name}.map").write_text(text)
        print(f"{name:<16}  {len(lines):>6}  {hashlib.sha256(text.encode()).hexdigest()}")

    status = 0
    if args.reference:
        kept = {}
        for name in maps:
            if name.startswith("cipher_"):
                continue
            try:
                kept[name] = dict(line.split() for line in (args.reference / f"{name}.map").read_text().splitlines())
            except (OSError, ValueError) as error:
                print(f"placement_maps: cannot read the reference map of {name}: {error}", file=sys.stderr)
                return 1
        status |= compare(maps, kept, str(args.reference), strict=False)
    if args.placement:
        sys.path.insert(0, str(Path(__file__).resolve().parent))
        import shell_placement
        try:
            committed = shell_placement.read(args.placement)
        except (OSError, ValueError) as error:
            print(f"placement_maps: {error}", file=sys.stderr)
            return 1
        strangers = sorted(set(args.replaced) - (set(committed.units) - {"glue"}))
        if strangers:
            print(f"placement_maps: replaced units not in {args.placement}: {' '.join(strangers)}", file=sys.stderr)
            return 1
        kept = {name: {key: site for key, (site, variants) in sites.items() if args.variant in variants}
                for name, sites in committed.units.items() if name not in args.replaced}
        placed = {name: lines for name, lines in maps.items() if name not in args.replaced}
        status |= compare(placed, kept, f"{args.placement} (variant {args.variant})", strict=True)
    if args.replaced:
        try:
            rectangles = read_regions(args.regions)
        except (OSError, ValueError) as error:
            print(f"placement_maps: {error}", file=sys.stderr)
            return 1
        status |= inside(maps, args.replaced, rectangles, str(args.regions))
    return status


def inside(maps, replaced, rectangles, source):
    """Check that every cell of a unit placed again lies in its region."""
    print(f"\n{'Unit':<16}  {'Cells':>6}  {'Outside':>7}  placed again in its region of {source}")
    status = 0
    for name in replaced:
        if name not in rectangles:
            print(f"placement_maps: {name}: no region in {source}", file=sys.stderr)
            status = 1
            continue
        outside = []
        for line in maps.get(name, []):
            cell, site = line.split()
            match = TILE.match(site)
            if not match or not any(x0 <= int(match[1]) <= x1 and y0 <= int(match[2]) <= y1
                                    for x0, y0, x1, y1 in rectangles[name]):
                outside.append(f"{cell} at {site}")
        print(f"{name:<16}  {len(maps.get(name, [])):>6}  {len(outside):>7}")
        if outside:
            print(f"placement_maps: {name}: {len(outside)} cells outside its region, first {sorted(outside)[0]}",
                  file=sys.stderr)
            status = 1
    return status


def compare(maps, kept, source, strict):
    """Check that every shell and glue cell sits on its kept site. A reference
    run of G may hold cells that X lacks, while a committed placement names
    the cells of each variant, so there an absent cell fails too."""
    print(f"\n{'Unit':<16}  {'Cells':>6}  {'Moved':>6}  {'Absent':>6}  against {source}")
    status = 0
    for name, lines in maps.items():
        if name.startswith("cipher_"):
            continue
        if name not in kept:
            print(f"placement_maps: {name}: no kept sites in {source}", file=sys.stderr)
            status = 1
            continue
        placed = dict(line.split() for line in lines)
        moved = sorted(cell for cell, site in placed.items() if kept[name].get(cell) != site)
        absent = sorted(set(kept[name]) - set(placed))
        print(f"{name:<16}  {len(placed):>6}  {len(moved):>6}  {len(absent):>6}")
        if moved:
            print(f"placement_maps: {name}: {len(moved)} cells off their kept site, first {moved[0]}",
                  file=sys.stderr)
            status = 1
        if strict and absent:
            print(f"placement_maps: {name}: {len(absent)} kept cells absent from the run, first {absent[0]}",
                  file=sys.stderr)
            status = 1
    extra = sorted(set(kept) - set(maps))
    if extra:
        print(f"placement_maps: units of {source} missing from the run: {' '.join(extra)}", file=sys.stderr)
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
