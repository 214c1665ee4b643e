#!/usr/bin/env python3
# ============================================================================
# pinplan.py : pin and bank plan generator
# ============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
DEFAULT_DB = "/usr/local/share/trellis/database"
REPO = Path(__file__).resolve().parent.parent

# JEDEC ball rows skip I, O, Q, S, X and Z
BALL_ROWS = ("A B C D E F G H J K L M N P R T U V W Y "
             "AA AB AC AD AE AF AG AH AJ AK AL AM").split()

# ----------------------------------------------------------------------------
# Bank plan
# ----------------------------------------------------------------------------

BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right",
             4: "bottom", 6: "left", 7: "left", 8: "bottom"}

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "3.3", 6: "2.5", 7: "2.5"}

BANK_USE = {
    0: "SRAM data, 100 MHz oscillator",
    1: "SRAM address, control and clock",
    2: "Media link TX",
    3: "Media link RX",
    4: "Management port, board reset, interrupt",
    6: "Host link RX",
    7: "Host link TX",
}

VCCIO_STANDARDS = {"2.5": ("LVDS", "LVCMOS25"), "3.3": ("LVCMOS33",)}


def bus(name, width, direction):
    return [(f"{name}[{bit}]", direction) for bit in range(width)]


def link_tx(prefix, bank):
    return {"name": f"{prefix.capitalize()} link TX", "bank": bank, "kind": "lvds_out",
            "summary": f"The {prefix} link TX lanes and forwarded clock use A/B pairs of bank {bank}.",
            "iotype": "LVDS", "clock": (f"{prefix}_tx_clk", "out"),
            "data": bus(f"{prefix}_tx_data", 8, "out"), "attrs": ""}


def link_rx(prefix, bank):
    return {"name": f"{prefix.capitalize()} link RX", "bank": bank, "kind": "lvds_in",
            "summary": f"The {prefix} link RX lanes use pairs of bank {bank}, with the forwarded "
                       f"clock on a PCLKT pin.",
            "iotype": "LVDS", "clock": (f"{prefix}_rx_clk", "in"),
            "data": bus(f"{prefix}_rx_data", 8, "in"), "attrs": "DIFFRESISTOR=100",
            "frequency": (f"{prefix}_rx_clk", 300)}


# Ports of each interface, listed in the order in which they take pins
INTERFACES = [
    {"name": "Oscillator", "bank": 0, "kind": "fixed", "iotype": "LVCMOS33",
     "summary": "The 100 MHz oscillator drives the dedicated input of the upper-left PLL.",
     "function": "ULC_GPLL1T_IN", "ports": [("clk_osc", "in")], "attrs": "",
     "frequency": ("clk_osc", 100)},
    link_tx("host", 7),
    link_rx("host", 6),
    link_tx("media", 2),
    link_rx("media", 3),
    {"name": "SRAM data", "bank": 0, "kind": "single", "iotype": "LVCMOS33",
     "summary": "The 36 SRAM data pins are placed in bank 0.",
     "ports": bus("sram_dq", 36, "inout"), "attrs": "DRIVE=8 SLEWRATE=FAST"},
    {"name": "SRAM address and control", "bank": 1, "kind": "single",
     "iotype": "LVCMOS33",
     "summary": "The SRAM address, control and forwarded clock are placed in bank 1.",
     "ports": [("sram_clk", "out"), ("sram_ce_n", "out"), ("sram_we_n", "out"),
               ("sram_oe_n", "out"), ("sram_adv_ld", "out")]
              + bus("sram_bw_n", 4, "out") + bus("sram_addr", 20, "out"),
     "attrs": "DRIVE=8 SLEWRATE=FAST"},
    {"name": "Management", "bank": 4, "kind": "single", "iotype": "LVCMOS33",
     "summary": "The QSPI port, board reset and interrupt are placed in bank 4.",
     "ports": [("qspi_sck", "in"), ("qspi_cs_n", "in")] + bus("qspi_io", 4, "inout")
              + [("rst_n", "in"), ("irq_n", "out")],
     "attrs": "", "frequency": ("qspi_sck", 50),
     "port_attrs": {"qspi_cs_n": "PULLMODE=UP", "rst_n": "PULLMODE=UP"}},
]


def planned_ports():
    """Port name -> (interface, direction, role) for every top-level pin."""
    ports = {}
    for interface in INTERFACES:
        if "clock" in interface:
            name, direction = interface["clock"]
            role = "rx_clock" if interface["kind"] == "lvds_in" else "tx_clock"
            ports[name] = (interface, direction, role)
            entries = interface["data"]
        else:
            entries = interface["ports"]
        for name, direction in entries:
            role = "fixed" if interface["kind"] == "fixed" else "data"
            ports[name] = (interface, direction, role)
    return ports


