#!/usr/bin/env python3
"""M1 change check of a metal-only change.

Usage: m1_change_check.py BEFORE.def AFTER.def PLAN.csv

Compares the routing shapes on M1 of two DEFs of the same block: wire
segments and patches on M1, and every via with M1 among its layers, net by
net. The supply and fill wiring (SPECIALNETS) must be equal, line for line
in any order. Each M1 shape that was added or removed must belong to a net
that the plan names (tie nets included) and lie inside the outline of a cell
on that net, since a changed net is routed again whole. Prints one line a finding and 'm1-change: PASS' or
'm1-change: FAIL (...)', and exits 1 on a failure or on a line that it
cannot read.
"""
import csv
import os
import re
import sys
from collections import Counter


def fail(message):
    print("m1-change: FAIL (%s)" % message)
    sys.exit(1)


def sections(path):
    """Return the DEF's units, components, vias, nets and special nets text."""
    text = {}
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "VIAS", "NETS", "SPECIALNETS") and current is None:
                current = word
                text[current] = []
                continue
            if current and line.startswith("END " + current):
                current = None
                continue
            if current:
                text[current].append(line)
            elif word == "UNITS":
                text["UNITS"] = int(line.split()[3])
    for name in ("UNITS", "COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in text:
            fail("no %s section in %s" % (name, path))
    return text


def statements(lines):
    """Yield (name, text) for each '- NAME ... ;' statement."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            statement = " ".join(buffer)
            buffer = []
            if not statement.startswith("- "):
                fail("unread statement: " + statement[:80])
            yield statement.split()[1], statement
    if buffer:
        fail("unterminated statement: " + " ".join(buffer)[:80])


def m1_vias(text):
    """Names of the DEF's own vias that have M1 among their layers."""
    names = set()
    for name, statement in statements(text.get("VIAS", [])):
        if re.search(r"\bLAYERS M1\b|\bRECT M1\b", statement):
            names.add(name)
    return names


def m1_shapes(statement, vias_on_m1, net):
    """The M1 shapes of one net's routing, as hashable tuples."""
    shapes = []
    match = re.search(r"\+ ROUTED (.*?)(?=\s\+ [A-Z]|\s;$)", statement)
    if not match:
        return shapes
    for part in re.split(r"\sNEW\s", match.group(1)):
        tokens = re.findall(r"\(|\)|[^\s()]+", part)
        if not tokens:
            fail("empty routing statement in net " + net)
        layer = tokens[0]
        points = []
        index = 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) < 2:
                    fail("unread point in net %s: %s" % (net, part[:80]))
                x = last[0] if values[0] == "*" and last else values[0]
                y = last[1] if values[1] == "*" and last else values[1]
                if "*" in (x, y):
                    fail("point without a former one in net %s: %s" % (net, part[:80]))
                last = (int(x), int(y))
                points.append(last)
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                values = [int(value) for value in tokens[index + 2:end]]
                if len(values) != 4 or last is None:
                    fail("unread patch in net %s: %s" % (net, part[:80]))
                if layer == "M1":
                    shapes.append(("patch", last[0] + values[0], last[1] + values[1],
                                   last[0] + values[2], last[1] + values[3]))
                index = end + 1
            elif token in ("TAPER", "VIRTUAL", "MASK") or token.startswith("TAPERRULE"):
                index += 2 if token in ("TAPERRULE", "MASK") else 1
            elif re.match(r"[A-Za-z_]", token):
                if last is None:
                    fail("via without a point in net %s: %s" % (net, part[:80]))
                if layer == "M1" or token in vias_on_m1 or token.startswith("VIA12"):
                    shapes.append(("via", token, last[0], last[1]))
                index += 1
            else:
                fail("unread token %s in net %s" % (token, net))
        if layer == "M1":
            for start, end in zip(points, points[1:]):
                shapes.append(("wire",) + start + end)
    return shapes


