#!/usr/bin/env python3
# ============================================================================
# shell_placement.py : committed shell placement, writer and reader
# ============================================================================
"""Write the committed shell placement from the unit maps of a reference run
(flow/placement_maps.py), or print a summary of a committed placement."""

import argparse
import collections
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placement_maps import top_cells, unit_cells  # noqa: E402

RUN_FIELDS = ("variant", "seed", "commit", "nextpnr", "placer")
RUN_OPTIONAL = ("router",)
LUT_SITE = re.compile(r"X\d+/Y\d+/SLICE[A-D]\.K[01]$")
SITE = re.compile(r"X\d+/Y\d+/[A-Z0-9_.]+$")


class Placement:
    """Sites of a committed placement: units[unit][key] = (site, variants)."""

    def __init__(self):
        self.run = {}
        self.ciphers = {}
        self.variants = []
        self.units = {}
        self.hashes = {}


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
# Each cell line holds the length of the name prefix shared with the cell
# line above it, the rest of the name, the site, and the variants that hold
# the cell when not all of them do.
def read(path):
    placement = Placement()
    unit = None
    expected = {}
    previous = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path}:{number}"
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "run" and len(fields) >= 3 and fields[1] in RUN_FIELDS + RUN_OPTIONAL:
                placement.run[fields[1]] = " ".join(fields[2:])
            elif fields[0] == "cipher" and len(fields) == 3 and fields[2].isdigit():
                placement.ciphers[fields[1]] = int(fields[2])
            elif fields[0] == "variants" and len(fields) >= 2:
                placement.variants = fields[1:]
            elif fields[0] == "unit" and len(fields) == 4 and fields[2].isdigit():
                unit = fields[1]
                if unit in placement.units:
                    raise ValueError(f"{where}: unit {unit} given twice")
                placement.units[unit] = {}
                placement.hashes[unit] = fields[3]
                expected[unit] = int(fields[2])
                previous = ""
            elif unit and len(fields) in (3, 4) and fields[0].isdigit() and SITE.match(fields[2]):
                shared = int(fields[0])
                if shared > len(previous):
                    raise ValueError(f"{where}: shares {shared} characters with a name of {len(previous)}")
                key = previous[:shared] + fields[1]
                variants = frozenset(fields[3].split(",")) if len(fields) == 4 else frozenset(placement.variants)
                if not variants <= set(placement.variants):
                    raise ValueError(f"{where}: variants {fields[3]} not all in '{' '.join(placement.variants)}'")
                if key in placement.units[unit]:
                    raise ValueError(f"{where}: cell {key} given twice")
                placement.units[unit][key] = (fields[2], variants)
                previous = key
            else:
                raise ValueError(f"{where}: unparsed line '{line.rstrip()}'")

    missing = [field for field in RUN_FIELDS if field not in placement.run]
    if missing or len(placement.ciphers) != len(placement.variants) or not placement.variants or not placement.units:
        raise ValueError(f"{path}: header incomplete (run {' '.join(missing) or 'complete'}, "
                         f"ciphers {' '.join(placement.ciphers) or 'none'}, variants {' '.join(placement.variants) or 'none'}, "
                         f"{len(placement.units)} units)")
    short = [f"{unit} has {len(placement.units[unit])} of {count}" for unit, count in expected.items()
             if len(placement.units[unit]) != count]
    if short:
        raise ValueError(f"{path}: cell count differs from its unit line: {', '.join(short)}")
    return placement


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------
def read_map(path):
    sites = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not SITE.match(fields[1]):
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        sites[fields[0]] = fields[1]
    return sites


def read_run(path):
    run = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        name, _, value = line.partition(" ")
        if name not in RUN_FIELDS + RUN_OPTIONAL or not value.strip() or name in run:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        run[name] = value.strip()
    missing = [field for field in RUN_FIELDS if field not in run]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return run


def shared_length(first, second):
    length = 0
    for left, right in zip(first, second):
        if left != right:
            break
        length += 1
    return length


