#!/usr/bin/env python3
import argparse
import re
import sys

MACRO = re.compile(r"^\s*fakeram_256x64\s+(\S+)\s*\($")
GATE = re.compile(r"^\s*ICGx1_ASAP7_75t_R\s+\\?(u_local_mem|u_shared_mem)\.u_bank\d_(half|slice)\d\.u_gate\.u_icg\s*\($")
CLOCK_PIN = re.compile(r"^(\s*)\.clk\((.*)\)(,?)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--macros", type=int, required=True, help="macros that the level holds")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Release 3.0's macros have no clock gates. Each macro's clock pin is tied
    # to the clock port and its gate removed, so that all else is compared as
    # it stands.
    lines = open(arguments.netlist).read().split("\n")
    out = []
    macros = gates = 0
    in_macro = in_gate = False
    for line in lines:
        if in_gate:
            if line.strip() == ");":
                in_gate = False
            continue
        if GATE.match(line):
            in_gate = True
            gates += 1
            continue
        if MACRO.match(line):
            in_macro = True
            macros += 1
        elif in_macro:
            match = CLOCK_PIN.match(line)
            if match:
                line = f"{match.group(1)}.clk({arguments.clock}){match.group(3)}"
                in_macro = False
            elif line.strip() == ");":
                sys.exit(f"a macro in {arguments.netlist} has no clock pin")
        out.append(line)

    if macros != arguments.macros or gates != arguments.macros:
        sys.exit(f"{arguments.netlist}: {macros} macros and {gates} macro clock gates, "
                 f"expected {arguments.macros} of each")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"{macros} macro clocks tied to {arguments.clock}, {gates} clock gates removed")


if __name__ == "__main__":
    main()
