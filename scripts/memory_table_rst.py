#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import re
import subprocess
import sys
import textwrap
from pathlib import Path

BEGIN = ".. begin generated tables"
END = ".. end generated tables"
CORNERS = {"SS": "slow", "FF": "fast"}
LEVEL_TITLES = {"vla_partition": "Partition", "vla_top": "Top"}
EXPECTED = {
    "vla_partition": [f"u_local_mem.u_bank{bank}_half{half}.u_macro" for bank in (0, 1) for half in (0, 1)],
    "vla_top": [f"u_shared_mem.u_bank{bank}_slice{slice_}.u_macro" for bank in (0, 1) for slice_ in range(4)],
}
SIGNOFF_FIGURES = {
    ("SS", "setup"): "setup_slack_func_SS_ns",
    ("SS", "hold"): "hold_slack_func_SS_ns",
    ("FF", "setup"): "setup_slack_func_FF_ns",
    ("FF", "hold"): "hold_slack_func_FF_ns",
}


def fail(message):
    sys.exit(f"memory_table_rst: {message}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a slack")
    return value


def read_table(path, level, corner):
    """Macro rows and the level's worst slacks from one session of memory_table.tcl."""
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty: {path}")
    macros = {}
    design = None
    complete = False
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number_}"
        fields = line.split("\t")
        if fields[0] == "macro" and len(fields) == 13:
            _, row_level, row_corner, name, assumed = fields[:5]
            if (row_level, row_corner) != (level, corner):
                fail(f"{where}: {row_level} at {row_corner}, expected {level} at {corner}")
            slacks = [number(fields[index], where) for index in (5, 7, 9, 11)]
            pins = [fields[index] for index in (6, 8, 10, 12)]
            macros[name] = {"assumed": assumed, "slacks": slacks, "pins": pins}
        elif fields[0] == "design" and len(fields) == 5:
            design = {"setup": number(fields[3], where), "hold": number(fields[4], where)}
        elif line == f"memory_table: {len(macros)} macros of {level} timed at {corner}" and design:
            complete = True
        else:
            fail(f"{where}: cannot parse '{line}'")
    if not complete:
        fail(f"{path}: the session did not finish")
    missing = [name for name in EXPECTED[level] if name not in macros]
    extra = [name for name in macros if name not in EXPECTED[level]]
    if missing or extra:
        fail(f"{path}: missing {missing}, unexpected {extra}")
    return macros, design


def file_digest(data):
    return hashlib.sha256(data).hexdigest()


def check_commit(report, commit):
    """The run's recorded inputs that git tracks must equal those of the commit."""
    checked = 0
    for path, digest in sorted(report["inputs"].items()):
        if path.startswith("build/"):
            continue
        shown = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
        if shown.returncode != 0:
            fail(f"{path} is not in commit {commit}")
        if file_digest(shown.stdout) != digest:
            fail(f"{path} of commit {commit} differs from the input of the sign-off run")
        checked += 1
    if checked == 0:
        fail("the sign-off report lists no tracked input")
    return checked


def register(pin):
    """The flop behind a pin of the netlist, or the pin of a partition."""
    match = re.match(r"^(.*?)\$_\w+_/\w+$", pin)
    return match.group(1) if match else pin


