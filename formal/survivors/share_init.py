#!/usr/bin/env python3
# Common start state for a miter
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--reset-state", action="store_true")
parser.add_argument("--zero-start", action="store_true")
parser.add_argument("--lemmas")
parser.add_argument("--speculate")
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()
source, target, lemma_file = arguments.source, arguments.target, arguments.lemmas
design = json.load(open(source))
module = design["modules"]["survivor_miter"]
cells = module["cells"]
netnames = module["netnames"]

# Index the names of every bit
name_bit = {}
bit_names = {}
for name, net in sorted(netnames.items()):
    for index, bit in enumerate(net["bits"]):
        name_bit[(name, index)] = bit
        if isinstance(bit, int) and not net.get("hide_name", 0):
            bit_names.setdefault(bit, []).append((name, index))


# Tell the copy that a register cell belongs to from the cell's name
def owner(cell_name):
    for prefix in ("$flatten\\", "$driver$"):
        if cell_name.startswith(prefix):
            cell_name = cell_name[len(prefix):]
    return cell_name.split(".")[0] if cell_name.startswith(("gold.", "gate.")) else ""


# Find the register outputs of each copy
register_bits = {}
register_count = 0
for cell_name, cell in cells.items():
    if cell["type"] in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$ff", "$anyinit"):
        register_count += 1
        for bit in cell["connections"]["Q"]:
            if isinstance(bit, int):
                register_bits[bit] = owner(cell_name)

# Pair each gold register bit with the gate bit of the same name
gold_bits = []
gate_bits = []
unpaired = 0
for bit in sorted(register_bits):
    if register_bits[bit] != "gold":
        continue
    names = [(name, index) for name, index in bit_names.get(bit, []) if name.startswith("gold.")]
    twins = [name_bit.get(("gate." + name[len("gold."):], index)) for name, index in names]
    twins = [twin for twin in twins if register_bits.get(twin) == "gate"]
    if twins:
        gold_bits.append(bit)
        gate_bits.append(twins[0])
    else:
        unpaired += 1
gate_total = sum(1 for bit in register_bits if register_bits[bit] == "gate")
shared_total = sum(1 for bit in register_bits if register_bits[bit] == "")

next_bit = max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int)) + 1


def new_bit():
    global next_bit
    next_bit += 1
    return next_bit - 1


def param(value, width=32):
    return format(value, "0%db" % width)


def add_cell(name, kind, parameters, connections, directions):
    cells[name] = {
        "hide_name": 0,
        "type": kind,
        "parameters": parameters,
        "attributes": {},
        "port_directions": directions,
        "connections": connections,
    }


def unary(name, kind, source_bits):
    out = new_bit()
    add_cell(name, kind, {"A_SIGNED": param(0), "A_WIDTH": param(len(source_bits)), "Y_WIDTH": param(1)},
             {"A": source_bits, "Y": [out]}, {"A": "input", "Y": "output"})
    return out


# Flag the first cycle
initstate = new_bit()
add_cell("share_initstate", "$initstate", {}, {"Y": [initstate]}, {"Y": "output"})
later = unary("share_later", "$logic_not", [initstate])

# Give both copies one free start state. Each register of a pair starts at
# zero, and in the first cycle its readers see a free value that the other
# register of the pair shows too, so ABC can still match the pairs.
start = [new_bit() for _ in gold_bits]
add_cell("share_start", "$anyseq", {"WIDTH": param(len(start))}, {"Y": start}, {"Y": "output"})

# Start a bad input's copies at zero, one power-up state, so that its
# counterexample needs no free start and the copies stay alike for ABC
if arguments.zero_start:
    del cells["share_start"]
    start = ["0"] * len(gold_bits)
    shared_bits = [bit for bit in sorted(register_bits) if register_bits[bit] == ""]
    netnames["registers_shared"] = {"hide_name": 0, "bits": shared_bits,
                                    "attributes": {"init": "0" * len(shared_bits)}}
raw_of = {}
for bit in gold_bits + gate_bits:
    raw_of[bit] = new_bit()
for cell in cells.values():
    if "Q" in cell["connections"] and cell["type"] != "$mux":
        cell["connections"]["Q"] = [raw_of.get(bit, bit) for bit in cell["connections"]["Q"]]
gate_source = {bit: raw_of[bit] for bit in gate_bits}
if arguments.reset_state:
    second = new_bit()
    add_cell("share_second", "$dff", {"CLK_POLARITY": param(1), "WIDTH": param(1)},
             {"CLK": netnames["in_clk"]["bits"], "D": [initstate], "Q": [second]},
             {"CLK": "input", "D": "input", "Q": "output"})
    netnames["second_cycle"] = {"hide_name": 0, "bits": [second], "attributes": {"init": "0"}}
    taken = [new_bit() for _ in gate_bits]
    add_cell("share_reset_state", "$mux", {"WIDTH": param(len(gate_bits))},
             {"A": [raw_of[bit] for bit in gate_bits], "B": [raw_of[bit] for bit in gold_bits],
              "S": [second], "Y": taken},
             {"A": "input", "B": "input", "S": "input", "Y": "output"})
    gate_source = dict(zip(gate_bits, taken))