def planned_frequencies():
    return dict(interface["frequency"] for interface in INTERFACES if "frequency" in interface)


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def database_path(argument):
    root = argument or os.environ.get("TRELLIS_DB") or DEFAULT_DB
    return Path(root) / "ECP5" / DEVICE / "iodb.json"


def ball_position(ball):
    match = re.fullmatch(r"([A-Z]+)([0-9]+)", ball)
    if not match or match.group(1) not in BALL_ROWS:
        raise ValueError(f"unexpected ball name {ball}")
    return BALL_ROWS.index(match.group(1)), int(match.group(2))


def pio_name(side, row, col, pio):
    prefix = {"left": "PL", "right": "PR", "top": "PT", "bottom": "PB"}[side]
    return f"{prefix}{row if side in ('left', 'right') else col}{pio}"


class Package:
    def __init__(self, path):
        if not path.is_file():
            raise FileNotFoundError(f"Trellis database not found: {path}")
        with open(path) as handle:
            data = json.load(handle)
        if PACKAGE not in data.get("packages", {}):
            raise KeyError(f"{PACKAGE} missing from {path}")
        metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
        self.pins = {}
        self.by_site = {}
        for ball, loc in data["packages"][PACKAGE].items():
            key = (loc["row"], loc["col"], loc["pio"])
            if key not in metadata:
                raise KeyError(f"ball {ball} has no PIO metadata")
            meta = metadata[key]
            side = BANK_SIDE.get(meta["bank"])
            if side is None:
                raise KeyError(f"ball {ball} is in unexpected bank {meta['bank']}")
            self.pins[ball] = {
                "ball": ball, "row": key[0], "col": key[1], "pio": key[2],
                "bank": meta["bank"], "side": side,
                "function": meta.get("function", ""), "dqs": meta.get("dqs", ""),
                "pio_name": pio_name(side, *key),
            }
            self.by_site[key] = ball
        positions = [ball_position(ball) for ball in self.pins]
        self.last_row = max(row for row, _ in positions)
        self.last_col = max(col for _, col in positions)

    def complement(self, ball):
        """Complement ball of a true (A or C) pin, or None."""
        pin = self.pins[ball]
        partner = {"A": "B", "C": "D"}.get(pin["pio"])
        if partner is None:
            return None
        return self.by_site.get((pin["row"], pin["col"], partner))

    def edge_distance(self, ball):
        """Ball rows between the ball and its bank's package edge."""
        row, col = ball_position(ball)
        side = self.pins[ball]["side"]
        return {"left": col - 1, "right": self.last_col - col,
                "top": row, "bottom": self.last_row - row}[side]

    def bank_pins(self, bank):
        pins = [p for p in self.pins.values() if p["bank"] == bank]
        return sorted(pins, key=lambda p: (p["row"], p["col"], p["pio"]))


# ----------------------------------------------------------------------------
# Pin selection
# ----------------------------------------------------------------------------

def best_window(candidates, count, cost):
    """Contiguous run of count candidates with the lowest total cost, earliest first."""
    if len(candidates) < count:
        raise RuntimeError(f"need {count} sites, only {len(candidates)} usable")
    best = None
    for start in range(len(candidates) - count + 1):
        window = candidates[start:start + count]
        total = sum(cost(item) for item in window)
        if best is None or total < best[0]:
            best = (total, window)
    return best[1]


def free_pairs(package, bank, true_pios):
    pairs = []
    for pin in package.bank_pins(bank):
        if pin["pio"] not in true_pios:
            continue
        complement = package.complement(pin["ball"])
        if complement is None:
            continue
        if pin["function"] or package.pins[complement]["function"]:
            continue
        pairs.append(pin["ball"])
    return pairs


def pair_cost(package):
    return lambda ball: package.edge_distance(ball) + package.edge_distance(package.complement(ball))


