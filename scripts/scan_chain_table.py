#!/usr/bin/env python3
# usage: scan_chain_table.py PAIR_TABLE TOP_TABLE [--tsv FILE] [--rst FILE]
# Partition k's chain i is the block's chain 8k + i and shifts on scan_clk_p<k>. The
# top's own chains run from 32 on and shift on scan_clk_p0.
import argparse
import re
import sys
from pathlib import Path

PAIRS = 4
PAIR_CHAINS = 8
TOP_FIRST = PAIRS * PAIR_CHAINS
TOP_CHAINS = 10
PAIR_LEVEL = "fqa_lane_pair"
TOP_LEVEL = "fqa_top"

HEADER = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\S+)")
FLOP = re.compile(r"(\d+) (\d+) (\S+) ([+-])")

COLUMNS = ("chain", "scan_in", "scan_out", "length", "phase", "level", "instance",
           "first_register", "last_register", "output_cell", "inversions", "scan_out_value")


class TableError(Exception):
    pass


def listing(indices):
    return ("chain " if len(indices) == 1 else "chains ") + " ".join(map(str, indices))


def read_table(path, indices):
    """Chains of one level keyed by their index: length, output cell and flops in order.
    indices are the chain indices that the level must have."""
    path = Path(path)
    if not path.is_file():
        raise TableError(f"no chain table {path}")
    chains = {}
    flops = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        text = " ".join(line.split())
        if not text or text.startswith("#"):
            continue
        header = HEADER.fullmatch(text)
        flop = FLOP.fullmatch(text)
        if header:
            index, port_in, port_out, length, cell = header.groups()
            index = int(index)
            if int(port_in) != index or int(port_out) != index:
                raise TableError(f"{where}: chain {index} names ports scan_in[{port_in}] "
                                 f"and scan_out[{port_out}]")
            if index in chains:
                raise TableError(f"{where}: chain {index} is listed again")
            if not re.match(r"(INV|BUF)", cell):
                raise TableError(f"{where}: chain {index} ends in {cell}, "
                                 f"neither an inverter nor a buffer")
            chains[index] = {"length": int(length), "cell": cell, "line": where}
            flops.setdefault(index, {})
        elif flop:
            index, position, name, polarity = flop.groups()
            positions = flops.setdefault(int(index), {})
            if int(position) in positions:
                raise TableError(f"{where}: chain {index} lists position {position} again")
            positions[int(position)] = (name, polarity, where)
        else:
            raise TableError(f"{where}: cannot parse: {line.strip()}")

    orphans = sorted(set(flops) - set(chains))
    if orphans:
        raise TableError(f"{path}: flops of chain {orphans[0]}, which has no chain line")
    missing = sorted(set(indices) - set(chains))
    if missing:
        raise TableError(f"{path}: {listing(missing)} missing, the level has chains "
                         f"{indices[0]} to {indices[-1]}")
    extra = sorted(set(chains) - set(indices))
    if extra:
        raise TableError(f"{path}: {listing(extra)} outside the level's chains "
                         f"{indices[0]} to {indices[-1]}")

    owner = {}
    for index in indices:
        chain = chains[index]
        positions = flops[index]
        if len(positions) != chain["length"]:
            raise TableError(f"{chain['line']}: chain {index} has length {chain['length']} "
                             f"but {len(positions)} flops")
        outside = sorted(p for p in positions if p >= chain["length"])
        if outside:
            raise TableError(f"{positions[outside[0]][2]}: chain {index} position "
                             f"{outside[0]} is outside 0 to {chain['length'] - 1}")
        order = [positions[p] for p in range(chain["length"])]
        for name, _, where in order:
            if name in owner:
                raise TableError(f"{where}: flop {name} is already in chain {owner[name]}")
            owner[name] = index
        chain["flops"] = [(name, polarity) for name, polarity, _ in order]
    return chains


def inversions(index, chain):
    """Inversions from scan_in to scan_out as the polarity column and the output cell
    give them. A flop passes only QN on, so the polarity should change at every flop; a
    column that does not is reported and counted as it stands."""
    if not chain["flops"]:
        raise TableError(f"{chain['line']}: chain {index} without flops")
    count = 0
    previous = "+"
    for position, (_, polarity) in enumerate(chain["flops"]):
        expected = "-" if position % 2 else "+"
        if polarity != expected:
            print(f"chain {index}: position {position} has polarity {polarity}, "
                  f"where flops passing QN alone give {expected}", file=sys.stderr)
        count += polarity != previous
        previous = polarity
    count += 1  # QN of the last flop
    count += chain["cell"].startswith("INV")
    return count


