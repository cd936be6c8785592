"""Chains of the stock stitching, read from execute_dft_plan's report in a stage log, written as the minimal SCANDEF
that draw_placement.py reads (chain names and members only, no pins or order beyond the report's).

    python3 dft_plan_chains.py 3_3_place_gp.log chains.scandef
"""
import re
import sys

HEADER = re.compile(r"^Scan chain '([^']+)' has (\d+) cells")
MEMBER = re.compile(r"^  (\S+)")


def fail(message):
    sys.exit(f"dft_plan_chains: error: {message}")


def read_plan(path):
    chains = {}
    current = None
    for line in open(path):
        header = HEADER.match(line)
        if header:
            current = header.group(1)
            if current in chains:
                fail(f"{path}: chain {current} reported twice")
            chains[current] = (int(header.group(2)), [])
            continue
        if current is None:
            continue
        member = MEMBER.match(line)
        if member:
            chains[current][1].append(member.group(1))
        elif line.strip():
            current = None
    if not chains:
        fail(f"{path}: no 'Scan chain' report of execute_dft_plan")
    for name, (count, members) in chains.items():
        if count != len(members):
            fail(f"{path}: chain {name} reports {count} cells and lists {len(members)}")
    return chains


def main():
    if len(sys.argv) != 3:
        fail("usage: dft_plan_chains.py STAGE_LOG OUT_SCANDEF")
    chains = read_plan(sys.argv[1])
    with open(sys.argv[2], "w") as out:
        out.write(f"SCANCHAINS {len(chains)} ;\n")
        for name, (_, members) in chains.items():
            # draw_placement.py folds a trailing _N into one chain, so the underscore goes
            out.write(f"- {name.replace('_', '')}\n  + ORDERED\n")
            for inst in members:
                out.write(f"    {inst} ( IN SI ) ( OUT QN )\n")
            out.write(";\n")
        out.write("END SCANCHAINS\n")
    print(f"dft_plan_chains: {len(chains)} chains, {sum(len(m) for _, m in chains.values())} cells")


main()
