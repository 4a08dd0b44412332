# Functional ECO cone cutter
import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")


# Read pin directions and bus widths from the LEF files
def read_lef(paths):
    directions = defaultdict(dict)
    blocks = set()
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                blocks.add(master)
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    return directions, blocks


# Turn a Verilog name into the form that OpenROAD keeps in its database
def db_name(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


# Give a name that is safe for a new net or cell
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    name = re.sub(r"[^A-Za-z0-9_.]", "_", name).strip("_")
    return "eco_" + name


# Strip the cell type that Yosys appends to a flop's name
def register(name):
    return name.split("$", 1)[0]


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    for part in parts:
        if re.match(r"^\d+'[bhd]", part) or (":" in part and not part.startswith("\\")):
            sys.exit(f"cut-cones: FAIL, unsupported net expression {part}")
    return parts


# Parse the flat netlist that Yosys writes
def read_netlist(path, directions):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.index("endmodule")]
    ports = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            direction, _, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] in ("wire", "reg", "assign"):
            if words[0] == "assign":
                sys.exit(f"cut-cones: FAIL, assign statements are not supported: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            sys.exit(f"cut-cones: FAIL, cannot read statement {statement[:80]}")
        master, name, connections = match.groups()
        if master not in directions:
            sys.exit(f"cut-cones: FAIL, no LEF for {master}")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections, flags=re.S):
            bits = split_bits(expression)
            if len(bits) == 1 and pin in directions[master]:
                pins[pin] = bits[0].strip()
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit.strip()
        cells[name.strip()] = (master, pins)
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--instances", required=True, help="instance names of the database, one a line")
    parser.add_argument("--ports", nargs="+", required=True, help="output ports whose cones are replaced")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    directions, blocks = read_lef(options.lef)
    ports, cells = read_netlist(options.netlist, directions)
    print(f"cut-cones: {len(cells)} cells and {len(ports)} port bits in {options.netlist}")

    # Index drivers
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                driver[net] = (name, pin)

    existing = set()
    for line in open(options.instances):
        existing.add(register(line.rstrip("\n")))

    # Find the new registers
    flops = {name for name, (master, _) in cells.items() if SEQUENTIAL.match(master)}
    new_flops = sorted(name for name in flops if register(db_name(name)) not in existing)
    print(f"cut-cones: {len(flops)} registers, {len(new_flops)} not in the database")

    # Find the ports whose cones are replaced
    roots = []
    for pattern in options.ports:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = sorted((name for name, direction in ports.items() if direction == "output" and regex.match(name)),
                         key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if not matched:
            sys.exit(f"cut-cones: FAIL, no output port matches {pattern}")
        roots.extend(matched)

    # Walk each cone back to registers, ports, clock gates and macros
    copied = set()
    boundary = {}
    pending = [cells[name][1]["D"] for name in new_flops] + roots
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if ports.get(net) == "output" and net not in roots:
            boundary[net] = ("port", net)
            continue
        if net not in driver:
            if ports.get(net) == "input":
                boundary[net] = ("port", net)
                continue
            sys.exit(f"cut-cones: FAIL, net {net} has no driver")
        name, pin = driver[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            boundary[net] = ("register", name, pin)
            continue
        if GATE.match(master) or master in blocks:
            boundary[net] = ("gate" if GATE.match(master) else "macro", name, pin)
            continue
        copied.add(name)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "INPUT":
                pending.append(input_net)

    # Find each new register's clock source
    clocks = {}
    for name in new_flops:
        net = cells[name][1]["CLK"]
        if net in driver and GATE.match(cells[driver[net][0]][0]):
            clocks[name] = ("gate", driver[net][0])
        elif ports.get(net) == "input":
            clocks[name] = ("port", net)
        else:
            sys.exit(f"cut-cones: FAIL, register {name} is clocked by neither a port nor a clock gate")

    # Write the cones as Tcl data
    with open(options.out, "w") as out:
        out.write("# Cones cut from the patched netlist\n")
        out.write("set eco_cells {}\nset eco_flops {}\nset eco_boundary {}\nset eco_roots {}\n")
        for name in sorted(copied):
            master, pins = cells[name]
            connections = " ".join(f"{pin} {{{db_name(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"lappend eco_cells [list {plain(name)} {master} {{{connections}}}]\n")
        for name in new_flops:
            master, pins = cells[name]
            kind, source = clocks[name]
            out.write(f"lappend eco_flops [list {{{db_name(name)}}} {master} {{{db_name(pins['D'])}}} "
                      f"{{{db_name(pins['QN'])}}} {kind} {{{db_name(source)}}}]\n")
        for net, entry in sorted(boundary.items()):
            fields = " ".join(f"{{{db_name(field)}}}" for field in entry[1:])
            out.write(f"dict set eco_boundary {{{db_name(net)}}} [list {entry[0]} {fields}]\n")
        for port in roots:
            net = db_name(port)
            out.write(f"lappend eco_roots [list {{{port}}} {{{net}}}]\n")
        out.write("set eco_net_names {}\n")
        for net in sorted(seen | {cells[name][1]["QN"] for name in new_flops}
                          | {net for name in copied for net in cells[name][1].values()}):
            out.write(f"dict set eco_net_names {{{db_name(net)}}} {plain(net)}\n")

    kinds = defaultdict(int)
    for entry in boundary.values():
        kinds[entry[0]] += 1
    print(f"cut-cones: {len(copied)} cells in the cones of {len(new_flops)} new registers and {len(roots)} ports")
    print("cut-cones: cut at " + ", ".join(f"{count} {kind} nets" for kind, count in sorted(kinds.items())))
    print(f"cut-cones: wrote {options.out}")


if __name__ == "__main__":
    main()