# Let the gate copy read the gold copy's value of every pair outside the
# named registers, and assert below that the two would load the same value.
# Each solver step then sees one copy of the logic that both share.
merged = []
if arguments.speculate:
    apart = arguments.speculate.split(",")
    for gold_bit, gate_bit in zip(gold_bits, gate_bits):
        names = [name[len("gold."):] for name, index in bit_names.get(gold_bit, []) if name.startswith("gold.")]
        if not any(name.startswith(prefix) for name in names for prefix in apart):
            merged.append((gold_bit, gate_bit))
            gate_source[gate_bit] = raw_of[gold_bit]
for copy, bits, sources in (("gold", gold_bits, [raw_of[bit] for bit in gold_bits]),
                            ("gate", gate_bits, [gate_source[bit] for bit in gate_bits])):
    add_cell("share_start_" + copy, "$mux", {"WIDTH": param(len(bits))},
             {"A": sources, "B": start, "S": [initstate], "Y": bits},
             {"A": "input", "B": "input", "S": "input", "Y": "output"})
    netnames["registers_" + copy] = {"hide_name": 0, "bits": [raw_of[bit] for bit in bits],
                                     "attributes": {"init": "0" * len(bits)}}

# Assume the reset in the first cycle
reset_low = unary("share_reset_low", "$logic_not", netnames["in_rst_n"]["bits"])
add_cell("share_assume_reset", "$assume", {}, {"A": [reset_low], "EN": [initstate]}, {"A": "input", "EN": "input"})

# Drive a bad input's reset from the first-cycle flag, so that the clear
# runs its course with known state and the counterexample is a few
# hundred frames of constants and inputs
if arguments.zero_start:
    reset_bits = set(netnames["in_rst_n"]["bits"])
    for name, cell in cells.items():
        if name == "share_assume_reset":
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                cell["connections"][port] = [later if bit in reset_bits else bit for bit in bits]

# Assert equal outputs after it
quiet = unary("share_quiet", "$logic_not", netnames["trigger"]["bits"])
add_cell("share_assert", "$assert", {}, {"A": [quiet], "EN": [later]}, {"A": "input", "EN": "input"})

netnames["first_cycle"] = {"hide_name": 0, "bits": [initstate], "attributes": {}}

# Lemma helpers, each taking and giving lists of bits
def binary(kind, a, b, width=1):
    out = [new_bit() for _ in range(width)]
    add_cell("lemma_%d" % out[0], kind,
             {"A_SIGNED": param(0), "B_SIGNED": param(0), "A_WIDTH": param(len(a)),
              "B_WIDTH": param(len(b)), "Y_WIDTH": param(width)},
             {"A": a, "B": b, "Y": out}, {"A": "input", "B": "input", "Y": "output"})
    return out


def wire(name):
    return list(netnames[name]["bits"])


def equal(a, b):
    return binary("$eq", a, b)


def plus(a, b):
    return binary("$add", a, b, len(a))


def negate(a):
    return [unary("lemma_not_%d" % next_bit, "$logic_not", a)]


def implies(a, b):
    return binary("$logic_or", negate(a), b)


def lemma(name, condition):
    add_cell("lemma_" + name, "$assert", {}, {"A": condition, "EN": [later]}, {"A": "input", "EN": "input"})


def registers_equal(skip):
    gold = []
    gate = []
    for gold_bit, gate_bit in zip(gold_bits, gate_bits):
        names = [name[len("gold."):] for name, index in bit_names.get(gold_bit, []) if name.startswith("gold.")]
        if not any(name.startswith(prefix) for name in names for prefix in skip):
            gold.append(gold_bit)
            gate.append(gate_bit)
    print("share-init: %d register bits asserted equal" % len(gold))
    return equal(gold, gate)


if merged:
    lemma("speculated", equal([raw_of[gold] for gold, gate in merged], [raw_of[gate] for gold, gate in merged]))
    print("share-init: %d register bits of the gate copy read from the gold copy" % len(merged))

if lemma_file:
    exec(open(lemma_file).read())

json.dump(design, open(target, "w"))
print("share-init: %d register bits paired, %d gold bits and %d gate bits unpaired, %d shared, %d registers in all"
      % (len(gold_bits), unpaired, gate_total - len(set(gate_bits)), shared_total, register_count))
