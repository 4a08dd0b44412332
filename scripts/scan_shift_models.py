#!/usr/bin/env python3
# Cell models from the ASAP7 Liberty files
import argparse
import gzip
import os
import re
import sys

FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(L|R|SL)$")


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def find_libraries(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    paths = []
    for family in FAMILIES:
        found = [name for name in os.listdir(folder)
                 if name.startswith(f"asap7sc7p5t_{family}_RVT_TT_nldm_")]
        if len(found) != 1:
            sys.exit(f"scan-shift: expected one RVT TT Liberty file for {family}, found {found}")
        paths.append(os.path.join(folder, found[0]))
    return paths


def read_cells(path, wanted):
    """Collect pins, functions and state groups of the wanted cells."""
    with open_liberty(path) as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1))
              for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    starts.append((len(text), None))
    cells = {}
    for (start, name), (end, _) in zip(starts, starts[1:]):
        if name in wanted:
            cells[name] = read_cell(text[start:end])
    return cells


PIN = re.compile(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
GROUP = re.compile(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
KEYS = ("pin", "ff", "latch", "direction", "function", "clocked_on", "next_state",
        "clear", "preset", "data_in", "enable", "clock_gating_integrated_cell")


def read_cell(text):
    cell = {"pins": {}, "groups": [], "gating": None}
    pin = None
    group = None
    depth = 0
    pin_depth = group_depth = -1
    for line in text.splitlines():
        line = line.strip()
        if line.startswith(KEYS):
            match = PIN.match(line)
            group_match = GROUP.match(line)
            attribute = ATTRIBUTE.match(line)
            if match and depth == 1:
                pin = {"direction": None, "function": None}
                cell["pins"][match.group(1)] = pin
                pin_depth = depth
            elif group_match and depth == 1:
                group = {"kind": group_match.group(1), "names": group_match.group(2, 3)}
                cell["groups"].append(group)
                group_depth = depth
            elif attribute:
                key, value = attribute.group(1), attribute.group(2).strip()
                if pin is not None and depth == pin_depth + 1 and key in ("direction", "function"):
                    pin[key] = value
                elif group is not None and depth == group_depth + 1:
                    group[key] = value
                elif depth == 1 and key == "clock_gating_integrated_cell":
                    cell["gating"] = value
        if "{" in line or "}" in line:
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if group is not None and depth <= group_depth:
                group = None
    return cell


def expression(function):
    """Translate a Liberty function to Verilog."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    if not re.fullmatch(r"[\w\s~&|^()']*", text) or "'" in text.replace("1'b", ""):
        raise ValueError(f"unsupported function {function!r}")
    return text


def model(name, cell):
    pins = {pin: info for pin, info in cell["pins"].items() if info["direction"] != "internal"}
    ports = ", ".join(pins)
    lines = [f"module {name} ({ports});"]
    for pin, info in pins.items():
        if info["direction"] not in ("input", "output"):
            raise ValueError(f"pin {pin} has direction {info['direction']}")
        lines.append(f"    {info['direction']} {pin};")

    # Clock gate with its test enable ahead of the latch
    if cell["gating"] is not None:
        if cell["gating"] != "latch_posedge_precontrol" or set(pins) != {"CLK", "ENA", "SE", "GCLK"}:
            raise ValueError(f"unsupported clock gate {cell['gating']}")
        lines += [
            "    reg IQ;",
            "    always @(CLK or ENA or SE)",
            "        if (!CLK) IQ = ENA | SE;",
            "    assign GCLK = CLK & IQ;",
            "endmodule",
        ]
        return "\n".join(lines)

    for group in cell["groups"]:
        state, inverse = group["names"]
        lines.append(f"    reg {state};")
        if any(re.search(rf"\b{inverse}\b", info["function"] or "") for info in pins.values()):
            lines.append(f"    wire {inverse} = ~{state};")
        if group["kind"] == "ff":
            clock = expression(group["clocked_on"])
            lines.append(f"    wire {state}_clock = {clock};")
            events = [f"posedge {state}_clock"]
            body = f"{state} <= {expression(group['next_state'])};"
            for key, value in (("preset", "1'b1"), ("clear", "1'b0")):
                if key in group:
                    lines.append(f"    wire {state}_{key} = {expression(group[key])};")
                    events.append(f"posedge {state}_{key}")
                    body = f"if ({state}_{key}) {state} <= {value}; else {body}"
            lines.append(f"    always @({' or '.join(events)})")
            lines.append(f"        {body}")
        else:
            if "preset" in group or "clear" in group:
                raise ValueError("latch with preset or clear")
            lines.append("    always @*")
            lines.append(f"        if ({expression(group['enable'])}) {state} <= {expression(group['data_in'])};")
    for pin, info in pins.items():
        if info["direction"] != "output":
            continue
        if info["function"] is None:
            raise ValueError(f"output {pin} has no function")
        lines.append(f"    assign {pin} = {expression(info['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # List the cells of the netlist
    used = set()
    with open(arguments.netlist) as handle:
        for line in handle:
            used.update(re.findall(r"(?:^|;)\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", line))
    base = {}
    for name in used:
        prefix, _ = SUFFIX.match(name).groups()
        base[name] = prefix + "R"
    print(f"scan-shift: {len(used)} cell types in the netlist")

    # Read the RVT functions, which every threshold shares
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    cells = {}
    for path in find_libraries(platform):
        cells.update(read_cells(path, set(base.values())))
    missing = sorted(name for name in used if base[name] not in cells)
    if missing:
        sys.exit(f"scan-shift: no Liberty function for {', '.join(missing)}")

    # Write one module per cell and threshold
    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(used):
            try:
                handle.write(model(name, cells[base[name]]) + "\n\n")
            except (KeyError, ValueError) as error:
                sys.exit(f"scan-shift: cannot model {name}: {error}")
    print(f"scan-shift: wrote {arguments.output}")


if __name__ == "__main__":
    main()
