"""Measures how far the registers of hearne_fdb sit from their spare cells (run under openroad -python)."""

import argparse
import csv
import fnmatch
import os
import re
import sys
import time

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import stop

SPARE_NAME = re.compile(r"^spare_(?P<cluster>.+)_(?P<short>[^_]+)_(?P<index>\d+)$")
ODB_MAGIC = b"EHTABDAN"
COLUMNS = ("master", "cluster", "register_end", "gate_end", "decode")


class Parser(argparse.ArgumentParser):
    def error(self, message):
        stop(f"FAIL  arguments: {message}")


def read_kinds(path):
    try:
        with open(path, newline="") as channel:
            lines = [line for line in channel if line.strip() and not line.startswith("#")]
    except OSError as error:
        stop(f"FAIL  kinds: cannot read {path} ({error.strerror})")

    rows = list(csv.reader(lines))
    if not rows or [cell.strip() for cell in rows[0]] != list(COLUMNS):
        stop(f"FAIL  kinds: {path} does not start with the header {','.join(COLUMNS)}")
    kinds = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            stop(f"FAIL  kinds: {path} row {number} has {len(row)} fields, not {len(COLUMNS)}")
        master = row[0].strip()
        try:
            counts = [int(cell) for cell in row[1:]]
        except ValueError:
            stop(f"FAIL  kinds: {path} row {number} ({master}) has a count that is not an integer")
        if min(counts) < 0:
            stop(f"FAIL  kinds: {path} row {number} ({master}) has a negative count")
        if master in kinds:
            stop(f"FAIL  kinds: {master} is listed twice in {path}")
        kinds[master] = dict(zip(COLUMNS[1:], counts))
    if not kinds:
        stop(f"FAIL  kinds: {path} lists no kinds")

    # The place stage names a spare by the master's name up to the first underscore.
    shorts = {}
    for master in kinds:
        short = master.split("_")[0]
        if short in shorts:
            stop(f"FAIL  kinds: {shorts[short]} and {master} share the short name {short}")
        shorts[short] = master
    return kinds, shorts


