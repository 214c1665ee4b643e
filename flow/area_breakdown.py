#!/usr/bin/env python3
# ============================================================================
# area_breakdown.py : unit netlist resources by module and function
# ============================================================================
"""Print the resources of synthesized unit netlists by module and by
function.

A flip-flop belongs to the always block that assigns it, found from its src
attribute, and a block RAM or LUT RAM to its memory. A LUT or carry cell
carries no source line after mapping, so it is charged to the sinks that it
feeds through combinational logic (flip-flops, RAMs, I/O cells and output
ports), split evenly between their groups. Every cell is charged once in
total, and the script fails when a column does not add up to the cell count
of the netlist or when it meets a cell type that it does not know.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# combinational arcs: output port -> input ports
COMBINATIONAL = {
    "LUT4": {"Z": ("A", "B", "C", "D")},
    "PFUMX": {"Z": ("ALUT", "BLUT", "C0")},
    "L6MUX21": {"Z": ("D0", "D1", "SD")},
    "CCU2C": {out: ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN") for out in ("S0", "S1", "COUT")},
}
MEMORIES = {"TRELLIS_DPR16X4", "DP16KD"}
SINKS = {"TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "IDDRX2F", "ODDRX2F", "DELAYF", "ECLKSYNCB",
         "CLKDIVF", "EHXPLLL", "DCCA", "TRELLIS_IO"}
IGNORED = {"$scopeinfo"}
COLUMNS = ("LUT4", "CCU2C", "FF", "DPR16X4", "DP16KD", "other")
COLUMN_OF = {"LUT4": "LUT4", "CCU2C": "CCU2C", "TRELLIS_FF": "FF", "TRELLIS_DPR16X4": "DPR16X4",
             "DP16KD": "DP16KD"}
AUTONAME = re.compile(r"_(LUT4|TRELLIS_FF|TRELLIS_DPR16X4|CCU2C|PFUMX|L6MUX21|DP16KD)_")


class BreakdownError(Exception):
    pass


def source_range(text):
    """First source location outside the Yosys cell library, as (path, first, last)."""
    for item in (text or "").split("|"):
        match = re.match(r"(.+):(\d+)\.\d+-(\d+)\.\d+$", item)
        if match and "/share/yosys/" not in match.group(1):
            return match.group(1), int(match.group(2)), int(match.group(3))
    return None


def module_name(text):
    """Module name from a Yosys module or $paramod name."""
    return text.split("\\")[1] if text.startswith("$paramod") else text


class Unit:
    def __init__(self, path, by_register=False):
        self.by_register = by_register
        try:
            with open(path) as handle:
                modules = json.load(handle)["modules"]
        except (OSError, ValueError, KeyError) as error:
            raise BreakdownError(f"cannot read {path}: {error}")
        names = [name for name in modules if name.startswith("unit_")]
        if len(names) != 1:
            raise BreakdownError(f"{path}: expected one unit module, found {names}")
        self.name = names[0][len("unit_"):]
        module = modules[names[0]]
        self.cells = {name: cell for name, cell in module["cells"].items() if cell["type"] not in IGNORED}
        self.ports = module["ports"]

        for name, cell in self.cells.items():
            if cell["type"] not in COMBINATIONAL and cell["type"] not in SINKS:
                raise BreakdownError(f"{self.name}: cell {name} of unknown type {cell['type']}")

        # instances, their modules and the source ranges of those modules
        top_source = source_range(module.get("attributes", {}).get("src"))
        if top_source is None:
            raise BreakdownError(f"{self.name}: unit module has no source attribute")
        self.top_module = Path(top_source[0]).stem
        self.scopes = [("", self.top_module, top_source)]
        for name, cell in module["cells"].items():
            if cell["type"] == "$scopeinfo":
                self.scopes.append((name, module_name(cell["attributes"].get("module", "?")),
                                    source_range(cell["attributes"].get("module_src"))))
        self.scopes.sort(key=lambda scope: len(scope[0]), reverse=True)
        self.instances = defaultdict(int)
        for _, module_of_scope, _ in self.scopes:
            self.instances[module_of_scope] += 1

        # RTL names of each bit, leaving out the names that Yosys made up
        self.bit_names = defaultdict(list)
        for name, net in sorted(module["netnames"].items(), key=lambda item: len(item[0])):
            if source_range(net["attributes"].get("src")) and not AUTONAME.search(name):
                for bit in net["bits"]:
                    if isinstance(bit, int):
                        self.bit_names[bit].append(name)

    def scope_of(self, name):
        for scope in self.scopes:
            if scope[0] and name.startswith(scope[0] + "."):
                return scope
        return self.scopes[-1]

    def flip_flop(self, name, cell):
        """Module, instance, register name and always block of a flip-flop."""
        source = source_range(cell["attributes"].get("src"))
        candidates = [scope for scope in self.scopes
                      if source and scope[2] and scope[2][0] == source[0] and scope[2][1] <= source[1] <= scope[2][2]]
        if not candidates:
            scope = self.scope_of(name)
            return scope[1], scope[0], AUTONAME.split(name)[0] if AUTONAME.search(name) is None else "?", "(no source)"
        block = f"{Path(source[0]).name}:{source[1]}-{source[2]}"
        for net in self.bit_names.get(cell["connections"]["Q"][0], []):
            scope = self.scope_of(net)
            if scope in candidates:
                return scope[1], scope[0], re.sub(r"\[\d+\]$", "", net), block
        # the register's own name was lost in optimization
        scope = self.scope_of(name)
        instance = scope[0] if scope in candidates else "?"
        return candidates[0][1], instance, "?", block

    def sink(self, name, cell):
        """Function group, module, instance and register or memory name of a cell that ends paths."""
        if cell["type"] == "TRELLIS_FF":
            module, instance, register, block = self.flip_flop(name, cell)
            if self.by_register:
                return f"{module} {block} {register.rsplit('.', 1)[-1]}", module, instance, register
            return f"{module} {block}", module, instance, register
        base = re.sub(r"(\.\d+)+$", "", name)
        instance, module, _ = self.scope_of(base)
        local = base[len(instance) + 1:] if instance else base
        kind = "memory" if cell["type"] in MEMORIES else cell["type"]
        return f"{module} {kind} {local}", module, instance, local

    def breakdown(self):
        loads = defaultdict(list)
        for name, cell in self.cells.items():
            arcs = COMBINATIONAL.get(cell["type"])
            for port, bits in cell["connections"].items():
                if arcs is None or any(port in inputs for inputs in arcs.values()):
                    for bit in bits:
                        if isinstance(bit, int):
                            loads[bit].append(name)
        output_ports = defaultdict(list)
        for port, info in self.ports.items():
            if info["direction"] == "output":
                for bit in info["bits"]:
                    if isinstance(bit, int):
                        output_ports[bit].append(port)

        # sinks and what they stand for
        group_of = {}
        self.module_of = {}
        self.members = defaultdict(lambda: defaultdict(int))
        self.placed = defaultdict(set)
        for name, cell in self.cells.items():
            if cell["type"] in SINKS:
                group, module, instance, register = self.sink(name, cell)
                group_of[name] = group
                self.module_of[group] = module
                self.members[group][register] += 1
                self.placed[group].add(instance)
        for port in self.ports:
            self.module_of[f"{self.top_module} output {port}"] = self.top_module
        self.module_of[f"{self.top_module} unloaded"] = self.top_module

        # groups reached by each combinational cell, worked out in post order
        reached = {}
        for start in self.cells:
            if start in reached or start in group_of:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in reached:
                    continue
                cell = self.cells[name]
                outputs = [bit for port in COMBINATIONAL[cell["type"]] for bit in cell["connections"].get(port, [])
                           if isinstance(bit, int)]
                pending = [load for bit in outputs for load in loads[bit] if load not in group_of and load not in reached]
                if pending:
                    if expanded:
                        raise BreakdownError(f"{self.name}: combinational loop through {name}")
                    stack.append((name, True))
                    stack.extend((load, False) for load in pending)
                    continue
                result = set()
                for bit in outputs:
                    result.update(f"{self.top_module} output {port}" for port in output_ports.get(bit, []))
                    for load in loads[bit]:
                        if load in group_of:
                            result.add(group_of[load])
                        else:
                            result |= reached[load]
                reached[name] = frozenset(result or [f"{self.top_module} unloaded"])

        self.by_group = defaultdict(lambda: dict.fromkeys(COLUMNS, 0.0))
        self.by_module = defaultdict(lambda: dict.fromkeys(COLUMNS, 0.0))
        for name, cell in self.cells.items():
            column = COLUMN_OF.get(cell["type"], "other")
            targets = [group_of[name]] if name in group_of else reached[name]
            for group in targets:
                self.by_group[group][column] += 1.0 / len(targets)
                self.by_module[self.module_of[group]][column] += 1.0 / len(targets)

        self.counts = dict.fromkeys(COLUMNS, 0)
        for cell in self.cells.values():
            self.counts[COLUMN_OF.get(cell["type"], "other")] += 1
        for table in (self.by_group, self.by_module):
            for column in COLUMNS:
                total = sum(row[column] for row in table.values())
                if abs(total - self.counts[column]) > 0.01:
                    raise BreakdownError(f"{self.name}: {column} adds up to {total:.2f}, netlist has {self.counts[column]}")

    def depth(self):
        """Deepest chain of combinational cells into a sink or output port, and the sink groups it ends at.

        A LUT, a carry cell and a LUT RAM read each count as one level, and
        the carry input of a carry cell as none."""
        driver = {}
        for name, cell in self.cells.items():
            arcs = dict(COMBINATIONAL.get(cell["type"], {}))
            if cell["type"] == "TRELLIS_DPR16X4":
                arcs = {"DO": ("RAD",)}
            for port, inputs in arcs.items():
                sources = [(bit, 0 if source == "CIN" else 1) for source in inputs
                           for bit in cell["connections"].get(source, []) if isinstance(bit, int)]
                for bit in cell["connections"].get(port, []):
                    driver[bit] = sources
        levels = {}

        def level(bit):
            stack = [bit]
            while stack:
                current = stack[-1]
                if current in levels:
                    stack.pop()
                    continue
                sources = driver.get(current)
                if sources is None:
                    levels[current] = 0
                    stack.pop()
                    continue
                pending = [source for source, _ in sources if source not in levels]
                if pending:
                    stack.extend(pending)
                    continue
                levels[current] = max((levels[source] + step for source, step in sources), default=1)
                stack.pop()
            return levels[bit]

        ends = defaultdict(int)
        deepest = 0
        histogram = defaultdict(int)
        for name, cell in self.cells.items():
            if cell["type"] not in SINKS:
                continue
            group = self.sink(name, cell)[0]
            for port, bits in cell["connections"].items():
                if cell["type"] == "TRELLIS_FF" and port not in ("DI", "CE", "LSR"):
                    continue
                if cell["type"] == "TRELLIS_DPR16X4" and port == "DO":
                    continue
                for bit in bits:
                    if isinstance(bit, int) and bit in driver:
                        value = level(bit)
                        histogram[value] += 1
                        if value > deepest:
                            deepest, ends = value, defaultdict(int)
                        if value == deepest:
                            ends[group] += 1
        for port, info in self.ports.items():
            if info["direction"] == "output":
                for bit in info["bits"]:
                    if isinstance(bit, int) and bit in driver:
                        value = level(bit)
                        histogram[value] += 1
                        if value > deepest:
                            deepest, ends = value, defaultdict(int)
                        if value == deepest:
                            ends[f"{self.top_module} output {port}"] += 1
        return deepest, ends, histogram

    def group_label(self, group):
        registers = sorted(self.members.get(group, {}).items(), key=lambda item: (-item[1], item[0]))
        shown = ", ".join(name.rsplit(".", 1)[-1] for name, _ in registers[:3])
        if len(registers) > 3:
            shown += f" +{len(registers) - 3}"
        instances = sorted(self.placed.get(group, set()) - {"", "?"})
        where = ""
        if len(instances) == 1 and "?" not in self.placed[group]:
            where = f" in {instances[0]}"
        elif len(instances) > 1:
            where = f" in {len(instances)} instances"
        return f"{group}{where}" + (f" ({shown})" if shown else "")


def print_table(title, rows, counts, width_limit=110):
    width = min(max([len(title)] + [len(text) for text, _ in rows]), width_limit)
    print(f"{title:<{width}} " + " ".join(f"{column:>8}" for column in COLUMNS))
    for text, row in rows:
        print(f"{text[:width]:<{width}} " + " ".join(f"{row[column]:8.0f}" for column in COLUMNS))
    print(f"{'total':<{width}} " + " ".join(f"{counts[column]:8d}" for column in COLUMNS))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="unit netlists written by flow/synth_unit.tcl")
    parser.add_argument("--top", type=int, default=15, help="function groups shown per unit, 0 for all")
    parser.add_argument("--sort", choices=COLUMNS, default="LUT4")
    parser.add_argument("--registers", action="store_true", help="one function group per register")
    parser.add_argument("--depth", action="store_true", help="also print the deepest combinational chain")
    args = parser.parse_args()

    def order(item):
        return (-round(item[1][args.sort], 3), -round(item[1]["FF"], 3), item[0])

    status = 0
    for path in args.netlists:
        try:
            unit = Unit(path, args.registers)
            unit.breakdown()
        except BreakdownError as error:
            print(f"area_breakdown: {error}", file=sys.stderr)
            status = 1
            continue

        print(f"== {unit.name} ==")
        print()
        modules = [(f"{module} x{unit.instances[module]}", row) for module, row in sorted(unit.by_module.items(), key=order)]
        print_table("module, instances", modules, unit.counts)
        print()
        groups = sorted(unit.by_group.items(), key=order)
        shown = groups[:args.top] if args.top else groups
        rows = [(unit.group_label(group), row) for group, row in shown]
        rest = groups[len(shown):]
        if rest:
            rows.append((f"{len(rest)} more groups", {column: sum(row[column] for _, row in rest) for column in COLUMNS}))
        print_table("function (always block or memory, main registers)", rows, unit.counts)
        print()
        if args.depth:
            deepest, ends, histogram = unit.depth()
            spread = ", ".join(f"{levels}: {histogram[levels]}" for levels in range(deepest, max(deepest - 3, 0), -1))
            print(f"sink bits by levels ({spread})")
            print(f"deepest chain: {deepest} levels, ending at {sum(ends.values())} bits:")
            for group, count in sorted(ends.items(), key=lambda item: (-item[1], item[0])):
                print(f"  {count:5d}  {group}")
            print()
    return status


if __name__ == "__main__":
    sys.exit(main())
