#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of each level of a netlist."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cell_models import KIT_CELL, PHYSICAL  # noqa: E402
from netlist import NetlistError, read_modules  # noqa: E402

LIMIT_PCT = 28.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = read_modules(options.netlists)
    failed = False
    levels = 0
    for name, module in modules.items():
        cells = [instance.cell for instance in module.instances
                 if KIT_CELL.fullmatch(instance.cell) and not PHYSICAL.match(instance.cell)]
        others = sorted({instance.cell for instance in module.instances
                         if instance.cell not in modules and not KIT_CELL.fullmatch(instance.cell)})
        if others:
            print(f"{name}: {', '.join(others)} left out as blocks without a netlist here")
        if not cells:
            continue
        levels += 1
        slvt = sum(cell.endswith("_SL") for cell in cells)
        share = 100.0 * slvt / len(cells)
        verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{name}: {slvt} SLVT of {len(cells)} standard cells, {share:.1f}% (limit {LIMIT_PCT:.0f}%) {verdict}")
    if levels == 0:
        print("no standard cells found")
        failed = True
    print("SLVT SHARE FAIL" if failed else "SLVT SHARE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as problem:
        print(f"error: {problem}")
        print("SLVT SHARE FAIL")
        sys.exit(1)
