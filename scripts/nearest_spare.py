#!/usr/bin/env python3
"""Nearest unused spares of one function to a point, by Manhattan distance to the cell's centre."""

import argparse
import sys

sys.dont_write_bytecode = True

from spare_def import FUNCTIONS, LEFS, SpareError, read_level  # noqa: E402


def nearest(level, function, x, y, count):
    """The count unused spares of a function nearest to (x, y), nearest first."""
    candidates = [spare for spare in level.spares if spare.function == function and spare.status == "unused"]
    if not candidates:
        used = sum(spare.function == function for spare in level.spares)
        raise SpareError(f"{level.design} has no unused {function} spare ({used} used)")
    candidates.sort(key=lambda spare: (abs(spare.x - x) + abs(spare.y - y), spare.name))
    return candidates[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("function", metavar="FUNCTION", help=" ".join(FUNCTIONS))
    parser.add_argument("x", metavar="X", type=float, help="um")
    parser.add_argument("y", metavar="Y", type=float, help="um")
    parser.add_argument("--count", type=int, default=5, help="spares to list")
    parser.add_argument("--lef", action="append", help="cell LEF, in place of the kit's R, L and SL LEFs")
    options = parser.parse_args()
    if options.function not in FUNCTIONS:
        raise SpareError(f"unknown function {options.function} (one of {' '.join(FUNCTIONS)})")
    if options.count < 1:
        raise SpareError(f"--count {options.count} asks for no spare")

    level = read_level(options.def_file, options.lef or LEFS)
    x0, y0, x1, y1 = level.die
    x, y = options.x, options.y
    if not (x0 <= x <= x1 and y0 <= y <= y1):
        raise SpareError(f"point ({x:.3f}, {y:.3f}) lies outside the die of {level.design}"
                         f" ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")

    spares = nearest(level, options.function, x, y, options.count)
    unused = sum(spare.function == options.function and spare.status == "unused" for spare in level.spares)

    print(f"{level.design}: nearest unused {options.function} spares to ({x:.3f}, {y:.3f}) um,"
          f" {len(spares)} of {unused}")
    print(f"{'name':<26} {'cell':<22} {'cluster':<8} {'x_um':>9} {'y_um':>9} {'orientation':<11} {'distance_um':>11}")
    for spare in spares:
        distance = abs(spare.x - x) + abs(spare.y - y)
        print(f"{spare.name:<26} {spare.cell:<22} {spare.cluster:<8} {spare.x:>9.3f} {spare.y:>9.3f}"
              f" {spare.orientation:<11} {distance:>11.3f}")


if __name__ == "__main__":
    try:
        main()
    except (SpareError, OSError) as problem:
        for line in str(problem).splitlines():
            print(f"error: {line}", file=sys.stderr)
        sys.exit(1)