def assign(package):
    """Port name -> ball for every planned port."""
    chosen = {}

    for interface in INTERFACES:
        bank = interface["bank"]
        kind = interface["kind"]

        if kind == "fixed":
            matches = [p["ball"] for p in package.bank_pins(bank)
                       if p["function"] == interface["function"]]
            if len(matches) != 1:
                raise RuntimeError(f"no unique {interface['function']} pin in bank {bank}")
            chosen[interface["ports"][0][0]] = matches[0]

        elif kind == "lvds_out":
            # true LVDS drivers exist only on A/B pairs
            pairs = free_pairs(package, bank, ("A",))
            window = best_window(pairs, 9, pair_cost(package))
            clock = window[4]
            data = window[:4] + window[5:]
            chosen[interface["clock"][0]] = clock
            for (name, _), ball in zip(interface["data"], data):
                chosen[name] = ball

        elif kind == "lvds_in":
            clocks = [p["ball"] for p in package.bank_pins(bank)
                      if p["function"].startswith(f"PCLKT{bank}_")]
            if not clocks:
                raise RuntimeError(f"no PCLKT pin in bank {bank}")
            cost = pair_cost(package)
            clock = min(clocks, key=lambda ball: (cost(ball), package.pins[ball]["function"]))
            pairs = free_pairs(package, bank, ("A", "C"))
            window = best_window(pairs, 8, cost)
            chosen[interface["clock"][0]] = clock
            for (name, _), ball in zip(interface["data"], window):
                chosen[name] = ball

        else:
            taken = set(chosen.values())
            candidates = [p["ball"] for p in package.bank_pins(bank)
                          if not p["function"] and p["ball"] not in taken]
            window = best_window(candidates, len(interface["ports"]), package.edge_distance)
            for (name, _), ball in zip(interface["ports"], window):
                chosen[name] = ball

    return chosen


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

RULE = "# " + "-" * 76


def port_attributes(interface, name):
    extra = interface.get("port_attrs", {}).get(name, "")
    return " ".join(part for part in (f"IO_TYPE={interface['iotype']}", interface["attrs"], extra) if part)


def write_lpf(path, chosen):
    ports = planned_ports()
    width = max(len(name) for name in ports) + 2
    lines = [
        "# " + "=" * 76,
        "# khardung.lpf : pins, I/O standards and input clocks",
        "# " + "=" * 76,
        "# Generated by scripts/pinplan.py from the Trellis database. Do not edit.",
    ]
    for interface in INTERFACES:
        lines += ["", RULE, f"# {interface['name']}, bank {interface['bank']}", RULE]
        if "frequency" in interface:
            name, mhz = interface["frequency"]
            lines.append(f"FREQUENCY PORT {quote(name):{width}} {mhz} MHZ;")
        names = [name for name, (owner, _, _) in ports.items() if owner is interface]
        for name in names:
            lines.append(f"LOCATE COMP {quote(name):{width}} SITE {quote(chosen[name])};")
        for name in names:
            lines.append(f"IOBUF  PORT {quote(name):{width}} {port_attributes(interface, name)};")
    path.write_text("\n".join(lines) + "\n")


def quote(text):
    return f'"{text}"'


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    form = lambda cells: "  ".join(f"{str(cell):{width}}" for cell, width in zip(cells, widths)).rstrip()
    return [rule, form(header), rule] + [form(row) for row in rows] + [rule]


