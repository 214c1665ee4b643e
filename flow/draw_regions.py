#!/usr/bin/env python3
# ============================================================================
# draw_regions.py : region table from a placed reference run
# ============================================================================
"""Draw the region table of flow/floorplan.py from the committed shell
placement: every block of tiles goes to the unit with most LUTs in it, each
block RAM site to the unit that uses it, and the cipher takes the rest."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import shell_placement  # noqa: E402

TILEGRID = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/tilegrid.json"
ISLAND = 8
SITE = re.compile(r"X(\d+)/Y(\d+)/(\w+)\.?(\w*)$")


def parse_rect(text):
    name, _, box = text.partition("=")
    values = [int(value) for value in box.split(",")]
    if not name or len(values) != 4:
        raise argparse.ArgumentTypeError(f"expected UNIT=X0,Y0,X1,Y1, got '{text}'")
    return name, tuple(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placement", type=Path, help="committed shell placement (flow/shell_placement.py)")
    parser.add_argument("--shell", nargs="+", required=True, help="shell unit names, as in the placement")
    parser.add_argument("--block", nargs=2, type=int, default=(1, 1), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--fill", type=float, default=0.8, help="largest LUT fill of a shell region")
    parser.add_argument("--shrink", action="store_true", help="also shrink shell regions below that fill")
    parser.add_argument("--place", type=parse_rect, action="append", default=[],
                        help="UNIT=X0,Y0,X1,Y1 puts a unit in a rectangle of its own")
    parser.add_argument("--room", nargs=2, metavar=("UNIT", "FRACTION"),
                        help="keep room in UNIT's region for a growth of FRACTION of the --room-base units")
    parser.add_argument("--room-base", nargs="+", default=[], help="units whose LUTs the growth is a fraction of")
    parser.add_argument("--room-fill", type=float, default=0.9, help="largest fill of the grown unit")
    parser.add_argument("--tilegrid", default=TILEGRID)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Device tiles
    try:
        with open(args.tilegrid) as handle:
            grid = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"draw_regions: cannot read {args.tilegrid}: {error}", file=sys.stderr)
        return 1
    logic = set()
    for name in grid:
        match = re.match(r"R(\d+)C(\d+):PLC2$", name)
        if match:
            logic.add((int(match[2]), int(match[1])))
    if not logic:
        print(f"draw_regions: no logic tile in {args.tilegrid}", file=sys.stderr)
        return 1
    x_low, x_high = min(x for x, _ in logic), max(x for x, _ in logic)
    y_low, y_high = min(y for _, y in logic), max(y for _, y in logic)

    # Committed placement, in the reference variant
    try:
        placement = shell_placement.read(args.placement)
    except (OSError, ValueError) as error:
        print(f"draw_regions: {error}", file=sys.stderr)
        return 1
    unknown = sorted(set(args.shell) ^ (set(placement.units) - {"glue"}))
    if unknown:
        print(f"draw_regions: shell units differ from {args.placement}: {' '.join(unknown)}", file=sys.stderr)
        return 1
    reference = placement.run["variant"]
    cipher = next(iter(placement.ciphers))
    units = args.shell + [cipher]
    luts = {unit: collections.Counter() for unit in args.shell + ["glue"]}
    rams = {}
    demand = collections.Counter({cipher: placement.ciphers[cipher]})
    for unit in args.shell + ["glue"]:
        for key, (site, variants) in placement.units[unit].items():
            if reference not in variants:
                continue
            match = SITE.match(site)
            if not match:
                print(f"draw_regions: {args.placement}: unparsed site '{site}' of {key}", file=sys.stderr)
                return 1
            tile = (int(match[1]), int(match[2]))
            if match[3].startswith("SLICE") and match[4] in ("K0", "K1"):
                demand[unit] += 1
                luts[unit][tile] += 1
            elif match[3].startswith("EBR") and unit != "glue":
                rams[tile] = unit

    # Blocks by majority
    columns, rows = args.block
    owner = {}
    for bx in range(x_low, x_high + 1, columns):
        for by in range(y_low, y_high + 1, rows):
            tiles = [(x, y) for x in range(bx, min(bx + columns, x_high + 1))
                     for y in range(by, min(by + rows, y_high + 1))]
            counts = collections.Counter({unit: sum(luts[unit][tile] for tile in tiles) for unit in args.shell})
            unit, count = counts.most_common(1)[0]
            for tile in tiles:
                owner[tile] = unit if count > 0 else cipher

    for unit, (x0, y0, x1, y1) in args.place:
        if unit not in args.shell:
            print(f"draw_regions: --place names {unit}, which is not a shell unit", file=sys.stderr)
            return 1
        for tile, current in owner.items():
            if current == unit:
                owner[tile] = cipher
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                owner[(x, y)] = unit

    logic_tiles = collections.Counter(unit for tile, unit in owner.items() if tile in logic)

    def sites(unit):
        return 8 * logic_tiles[unit]

    def border(unit, outward, sources=None):
        sources = sources or {cipher}
        found = collections.Counter()
        for (x, y), current in owner.items():
            if current != unit or (not outward and (x, y) not in logic):
                continue
            for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                neighbour = (x + step[0], y + step[1])
                if owner.get(neighbour) in sources:
                    found[neighbour if outward else (x, y)] += 1
        return found

    def give(tile, unit):
        if tile in logic:
            logic_tiles[owner[tile]] -= 1
            logic_tiles[unit] += 1
        owner[tile] = unit

    # Islands and holes: a small piece of a region goes to the region around
    # it, so that a unit is not scattered over the die
    def clean():
        for _ in range(8):
            moved = False
            for unit in units:
                pieces = []
                seen = set()
                for tile, current in owner.items():
                    if current != unit or tile in seen:
                        continue
                    piece = [tile]
                    seen.add(tile)
                    for x, y in piece:
                        for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                            neighbour = (x + step[0], y + step[1])
                            if owner.get(neighbour) == unit and neighbour not in seen:
                                seen.add(neighbour)
                                piece.append(neighbour)
                    pieces.append(piece)
                pieces.sort(key=len)
                for piece in pieces[:-1]:
                    if len(piece) > max(ISLAND, len(pieces[-1]) // 10):
                        continue
                    around = collections.Counter()
                    for x, y in piece:
                        for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                            neighbour = owner.get((x + step[0], y + step[1]))
                            if neighbour is not None and neighbour != unit:
                                around[neighbour] += 1
                    if around:
                        target = around.most_common(1)[0][0]
                        for tile in piece:
                            give(tile, target)
                        moved = True
            if not moved:
                return

    clean()

    # Fit every shell region to its fill, taking tiles from the cipher or
    # giving back the edge tiles that held the fewest of the unit's LUTs
    placed = {unit for unit, _ in args.place}

    def grow(unit, fill, sources):
        changed = False
        while demand[unit] > fill * sites(unit):
            candidates = border(unit, True, sources)
            if not candidates:
                break
            for tile, _ in candidates.most_common(max(1, len(candidates) // 4)):
                give(tile, unit)
            changed = True
        return changed

    def shrink(unit):
        changed = False
        while unit not in placed and demand[unit] < args.fill * (sites(unit) - 8):
            candidates = border(unit, False)
            if not candidates:
                break
            ranked = sorted(candidates, key=lambda tile: (luts[unit][tile], -candidates[tile]))
            spare = int((args.fill * sites(unit) - demand[unit]) / (8 * args.fill))
            for tile in ranked[:max(1, min(spare, len(ranked) // 4))]:
                give(tile, cipher)
            changed = True
        return changed

    # Units beside the cipher grow a little beyond the fill, so that units
    # enclosed by other shell regions can take tiles from them
    for _ in range(40):
        changed = False
        for unit in args.shell:
            changed |= grow(unit, args.fill - 0.05, {cipher})
        for unit in args.shell:
            spare = {other for other in args.shell
                     if other not in placed and other != unit and demand[other] < args.fill * (sites(other) - 8)}
            changed |= grow(unit, args.fill, spare)
        if args.shrink:
            for unit in args.shell:
                changed |= shrink(unit)
        clean()
        if not changed:
            break
    over = [unit for unit in args.shell if demand[unit] > args.fill * sites(unit)]
    if over:
        print(f"draw_regions: {', '.join(over)} still above {args.fill:.0%} fill", file=sys.stderr)
        return 1

    clean()

    # Room for growth, taken one tile at a time from the tiles at the
    # region's border that hold the fewest committed LUTs, cipher tiles first.
    # Sites that other shell units or the glue hold stay taken, so only the
    # rest of the region counts.
    if args.room:
        grown = args.room[0]
        if grown not in args.shell:
            print(f"draw_regions: --room names {grown}, which is not a shell unit", file=sys.stderr)
            return 1
        growth = round(float(args.room[1]) * sum(demand[unit] for unit in args.room_base or [grown]))

        def free_sites(unit):
            held = sum(count for other in luts if other != unit
                       for tile, count in luts[other].items() if owner.get(tile) == unit and tile in logic)
            return sites(unit) - held

        # Tiles of a region enclosed by full neighbours are reached through
        # the neighbours nearest to a tile without committed LUTs.
        def free_distance(unit):
            empty = [tile for tile in logic
                     if owner.get(tile) != unit and not any(luts[other][tile] for other in luts)]
            distance = dict.fromkeys(empty, 0)
            queue = collections.deque(empty)
            while queue:
                x, y = queue.popleft()
                for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                    neighbour = (x + step[0], y + step[1])
                    if neighbour in owner and neighbour not in distance:
                        distance[neighbour] = distance[(x, y)] + 1
                        queue.append(neighbour)
            return distance

        for _ in range(4096):
            if demand[grown] + growth <= args.room_fill * free_sites(grown):
                break
            # a shell region gives a tile only while it stays within its fill
            neighbours = set(units) - {grown} - placed
            candidates = [tile for tile in border(grown, True, neighbours) if tile in logic
                          and (owner[tile] == cipher or demand[owner[tile]] <= args.fill * (sites(owner[tile]) - 8))]
            if not candidates:
                print(f"draw_regions: no tile left beside {grown} for its room", file=sys.stderr)
                return 1
            held = {tile: sum(luts[other][tile] for other in luts) for tile in candidates}
            distance = free_distance(grown)
            ranked = sorted(candidates, key=lambda tile: (held[tile] > 0, distance.get(tile, len(owner)),
                                                          held[tile], tile[1], tile[0]))
            give(ranked[0], grown)
            clean()
        else:
            print(f"draw_regions: {grown} does not reach its room after 4096 tiles", file=sys.stderr)
            return 1

    over = [unit for unit in args.shell if demand[unit] > args.fill * sites(unit)]
    if over:
        print(f"draw_regions: {', '.join(over)} above {args.fill:.0%} fill after the room", file=sys.stderr)
        return 1

    # Block RAM sites follow the reference run, except in a placed unit
    for tile, unit in rams.items():
        if owner.get(tile) in placed and owner[tile] != unit:
            print(f"draw_regions: block RAM of {unit} at X{tile[0]}/Y{tile[1]} lies in the placed region "
                  f"of {owner[tile]}", file=sys.stderr)
            return 1
        owner[tile] = unit

    # Rectangles: runs along each row, merged down while they match
    runs = {}
    for y in range(y_low, y_high + 1):
        x = x_low
        while x <= x_high:
            unit = owner[(x, y)]
            start = x
            while x + 1 <= x_high and owner[(x + 1, y)] == unit:
                x += 1
            runs[(start, y)] = (x, unit)
            x += 1
    rectangles = []
    done = set()
    for (start, y), (end, unit) in sorted(runs.items(), key=lambda item: (item[0][1], item[0][0])):
        if (start, y) in done:
            continue
        bottom = y
        while runs.get((start, bottom + 1)) == (end, unit):
            bottom += 1
            done.add((start, bottom))
        rectangles.append((unit, start, y, end, bottom))

    # Table
    order = {unit: index for index, unit in enumerate(units)}
    rectangles.sort(key=lambda item: (order[item[0]], item[2], item[1]))
    with open(args.out, "w") as handle:
        handle.write("# " + "=" * 76 + "\n")
        handle.write(f"# {args.out.name} : placement regions of the shell units and the cipher\n")
        handle.write("# " + "=" * 76 + "\n")
        run = placement.run
        handle.write(f"# Generated by flow/draw_regions.py from {args.placement.name}, the placement of\n")
        handle.write(f"# variant {run['variant']}, seed {run['seed']}, commit {run['commit'][:12]}.\n")
        handle.write(f"# Each block of {columns} x {rows} tiles goes to the unit with most LUTs in it, and no\n")
        handle.write(f"# shell region is left above {args.fill:.0%} LUT fill")
        for unit, box in args.place:
            handle.write(f",\n# {unit} placed at X{box[0]}/Y{box[1]} to X{box[2]}/Y{box[3]}")
        if args.room:
            handle.write(f",\n# and {args.room[0]} has room for {growth} more LUTs at {args.room_fill:.0%} fill")
        handle.write(".\n\n# region          x0   y0   x1   y1\n")
        for unit, x0, y0, x1, y1 in rectangles:
            region = "cipher" if unit == cipher else unit
            handle.write(f"{region:<16}  {x0:3d}  {y0:3d}  {x1:3d}  {y1:3d}\n")

    print(f"{'Region':<16}  {'LUT sites':>9}  {'LUTs':>6}  {'Fill':>6}  {'Inside':>6}  Rectangles")
    counts = collections.Counter(item[0] for item in rectangles)
    for unit in args.shell:
        have = sites(unit)
        inside = sum(count for tile, count in luts[unit].items() if owner.get(tile) == unit)
        print(f"{unit:<16}  {have:9d}  {demand[unit]:6d}  {100.0 * demand[unit] / max(have, 1):5.1f}%  "
              f"{100.0 * inside / max(demand[unit], 1):5.1f}%  {counts[unit]}")
    shell_sites = sum(sites(unit) for unit in args.shell)
    shell_luts = sum(demand[unit] for unit in args.shell) + demand["glue"]
    print(f"{'shell and glue':<16}  {shell_sites:9d}  {shell_luts:6d}  {100.0 * shell_luts / shell_sites:5.1f}%")
    for name, need in placement.ciphers.items():
        print(f"{name:<16}  {sites(cipher):9d}  {need:6d}  {100.0 * need / sites(cipher):5.1f}%       -  {counts[cipher]}")
    if args.room:
        need = demand[grown] + growth
        print(f"\n{grown} grown by {growth} LUTs: {need} LUTs in {free_sites(grown)} free LUT sites of "
              f"{sites(grown)}, {100.0 * need / free_sites(grown):.1f}% fill")
    return 0


if __name__ == "__main__":
    sys.exit(main())
