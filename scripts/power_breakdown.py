#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import OrderedDict
from pathlib import Path

MACRO_ASSUMED_MW = 2.22
TOLERANCE_MW = 1e-4
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = [
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
    "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
    "macro_power_mw", "workload_ns",
]

# CELL NAMES THAT THE LAYOUT FLOW GIVES
# Repair names are the router's defaults: hold buffers "hold", setup
# rebuffering "rebuffer", gate remapping "remap", design repair "load_slew",
# "max_length", "max_cap", "split" and "wire". These names carry no unit.
PHYSICAL = re.compile(r"^(FILLER|TAP_|PHY_EDGE|DECAP)")
SPARE = re.compile(r"^spare_")
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkdelay|clkload)_")
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|port_input\d*)$")
RESET_DELAY = re.compile(r"^reset_delay\d*$")
REPAIR = re.compile(r"^(rebuffer|remap|load_slew|max_length|max_cap|split|wire)\d+$")
SYNTHESIZED = re.compile(r"^_\d+_$|\$_")


class InputError(Exception):
    pass


def fail(message):
    print(f"power breakdown: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# A hardened block counts in the level's power_mw with the power of its own
# run, which the power check states in a note rounded to 0.01 mW.
BLOCK_NOTE = re.compile(r"^each (\w+) counts with the ([0-9.]+) mW of its own run$")


def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path} has no figure {', '.join(missing)}")
    blocks = {}
    checks = report.get("checks", [])
    checks = checks.items() if isinstance(checks, dict) else checks
    for name, check in checks:
        if name != "power":
            continue
        for note in check.get("notes", []):
            match = BLOCK_NOTE.match(note)
            if match:
                blocks[match.group(1)] = float(match.group(2))
    return report.get("top", ""), {name: float(figures[name]) for name in FIGURES}, blocks


def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    rows = []
    with path.open() as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            raise InputError(f"{path} has no column {', '.join(missing)}")
        for line, row in enumerate(reader, start=2):
            try:
                power = [float(row[name]) for name in COLUMNS[2:]]
            except (TypeError, ValueError):
                raise InputError(f"{path} line {line} does not parse: {row}")
            if abs(sum(power[:3]) - power[3]) > 1e-12 + 1e-6 * abs(power[3]):
                raise InputError(f"{path} line {line}: internal, switching and leakage do not add up to total_w")
            rows.append((row["instance"], row["cell"], power))
    if not rows:
        raise InputError(f"{path} holds no instance")
    return rows


# UNIT OF ONE CELL
def common_unit(name, cell):
    if cell.startswith("fakeram"):
        return None
    if PHYSICAL.match(name):
        return "fill and tap cells"
    if SPARE.match(name):
        return "spares"
    if CLOCK_BUFFER.match(name) or cell.startswith("ICG"):
        return "clock tree (buffers and gates)"
    if HOLD.match(name):
        return "hold buffers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if RESET_DELAY.match(name):
        return "reset port delay cells"
    if REPAIR.match(name):
        return REPAIR_ROW
    return None


# Clock, port, hold and spare cells and the macros are no unit that a repair
# cell can join, so a repair cell beside one stays between units.
REPAIR_ROW = "timing repair cells between units"
NOT_UNITS = {"fill and tap cells", "spares", "clock tree (buffers and gates)", "hold buffers", "port buffers",
             "reset port delay cells", REPAIR_ROW, "partitions (in their own run)",
             "local memory macros", "shared memory macros", "ports"}

LANE_UNITS = OrderedDict([
    ("u_regbank", "register bank"),
    ("u_alu", "ALU"),
    ("u_mac", "MAC"),
    ("u_cordic", "CORDIC"),
])