def simple_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def level_section(level, run, commit, tables):
    report_path = run / "report.json"
    if not report_path.is_file():
        fail(f"missing: {report_path}")
    report = json.loads(report_path.read_text())
    # A configuration's variant, such as an ECO's, carries the level's name before a hyphen.
    if report.get("name", "").split("-")[0] != level or "verdict" not in report:
        fail(f"{report_path} is not a sign-off report of {level}")
    resolved = subprocess.run(["git", "rev-parse", "--short", f"{commit}^{{commit}}"], capture_output=True, text=True)
    if resolved.returncode != 0:
        fail(f"no commit {commit}")
    commit = resolved.stdout.strip()
    checked = check_commit(report, commit)
    release = "release run" if report.get("release") else "not a release run"

    corners = {corner: read_table(tables / f"{level}.{session}.tsv", level, corner)
               for corner, session in CORNERS.items()}

    title = f"{LEVEL_TITLES[level]} ({level})"
    lines = [title, "~" * len(title), ""]
    paragraph = (
        f"From the whole sign-off run in ``{run}`` (verdict {report['verdict']}, {release}) on commit "
        f"{commit}, whose {checked} tracked inputs match those that the run recorded. Slacks are in ps "
        "and are estimates, because they rest on the macro's typical-only view.")
    lines += textwrap.wrap(paragraph, 100) + [""]

    # The named pin is the end of the worst setup path at SS for the read
    # data and the start of the worst hold path at FF for the inputs.
    for setup_index, hold_index, heading, pin_corner, pin_index, pin_heading in (
        (0, 1, "Read data (``rd_out``) to the first flop", "SS", 0, "First flop, SS setup"),
        (2, 3, "Into the macro (``addr_in``, ``wd_in``, ``we_in``, ``ce_in``)", "FF", 3, "Start, FF hold"),
    ):
        rows = []
        previous = None
        for name in EXPECTED[level]:
            assumed = corners["SS"][0][name]["assumed"]
            if corners["FF"][0][name]["assumed"] != assumed:
                fail(f"{name} maps to {assumed} at SS and another macro at FF")
            cells = ["" if assumed == previous else assumed, f"``{name}``"]
            for corner in CORNERS:
                slacks = corners[corner][0][name]["slacks"]
                cells += [f"{slacks[setup_index]:.1f}", f"{slacks[hold_index]:.1f}"]
            cells.append(f"``{register(corners[pin_corner][0][name]['pins'][pin_index])}``")
            rows.append(cells)
            previous = assumed
        lines += [f"{heading}, estimates:", ""]
        lines += simple_table(
            ["Assumed", "Replacement", "SS setup", "SS hold", "FF setup", "FF hold", pin_heading], rows)
        lines.append("")

    rows = []
    for corner in CORNERS:
        for check in ("setup", "hold"):
            figure = report.get("figures", {}).get(SIGNOFF_FIGURES[(corner, check)])
            if not isinstance(figure, (int, float)):
                fail(f"{report_path} has no figure {SIGNOFF_FIGURES[(corner, check)]}")
            rows.append([f"{corner} {check}", f"{corners[corner][1][check]:.1f}", f"{figure * 1000:.1f}"])
    lines += ["Worst slack of the whole level, func mode:", ""]
    lines += simple_table(["Check", "This script", "Sign-off run"], rows)
    lines.append("")
    return lines


def splice(document, fragment):
    text = document.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        fail(f"{document} needs one '{BEGIN}' line before one '{END}' line")
    head = text[:text.index(BEGIN) + len(BEGIN)]
    tail = text[text.index(END):]
    document.write_text(f"{head}\n\n{fragment}\n{tail}")


def main():
    parser = argparse.ArgumentParser(description="Tables of the memory table document from the macro slacks.")
    parser.add_argument("--level", nargs=3, action="append", default=[], metavar=("LEVEL", "RUN", "COMMIT"))
    parser.add_argument("--tables", type=Path, help="folder of LEVEL.slow.tsv and LEVEL.fast.tsv")
    parser.add_argument("--out", type=Path, required=True, help="fragment, written with --level, read with --doc")
    parser.add_argument("--doc", type=Path, help="document whose generated tables are replaced by the fragment")
    args = parser.parse_args()

    if args.level:
        if args.tables is None:
            fail("--level needs --tables")
        lines = []
        for level, run, commit in args.level:
            if level not in EXPECTED:
                fail(f"unknown level {level}")
            lines += level_section(level, Path(run), commit, args.tables)
        args.out.write_text("\n".join(lines))
        print(f"memory_table_rst: wrote {args.out}")
    elif args.doc is None:
        fail("nothing to do without --level or --doc")
    if args.doc:
        if not args.out.is_file() or args.out.stat().st_size == 0:
            fail(f"missing or empty: {args.out}")
        splice(args.doc, args.out.read_text())
        print(f"memory_table_rst: tables of {args.doc} replaced")


if __name__ == "__main__":
    main()
