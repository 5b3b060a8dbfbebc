"""The block's static IR drop: for each level the heavier of its func and shift drops,
the two levels added, at 1.25 times the load. A drop is linear in the load on a fixed
grid, so the measured drops are scaled."""
import sys
from pathlib import Path

LIMIT_PCT = 3.0
SCALE = 1.25


def read_report(path):
    figures = {}
    if not path.exists():
        sys.exit(f"FAIL ir: no report {path}")
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2:
            sys.exit(f"FAIL ir: unparsed line in {path}: {line}")
        figures[parts[0]] = float(parts[1])
    for key in ("ir_drop_VDD_pct", "ir_drop_VSS_pct", "total_power_mw"):
        if key not in figures:
            sys.exit(f"FAIL ir: {key} missing from {path}")
    return figures


total = {"VDD": 0.0, "VSS": 0.0}
for folder in sys.argv[1:]:
    level = Path(folder).parent.name
    for net in total:
        drops = {}
        for mode in ("func", "shift"):
            figures = read_report(Path(folder) / f"ir_final_{mode}.txt")
            drops[mode] = figures[f"ir_drop_{net}_pct"]
            print(f"figure ir_{level}_{mode}_{net}_pct {drops[mode]:.3f} "
                  f"({figures['total_power_mw']:.1f} mW)")
        total[net] += max(drops.values())

failed = False
for net, drop in total.items():
    combined = SCALE * drop
    ok = combined <= LIMIT_PCT
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'} ir_combined_{net} {combined:.3f}% at {SCALE} times the heavier "
          f"load of each level, levels added (at most {LIMIT_PCT}%)")
sys.exit(1 if failed else 0)
