#!/usr/bin/env python3
# usage: boundary_compare.py REPORTS_FOLDER
# Compares the partitions' boundary slacks of the timing views with those of the flat
# netlists, per partition, direction, check and corner. A view that reads more than
# 5 ps better than flat timing on any pin is optimistic, and the comparison fails.
import sys
from pathlib import Path

LIMIT_PS = 5.0


def read(path):
    if not path.exists():
        sys.exit(f"FAIL boundary: no report {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "direction", "setup_ps", "hold_ps"]:
        sys.exit(f"FAIL boundary: no header in {path}")
    table = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"FAIL boundary: unparsed line in {path}: {line}")
        pin, direction, setup, hold = fields
        table[pin] = (direction, setup, hold)
    if not table:
        sys.exit(f"FAIL boundary: no pins in {path}")
    return table


folder = Path(sys.argv[1])
failed = False
print("corner\tpartition\tdirection\tcheck\tpins\tworst_view_ps\tworst_flat_ps\tworst_gap_ps\tpin\tpins_over")
for corner in ("slow", "fast"):
    model = read(folder / f"boundary_model_{corner}.tsv")
    flat = read(folder / f"boundary_flat_{corner}.tsv")
    if set(model) != set(flat):
        sys.exit(f"FAIL boundary: the two views list different pins at {corner}")
    groups = {}
    for pin, (direction, *slacks) in model.items():
        partition = pin.split("/")[0]
        for index, check in enumerate(("setup", "hold")):
            view_slack = slacks[index]
            flat_slack = flat[pin][1 + index]
            if view_slack == "none" and flat_slack == "none":
                continue
            if "none" in (view_slack, flat_slack):
                print(f"{corner} {check} {pin}: timed in one view only ({view_slack}, {flat_slack})")
                failed = True
                continue
            gap = float(view_slack) - float(flat_slack)
            entry = groups.setdefault((partition, direction, check), [0, None, None, None, "", 0])
            entry[0] += 1
            entry[1] = float(view_slack) if entry[1] is None else min(entry[1], float(view_slack))
            entry[2] = float(flat_slack) if entry[2] is None else min(entry[2], float(flat_slack))
            # the most optimistic pin, since a larger pessimistic gap elsewhere would hide it
            if entry[3] is None or gap > entry[3]:
                entry[3] = gap
                entry[4] = pin
            if gap > LIMIT_PS:
                entry[5] += 1
                failed = True
    for (partition, direction, check), (pins, worst_view, worst_flat, gap, pin, over) in sorted(groups.items()):
        print(f"{corner}\t{partition}\t{direction}\t{check}\t{pins}\t{worst_view:.1f}\t{worst_flat:.1f}\t{gap:+.1f}\t{pin}\t{over}")

if failed:
    print(f"FAIL boundary: a view reads more than {LIMIT_PS:.0f} ps better than flat timing, or a pin is timed in one only")
    sys.exit(1)
print(f"PASS boundary: no view reads more than {LIMIT_PS:.0f} ps better than flat timing")
