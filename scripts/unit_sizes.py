#!/usr/bin/env python3
# Unit sizes

import argparse
import collections
import json
import re
import sys

UNITS = ["tag array", "compares", "reuse window", "queue", "allocator", "wave buffers",
         "drain buffers", "AHB and counters", "BIST", "clock gates"]

# Units of whole modules
# The memory wrappers hold only the memory test port select.
MODULE_UNIT = {
    "wave_packer": "AHB and counters",
    "wpk_reset_sync": "AHB and counters",
    "wpk_sync": "AHB and counters",
    "wpk_ahb_regs": "AHB and counters",
    "wpk_event_counters": "AHB and counters",
    "wpk_ingress": "queue",
    "wpk_wave_buffer": "wave buffers",
    "wpk_drain": "drain buffers",
    "wpk_mbist": "BIST",
    "wpk_sram_32x46": "BIST",
    "wpk_clock_gate": "clock gates",
    "wpk_reuse_lookup": "compares",
    "wpk_allocate": "allocator",
}

# Registers that form the parts of the reuse lookup and the allocator
# The first match wins, and a register left unmatched takes the module's unit.
REGISTER_UNIT = {
    "wpk_reuse_lookup": [(r"group\[\d+\]\.entry\[\d+\]\.value\b", "tag array"),
                         (r"window\.room\b", "reuse window")],
    "wpk_allocate": [(r"window\.prev_(new|reach)\b", "reuse window")],
}

# Input ports that belong to a part
PORT_UNIT = {
    "wpk_allocate": {"r2_tag_room": "reuse window"},
}

# Order for logic that feeds several parts of one module
SHARED_ORDER = ["compares", "allocator", "tag array", "reuse window", "clock gates"]


def base_name(module):
    match = re.match(r"\$paramod\\([^\\]+)\\", module)
    return match.group(1) if match else module.lstrip("\\")


def clean(name):
    return name.lstrip("\\")