def partition_unit(name, cell):
    if cell.startswith("fakeram"):
        if not name.startswith("u_local_mem."):
            raise InputError(f"macro {name} outside the local memory")
        return "local memory macros"
    unit = common_unit(name, cell)
    if unit:
        return unit
    path = name.split(".")
    if re.fullmatch(r"u_lane[0-3]", path[0]) and len(path) > 1:
        lane = path[0][len("u_"):].replace("lane", "lane ")
        if len(path) > 2 and path[1] in LANE_UNITS:
            return f"{lane} {LANE_UNITS[path[1]]}"
        if "$_" in path[-1]:
            return f"{lane} operand and result registers"
        return f"{lane} operand multiplexers"
    if path[0] == "u_local_mem" and len(path) > 1:
        return "local memory control"
    if len(path) == 1 and SYNTHESIZED.search(name):
        return "partition's own logic (decode, input and port registers)"
    raise InputError(f"cell {name} ({cell}) belongs to no known unit")


TOP_UNITS = OrderedDict([
    ("u_transport", "transport"),
    ("u_shuffle", "crossbar (shuffle)"),
    ("u_shared_mem", "shared memory control"),
    ("u_stream_in", "stream in"),
    ("u_stream_out", "stream out"),
    ("u_config_cross", "configuration copy and crossing"),
    ("u_ring_node", "ring node"),
])


def top_unit(name, cell):
    if cell.startswith("fakeram"):
        if not name.startswith("u_shared_mem."):
            raise InputError(f"macro {name} outside the shared memory")
        return "shared memory macros"
    if cell == "vla_partition":
        return "partitions (in their own run)"
    unit = common_unit(name, cell)
    if unit:
        return unit
    path = name.split(".")
    if path[0] in TOP_UNITS and len(path) > 1:
        return TOP_UNITS[path[0]]
    if re.fullmatch(r"u_\w+_sync", path[0]) and len(path) > 1:
        return "reset synchronizers"
    if len(path) == 1 and SYNTHESIZED.search(name):
        return "top's own logic (partition reset, glue)"
    raise InputError(f"cell {name} ({cell}) belongs to no known unit")


# REPAIR CELLS BY NEIGHBOURS
# A repair cell takes a unit only when every cell that it reaches through
# other repair cells belongs to that one unit. Cells between units stay in
# their own row.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def net_names(text):
    text = text.strip().strip("{}")
    return [name.strip().lstrip("\\") for name in text.split(",") if name.strip()]


