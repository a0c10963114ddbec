import re
import sys

CHAIN = re.compile(r"^chain (\d+): (\d+) flops on \S+ to \S+, (\d+) inversions$")
THROUGH = re.compile(r"^chains (\d+) to (\d+) run through (\S+)$")


def read_log(path):
    chains = {}
    partitions = []
    with open(path) as log:
        for line in log:
            line = line.strip()
            if match := CHAIN.match(line):
                chain, length, inversions = map(int, match.groups())
                if chain in chains:
                    sys.exit(f"{path}: chain {chain} is reported twice")
                chains[chain] = (length, inversions)
            elif match := THROUGH.match(line):
                partitions.append((int(match.group(1)), int(match.group(2)), match.group(3)))
            elif line.startswith("chain"):
                sys.exit(f"{path}: unparsed line: {line}")
    if not chains:
        sys.exit(f"{path}: no chains reported")
    return chains, partitions


def main(count, output, level_log, partition_log=None):
    chains, partitions = read_log(level_log)

    # A partition's chain i is the level's chain base+i, with nothing between.
    if partitions:
        if partition_log is None:
            sys.exit(f"{level_log} has partition chains but no partition log was given")
        inner, nested = read_log(partition_log)
        if nested:
            sys.exit(f"{partition_log}: a partition holds partitions")
        for first, last, name in partitions:
            if last - first + 1 != len(inner):
                sys.exit(f"{name} takes chains {first} to {last}, its log reports {len(inner)}")
            for chain in range(first, last + 1):
                if chain in chains:
                    sys.exit(f"chain {chain} is reported at the level and in {name}")
                chains[chain] = inner[chain - first]

    if sorted(chains) != list(range(int(count))):
        sys.exit(f"expected chains 0 to {int(count) - 1}, the logs give {sorted(chains)}")
    with open(output, "w") as table:
        for chain in sorted(chains):
            table.write("%d %d %d\n" % (chain, *chains[chain]))


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: scan_shift_chains.py COUNT OUTPUT LEVEL_LOG [PARTITION_LOG]")
    main(*sys.argv[1:])
