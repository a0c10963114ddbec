import re
import sys
from pathlib import Path

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVORS = ("R", "L", "SL")

BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)


def main(model_dir, output):
    primitives = {}
    modules = {}
    for group in GROUPS:
        sources = sorted(Path(model_dir).glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(sources) != 1:
            sys.exit(f"expected one {group} model in {model_dir}, found {len(sources)}")
        text = sources[0].read_text()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            table = primitives if kind == "primitive" else modules
            table.setdefault(name, match.group(0))

    # The kit models only the RVT cells. The LVT and SLVT cells share their
    # logic and differ in name alone.
    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    for flavor in FLAVORS:
        for name, body in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                sys.exit(f"unexpected cell name {name}")
            renamed = name[: -len("R")] + flavor
            lines.append("`celldefine")
            lines.append(body.replace(name, renamed, 1))
            lines.append("`endcelldefine")
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"{len(modules)} cells in {len(FLAVORS)} flavors, {len(primitives)} primitives")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: scan_shift_cells.py MODEL_DIR OUTPUT")
    main(*sys.argv[1:])