def write_rst(path, package, chosen):
    ports = planned_ports()
    lines = [
        ".. " + "=" * 76,
        ".. pinout.rst : pin and bank plan",
        ".. " + "=" * 76,
        ".. Generated by scripts/pinplan.py from the Trellis database. Do not edit.",
        "",
        "=====================",
        "Pin and Bank Plan",
        "=====================",
        "",
        f"The engine uses an {DEVICE}-8 in the {PACKAGE} package. Both variants share this",
        "pinout. The host link is placed on the left banks and the media link on the right",
        "banks, at 2.5 V. The SRAM and the management port are placed on the top and bottom",
        "banks, at 3.3 V. Every link lane is an LVDS pair, and the netlist contains only its",
        "positive (true) pin, so the complement pin is listed here for the board.",
        "",
        "1 Banks",
        "=======",
        "",
        "Each bank has one VCCIO, and the table below gives it with the use of the bank.",
        "Bank 8 holds the configuration pins and carries no user signal.",
        "",
    ]
    rows = []
    for bank in sorted(BANK_USE):
        used = sum(1 for name in ports if package.pins[chosen[name]]["bank"] == bank)
        total = len(package.bank_pins(bank))
        standards = ", ".join(VCCIO_STANDARDS[BANK_VCCIO[bank]])
        rows.append((bank, BANK_SIDE[bank], f"{BANK_VCCIO[bank]} V", standards, f"{used} of {total}", BANK_USE[bank]))
    lines += table(("Bank", "Side", "VCCIO", "Standards", "Ports", "Use"), rows)

    lines += ["", "2 Pins", "======", ""]
    for number, interface in enumerate(INTERFACES, 1):
        title = f"2.{number} {interface['name']}"
        lines += [title, "-" * len(title), ""]
        lines.append(interface["summary"])
        lines.append("")
        rows = []
        for name, (owner, direction, _) in ports.items():
            if owner is not interface:
                continue
            ball = chosen[name]
            pin = package.pins[ball]
            complement = package.complement(ball) if interface["iotype"] == "LVDS" else None
            rows.append((name, direction, ball, complement or "-", pin["bank"], pin["pio_name"],
                         interface["iotype"], pin["function"] or "-"))
        lines += table(("Port", "Dir", "Pin", "Complement", "Bank", "PIO", "Standard", "Function"), rows)
        lines.append("")

    lines += [
        "3 Derivation",
        "============",
        "",
        f"The pins are chosen by scripts/pinplan.py from the Trellis database of the {DEVICE}",
        "(iodb.json), which gives each ball of the package its PIO site, bank and dedicated",
        "function. The same database is read again by scripts/check_pins.py, which rejects",
        "any LPF that breaks the rules of section 4.",
        "",
        "Pins that have a dedicated function (PLL input, primary clock, GR_PCLK or VREF) are",
        "left free, except where an interface asks for one. Within a bank the usable sites",
        "are taken in PIO order, and each interface gets the contiguous run of sites with",
        "the smallest total distance from the package edge of its bank, counted in ball",
        "rows. Ties go to the first run in PIO order. The ports of an interface then take",
        "the sites of the run in the order of the tables above.",
        "",
        "The link TX lanes are placed on A/B pairs, because only those have true LVDS",
        "drivers. Banks 7 and 2 each have exactly nine A/B pairs without a dedicated",
        "function, one for each lane and one for the clock. The forwarded TX clock takes",
        "the middle pair of the run, which gives the least skew to the outer lanes.",
        "",
        "The RX clock is placed on the PCLKT pin of its bank that is nearest the package",
        "edge, because a forwarded clock must reach the edge clock network without fabric",
        "routing. The RX data lanes may use A/B or C/D pairs.",
    ]
    groups = sorted({re.sub(r"DQSN?", "DQ", package.pins[chosen[name]]["dqs"]) for name, (owner, _, role) in ports.items()
                     if owner["kind"] == "lvds_in" and role == "data"})
    lines += [f"The chosen RX pairs fill the DQS groups {' and '.join(groups)}, one group for each link."] \
        if len(groups) == 2 else []
    lines += [
        "The oscillator is placed on B3 (ULC_GPLL1T_IN), the dedicated input of the",
        "upper-left PLL.",
        "",
        "The RX pairs use the on-die 100 ohm differential termination (DIFFRESISTOR=100),",
        "so the board needs no termination resistor at the receiver. The SRAM outputs use",
        "8 mA drive and fast slew. The board reset and QSPI CS_N have a pull-up, so a",
        "missing management host reads as idle.",
        "",
        "nextpnr-ecp5 has no LPF preference for I/O registers. The SRAM address, control",
        "and data registers are placed in the I/O cells by the RTL instead, either with the",
        "IOLOGIC primitives or with the syn_useioff attribute on the register, which",
        "nextpnr honours when it packs the I/O.",
        "",
        "4 Checks",
        "========",
        "",
        "scripts/check_pins.py reads an LPF and the database and fails on any of the",
        "violations below. It also fails when the database is missing or a statement",
        "cannot be parsed, and with --netlist it compares the plan with the ports of a",
        "synthesized top level.",
        "",
    ]
    lines += table(("Rule", "Reason"), [
        ("Every planned port has one LOCATE and one IOBUF with IO_TYPE", "nextpnr ignores a LOCATE for an unknown port"),
        ("The pin is an I/O ball of the package", "-"),
        ("The bank and I/O standard are those of the plan", "-"),
        ("An LVDS port is on the true pin of a left or right pair", "the netlist has only the true pin"),
        ("An LVDS output is on an A/B pair", "nextpnr accepts a C pin, ecppack then fails"),
        ("An RX clock is on a PCLKT pin of its bank", "nextpnr accepts any pin"),
        ("The oscillator is on ULC_GPLL1T_IN", "-"),
        ("No pin or LVDS complement is used twice", "-"),
        ("Every bank holds standards of one VCCIO", "2.5 V: LVDS, LVCMOS25. 3.3 V: LVCMOS33"),
        ("Every input clock has its planned FREQUENCY", "-"),
    ])
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Generate the khardung-ice pin plan.")
    parser.add_argument("--db", help="Trellis database root (default: $TRELLIS_DB or %s)" % DEFAULT_DB)
    parser.add_argument("--lpf", type=Path, default=REPO / "constraints" / "khardung.lpf")
    parser.add_argument("--rst", type=Path, default=REPO / "doc" / "pinout.rst")
    args = parser.parse_args()

    try:
        package = Package(database_path(args.db))
        chosen = assign(package)
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        sys.exit(f"pinplan: {error}")

    args.lpf.parent.mkdir(parents=True, exist_ok=True)
    args.rst.parent.mkdir(parents=True, exist_ok=True)
    write_lpf(args.lpf, chosen)
    write_rst(args.rst, package, chosen)


if __name__ == "__main__":
    main()