def read(path):
    text = sections(path)
    vias_on_m1 = m1_vias(text)
    nets = {}
    pins = {}
    for net, statement in statements(text["NETS"]):
        nets[net] = Counter(m1_shapes(statement, vias_on_m1, net))
        head = statement.split(" + ", 1)[0]
        pins[net] = {inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"}
    components = {}
    for name, statement in statements(text["COMPONENTS"]):
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            components[name] = (statement.split()[2], int(match.group(1)), int(match.group(2)), match.group(3))
    special = Counter(line.strip() for line in text["SPECIALNETS"])
    return text["UNITS"], nets, pins, components, special


def macro_sizes():
    """Cell sizes in um from the kit's LEFs."""
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {}
    for name in os.listdir(folder):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(folder, name)) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no cell sizes in " + folder)
    return sizes


def main():
    if len(sys.argv) != 4:
        fail("usage: m1_change_check.py BEFORE.def AFTER.def PLAN.csv")
    before_path, after_path, plan_path = sys.argv[1:]
    with open(plan_path) as handle:
        rows = list(csv.DictReader(line for line in handle if line.strip() and not line.startswith("#")))
    if not rows:
        fail("no rows in " + plan_path)
    plan_cells = {row["instance"] for row in rows}
    plan_nets = {row[key] for row in rows for key in ("net", "before") if row[key]}
    print("m1-change: plan of %d cells and %d nets" % (len(plan_cells), len(plan_nets)))

    units, before, before_pins, before_cells, before_special = read(before_path)
    units_after, after, after_pins, after_cells, after_special = read(after_path)
    if units != units_after:
        fail("database units differ: %d and %d" % (units, units_after))
    print("m1-change: %d and %d nets read, %d and %d M1 shapes" % (
        len(before), len(after), sum(sum(c.values()) for c in before.values()),
        sum(sum(c.values()) for c in after.values())))
    if before_special != after_special:
        fail("supply and fill wiring differ: %d lines only before, %d only after" % (
            sum((before_special - after_special).values()), sum((after_special - before_special).values())))
    print("m1-change: supply and fill wiring equal, %d lines" % sum(after_special.values()))

    # Outlines of the cells on the plan's nets, before or after the change
    # A net that the plan changes is routed again whole, so the vias at its
    # other pins can move too.
    sizes = macro_sizes()
    for name in sorted(plan_cells):
        if name not in after_cells:
            fail("plan cell %s not placed in %s" % (name, after_path))
    outlines = {}
    for net in sorted(plan_nets):
        outlines[net] = []
        for name in sorted(before_pins.get(net, set()) | after_pins.get(net, set())):
            if before_cells.get(name) != after_cells.get(name):
                fail("cell %s on plan net %s moved or changed" % (name, net))
            master, x, y, orient = after_cells[name]
            if master not in sizes:
                fail("no size of %s" % master)
            width, height = (round(value * units) for value in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            outlines[net].append((name, x, y, x + width, y + height))
    print("m1-change: %d cells on the plan's nets" % len({o[0] for boxes in outlines.values() for o in boxes}))

    def inside(shape, net):
        if shape[0] == "via":
            xs, ys = [shape[2]], [shape[3]]
        else:
            xs, ys = [shape[1], shape[3]], [shape[2], shape[4]]
        for name, x1, y1, x2, y2 in outlines.get(net, []):
            if all(x1 <= x <= x2 for x in xs) and all(y1 <= y <= y2 for y in ys):
                return name
        return None

    added = removed = 0
    faults = []
    at_cells = Counter()
    for net in sorted(set(before) | set(after)):
        old = before.get(net, Counter())
        new = after.get(net, Counter())
        for change, shapes in (("added", new - old), ("removed", old - new)):
            for shape, count in shapes.items():
                if change == "added":
                    added += count
                else:
                    removed += count
                cell = inside(shape, net)
                if net not in plan_nets or cell is None:
                    faults.append("%s %s on %s at %s" % (change, shape[0], net, shape[1:]))
                else:
                    at_cells[cell] += count
    for fault in faults[:10]:
        print("m1-change: outside the plan: " + fault)
    print("m1-change: %d M1 shapes added and %d removed, at %s" % (
        added, removed, ", ".join("%s %d" % item for item in sorted(at_cells.items())) or "no cell"))
    if faults:
        fail("%d M1 shape changes off the plan's nets or away from their cells" % len(faults))
    print("m1-change: PASS (every M1 change is on a plan net, inside a cell on that net)")


main()
