#!/usr/bin/env python3
# Scan shift check

import glob
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CHAIN_LIMIT = 800
SHIFT_PERIOD_NS = 10
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SLICE = "tmr_slice"
TOP = "wabash_tmr"
block_modules = {}


class CheckError(Exception):
    pass


def say(text):
    print(f"check_scan_shift: {text}", flush=True)


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, **(env or {})))
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed, see {log}:\n  " + "\n  ".join(tail))


# Write a database as a netlist that Verilator accepts. Nets that share a
# name with an instance are renamed, and cells without logic are left out.
NETLIST_TCL = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$::env(CHECK_EDIT) ne ""} {
  puts "Applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
"""


def write_netlist(odb, netlist, log, edit="", threads=4):
    if not odb:
        raise CheckError(f"no database given for {os.path.basename(netlist)}")
    if not os.path.isfile(os.path.join(ROOT, odb)):
        raise CheckError(f"no database {odb}")
    script = os.path.join(os.path.dirname(netlist), "write_netlist.tcl")
    with open(os.path.join(ROOT, script), "w") as handle:
        handle.write(NETLIST_TCL)
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), script], log,
        {"CHECK_ODB": odb, "CHECK_EDIT": edit, "CHECK_NETLIST": netlist})


# Clock gate behaviour: the enable is held while the clock is high
ICG_MODEL = """
module {name} (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  reg enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


# Cell models: the kit's Liberty functions through yosys, the project's SRAM
# and clock gate models, and a clock gate model for every other ICG variant,
# which read_liberty leaves out
def cell_models(directory, log, start_low=False):
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("L", "R", "SL"):
            found = glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{flavour}VT_TT_nldm_2*.lib*")
            if len(found) != 1:
                raise CheckError(f"expected one {group} {flavour}VT TT library, found {len(found)}")
            libraries += found
    cells = os.path.join(directory, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; "
         f"write_verilog -noattr {cells}"], log)
    if start_low:
        start_cells_low(cells)
    own = sorted(glob.glob(os.path.join(ROOT, "tb/models/*.v")))
    own_names = {os.path.splitext(os.path.basename(path))[0] for path in own}
    gates = set()
    for library in libraries:
        opener = "zcat" if library.endswith(".gz") else "cat"
        text = subprocess.run([opener, library], capture_output=True, text=True).stdout
        gates.update(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", text))
    gate_file = os.path.join(directory, "clock_gates.v")
    with open(os.path.join(ROOT, gate_file), "w") as handle:
        for name in sorted(gates - own_names):
            handle.write(ICG_MODEL.format(name=name))
    return [cells, gate_file] + own


# Give every flop and latch Q = 0 at time zero, as Verilator starts the
# RTL's registers, so that a bench sees the same power-up state on both.
# The kit's cells keep the inverted state (IQN) in most flops.
def start_cells_low(cells):
    path = os.path.join(ROOT, cells)
    with open(path) as handle:
        modules = handle.read().split("\nendmodule")
    for index, text in enumerate(modules):
        if re.search(r"^\s*reg IQN;", text, re.M):
            modules[index] = re.sub(r"^(\s*reg \S+);", r"\1 = 1'b1;", text, flags=re.M)
        elif re.search(r"^\s*reg IQ;", text, re.M):
            modules[index] = re.sub(r"^(\s*reg \S+);", r"\1 = 1'b0;", text, flags=re.M)
    with open(path, "w") as handle:
        handle.write("\nendmodule".join(modules))


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token.split()[0]
    return token


def split_concat(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        return [net_name(part) for part in parts]
    return [net_name(expression)] if expression else []


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


# Read a netlist as openroad's write_verilog writes it
def parse_netlist(path):
    with open(os.path.join(ROOT, path)) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.M | re.S):
        module = Module(match.group(1))
        body = match.group(2)
        for direction, msb, lsb, name in re.findall(
                r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
            module.ports[name] = (direction, int(msb or 0), int(lsb or 0), bool(msb))
        for lhs, rhs in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            module.assigns.append((net_name(lhs), net_name(rhs)))
        for master, name, connections in re.findall(
                r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;\s*$", body, re.M | re.S):
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                bits = split_concat(expression)
                if len(bits) == 1 and not expression.strip().startswith("{"):
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            module.instances.append((name.strip(), master, pins))
        modules[module.name] = module
    return modules


def is_scan_flop(master):
    return master.startswith("SDFH")


def port_bits(module, name):
    direction, msb, lsb, bus = module.ports[name]
    if not bus:
        return [name]
    return [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]


# Trace every chain of a module from scan_in[k] to scan_out[k] through
# scan flops, buffers, inverters and the chains of blocks inside it. A
# chain inverts once for each scan flop (SDFH has only QN) and each
# inverter on its way.
def trace_chains(module, blocks):
    sinks = {}
    for name, master, pins in module.instances:
        if is_scan_flop(master) and "SI" in pins:
            sinks.setdefault(pins["SI"], []).append(("flop", name, pins.get("QN"), 1))
        elif re.match(r"(BUF|HB\d)", master) and "A" in pins:
            sinks.setdefault(pins["A"], []).append(("wire", name, pins.get("Y"), 0))
        elif master.startswith("INV") and "A" in pins:
            sinks.setdefault(pins["A"], []).append(("wire", name, pins.get("Y"), 1))
        elif master in blocks:
            for pin, net in pins.items():
                found = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if found:
                    chain = blocks[master][int(found.group(1))]
                    sinks.setdefault(net, []).append(
                        ("block", name, pins.get(f"scan_out[{found.group(1)}]"), chain))
    for lhs, rhs in module.assigns:
        sinks.setdefault(rhs, []).append(("wire", "assign", lhs, 0))

    chains = []
    for bit, start in enumerate(port_bits(module, "scan_in")):
        end = f"scan_out[{bit}]"
        net = start
        length = 0
        parity = 0
        members = []
        fault = ""
        while True:
            targets = []
            seen = set()
            frontier = [(net, 0)]
            while frontier:
                current, flips = frontier.pop()
                if current in seen or current is None:
                    continue
                seen.add(current)
                if current == end:
                    targets.append(("end", None, None, flips))
                for kind, name, output, extra in sinks.get(current, []):
                    if kind == "wire":
                        frontier.append((output, flips ^ extra))
                    else:
                        targets.append((kind, name, output, (flips, extra)))
            if len(targets) != 1:
                fault = f"after {length} flops the net {net} reaches {len(targets)} scan inputs or ends"
                break
            kind, name, output, flips = targets[0]
            if kind == "end":
                parity ^= flips
                break
            wire_flips, extra = flips
            parity ^= wire_flips
            if kind == "flop":
                if name in members:
                    fault = f"passes {name} twice"
                    break
                members.append(name)
                length += 1
                parity ^= 1
            else:
                block_length, block_parity, block_fault = extra
                if block_fault:
                    fault = f"block {name}: {block_fault}"
                    break
                length += block_length
                parity ^= block_parity
            net = output
        chains.append((length, parity, fault, members))
    return chains


# Verilate the slice once as a hierarchical block and instantiate it eight
# times. Flattened into the top's netlist, Verilator had not finished after
# 20 minutes; this way the top builds in about 3.
def keep_blocks(directory):
    path = os.path.join(directory, "blocks.vlt")
    with open(os.path.join(ROOT, path), "w") as handle:
        handle.write("`verilator_config\n")
        handle.write(f'hier_block -module "{SLICE}"\n')
    return path


# Cell models as libraries, so that the cells that nothing uses stay out
def libraries(models):
    return [item for model in models for item in ("-v", model)]


def verilator_command(directory, threads, blocks):
    command = ["verilator", "--binary", "--timing", "--threads", "1", "-j", str(threads), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Mdir", os.path.join(directory, "obj")]
    if blocks:
        command += ["--hierarchical", keep_blocks(directory)]
    return command


HARNESS = """`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic [CHAINS-1:0] pattern [0:CYCLES-1];
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  integer out_file;
  integer cycle;

  {module} dut (
{connections}
  );

  initial begin
    $readmemb("{pattern}", pattern);
    out_file = $fopen("{output}", "w");
    scan_in = pattern[0];
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #{half} clk = 1'b1;
      #{half} clk = 1'b0;
      $fdisplay(out_file, "%b", scan_out);
      if (cycle + 1 < CYCLES) begin
        scan_in = pattern[cycle + 1];
      end
    end
    $fclose(out_file);
    $finish;
  end

endmodule
"""


# Shift a random pattern through every chain in Verilator with scan_en high
def simulate(module, netlists, models, directory, cycles, threads):
    chains = len(port_bits(module, "scan_in"))
    connections = []
    for name, (direction, msb, lsb, bus) in sorted(module.ports.items()):
        if name == "clk":
            value = "clk"
        elif name == "scan_en":
            value = "1'b1"
        elif name == "rst_n":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    random.seed(chains * 7919 + cycles)
    rows = ["".join(random.choice("01") for _ in range(chains)) for _ in range(cycles)]
    pattern = os.path.join(ROOT, directory, "pattern.txt")
    output = os.path.join(ROOT, directory, "shift_out.txt")
    with open(pattern, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    harness = os.path.join(directory, "scan_shift_tb.sv")
    with open(os.path.join(ROOT, harness), "w") as handle:
        handle.write(HARNESS.format(chains=chains, cycles=cycles, module=module.name,
                                    connections=",\n".join(connections), pattern=pattern,
                                    output=output, half=SHIFT_PERIOD_NS // 2))
    say(f"building {module.name} in Verilator")
    hierarchical = len(netlists) > 1
    command = verilator_command(directory, threads, hierarchical)
    try:
        run(command + ["--top-module", "scan_shift_tb", harness] + netlists + libraries(models),
            os.path.join(directory, "verilator.log"))
    except CheckError:
        objects = os.path.join(directory, "obj")
        library = os.path.join(ROOT, objects, f"V{SLICE}", f"lib{SLICE}.a")
        if not hierarchical or not os.path.isfile(library):
            raise
        # Verilator's hierarchical build once archived the slice's library
        # without Vtmr_slice.o, so the link failed. Archive it again from
        # its objects and link once more.
        say("the hierarchical build failed, archiving the slice's library again and linking")
        os.remove(library)
        run(["make", "-C", os.path.join(objects, f"V{SLICE}"), "-f", f"V{SLICE}.mk", f"lib{SLICE}", "-j", str(threads)],
            os.path.join(directory, "library.log"))
        run(["make", "-C", objects, "-f", "Vscan_shift_tb.mk", "-j", str(threads)], os.path.join(directory, "link.log"))
    say(f"shifting {cycles} cycles at {SHIFT_PERIOD_NS} ns through {chains} chains")
    run([os.path.join(directory, "obj", "Vscan_shift_tb")], os.path.join(directory, "simulation.log"))
    with open(output) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles:
        raise CheckError(f"the simulation wrote {len(samples)} samples, not {cycles}")
    results = []
    for chain in range(chains):
        column = chains - 1 - chain
        sent = "".join(row[column] for row in rows)
        seen = "".join(sample[column] for sample in samples)
        inverted = sent.translate(str.maketrans("01", "10"))
        found = None
        for lag in range(cycles - 100):
            if seen[lag:] == sent[:cycles - lag]:
                found = (lag + 1, 0)
                break
            if seen[lag:] == inverted[:cycles - lag]:
                found = (lag + 1, 1)
                break
        results.append(found)
    return results


# Compare the pins of each instance of a block with the block's own ports
def pin_mismatches(module, block):
    faults = []
    for name, master, pins in module.instances:
        if master != block.name:
            continue
        for port in block.ports:
            want = len(port_bits(block, port))
            have = len([pin for pin in pins if pin == port or pin.startswith(port + "[")])
            if want != have:
                faults.append(f"{name}.{port} has {have} bits, the {master} netlist {want}")
        break
    return faults


def check_level(level, odb, directory, blocks, netlists, models, edit, threads, judge=True):
    os.makedirs(os.path.join(ROOT, directory), exist_ok=True)
    netlist = os.path.join(directory, f"{level}.v")
    say(f"writing the {level} netlist from {odb}")
    write_netlist(odb, netlist, os.path.join(directory, "write_netlist.log"), edit, threads)
    module = parse_netlist(netlist).get(level)
    block_modules.update({level: module} if module else {})
    if module is None:
        raise CheckError(f"{netlist} holds no module {level}")
    for name in ("clk", "scan_en", "scan_in", "scan_out"):
        if name not in module.ports:
            raise CheckError(f"{level} has no port {name}")

    # Check that the blocks inside match the netlists given for them
    for master, block in blocks.items():
        for fault in pin_mismatches(module, block_modules[master]):
            raise CheckError(f"{fault}: {odb} and the {master} database are from different RTL")

    # Check that nothing else drives a chain's output port
    drivers = {}
    for name, master, pins in module.instances:
        for pin, net in pins.items():
            block = block_modules.get(master)
            if pin in OUTPUT_PINS or (block and block.ports.get(pin.split("[")[0], ("",))[0] == "output"):
                drivers[net] = drivers.get(net, 0) + 1
    for lhs, rhs in module.assigns:
        drivers[lhs] = drivers.get(lhs, 0) + 1
    shared = [bit for bit in port_bits(module, "scan_out") if drivers.get(bit, 0) > 1]

    # Trace the chains and count the flops on them
    flops = sum(1 for name, master, pins in module.instances if is_scan_flop(master))
    chains = trace_chains(module, blocks)
    on_chains = sum(len(members) for length, parity, fault, members in chains)
    stitched = sum(1 for length, parity, fault, members in chains if not fault)
    say(f"{level}: {flops} scan flops of its own, {on_chains} on traced chains, "
        f"{stitched} of {len(chains)} chains traced to their scan_out")
    block_chains = [(length, parity, fault) for length, parity, fault, members in chains]
    if not judge:
        return [], block_chains, netlist

    # Shift a pattern through all of them
    cycles = max([CHAIN_LIMIT] + [length for length, parity, fault, members in chains]) + 300
    results = simulate(module, [netlist] + netlists, models, directory, cycles, threads)
    faults = []
    say(f"{level}: chain  traced  shifted  inverts  result")
    for index, ((length, parity, fault, members), found) in enumerate(zip(chains, results)):
        problems = []
        if fault:
            problems.append(f"trace: {fault}")
        if found is None:
            problems.append("the pattern never came out")
        elif not fault:
            if found[0] != length:
                problems.append(f"shifted length {found[0]} is not the traced {length}")
            if found[1] != parity:
                problems.append(f"came out {'inverted' if found[1] else 'true'}, "
                                f"expected {'inverted' if parity else 'true'}")
        if found and found[0] > CHAIN_LIMIT:
            problems.append(f"{found[0]} flops, more than {CHAIN_LIMIT}")
        shifted = f"{found[0]:7d}" if found else "      -"
        inverts = ("yes" if found[1] else "no") if found else "-"
        print(f"  {level} {index:5d} {length:7d} {shifted}  {inverts:>7}  "
              f"{'; '.join(problems) if problems else 'ok'}", flush=True)
        faults += [f"{level} chain {index}: {problem}" for problem in problems]
    for bit in shared:
        faults.append(f"{level}: {bit} has {drivers[bit]} drivers in the netlist")
    if on_chains != flops:
        faults.append(f"{level}: {flops - on_chains} scan flops are on no chain")
    plain = sorted({master for name, master, pins in module.instances
                    if re.match(r"(DFF|DHL|DLL)", master)})
    if plain:
        faults.append(f"{level}: flops without scan remain ({', '.join(plain)})")
    return faults, block_chains, netlist


def main():
    threads = int(os.environ.get("THREADS", "4"))
    directory = os.environ.get("SCAN_DIR", "build/checks/scan_shift")
    levels = os.environ.get("SCAN_LEVELS", f"{SLICE} {TOP}").split()
    databases = {SLICE: os.environ.get("SCAN_SLICE_ODB", ""), TOP: os.environ.get("SCAN_TOP_ODB", "")}
    edit = os.environ.get("SCAN_EDIT", "")
    os.makedirs(os.path.join(ROOT, directory), exist_ok=True)

    faults = []
    try:
        say("writing cell models from the kit's Liberty")
        models = cell_models(directory, os.path.join(directory, "cells.log"))
        blocks = {}
        netlists = []
        for level in (SLICE, TOP):
            if level == TOP and TOP in levels and SLICE not in blocks:
                # The top needs the slice's chains, traced without judging them
                level_faults, blocks[SLICE], netlist = check_level(
                    SLICE, databases[SLICE], os.path.join(directory, SLICE), {}, [], models, edit, threads,
                    judge=False)
                netlists.append(netlist)
            if level not in levels:
                continue
            # A bad-input edit applies to the slice's database alone
            level_faults, chains, netlist = check_level(
                level, databases[level], os.path.join(directory, level), dict(blocks), list(netlists), models,
                edit if level == SLICE else "", threads)
            faults += level_faults
            blocks[level] = chains
            netlists.append(netlist)
    except CheckError as error:
        faults.append(str(error))

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"FAIL: scan shift check, {len(faults)} faults")
        return 1
    print(f"PASS: scan shift check, every chain of {', '.join(levels)} shifts its full length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