def write(args):
    run = read_run(args.run)
    if not re.fullmatch(r"[0-9a-f]{40}", run["commit"]):
        raise ValueError(f"{args.run}: the reference run was made from '{run['commit']}', "
                         "not from a committed tree")

    maps = {}
    for unit in args.shell + ["glue", args.cipher]:
        maps[unit] = read_map(args.maps / f"{unit}.map")
    ciphers = {args.cipher: sum(1 for site in maps.pop(args.cipher).values() if LUT_SITE.match(site))}

    # Cells of the other variants, from their packed netlists
    variants = [run["variant"]]
    holders = collections.defaultdict(set)
    for unit, sites in maps.items():
        for key in sites:
            holders[(unit, key)].add(run["variant"])
    foreign = []
    for variant, netlist in args.netlist:
        variants.append(variant)
        cells = top_cells(netlist)
        keyed, unkeyed = unit_cells(cells, args.unit)
        cipher = [unit for unit in keyed if unit.startswith("cipher_")]
        if len(cipher) != 1:
            raise ValueError(f"{netlist}: expected one cipher unit in --unit, got {' '.join(cipher) or 'none'}")
        ciphers[cipher[0]] = sum(1 for cell in keyed[cipher[0]].values() if cells[cell]["type"] == "TRELLIS_COMB")
        if unkeyed:
            raise ValueError(f"{netlist}: {len(unkeyed)} packer cells outside a carry chain, first {unkeyed[0]}")
        for unit in maps:
            extra = sorted(set(keyed.get(unit, {})) - set(maps[unit]))
            if extra:
                foreign.append(f"{unit}: {len(extra)} cells of {variant} without a reference site, "
                               f"first {' '.join(extra[:5])}")
            for key in keyed.get(unit, {}):
                holders[(unit, key)].add(variant)
    if foreign:
        raise ValueError("; ".join(foreign))

    source = f"variant {run['variant']}, seed {run['seed']}, commit {run['commit'][:12]}"
    lines = [
        "# " + "=" * 76,
        f"# {args.out.name} : committed sites of the shell and glue cells",
        "# " + "=" * 76,
        f"# Generated by flow/{Path(__file__).name} from the unit maps of the",
        f"# reference run ({source}).",
        "# A cell line gives the length of the name prefix shared with the line",
        "# above, the rest of the name, the site and, when not every variant holds",
        "# the cell, the variants that do.",
        "",
    ]
    lines += [f"run       {field:<8}  {run[field]}" for field in RUN_FIELDS + RUN_OPTIONAL if field in run]
    lines += [f"cipher    {name:<12}  {luts}" for name, luts in ciphers.items()]
    lines += [f"variants  {' '.join(variants)}", ""]

    summary = []
    for unit, sites in maps.items():
        text = "".join(f"{key} {site}\n" for key, site in sorted(sites.items()))
        lines.append(f"unit {unit} {len(sites)} {hashlib.sha256(text.encode()).hexdigest()}")
        previous = ""
        only = collections.Counter()
        for key, site in sorted(sites.items()):
            shared = shared_length(previous, key)
            line = f"{shared} {key[shared:]} {site}"
            held = holders[(unit, key)]
            if len(held) != len(variants):
                line += " " + ",".join(variant for variant in variants if variant in held)
                only[",".join(sorted(held))] += 1
            lines.append(line)
            previous = key
        lines.append("")
        summary.append((unit, len(sites), only))

    args.out.write_text("\n".join(lines))
    print(f"{'Unit':<16}  {'Cells':>6}  Not in every variant")
    for unit, count, only in summary:
        print(f"{unit:<16}  {count:6d}  " + (", ".join(f"{number} only in {held}" for held, number in only.items()) or "-"))
    print(f"{args.out}: {sum(count for _, count, _ in summary)} cells from {source}, "
          f"{args.out.stat().st_size} bytes")
    return 0


def parse_netlist(text):
    variant, _, path = text.partition("=")
    if not variant or not path:
        raise argparse.ArgumentTypeError(f"expected VARIANT=PACKED_JSON, got '{text}'")
    return variant, Path(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("maps", type=Path, help="map folder of the reference run, or with --summary the placement")
    parser.add_argument("--summary", action="store_true", help="read a committed placement and print its units")
    parser.add_argument("--run", type=Path, help="run record of the reference run (run.txt)")
    parser.add_argument("--shell", nargs="+", default=[], help="shell unit names, as in the maps")
    parser.add_argument("--cipher", help="cipher unit of the reference run")
    parser.add_argument("--unit", nargs=2, action="append", metavar=("NAME", "INSTANCE"), default=[])
    parser.add_argument("--netlist", type=parse_netlist, action="append", default=[],
                        help="VARIANT=PACKED_JSON of every other variant")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    try:
        if args.summary:
            placement = read(args.maps)
            print(" ".join(f"{field} {placement.run[field]}" for field in RUN_FIELDS + RUN_OPTIONAL
                           if field in placement.run))
            for unit, sites in placement.units.items():
                print(f"{unit:<16}  {len(sites):6d}  {placement.hashes[unit]}")
            return 0
        if not (args.run and args.shell and args.cipher and args.out):
            parser.error("writing needs --run, --shell, --cipher and --out")
        return write(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"shell_placement: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
