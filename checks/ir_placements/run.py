#!/usr/bin/env python3
"""Static drop of each tile placement, the top's at the tile and the tile's own fed at that placement's M7 crossings."""

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

# 3% at 1.25 times the workload's power, and static drop is linear in current
PEAK_SCALE = 1.25
PEAK_LIMIT_PCT = 3.0
LIMIT_PCT = PEAK_LIMIT_PCT / PEAK_SCALE
NETS = ("VDD", "VSS")
HERE = Path(__file__).resolve().parent


class Failure(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{what} is missing: {path}")
    return path


def ir_items(report_path):
    """{net: (drop in %, drop in mV)} of the ir check in a sign-off report."""
    try:
        report = json.loads(report_path.read_text())
    except ValueError as error:
        raise Failure(f"{report_path}: {error}")
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not items:
        raise Failure(f"{report_path} holds no ir check; run signoff with the ir check")
    drops = {}
    for item in items:
        net = item.get("name", "").removeprefix("drop/")
        if net not in NETS:
            continue
        found = re.match(r"([\d.eE+-]+) % \(at most [\d.eE+-]+\), ([\d.eE+-]+) mV at ", item.get("text", ""))
        if not found:
            raise Failure(f"{report_path}: cannot read the {net} drop from '{item.get('text')}'")
        drops[net] = (float(found[1]), float(found[2]))
    if set(drops) != set(NETS):
        raise Failure(f"{report_path}: the ir check gives no drop for {', '.join(sorted(set(NETS) - set(drops)))}")
    return drops


def supply_volts(log_path, drops):
    """The supply of the analysis, as its solver printed it, held to the report's own figures."""
    found = re.search(r"^Supply voltage\s*:\s*([\d.eE+-]+) V", need(log_path, "the VDD solver log").read_text(), re.M)
    if not found:
        raise Failure(f"{log_path} states no supply voltage")
    volts = float(found[1])
    pct, millivolts = drops["VDD"]
    if volts <= 0 or (pct > 0 and abs(millivolts / pct * 0.1 - volts) > 0.02 * volts):
        raise Failure(f"{log_path}: a supply of {volts} V does not fit the report's {pct}% = {millivolts} mV")
    return volts


def tile_voltages(path, names):
    """{tile instance: voltage at its supply pin} from the solver's voltage file of the top."""
    found = {}
    with open(need(path, "the top's voltage file")) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise Failure(f"{path} line {number}: cannot read {row}")
            try:
                volts = float(row[5])
            except ValueError:
                raise Failure(f"{path} line {number}: cannot read the voltage '{row[5]}'")
            if row[0] in names:
                if row[0] in found:
                    raise Failure(f"{path}: {row[0]} appears twice")
                found[row[0]] = volts
    if missing := sorted(set(names) - set(found)):
        raise Failure(f"{path} holds no row for {', '.join(missing)}")
    return found


def openroad(script, log, seconds, threads, **variables):
    if not shutil.which("openroad"):
        raise Failure("openroad is not on the PATH")
    environment = {**os.environ, **{key: str(value) for key, value in variables.items()}}
    command = ["nice", "openroad", "-no_init", "-exit", "-threads", str(threads), str(script)]
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise Failure(f"{script.name} ran past {seconds} s; see {log}")
    if done.returncode:
        tail = "".join(log.read_text().splitlines(True)[-5:])
        raise Failure(f"{script.name} failed (status {done.returncode}); see {log}\n{tail}")
    return log.read_text()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-signoff", default="build/signoff/xbar_top", help="the top's sign-off folder")
    parser.add_argument("--tile-signoff", default="build/signoff/xbar_tile", help="the tile's sign-off folder")
    parser.add_argument("--top-odb", default="build/xbar_top/6_final.odb")
    parser.add_argument("--tile-odb", default="build/xbar_tile/6_final.odb")
    parser.add_argument("--tile-sources", default="signoff/xbar_tile.sources.toml", help="the tile's sign-off feed points")
    parser.add_argument("--out", default="build/checks/ir_placements")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=1800, help="time-out of each OpenROAD run")
    args = parser.parse_args()

    top, tile, out = Path(args.top_signoff), Path(args.tile_signoff), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # sign-off figures of both levels
    top_drops = ir_items(need(top / "report.json", "the top's sign-off report"))
    tile_drops = ir_items(need(tile / "report.json", "the tile's sign-off report"))
    supply = supply_volts(top / "ir" / "VDD.log", top_drops)
    if abs(supply_volts(tile / "ir" / "VDD.log", tile_drops) - supply) > 1e-6:
        raise Failure("the top and the tile were analysed at different supplies")
    power = need(tile / "power" / "instances.tsv", "the tile's instance power")
    top_odb = need(args.top_odb, "the top's database")
    tile_odb = need(args.tile_odb, "the tile's database")
    for net in NETS:
        need(top / "ir" / f"{net}.voltage.csv", "the top's voltage file")

    # the tile's sign-off feed points, or all of its pins where it lists none
    try:
        listed = tomllib.loads(need(args.tile_sources, "the tile's feed points").read_text()).get("power", {}).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{args.tile_sources}: {error}")
    sources = out / "sources.txt"
    lines = []
    for net, points in listed.items():
        for point in points:
            if net not in NETS or not isinstance(point, list) or len(point) != 3 or point[0] != "M6":
                raise Failure(f"{args.tile_sources}: cannot use the {net} source {point}")
            lines.append(f"SOURCE {net} M6 {point[1]} {point[2]}")
    sources.write_text("".join(f"{line}\n" for line in lines))

    # feed points of each placement
    crossings = out / "crossings.txt"
    log = openroad(HERE / "crossings.tcl", out / "crossings.log", args.seconds, 1,
                   TOP_ODB=top_odb, CROSSINGS=crossings)
    counts = {}
    for line in crossings.read_text().splitlines():
        fields = line.split()
        if len(fields) != 7 or fields[0] != "CROSSING" or fields[2] not in NETS:
            raise Failure(f"{crossings}: cannot read '{line}'")
        counts[fields[1], fields[2]] = counts.get((fields[1], fields[2]), 0) + 1
    placements = sorted({placement for placement, _ in counts}, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    tiles = re.findall(r"^(\S+) (VDD|VSS): (\d+) crossings$", log, re.M)
    if not tiles:
        raise Failure(f"the top's database holds no tile; see {out / 'crossings.log'}")
    if bare := [f"{name} {net}" for name, net, count in tiles if int(count) == 0]:
        raise Failure(f"no M7 strap meets the M6 pins of {', '.join(bare)}")

    # top's drop at each tile's supply pins
    top_pct = {}
    for net in NETS:
        voltages = tile_voltages(top / "ir" / f"{net}.voltage.csv", placements)
        level = supply if net == "VDD" else 0.0
        for placement, volts in voltages.items():
            top_pct[placement, net] = 100 * abs(volts - level) / supply

    # tile fed as in its sign-off and at each placement's crossings
    log = openroad(HERE / "tile_drop.tcl", out / "tile_drop.log", args.seconds, args.threads,
                   TILE_ODB=tile_odb, SUPPLY_VOLTS=supply, OUT_DIR=out.resolve(), POWER_TSV=power.resolve(),
                   CROSSINGS=crossings.resolve(), SOURCES=sources.resolve())
    if re.search(r"PSM-007[0-3]\]", log):
        raise Failure(f"the solver made up its own sources; see {out / 'tile_drop.log'}")
    tile_volts = {}
    for label, net, volts in re.findall(r"^DROP (\S+) (VDD|VSS) (\S+) \S+$", log, re.M):
        tile_volts[label, net] = float(volts)
    if missing := [f"{label} {net}" for label in ["signoff", *placements] for net in NETS if (label, net) not in tile_volts]:
        raise Failure(f"no tile drop for {', '.join(missing)}; see {out / 'tile_drop.log'}")

    # The tile's own figure is scaled by how much worse the crossings feed it
    # than its sign-off's feed points do.
    print(f"supply {supply:g} V, limit {LIMIT_PCT:g}% per rail and placement at the workload's power, "
          f"{PEAK_LIMIT_PCT:g}% at {PEAK_SCALE:g} times")
    print(f"tile sign-off: VDD {tile_drops['VDD'][0]:.3f}%, VSS {tile_drops['VSS'][0]:.3f}%; "
          f"fed as in sign-off here: VDD {100 * tile_volts['signoff', 'VDD'] / supply:.3f}%, "
          f"VSS {100 * tile_volts['signoff', 'VSS'] / supply:.3f}%")
    print(f"{'placement':<10} {'net':<4} {'feeds':>5} {'top %':>6} {'sign-off %':>10} {'crossings %':>11} "
          f"{'ratio':>6} {'tile %':>7} {'total %':>8} {'x1.25 %':>8}")
    worst = (0.0, "")
    failed = []
    for placement in placements:
        for net in NETS:
            ratio = tile_volts[placement, net] / tile_volts["signoff", net]
            tile_pct = tile_drops[net][0] * ratio
            total = top_pct[placement, net] + tile_pct
            verdict = "ok" if total <= LIMIT_PCT else "OVER"
            if total > LIMIT_PCT:
                failed.append(f"{placement} {net} {total:.2f}%")
            worst = max(worst, (total, f"{placement} {net}"))
            print(f"{placement:<10} {net:<4} {counts[placement, net]:>5} {top_pct[placement, net]:>6.3f} "
                  f"{100 * tile_volts['signoff', net] / supply:>10.3f} {100 * tile_volts[placement, net] / supply:>11.3f} "
                  f"{ratio:>6.3f} {tile_pct:>7.3f} {total:>8.3f} {PEAK_SCALE * total:>8.3f} {verdict}")
    print(f"worst {worst[0]:.3f}% at {worst[1]}, {PEAK_SCALE * worst[0]:.3f}% at {PEAK_SCALE:g} times")
    if failed:
        raise Failure(f"{len(failed)} rails over {LIMIT_PCT}%: {', '.join(failed)}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"ir_placements: {error}")
        print("IR PLACEMENTS FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"ir_placements: the check crashed: {error!r}")
        print("IR PLACEMENTS FAIL")
        sys.exit(1)
    print("IR PLACEMENTS PASS")