def split_module(name, module, cell_kind, is_flop):
    """Charge every standard cell of one module to a unit."""
    base = base_name(name)
    default = MODULE_UNIT[base]
    patterns = REGISTER_UNIT.get(base, [])
    port_unit = PORT_UNIT.get(base, {})

    drivers = {}
    readers = collections.defaultdict(list)
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = cell_name
                else:
                    readers[bit].append(cell_name)

    # Name the flops after the wires that they drive
    bit_names = collections.defaultdict(list)
    for net, info in module["netnames"].items():
        for bit in info["bits"]:
            bit_names[bit].append(clean(net))

    def register_unit(cell_name):
        names = [clean(cell_name)]
        for bit in module["cells"][cell_name]["connections"].get("QN", []):
            names += bit_names.get(bit, [])
        for pattern, unit in patterns:
            if any(re.match(pattern, text) for text in names):
                return unit
        return default

    fixed = {}
    for cell_name, cell in module["cells"].items():
        kind = cell_kind(cell["type"])
        if kind == "macro":
            continue
        if kind == "module":
            fixed[cell_name] = "clock gates" if base_name(cell["type"]) == "wpk_clock_gate" else default
        elif is_flop(cell["type"]):
            fixed[cell_name] = register_unit(cell_name) if patterns else default

    output_bits = set()
    input_unit = {}
    for port, info in module["ports"].items():
        for bit in info["bits"]:
            if isinstance(bit, str):
                continue
            if info["direction"] == "output":
                output_bits.add(bit)
            else:
                input_unit[bit] = port_unit.get(port)

    logic = [c for c in module["cells"] if c not in fixed and cell_kind(module["cells"][c]["type"]) == "cell"]

    def outputs(cell_name):
        cell = module["cells"][cell_name]
        directions = cell.get("port_directions", {})
        return [b for p, bits in cell["connections"].items() if directions.get(p) == "output"
                for b in bits if not isinstance(b, str)]

    def inputs(cell_name):
        cell = module["cells"][cell_name]
        directions = cell.get("port_directions", {})
        return [b for p, bits in cell["connections"].items() if directions.get(p) != "output"
                for b in bits if not isinstance(b, str)]

    # Collect the units at the end points of each logic cell
    sys.setrecursionlimit(100000)
    ends = {}

    def end_units(cell_name):
        if cell_name in ends:
            return ends[cell_name]
        ends[cell_name] = set()
        found = set()
        for bit in outputs(cell_name):
            if bit in output_bits:
                found.add(default)
            for reader in readers.get(bit, []):
                if reader in fixed:
                    found.add(fixed[reader])
                elif reader in module["cells"] and cell_kind(module["cells"][reader]["type"]) == "cell":
                    found |= end_units(reader)
                else:
                    found.add(default)
        ends[cell_name] = found
        return found

    # Collect the units at the start points of each logic cell
    starts = {}

    def start_units(cell_name):
        if cell_name in starts:
            return starts[cell_name]
        starts[cell_name] = set()
        found = set()
        for bit in inputs(cell_name):
            if bit in input_unit:
                found.add(input_unit[bit])
            driver = drivers.get(bit)
            if driver is None:
                continue
            if driver in fixed:
                found.add(fixed[driver])
            elif cell_kind(module["cells"][driver]["type"]) == "cell":
                found |= start_units(driver)
            else:
                found.add(None)
        starts[cell_name] = found
        return found

    charged = dict(fixed)
    shared = 0
    for cell_name in logic:
        found = end_units(cell_name) or {default}
        if len(found) == 1:
            charged[cell_name] = next(iter(found))
            continue
        shared += 1
        sources = start_units(cell_name)
        if len(sources) == 1 and None not in sources and sources <= found:
            charged[cell_name] = next(iter(sources))
        else:
            charged[cell_name] = min(found, key=lambda unit: SHARED_ORDER.index(unit)
                                     if unit in SHARED_ORDER else len(SHARED_ORDER))

    counts = collections.Counter()
    for cell_name, unit in charged.items():
        if cell_kind(module["cells"][cell_name]["type"]) == "cell":
            counts[unit] += 1
    return counts, shared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--flat-stat", help="statistics of the flat synthesis (synth_stat.txt)")
    parser.add_argument("--table", help="write the unit table to this file")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)["modules"]

    library = {n for n, m in design.items() if "liberty_cell" in m.get("attributes", {})}

    def cell_kind(cell_type):
        if cell_type.startswith("fakeregfile"):
            return "macro"
        if cell_type in library:
            return "cell"
        return "module"

    def is_flop(cell_type):
        return cell_type.startswith(("DFF", "DHL", "DLL", "ICG"))

    top = next(n for n in design if base_name(n) == "wave_packer" and "blackbox" not in design[n].get("attributes", {}))

    # Count the cells of every module instance
    print("unit-sizes: cells per module instance")
    per_module = {}
    shared = {}
    rows = []

    def walk(name, path, depth):
        module = design[name]
        if name not in per_module:
            per_module[name], shared[name] = split_module(name, module, cell_kind, is_flop)
        own = sum(1 for c in module["cells"].values() if cell_kind(c["type"]) == "cell")
        total = own
        children = []
        for cell_name, cell in module["cells"].items():
            if cell_kind(cell["type"]) == "module":
                children.append((clean(cell_name), cell["type"]))
        for child_name, child_type in sorted(children):
            total += walk(child_type, f"{path}.{child_name}", depth + 1)
        rows.append((depth, path, base_name(name), own, total))
        return total

    walk(top, "wave_packer", 0)
    for depth, path, module, own, total in sorted(rows, key=lambda row: row[1]):
        print(f"  {path:48s} {module:20s} {own:7,d} own {total:7,d} with submodules")

    # Sum the units over the instances
    units = collections.Counter()

    def add(name):
        units.update(per_module[name])
        for cell in design[name]["cells"].values():
            if cell_kind(cell["type"]) == "module":
                add(cell["type"])

    add(top)
    for name, count in shared.items():
        if base_name(name) in REGISTER_UNIT:
            parts = ", ".join(f"{unit} {cells:,d}" for unit, cells in sorted(per_module[name].items()))
            print(f"unit-sizes: {base_name(name)} splits into {parts}, {count:,d} cells feeding more than one part")

    # Read the flat figure without the memories
    flat = None
    if args.flat_stat:
        with open(args.flat_stat) as handle:
            text = handle.read()
        cells = re.search(r"^\s+(\d+)\s+\S+\s+cells$", text, re.M)
        macros = re.findall(r"^\s+(\d+)\s+\S+\s+fakeregfile_\w+$", text, re.M)
        if not cells:
            sys.exit(f"unit-sizes: no cell count in {args.flat_stat}")
        flat = int(cells.group(1)) - sum(int(count) for count in macros)

    total = sum(units.values())
    lines = [f"{'unit':20s} {'cells':>7s} {'share':>6s}"]
    for unit in UNITS:
        lines.append(f"{unit:20s} {units[unit]:7,d} {100.0 * units[unit] / total:5.1f}%")
    lines.append(f"{'total':20s} {total:7,d}")
    if flat:
        lines.append(f"{'flat synthesis':20s} {flat:7,d}")
        lines.append(f"{'difference':20s} {total - flat:+7,d} ({100.0 * (total - flat) / flat:+.1f}%)")
    table = "\n".join(lines) + "\n"
    print("unit-sizes: standard cells by unit, memories excluded")
    print(table, end="")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(table)


if __name__ == "__main__":
    main()
