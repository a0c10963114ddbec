#!/usr/bin/env python3
"""Find, for each lane, the ALU's carries into bit 14 of A - B and of B - A.

absdiff saturates when the operands' signs differ and the magnitude of the
difference reaches 32768, which is
    sat = (!a15 & b15 & a[14:0] >= b[14:0]) | (a15 & !b15 & b[14:0] >= a[14:0])
Each comparison of the low 15 bits is the carry into bit 15 of one of the
ALU's two subtractors, and is taken one bit ahead, from bits 14 of the
operands and the carry into bit 14 (the comparison of the low 14 bits).
These carries come well ahead of the result's bit 15. The nets that carry
them, or their inverse, are found by
simulating the fan-in cone of the result's bit 15 with random operands (half
of them of opposite signs and nearly equal low bits) while opcode 15
advances out of reset. The equivalence proof of the ECO'd netlist is what
makes the choice safe; this search only proposes it.
"""
import argparse
import gzip
import random
import re
import sys

SEQUENTIAL = ("SDF", "DFF", "ICG", "DLL", "DHL", "fakeram")
PATTERNS = 16384


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?(\w+)", block).group(1)
            pins = {}
            for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)", block, re.S):
                body = match.group(2)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                pins[match.group(1)] = (direction.group(1) if direction else None,
                                        function.group(1) if function else None)
            cells[name] = pins
    return cells


# Liberty functions use ! for not, * or juxtaposition for and, + for or, ^ for xor.
def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        term = parse_xor()
        while peek() == "+":
            take()
            term = f"({term} | {parse_xor()})"
        return term

    def parse_xor():
        term = parse_and()
        while peek() == "^":
            take()
            term = f"({term} ^ {parse_and()})"
        return term

    def parse_and():
        term = parse_unary()
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            term = f"({term} & {parse_unary()})"
        return term

    def parse_unary():
        token = take()
        if token == "!":
            return f"(mask ^ {parse_unary()})"
        if token == "(":
            term = parse_or()
            take()
            return term
        return f"values[{token!r}]"

    body = parse_or()
    if position != len(tokens):
        sys.exit(f"early copies: cannot parse the function {expression!r}")
    return eval(f"lambda values, mask: {body}")


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "inout", "wire", "module", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        instances[name.lstrip("\\").strip()] = (cell, pins)
    if not instances:
        sys.exit(f"early copies: no instances read from {path}")
    return instances


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--lanes", type=int, default=4)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

cells = read_liberty(arguments.liberty)
instances = read_netlist(arguments.netlist)
drivers = {}
for name, (cell, pins) in instances.items():
    if cell not in cells:
        continue
    for pin, net in pins.items():
        if net and cells[cell].get(pin, (None,))[0] == "output":
            drivers[net] = (name, pin)

functions = {}


def function(cell, pin):
    if (cell, pin) not in functions:
        expression = cells[cell][pin][1]
        if expression is None:
            sys.exit(f"early copies: {cell}/{pin} has no function")
        functions[(cell, pin)] = compile_function(expression)
    return functions[(cell, pin)]


def instance(name):
    if name not in instances:
        sys.exit(f"early copies: no instance {name} in {arguments.netlist}")
    return instances[name]


mask = (1 << PATTERNS) - 1


# CONE SIMULATION
# Every net of the cone behind a net, in order from the registers, each a
# vector of patterns. Registers not given in values are random.
def simulate(target, values, order, held, generator):
    stack = [target]
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        driver = drivers.get(net)
        if driver is None or instances[driver[0]][0].startswith(SEQUENTIAL):
            values[net] = held[net] * mask if net in held else generator.getrandbits(PATTERNS)
            stack.pop()
            continue
        cell, pins = instances[driver[0]]
        inputs = {pin: pins[pin] for pin in pins if cells[cell].get(pin, (None,))[0] == "input"}
        missing = [net for net in inputs.values() if net not in values]
        if missing:
            stack.extend(missing)
            continue
        values[net] = function(cell, driver[1])({pin: values[net] for pin, net in inputs.items()}, mask) & mask
        order.append(net)
        stack.pop()


