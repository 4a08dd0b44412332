# Workload dump renamed to the pins of each net
# Verilator dumps the nets of the flat netlist by name, while read_vcd
# annotates pins and ports only. This writes the dump again with one scope for
# each instance, whose variables are its pins and reuse the code of their net,
# so that only the header changes. The variables of the netlist's own scope are
# kept as dumped, which gives the block's ports.
import argparse
import sys


def fail(message):
    sys.exit("ir-vcd: " + message)


def read_pins(path):
    nets = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) > 1:
                    nets[fields[0]] = fields[1:]
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    return nets


def main():
    parser = argparse.ArgumentParser(description="Rename the nets of a netlist dump to their pins")
    parser.add_argument("dump", help="VCD of the netlist simulation")
    parser.add_argument("pins", help="one line per net: its name in the dump, then its pins as INSTANCE/PIN")
    parser.add_argument("output", help="VCD to write")
    parser.add_argument("--scope", default="wave_packer_tb/dut", help="scope of the netlist in the dump")
    args = parser.parse_args()

    nets = read_pins(args.pins)
    want = args.scope.split("/")
    try:
        source = open(args.dump)
    except OSError as error:
        fail("cannot read %s (%s)" % (args.dump, error.strerror))

    # Read the header and keep the variables of the netlist's own scope
    preamble = []
    ports = []  # every variable of the netlist's scope
    codes = {}
    scope = []
    used = set()
    with source:
        for line in source:
            words = line.split()
            if words[:1] == ["$var"]:
                used.add(words[3])
            if words[:1] == ["$scope"]:
                scope.append(words[2])
            elif words[:1] == ["$upscope"]:
                scope.pop()
            elif words[:1] == ["$var"] and scope == want:
                code, name = words[3], words[4]
                ports.append(words)
                if name in nets:
                    codes[name] = code
            elif words[:1] == ["$enddefinitions"]:
                break
            elif not scope and words[:1] != ["$var"]:
                preamble.append(line)
        else:
            fail("%s has no $enddefinitions" % args.dump)

        # Give a new code to each kept variable whose code starts with '#'
        # OpenSTA's reader takes such a code, standing apart after a vector
        # or real value, for a time step (it stops with "stoll").
        remap = {}
        fresh = 0
        for words in ports:
            if words[3].startswith("#") and words[3] not in remap:
                while True:
                    fresh += 1
                    number, code = fresh, ""
                    while number:
                        number, digit = divmod(number, 93)
                        code += chr(34 + digit)
                    if code not in used and not code.startswith("#"):
                        break
                used.add(code)
                remap[words[3]] = code
        for words in ports:
            words[3] = remap.get(words[3], words[3])
        codes = {name: remap.get(code, code) for name, code in codes.items()}
        print("ir-vcd: %d codes that start with '#' renamed" % len(remap))

        # Group the pins by instance
        instances = {}
        port_count = 0
        for name, code in codes.items():
            for pin in nets[name]:
                if "/" not in pin:
                    port_count += 1
                    continue
                instance, _, terminal = pin.rpartition("/")
                instances.setdefault(instance, []).append((terminal, code))
        pins = sum(len(entries) for entries in instances.values())
        print("ir-vcd: %d of %d nets found in the dump, %d pins on %d instances"
              % (len(codes), len(nets), pins, len(instances)))
        if not codes:
            fail("no net of the netlist is in scope %s of %s" % (args.scope, args.dump))

        # Write the new header and copy the value changes
        with open(args.output, "w") as target:
            target.writelines(preamble)
            for name in want:
                target.write("$scope module %s $end\n" % name)
            target.writelines(" ".join(words) + "\n" for words in ports)
            for instance in sorted(instances):
                target.write("$scope module %s $end\n" % instance)
                for terminal, code in instances[instance]:
                    target.write("$var wire 1 %s %s $end\n" % (code, terminal))
                target.write("$upscope $end\n")
            for _ in want:
                target.write("$upscope $end\n")
            target.write("$enddefinitions $end\n")

            # Copy the value changes of the kept variables, with their new codes
            # The bench's own variables are not written in the header, so their
            # changes are left out.
            declared = set(words[3] for words in ports)
            dropped = 0
            for line in source:
                if line[:1] in ("b", "B", "r", "R"):
                    words = line.split()
                    if len(words) != 2:
                        fail("cannot read the value change %r" % line.strip())
                    code = remap.get(words[1], words[1])
                    if code not in declared:
                        dropped += 1
                        continue
                    line = "%s %s\n" % (words[0], code)
                elif line[:1] in ("0", "1", "x", "X", "z", "Z") and remap:
                    code = line[1:].strip()
                    if code in remap:
                        line = "%s%s\n" % (line[0], remap[code])
                target.write(line)
    print("ir-vcd: left out %d value changes of the bench's own variables" % dropped)
    print("ir-vcd: wrote %s" % args.output)


if __name__ == "__main__":
    main()
