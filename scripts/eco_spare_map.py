#!/usr/bin/env python3
"""Spare-gate mapping of an ECO cone"""

import argparse
import gzip
import os
import re
import subprocess
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIB_GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"))


def tcl_items(text):
    """Items of a Tcl list whose items are all braced."""
    items, depth, start = [], 0, None
    for index, char in enumerate(text):
        if char == "{":
            if depth == 0:
                start = index + 1
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                items.append(text[start:index])
        elif depth == 0 and not char.isspace():
            sys.exit(f"FAIL: unbraced item in the patch near '{text[index:index + 40]}'")
    if depth != 0:
        sys.exit("FAIL: unbalanced braces in the patch")
    return items


def tcl_value(text):
    """A braced Tcl item as nested Python lists, leaves as strings."""
    if "{" not in text:
        return text
    return [tcl_value(item) for item in tcl_items(text)]


def read_patch(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("eco_cells", "eco_registers"):
        match = re.search(r"^set " + name + r" \{\n(.*?)^\}", text, re.M | re.S)
        if not match:
            sys.exit(f"FAIL: no list {name} in {path}")
        found[name] = [tcl_value(item) for item in tcl_items(match.group(1))]
    return found["eco_cells"], found["eco_registers"]


def liberty_cells(names, vt):
    """Cell groups of the SS library of one threshold voltage, by name."""
    wanted = {f"{name}_ASAP7_75t_{vt[0] if vt != 'SLVT' else 'SL'}" for name in names}
    header, cells = None, {}
    for group, stamp in LIB_GROUPS:
        path = f"{LIB_DIR}/asap7sc7p5t_{group}_{vt}_SS_nldm_{stamp}.lib.gz"
        with gzip.open(path, "rt") as handle:
            text = handle.read()
        first = re.search(r"^\s*cell\s*\(", text, re.M)
        if header is None:
            header = text[:first.start()]
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            if match.group(1) not in wanted:
                continue
            depth, index = 0, match.end() - 1
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            cells[match.group(1)] = text[match.start():index + 1]
    missing = wanted - set(cells)
    if missing:
        sys.exit(f"FAIL: no liberty cell for {sorted(missing)}")
    return header + "\n".join(cells[name] for name in sorted(cells)) + "\n}\n"


def reference_key(reference):
    return " ".join(reference) if isinstance(reference, list) else reference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="cone patch that scripts/eco_cone.py wrote")
    parser.add_argument("--spares", required=True, help="file of free spare masters, one a line")
    parser.add_argument("--prefix", default="eco", help="prefix of new net names")
    parser.add_argument("--out", required=True, help="Tcl patch to write, on spare masters only")
    args = parser.parse_args()
    work = os.path.splitext(args.out)[0]

    # Read the cone and the free spares
    cells, registers = read_patch(args.patch)
    with open(args.spares) as handle:
        spare_masters = [line.strip() for line in handle if line.strip()]
    free = {}
    for master in spare_masters:
        free[master] = free.get(master, 0) + 1
    vts = {re.sub(r"^.*_ASAP7_75t_", "", master) for master in free}
    if len(vts) != 1:
        sys.exit(f"FAIL: the spares are not of one threshold voltage: {sorted(vts)}")
    vt = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[vts.pop()]
    print(f"eco-spare-map: {len(cells)} cone cells, {len(registers)} registers, "
          f"{len(spare_masters)} free spares of {len(free)} types")

    # Write the cone as a module, with each outside net a port
    inputs, wires, outputs, port_reference = {}, set(), {}, {}
    body = []
    for name, master, source, connections in cells:
        pins = []
        for pin, reference in connections:
            kind = reference[0]
            if kind == "new":
                wires.add(reference[1])
                pins.append(f".{pin}({reference[1]})")
            elif kind == "const":
                pins.append(f".{pin}(1'b{reference[1]})")
            else:
                port = inputs.setdefault(reference_key(reference), f"cone_in_{len(inputs)}")
                port_reference[port] = reference
                pins.append(f".{pin}({port})")
        body.append(f"  {master} {name} ({', '.join(pins)});")
    for index, (flop, reference) in enumerate(registers):
        if reference[0] != "new":
            sys.exit(f"FAIL: register {flop} takes {reference} directly, which needs no cone")
        outputs[flop] = f"cone_out_{index}"
        body.append(f"  assign cone_out_{index} = {reference[1]};")
    module = ["module cone (" + ", ".join(list(inputs.values()) + list(outputs.values())) + ");"]
    module += [f"  input {port};" for port in inputs.values()]
    module += [f"  output {port};" for port in outputs.values()]
    module += [f"  wire {wire};" for wire in sorted(wires)]
    module += body + ["endmodule", ""]
    with open(work + "_cone.v", "w") as handle:
        handle.write("\n".join(module))

    # Write a library of the spare types alone. ABC's mapper needs a buffer
    # in the library, so BUFx2 goes in too, and any that it places is taken
    # out again as a wire.
    spare_lib = work + "_spares.lib"
    types = sorted({re.sub(r"_ASAP7_75t_\w+$", "", master) for master in free})
    with open(spare_lib, "w") as handle:
        handle.write(liberty_cells(types + ["BUFx2"], vt))

    # Map the cone's function onto the spare types
    masters = sorted({master for _, master, _, _ in cells})
    script = []
    for cell_vt in ("LVT", "RVT", "SLVT"):
        for group, stamp in LIB_GROUPS:
            script.append(f"read_liberty -ignore_miss_func {LIB_DIR}/asap7sc7p5t_{group}_{cell_vt}_SS_nldm_{stamp}.lib.gz")
    script += [
        f"read_verilog {work}_cone.v",
        "hierarchy -top cone",
        "flatten",
        "opt -full",
        "techmap",
        "opt -full",
        f"abc -liberty {spare_lib}",
        "opt_clean -purge",
        "stat",
        f"write_verilog -noattr -noexpr {work}_mapped.v",
    ]
    print(f"eco-spare-map: mapping the cone of {', '.join(masters)} onto {', '.join(types)}")
    result = subprocess.run(["yosys", "-q", "-l", work + "_yosys.log", "-p", "; ".join(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL: yosys could not map the cone: {result.stdout[-2000:]}{result.stderr[-2000:]}")

    # Read the mapped cells back
    with open(work + "_mapped.v") as handle:
        mapped = handle.read()
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", mapped, re.M))
    for master, inst, pins in re.findall(r"^\s*(BUFx2_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", mapped, re.M | re.S):
        buffer_pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        aliases[buffer_pins["Y"]] = buffer_pins["A"]
    new_nets = {}

    def reference(net):
        net = net.lstrip("\\")
        if net in port_reference:
            return port_reference[net]
        if net in aliases:
            return reference(aliases[net])
        if re.fullmatch(r"1'b[01]", net):
            sys.exit(f"FAIL: the mapped cone needs the constant {net}, which no spare gives")
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}_net_{len(new_nets)}"
        return ["new", new_nets[net]]

    out_cells, used = [], {}
    for master, inst, pins in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", mapped, re.M | re.S):
        if master.startswith("BUFx2_"):
            continue
        connections = [[pin, reference(net)] for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)]
        used[master] = used.get(master, 0) + 1
        out_cells.append([f"{args.prefix}_{len(out_cells)}", master, inst.lstrip("\\"), connections])
    out_registers = []
    for flop, port in outputs.items():
        target = reference(port)
        if target[0] != "new":
            sys.exit(f"FAIL: the mapped cone passes {target} straight to {flop}, which needs no gate")
        out_registers.append([flop, target])
    for master, count in sorted(used.items()):
        print(f"eco-spare-map: {count} x {master} of {free.get(master, 0)} free")
    short = {master: count for master, count in used.items() if count > free.get(master, 0)}
    if short:
        sys.exit(f"FAIL: the mapped cone needs more spares than are free: {short}")

    # Write the patch as Tcl lists
    def tcl(item):
        if isinstance(item, list):
            return "{" + " ".join(tcl(part) for part in item) + "}"
        return "{" + item + "}"

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_spare_map.py from {args.patch}\n")
        handle.write("set eco_cells {\n")
        for cell in out_cells:
            handle.write(f"  {tcl(cell)}\n")
        handle.write("}\nset eco_registers {\n")
        for line in out_registers:
            handle.write(f"  {tcl(line)}\n")
        handle.write("}\n")
    print(f"eco-spare-map: {len(out_cells)} spare gates, {len(new_nets)} new nets, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
