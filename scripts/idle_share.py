#!/usr/bin/env python3
import argparse
import re
import sys
from collections import OrderedDict
from pathlib import Path

# Rows in print order: group name in the probe, level, label.
GROUPS = [
    ("cordic_iteration", "lane", "CORDIC fold and iteration registers"),
    ("cordic_final_gain_result", "lane", "CORDIC final, gain and result registers"),
    ("cordic_final", "lane", "CORDIC final registers"),
    ("cordic_gain", "lane", "CORDIC gain registers"),
    ("cordic_result", "lane", "CORDIC magnitude and angle"),
    ("cordic_control", "lane", "CORDIC valid and busy bits"),
    ("cordic_operands", "lane", "CORDIC operand registers"),
    ("mac_operands", "lane", "MAC operand registers"),
    ("mac_product", "lane", "MAC partial products"),
    ("mac_accumulator", "lane", "MAC accumulator"),
    ("mac_result", "lane", "MAC result"),
    ("mac_control", "lane", "MAC trigger pipeline"),
    ("alu_operands", "lane", "ALU operand registers"),
    ("alu_result", "lane", "ALU result"),
    ("shuffle_source", "lane", "shuffle source"),
    ("shuffle_result", "lane", "shuffle result"),
    ("store_operand", "lane", "store operand"),
    ("shared_load_result", "lane", "shared load result"),
    ("register_bank_entry", "lane", "register bank entry"),
    ("local_memory_request", "partition", "local memory request registers"),
    ("local_memory_address_store", "partition", "local memory address and store data"),
    ("local_memory_load_data", "partition", "local memory load data"),
    ("local_macro", "partition", "local memory macro (ce high as load)"),
    ("partition_input_register", "partition", "partition input register (T1)"),
    ("transport_bundle_register", "top", "transport bundle register"),
    ("transport_control_flags", "top", "transport control and flag registers"),
    ("shuffle_select", "top", "crossbar select register"),
    ("shuffle_crossbar_result", "top", "crossbar output register"),
    ("shared_memory_request", "top", "shared memory request registers"),
    ("shared_memory_load_data", "top", "shared memory load and hold data"),
    ("shared_macro_bank0", "top", "shared memory bank 0 macro (ce high as load)"),
    ("shared_macro_bank1", "top", "shared memory bank 1 macro (ce high as load)"),
    ("stream_in_beats", "top", "stream-in beat registers"),
    ("stream_in_control", "top", "stream-in pointers and counts"),
    ("stream_out_beats", "top", "stream-out beat and skid registers"),
    ("stream_out_control", "top", "stream-out queue pointers"),
    ("configuration_copy", "top", "configuration copy"),
    ("configuration_status", "top", "configuration status"),
]
LINE = re.compile(r"^IDLE (\w+) (\S+) (\d+) (\d+) ([01]) (\d+) (\d+) (-?\d+)$")


class InputError(Exception):
    pass


def group_of(name, path):
    if name != "macro":
        return name
    if ".u_local_mem." in path:
        return "local_macro"
    match = re.search(r"\.u_shared_mem\.u_bank([01])_slice", path)
    if match:
        return f"shared_macro_bank{match.group(1)}"
    raise InputError(f"macro probe at {path} is in neither memory")


def read_log(path, expected_edges):
    counts = {}
    errors = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("IDLE ERROR"):
            errors.append(line)
            continue
        if not line.startswith("IDLE "):
            continue
        match = LINE.match(line)
        if not match:
            raise InputError(f"line does not parse: {line}")
        name, path_name, slice_index, _, phase, edges, held, loads = match.groups()
        instance = re.sub(r"\.u_idle_\w+(\.unnamedblk\d+)*$", "", path_name)
        group = group_of(name, path_name)
        phase = int(phase)
        if int(edges) != expected_edges[phase]:
            raise InputError(f"{group} at {instance} counts {edges} edges in phase {phase}, "
                             f"expected {expected_edges[phase]}")
        key = (group, instance, int(slice_index))
        counts.setdefault(key, {})[phase] = (int(edges), int(held), int(loads))
    if errors:
        raise InputError("; ".join(errors))
    if not counts:
        raise InputError(f"{path} holds no IDLE line")
    return counts


def percent(values):
    return 100.0 * sum(values) / len(values)


def table(counts, run_label, kernel_label):
    by_group = OrderedDict((name, []) for name, _, _ in GROUPS)
    for (group, instance, _), phases in counts.items():
        if group not in by_group:
            raise InputError(f"group {group} is not in the table")
        if set(phases) != {0, 1}:
            raise InputError(f"{group} at {instance} lacks a phase")
        by_group[group].append(phases)
    missing = [group for group, rows in by_group.items() if not rows]
    if missing:
        raise InputError(f"no probe reported {', '.join(missing)}")

    header = ["register group", "level", "copies",
              f"held, {run_label}", f"load, {run_label}",
              f"held, {kernel_label}", f"load, {kernel_label}", f"held range, {kernel_label}"]
    rows = []
    for name, level, label in GROUPS:
        entries = by_group[name]
        cells = [label, level, str(len(entries))]
        for phase in (0, 1):
            held = [entry[phase][1] / entry[phase][0] for entry in entries]
            cells.append(f"{percent(held):.1f}")
            if any(entry[phase][2] < 0 for entry in entries):
                cells.append("n/a")
            else:
                cells.append(f"{percent([entry[phase][2] / entry[phase][0] for entry in entries]):.1f}")
        kernel = [100.0 * entry[1][1] / entry[1][0] for entry in entries]
        cells.append(f"{min(kernel):.1f} to {max(kernel):.1f}")
        rows.append(cells)

    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) if column < 2 else text.rjust(width)
                         for column, (text, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Idle share of each register group from the probe's log")
    parser.add_argument("log")
    parser.add_argument("--run-edges", type=int, required=True)
    parser.add_argument("--kernel-edges", type=int, required=True)
    parser.add_argument("--kernel", required=True, help="kernel window, for the table title")
    parser.add_argument("--bundles", type=int, required=True, help="bundles that the bench must report")
    arguments = parser.parse_args()
    try:
        text = Path(arguments.log).read_text()
        if not re.search(r"^BENCH PASS$", text, re.M):
            raise InputError(f"{arguments.log} has no BENCH PASS")
        if not re.search(rf"^bundles {arguments.bundles},", text, re.M):
            raise InputError(f"{arguments.log} does not report {arguments.bundles} bundles")
        counts = read_log(arguments.log, [arguments.run_edges, arguments.kernel_edges])
        rows = table(counts, "run", "kernel")
        print(f".. table:: Share of core-clock edges at which each group holds (held) and at which its load "
              f"enable or chip enable is high (load), in percent, whole run of {arguments.run_edges} edges "
              f"and kernel window {arguments.kernel} ({arguments.kernel_edges} edges), mean over copies\n")
        for row in rows.splitlines():
            print("   " + row)
    except (InputError, OSError) as error:
        print(f"idle shares: FAIL, {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