def read_block(path):
    if not os.path.isfile(path):
        stop(f"FAIL  database: no file at {path}")

    # read_db aborts the interpreter on a file that is not a database, so the header is tested first.
    with open(path, "rb") as channel:
        if channel.read(len(ODB_MAGIC)) != ODB_MAGIC:
            stop(f"FAIL  database: {path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"FAIL  database: cannot read a block from {path}")
    return db.getChip().getBlock()


def centre(block, inst):
    box = inst.getBBox()
    scale = block.getDbUnitsPerMicron()
    return (box.xMin() + box.xMax()) / (2 * scale), (box.yMin() + box.yMax()) / (2 * scale)


def collect(block, shorts):
    registers, register_names = [], []
    spares = {master: [] for master in shorts.values()}
    strangers = []
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster()
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if "_tie_" in name:
                continue
            if match is None or match["short"] not in shorts:
                strangers.append(name)
                continue
            spares[shorts[match["short"]]].append(centre(block, inst))
            continue
        if master.isSequential() and not master.isBlock() and not master.getName().startswith("ICG"):
            registers.append(centre(block, inst))
            register_names.append(name)
    spares = {master: numpy.array(points).reshape(-1, 2) for master, points in spares.items()}
    return numpy.array(registers).reshape(-1, 2), register_names, spares, strangers


def kth_distance(points, spares, k):
    # Manhattan distance from every point to its k-th nearest spare
    distance = numpy.abs(points[:, None, 0] - spares[None, :, 0]) + numpy.abs(points[:, None, 1] - spares[None, :, 1])
    return numpy.partition(distance, k - 1, axis=1)[:, k - 1]


def matching(names, patterns):
    return [index for index, name in enumerate(names) if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]


def main():
    started = time.time()
    parser = Parser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--kinds", required=True, help="spare kinds (flow/spares.csv)")
    parser.add_argument("--limit-um", required=True, type=float, help="largest allowed worst-case distance")
    parser.add_argument("--limit-p95-um", required=True, type=float,
                        help="largest allowed 95th percentile, and worst case at the worked patch's ends")
    parser.add_argument("--register-end", required=True, help="SPARE_REGISTER_END patterns")
    parser.add_argument("--gate-end", required=True, help="SPARE_GATE_END patterns")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()
    for option, value in (("--limit-um", args.limit_um), ("--limit-p95-um", args.limit_p95_um)):
        if value <= 0:
            stop(f"FAIL  arguments: {option} {value} is not a positive distance")

    kinds, shorts = read_kinds(args.kinds)
    block = read_block(args.odb)
    registers, names, spares, strangers = collect(block, shorts)
    limit = args.limit_um
    limit_p95 = args.limit_p95_um

    lines = [f"Spare reach of {block.getName()} in {args.odb}, limits {limit:g} um worst and "
             f"{limit_p95:g} um at the 95th percentile and at the worked patch's ends",
             "Distances are Manhattan, cell centre to cell centre, in um.",
             f"{len(registers)} registers (sequential, not ICG*, not spare_*), "
             f"{sum(len(points) for points in spares.values())} spares in {len(kinds)} kinds", ""]
    failures = []
    if strangers:
        failures.append(f"FAIL  spares: {len(strangers)} spare_* instances of no listed kind "
                        f"({', '.join(sorted(strangers)[:5])})")
    if len(registers) == 0:
        failures.append("FAIL  registers: no register found")
    if not any(len(points) for points in spares.values()):
        failures.append("FAIL  spares: no spare cell found")

    ends = {}
    for label, text in (("register end", args.register_end), ("gate end", args.gate_end)):
        patterns = text.split()
        ends[label] = matching(names, patterns) if patterns else []
        if not ends[label]:
            failures.append(f"FAIL  {label}: no register matches '{text}'")

    # All registers
    lines.append(f"{'kind':<22} {'spares':>6} {'k':>3} {'worst':>7} {'p95':>7}  worst register")
    unused = []
    for master, counts in kinds.items():
        k = counts["register_end"] + counts["gate_end"]
        if k == 0:
            k = 1
            unused.append(master)
        points = spares[master]
        if len(points) < k or len(registers) == 0:
            lines.append(f"{master:<22} {len(points):>6} {k:>3} {'-':>7} {'-':>7}")
            if len(points) < k:
                failures.append(f"FAIL  {master} all registers: {len(points)} spares, k = {k}")
            continue
        distance = kth_distance(registers, points, k)
        worst = int(numpy.argmax(distance))
        p95 = numpy.percentile(distance, 95)
        lines.append(f"{master:<22} {len(points):>6} {k:>3} {distance[worst]:>7.1f} "
                     f"{p95:>7.1f}  {names[worst]}")
        if distance[worst] > limit:
            failures.append(f"FAIL  {master} all registers: worst {distance[worst]:.1f} um > {limit:g} um "
                            f"at {names[worst]}")
        if p95 > limit_p95:
            failures.append(f"FAIL  {master} all registers: 95th percentile {p95:.1f} um > {limit_p95:g} um")
    if unused:
        lines.append(f"k is 1 for the kinds the worked patch does not use: {', '.join(unused)}")
    lines.append("")

    # Patch ends
    lines.append(f"{'kind':<22} {'end':<22} {'regs':>4} {'k':>3} {'worst':>7}  worst register")
    for master, counts in kinds.items():
        points = spares[master]
        for label, indices, k in (("register end", ends["register end"], counts["register_end"]),
                                  ("gate end", ends["gate end"], counts["gate_end"]),
                                  ("register end + decode", ends["register end"],
                                   counts["register_end"] + counts["decode"])):
            if k == 0 or not indices or (label.endswith("decode") and counts["decode"] == 0):
                continue
            if len(points) < k:
                lines.append(f"{master:<22} {label:<22} {len(indices):>4} {k:>3} {'-':>7}")
                failures.append(f"FAIL  {master} {label}: {len(points)} spares, k = {k}")
                continue
            distance = kth_distance(registers[indices], points, k)
            worst = int(numpy.argmax(distance))
            lines.append(f"{master:<22} {label:<22} {len(indices):>4} {k:>3} {distance[worst]:>7.1f}  "
                         f"{names[indices[worst]]}")
            if distance[worst] > limit_p95:
                failures.append(f"FAIL  {master} {label}: worst {distance[worst]:.1f} um > {limit_p95:g} um "
                                f"at {names[indices[worst]]}")
    lines.append("")

    lines.extend(failures)
    verdict = f"check_spare_reach: {len(failures)} failures" if failures else "check_spare_reach: passed"
    lines.append(f"{verdict} ({time.time() - started:.1f} s)")
    text = "\n".join(lines)
    if args.report:
        try:
            with open(args.report, "w") as channel:
                channel.write(text + "\n")
        except OSError as error:
            stop(f"{text}\nFAIL  report: cannot write {args.report} ({error.strerror})")
    if failures:
        stop(text)
    print(text)


if __name__ == "__main__":
    main()
