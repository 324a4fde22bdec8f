import argparse
import csv
import json
import os
import sys

RAILS = {"VDD": "power", "VSS": "ground"}


def fail(reason):
    print(f"FAIL {reason}")
    sys.exit(1)


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return float(value)


# Worst pin voltage of a rail, lowest on a power net and highest on ground
def worst_voltage(path, kind):
    if not os.path.isfile(path):
        fail(f"no voltage file at {path}")
    with open(path, newline="") as file:
        rows = csv.reader(file)
        header = next(rows, None)
        if header is None:
            fail(f"{path} is empty")
        columns = [index for index, name in enumerate(header) if name.strip().lower() == "voltage"]
        if len(columns) != 1:
            fail(f"{path}: no single Voltage column in the header {','.join(header)}")
        column = columns[0]
        worst = None
        for number, row in enumerate(rows, start=2):
            try:
                voltage = float(row[column])
            except (IndexError, ValueError):
                fail(f"{path} line {number} is not understood: {','.join(row)}")
            if worst is None or (voltage < worst if kind == "power" else voltage > worst):
                worst = voltage
    if worst is None:
        fail(f"{path} holds no pin")
    return worst


def read_level(folder, supply):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"no report at {path}")
    try:
        with open(path) as file:
            report = json.load(file)
    except json.JSONDecodeError as error:
        fail(f"{path} is no JSON: {error}")
    ir = report.get("checks", {}).get("ir")
    if ir is None or "ir" in report.get("not_run", []):
        fail(f"{path}: the ir check was not run")
    # An ir check whose miss stands in the pending list ends open, with its
    # figures written as for a pass or a fail.
    if ir.get("status") not in ("pass", "fail", "open"):
        fail(f"{path}: the ir check ended in {ir.get('status')}")
    drops = {}
    for rail, kind in RAILS.items():
        voltage = worst_voltage(os.path.join(folder, "ir", f"{rail}.voltage.csv"), kind)
        drops[rail] = 1000.0 * (supply - voltage if kind == "power" else voltage)

    # The worst rail of the voltage files must give the report's own worst
    # drop, in millivolts and as a share of the supply.
    worst = max(drops.values())
    drop_mv = figure(report, "ir_drop_mv", path)
    drop_pct = figure(report, "ir_drop_pct", path)
    if abs(worst - drop_mv) > max(0.1, 0.01 * drop_mv):
        fail(f"{folder}: the voltage files give {worst:.3f} mV at worst, the report {drop_mv:.3f} mV")
    if abs(worst / supply / 10.0 - drop_pct) > max(0.01, 0.01 * drop_pct):
        fail(f"{folder}: {worst:.3f} mV is {worst / supply / 10.0:.3f}% of {supply:.3f} V, "
             f"the report has {drop_pct:.3f}%")
    return report.get("top", folder), drops


parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, help="output folder of the tile's run")
parser.add_argument("--top", required=True, help="output folder of the top's run")
parser.add_argument("--tile-share", type=float, default=0.6, help="percent of the supply")
parser.add_argument("--top-share", type=float, default=1.4, help="percent of the supply")
parser.add_argument("--limit", type=float, default=2.0, help="both levels, percent of the supply")
parser.add_argument("--supply", type=float, default=0.7, help="volts at the typical corner, where IR is run")
args = parser.parse_args()

# LEVELS
tile_name, tile_drops = read_level(args.tile, args.supply)
top_name, top_drops = read_level(args.top, args.supply)
if tile_name == top_name:
    fail(f"{args.tile} and {args.top} are both runs of {tile_name}")
supply = args.supply

# SHARES AND SUM
passed = True
for rail in RAILS:
    for name, drops, share in ((tile_name, tile_drops, args.tile_share), (top_name, top_drops, args.top_share)):
        percent = drops[rail] / supply / 10.0
        verdict = "PASS" if percent <= share else "FAIL"
        passed &= verdict == "PASS"
        print(f"{verdict} IR {name} {rail}: {drops[rail]:.2f} mV, {percent:.3f}% of {supply:.3f} V, share {share:g}%")
    total = tile_drops[rail] + top_drops[rail]
    percent = total / supply / 10.0
    verdict = "PASS" if percent <= args.limit else "FAIL"
    passed &= verdict == "PASS"
    print(f"{verdict} IR sum {rail}: {tile_drops[rail]:.2f} + {top_drops[rail]:.2f} = {total:.2f} mV, "
          f"{percent:.3f}% of {supply:.3f} V, limit {args.limit:g}%")
sys.exit(0 if passed else 1)