# CONDITION
# QN of each opcode bit, of t1_valid and of reset_n is 0: opcode 15, the
# pipeline advances and reset is low. The operand registers hold the random
# operands (QN is the inverse) and every other register is random.
def vector(bits):
    value = 0
    for index, bit in enumerate(bits):
        if bit:
            value |= 1 << index
    return value


def signed(value):
    return value - 0x10000 if value & 0x8000 else value


lines = []
for lane in range(arguments.lanes):
    generator = random.Random(lane + 1)
    first = [generator.getrandbits(16) for _ in range(PATTERNS)]
    second = [generator.getrandbits(16) for _ in range(PATTERNS)]
    for index in range(0, PATTERNS, 2):
        low = generator.getrandbits(15)
        sign = generator.getrandbits(1)
        first[index] = low | sign << 15
        second[index] = ((low & 0x3FFF) + generator.randint(-2, 2)) & 0x3FFF | generator.getrandbits(1) << 14 \
            | (1 - sign) << 15

    held = {}
    for bit in range(4):
        held[instance(f"u_lane{lane}.u_alu.opcode[{bit}]$_SDFFE_PP0P_")[1]["QN"]] = 0
    held[instance("t1_valid$_SDFF_PP0_")[1]["QN"]] = 0
    held[instance("reset_n$_DFF_P_")[1]["QN"]] = 0
    values = {}
    operands = {}
    for bit in range(16):
        for name, words in (("alu_a", first), ("alu_b", second)):
            net = instance(f"u_lane{lane}.{name}[{bit}]$_SDFFE_PP0P_")[1]["QN"]
            values[net] = mask ^ vector((word >> bit) & 1 for word in words)
            operands[(name, bit)] = net
    target = instance(f"u_lane{lane}.u_alu.result[15]$_SDFFE_PP0P_")[1]["D"]

    # CONE SIMULATION
    order = []
    simulate(target, values, order, held, generator)

    saturated = vector(abs(signed(a) - signed(b)) > 32767 for a, b in zip(first, second))
    if values[target] != saturated:
        sys.exit(f"find carries: lane {lane}, bit 15 of the result does not saturate as absdiff does")
    found = []
    for carry, compare in (("ab", lambda a, b: a & 0x3FFF >= b & 0x3FFF), ("ba", lambda a, b: b & 0x3FFF >= a & 0x3FFF)):
        wanted = vector(compare(a, b) for a, b in zip(first, second))
        matches = [(net, "true" if values[net] == wanted else "inverse") for net in order
                   if values[net] in (wanted, mask ^ wanted)]
        if not matches:
            sys.exit(f"find carries: lane {lane} has no net with the carry of {carry}")
        print(f"find carries: lane {lane}, carry into bit 14 of {carry[0]} - {carry[1]}: "
              + ", ".join(f"{net} ({polarity})" for net, polarity in matches))
        found += list(matches[0])

    # OPCODE 15
    # The ALU decodes opcode 15 for its result multiplexer. That net, found
    # with random opcodes in the cones of every result bit, gives the fix the
    # opcode without loading the opcode register's outputs.
    codes = [generator.getrandbits(4) | (15 if index % 4 == 0 else 0) for index in range(PATTERNS)]
    values = {}
    for bit in range(4):
        net = instance(f"u_lane{lane}.u_alu.opcode[{bit}]$_SDFFE_PP0P_")[1]["QN"]
        values[net] = mask ^ vector((code >> bit) & 1 for code in codes)
    order = []
    for bit in range(16):
        simulate(instance(f"u_lane{lane}.u_alu.result[{bit}]$_SDFFE_PP0P_")[1]["D"], values, order, {}, generator)
    wanted = vector(code == 15 for code in codes)
    decodes = [(net, "true" if values[net] == wanted else "inverse") for net in order
               if values[net] in (wanted, mask ^ wanted)]
    if not decodes:
        sys.exit(f"find carries: lane {lane} has no net that decodes opcode 15")
    print(f"find carries: lane {lane}, opcode 15: " + ", ".join(f"{net} ({polarity})" for net, polarity in decodes))
    found += list(decodes[0])
    qn = [operands[(name, bit)] for bit in (15, 14) for name in ("alu_a", "alu_b")]
    lines.append(f"{lane} {' '.join(qn)} {' '.join(found)}")

with open(arguments.out, "w") as out:
    out.write("\n".join(lines) + "\n")