def read_netlist(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    pins = {}
    ports = set()
    aliases = []
    statement = []
    for line in path.read_text().splitlines():
        stripped = line.strip()
        if not statement:
            if stripped.startswith(("input ", "output ", "inout ")):
                ports.update(name.strip().lstrip("\\").split("[")[0]
                             for name in stripped.rstrip(";").split()[-1].split(","))
                continue
            if stripped.startswith("assign "):
                left, right = stripped[len("assign "):].rstrip(";").split("=")
                aliases.append((left.strip().lstrip("\\"), right.strip().lstrip("\\")))
                continue
            if not stripped or stripped.startswith(("module", "endmodule", "wire", "//", "(*")) \
                    or not re.match(r"^\w+\s+(\\\S+|\w+)\s*\(", stripped):
                continue
        statement.append(line)
        if stripped.endswith(");"):
            match = INSTANCE.match(" ".join(statement))
            statement = []
            if not match:
                raise InputError(f"{path}: an instance does not parse")
            name = match.group(2).lstrip("\\")
            pins[name] = [(pin, net) for pin, text in CONNECTION.findall(match.group(3)) for net in net_names(text)]
    if statement:
        raise InputError(f"{path} ends inside an instance")
    return pins, ports, aliases


def attribute_repairs(run, rows, classify):
    pins, ports, aliases = read_netlist(run / "layout" / "final.v")
    alias = {}
    for left, right in aliases:
        alias[left] = right
    on_net = {}
    for name, connections in pins.items():
        for pin, net in connections:
            on_net.setdefault(alias.get(net, net), []).append(name)
    cells = {name: cell for name, cell, _ in rows}
    repair = {name for name in cells if REPAIR.match(name)}
    missing = repair - set(pins)
    if missing:
        raise InputError(f"{len(missing)} repair cells of the power table are not in the netlist, e.g. {min(missing)}")
    unit_of = {}
    for start in sorted(repair):
        if start in unit_of:
            continue
        group, neighbours, queue = {start}, set(), [start]
        while queue:
            name = queue.pop()
            for _, net in pins[name]:
                net = alias.get(net, net)
                if net.split("[")[0] in ports:
                    neighbours.add("ports")
                for other in on_net.get(net, []):
                    if other in repair:
                        if other not in group:
                            group.add(other)
                            queue.append(other)
                    elif other != name:
                        neighbours.add(classify(other, cells.get(other, "")))
        unit = neighbours.pop() if len(neighbours) == 1 else None
        for name in group:
            unit_of[name] = unit
    return unit_of


# TABLES
def rst_table(title, header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(
            text.ljust(width) if column == 0 else text.rjust(width)
            for column, (text, width) in enumerate(zip(row, widths))
        ).rstrip()

    out = [f".. table:: {title}", ""]
    out += ["   " + text for text in [rule, line(header), rule] + [line(row) for row in rows] + [rule]]
    return "\n".join(out) + "\n"


def shares(pairs, total):
    return [[label, f"{value:.4f}", f"{100.0 * value / total:.2f}"] for label, value in pairs]


def check_sum(label, parts, total):
    if abs(sum(parts) - total) > TOLERANCE_MW:
        raise InputError(f"{label}: rows sum to {sum(parts):.6f} mW, total is {total:.6f} mW")


def breakdown(run):
    top, figures, blocks = read_figures(run)
    rows = read_instances(run)
    if top == "vla_partition":
        classify = partition_unit
    elif top == "vla_top":
        classify = top_unit
    else:
        raise InputError(f"{run / 'report.json'} names top {top!r}, not vla_partition or vla_top")

    # COMPONENTS
    table_mw = [1e3 * sum(power[index] for _, _, power in rows) for index in range(4)]
    logic_mw = table_mw[3]
    macros = [power for _, cell, power in rows if cell.startswith("fakeram")]
    macro_model_mw = 1e3 * sum(power[3] for power in macros)
    assumed_mw = MACRO_ASSUMED_MW * len(macros)
    block_cells = {}
    for _, cell, _ in rows:
        if cell in blocks:
            block_cells[cell] = block_cells.get(cell, 0) + 1
    unknown = {cell for _, cell, _ in rows if not cell.endswith("_ASAP7_75t_R") and not cell.endswith("_ASAP7_75t_L")
               and not cell.endswith("_ASAP7_75t_SL") and not cell.startswith("fakeram") and cell not in blocks}
    if unknown:
        raise InputError(f"cells {', '.join(sorted(unknown))} are neither kit cells, macros nor blocks with a power note")
    if set(block_cells) != set(blocks):
        raise InputError(f"power notes name blocks {sorted(blocks)}, the table holds {sorted(block_cells)}")

    # The blocks' share is what is left, so it is checked against the rounded notes.
    own_mw = figures["power_mw"] - assumed_mw - logic_mw
    blocks_mw = sum(count * blocks[cell] for cell, count in block_cells.items())
    rounding_mw = 0.005 * sum(block_cells.values()) + TOLERANCE_MW
    if abs(own_mw - blocks_mw) > rounding_mw:
        blocks_text = f" and the blocks' notes ({blocks_mw:.4f} mW)" if block_cells else ""
        raise InputError(f"power_mw less the assumed macro power{blocks_text} "
                         f"is {figures['power_mw'] - assumed_mw - blocks_mw:.6f} mW, "
                         f"the instances' total is {logic_mw:.6f} mW")
    blocks_mw = own_mw
    check_sum("internal, switching and leakage against the instances' total",
              [figures["internal_power_mw"], figures["switching_power_mw"], figures["leakage_power_mw"]], logic_mw)
    check_sum("clock, sequential, combinational and macro against power_mw",
              [figures["clock_power_mw"], figures["sequential_power_mw"],
               figures["combinational_power_mw"], figures["macro_power_mw"]], figures["power_mw"])
    check_sum("macro_power_mw against the macros' modelled and assumed power and the blocks",
              [macro_model_mw, assumed_mw, blocks_mw], figures["macro_power_mw"])

    text = [f"Run folder {run}, top {top}, workload {figures['workload_ns']:.1f} ns, "
            f"{len(macros)} macros at {MACRO_ASSUMED_MW} mW assumed.\n"]
    by_kind = [
        ("internal", figures["internal_power_mw"]),
        ("switching", figures["switching_power_mw"]),
        ("leakage", figures["leakage_power_mw"]),
        ("logic power (instances' total)", logic_mw),
        (f"macros, assumed ({len(macros)} x {MACRO_ASSUMED_MW} mW)", assumed_mw),
    ]
    if block_cells:
        by_kind.append(("level's own power", logic_mw + assumed_mw))
        for cell, count in block_cells.items():
            by_kind.append((f"{count} x {cell}, from their own run ({blocks[cell]:.2f} mW each)", blocks_mw))
    by_kind.append(("power_mw", figures["power_mw"]))
    text.append(rst_table(f"Power by kind, {run}", ["component", "mW", "% of power_mw"],
                          shares(by_kind, figures["power_mw"])))
    by_group = [
        ("clock", figures["clock_power_mw"]),
        ("sequential", figures["sequential_power_mw"]),
        ("combinational", figures["combinational_power_mw"]),
        ("macros, modelled (in the instances)", macro_model_mw),
        ("macros, assumed", assumed_mw),
    ]
    if block_cells:
        by_group.append(("hardened blocks, from their own run", blocks_mw))
    by_group.append(("power_mw", figures["power_mw"]))
    text.append(rst_table(f"Power by group, {run}", ["component", "mW", "% of power_mw"],
                          shares(by_group, figures["power_mw"])))

    # UNITS
    unit_of = attribute_repairs(run, rows, classify)
    attributed = [0, 0.0]
    units = OrderedDict()
    counts = {}
    for name, cell, power in rows:
        unit = classify(name, cell)
        if unit_of.get(name) not in NOT_UNITS | {None}:
            unit = unit_of[name]
            attributed[0] += 1
            attributed[1] += 1e3 * power[3]
        units[unit] = units.get(unit, 0.0) + 1e3 * power[3]
        counts[unit] = counts.get(unit, 0) + 1
    if units.get("partitions (in their own run)", 0.0) != 0.0:
        raise InputError("a partition instance carries power in the top's table")
    check_sum("units against the instances' total", list(units.values()), logic_mw)
    order = sorted(units, key=lambda unit: (not unit.startswith("lane"), unit if unit.startswith("lane") else -units[unit]))
    unit_rows = [[unit, str(counts[unit]), f"{units[unit]:.4f}", f"{100.0 * units[unit] / logic_mw:.2f}"]
                 for unit in order]
    unit_rows.append(["logic power (instances' total)", str(len(rows)), f"{logic_mw:.4f}", "100.00"])
    text.append(rst_table(f"Logic power by unit, {run}", ["unit", "cells", "mW", "% of logic"], unit_rows))
    text.append(f"Timing repair cells placed in a unit, by the unit of every cell that they reach through "
                f"other repair cells in {run / 'layout' / 'final.v'}: {attributed[0]} cells, {attributed[1]:.4f} mW.\n")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Power of one sign-off run by component and unit")
    parser.add_argument("run", type=Path, help="sign-off run folder")
    arguments = parser.parse_args()
    try:
        print(breakdown(arguments.run))
    except InputError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
