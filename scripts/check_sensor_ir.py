"""Holds the sensor rail's static drop to 2% of its 0.7 V, from the sign-off run's voltage file."""

import argparse
import csv
import os
import sys

RAIL = "VDD_TS"
SUPPLY_V = 0.7
LIMIT_PCT = 2.0
LOAD = "u_sensor"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="ir/VDD_TS.voltage.csv of a signoff run")
    args = parser.parse_args()
    if not os.path.exists(args.voltages):
        sys.exit(f"check_sensor_ir: FAIL, no voltage file at {args.voltages}")

    drops = []
    with open(args.voltages) as stream:
        for number, row in enumerate(csv.DictReader(stream), 2):
            if row.get("Instance", "").replace("\\", "") != LOAD:
                continue
            try:
                drops.append((SUPPLY_V - float(row["Voltage"]), row))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"check_sensor_ir: FAIL, cannot read line {number} of {args.voltages}")
    if not drops:
        sys.exit(f"check_sensor_ir: FAIL, {args.voltages} has no voltage at {LOAD}")

    drop, row = max(drops, key=lambda entry: entry[0])
    share = 100 * drop / SUPPLY_V
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"check_sensor_ir: {verdict}, {RAIL} drop {share:.3f}% ({drop * 1e3:.3f} mV) at {LOAD} "
          f"({row.get('X location')}, {row.get('Y location')}), limit {LIMIT_PCT}%")
    if verdict == "FAIL":
        sys.exit(1)


main()
