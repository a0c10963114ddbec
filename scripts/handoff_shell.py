#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()
declarations = re.findall(r"^ *((?:input|output|inout)(?: \[\d+:\d+\])? \S+);$", text, re.MULTILINE)
if not declarations:
    raise SystemExit(f"{arguments.netlist}: no port declarations")
ports = [declaration.split()[-1] for declaration in declarations]

with open(arguments.out, "w") as out:
    out.write(f"module {arguments.level}_shell ({', '.join(ports)});\n")
    for declaration in declarations:
        out.write(f"  {declaration};\n")
    connections = ", ".join(f".{port}({port})" for port in ports)
    out.write(f"  {arguments.level} u_block ({connections});\n")
    out.write("endmodule\n")
print(f"{arguments.out}: {len(ports)} ports")