def block_chains(pair, top):
    """The block's chains: partition k's chain i as chain 8k + i, then the top's own."""
    counts = {}
    for level, chains in ((PAIR_LEVEL, pair), (TOP_LEVEL, top)):
        for index, chain in chains.items():
            counts[level, index] = inversions(f"{index} of {level}", chain)
    rows = []
    for k in range(PAIRS):
        for i in range(PAIR_CHAINS):
            rows.append((k * PAIR_CHAINS + i, f"scan_clk_p{k}", PAIR_LEVEL, i, f"u_pair{k}",
                         f"u_pair{k}/", pair[i]))
    for index in range(TOP_FIRST, TOP_FIRST + TOP_CHAINS):
        rows.append((index, "scan_clk_p0", TOP_LEVEL, index, TOP_LEVEL, "", top[index]))
    table = []
    for index, phase, level, level_index, instance, prefix, chain in rows:
        count = counts[level, level_index]
        table.append({
            "chain": index,
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "length": chain["length"],
            "phase": phase,
            "level": level,
            "instance": instance,
            "first_register": prefix + chain["flops"][0][0],
            "last_register": prefix + chain["flops"][-1][0],
            "output_cell": chain["cell"],
            "inversions": count,
            "scan_out_value": "complement" if count % 2 else "scan_in",
        })
    return table


def tsv_text(table):
    lines = ["\t".join(COLUMNS)]
    for row in table:
        lines.append("\t".join(str(row[column]) for column in COLUMNS))
    return "\n".join(lines) + "\n"


def rst_text(table):
    title = "Garganey-FQA scan chains"
    rule = "=" * (len(title) + 2)
    lines = [
        rule, " " + title, rule, "",
        "This page is generated by scripts/scan_chain_table.py from the flow's chain",
        "tables and must not be edited by hand.", "",
        "Chain N runs from scan_in[N] to scan_out[N], and the inversions between the two",
        "ports are the QN outputs of its flops and the inverter at scan_out, if any, so",
        "that an even count means that scan_out repeats scan_in.", "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 6 7 10 9 28 28 8 10", "",
    ]
    heads = ("chain", "length", "phase", "instance", "first register", "last register",
             "inversions", "scan_out gives")
    cells = [heads]
    for row in table:
        cells.append((str(row["chain"]), str(row["length"]), row["phase"], row["instance"],
                      f"``{row['first_register']}``", f"``{row['last_register']}``",
                      str(row["inversions"]), row["scan_out_value"]))
    for entry in cells:
        lines.append(f"   * - {entry[0]}")
        lines.extend(f"     - {cell}" for cell in entry[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="scan chain definitions of fqa_top")
    parser.add_argument("pair_table", help="fqa_lane_pair's scan_chains.txt")
    parser.add_argument("top_table", help="fqa_top's scan_chains.txt")
    parser.add_argument("--tsv", help="chain definitions, tab-separated (default stdout)")
    parser.add_argument("--rst", help="reStructuredText page with the chain table")
    args = parser.parse_args()

    try:
        pair = read_table(args.pair_table, list(range(PAIR_CHAINS)))
        top = read_table(args.top_table, list(range(TOP_FIRST, TOP_FIRST + TOP_CHAINS)))
        table = block_chains(pair, top)
    except TableError as error:
        sys.exit(f"FAIL scan_chains: {error}")

    if args.tsv:
        Path(args.tsv).write_text(tsv_text(table))
    else:
        sys.stdout.write(tsv_text(table))
    if args.rst:
        Path(args.rst).write_text(rst_text(table))

    lengths = [row["length"] for row in table]
    counts = sorted({row["inversions"] for row in table})
    print(f"figure scan_chains {len(table)}", file=sys.stderr)
    print(f"figure scan_chain_length_min {min(lengths)}", file=sys.stderr)
    print(f"figure scan_chain_length_max {max(lengths)}", file=sys.stderr)
    print(f"figure scan_flops {sum(lengths)}", file=sys.stderr)
    print(f"figure scan_chain_inversions {' '.join(map(str, counts))}", file=sys.stderr)
    inverted = [str(row["chain"]) for row in table if row["inversions"] % 2]
    print(f"figure scan_chains_complement {len(inverted)}", file=sys.stderr)
    for index in inverted:
        print(f"chain {index}: scan_out gives the complement of scan_in", file=sys.stderr)


if __name__ == "__main__":
    main()
