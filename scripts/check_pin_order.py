"""Holds the routed hearne_fdb to the pin order of the specification (run under openroad -python)."""

import argparse
import os
import re
import sys

import odb

PASS_THROUGH_BITS = 512
SOUTH_LAYER = "M5"
# 133 lookup and response pins at four M5 pitches of 48 nm, in the middle of the south edge
SOUTH_PINS = 133
SOUTH_PIN_SPACING = 0.192
LISTED = 5


def stop(message):
    # OpenROAD's Python prints a traceback for SystemExit, so leave directly.
    print(message)
    sys.stdout.flush()
    os._exit(1)


class Checker:
    def __init__(self):
        self.misses = 0
        self.count = 0

    def record(self, name, misfits, figure):
        print(f"{'FAIL' if misfits else 'PASS'}  {name:<30} {figure}")
        for misfit in misfits[:LISTED]:
            print(f"      {misfit}")
        if len(misfits) > LISTED:
            print(f"      and {len(misfits) - LISTED} more")
        self.count += 1
        if misfits:
            self.misses += 1


def read_pins(block):
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins[bterm.getName()] = boxes
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, help="routed database")
    args = parser.parse_args()
    if not os.path.exists(args.odb):
        stop(f"no database at {args.odb}")
    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    if db is None or db.getChip() is None:
        stop(f"cannot read {args.odb}")
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = read_pins(block)
    checker = Checker()

    # One shape a pin
    shapes = [f"{name}: {len(boxes)} shapes" for name, boxes in sorted(pins.items()) if len(boxes) != 1]
    checker.record("one shape a pin", shapes, f"{len(pins)} signal pins, {len(shapes)} without exactly one shape")
    if shapes:
        stop(f"check_pin_order: missed {checker.misses} of {checker.count}")
    box = {name: boxes[0] for name, boxes in pins.items()}

    # Pass-through pairs
    inputs = sorted(int(m.group(1)) for m in (re.fullmatch(r"pt_in_data\[(\d+)\]", n) for n in pins) if m)
    outputs = sorted(int(m.group(1)) for m in (re.fullmatch(r"pt_out_data\[(\d+)\]", n) for n in pins) if m)
    expected = list(range(PASS_THROUGH_BITS))
    checker.record("pass-through ports", [] if inputs == expected and outputs == expected else
                   [f"pt_in_data has {len(inputs)} bits and pt_out_data {len(outputs)}, expected {PASS_THROUGH_BITS} each"],
                   f"{len(inputs)} pt_in_data and {len(outputs)} pt_out_data bits")
    pairs = [(f"pt_in_data[{bit}]", f"pt_out_data[{bit}]") for bit in expected]
    pairs.append(("pt_in_valid", "pt_out_valid"))
    off_edge = []
    uneven = []
    for west, east in pairs:
        if west not in box or east not in box:
            uneven.append(f"{west} or {east} is missing")
            continue
        west_box, east_box = box[west], box[east]
        if west_box.xMin() != die.xMin():
            off_edge.append(f"{west} is not on the west edge")
        if east_box.xMax() != die.xMax():
            off_edge.append(f"{east} is not on the east edge")
        west_y = (west_box.yMin() + west_box.yMax()) / 2
        east_y = (east_box.yMin() + east_box.yMax()) / 2
        west_layer = west_box.getTechLayer().getName()
        east_layer = east_box.getTechLayer().getName()
        if west_y != east_y or west_layer != east_layer:
            uneven.append(f"{west} {west_layer} y {west_y / unit:.3f} um, {east} {east_layer} y {east_y / unit:.3f} um")
    checker.record("pass-through on west and east", off_edge, f"{len(pairs)} pairs, {len(off_edge)} pins off their edge")
    checker.record("pass-through pairs line up", uneven,
                   f"{len(pairs) - len(uneven)} of {len(pairs)} pairs at one height on one layer")

    # Lookup and response band
    south = sorted(name for name in pins if name.startswith(("lkp_", "rsp_")))
    center = (die.xMin() + die.xMax()) / 2
    half = SOUTH_PINS * SOUTH_PIN_SPACING * unit / 2
    low, high = center - half, center + half
    outside = []
    xs = []
    for name in south:
        shape = box[name]
        x = (shape.xMin() + shape.xMax()) / 2
        layer = shape.getTechLayer().getName()
        xs.append(x)
        if shape.yMin() != die.yMin() or layer != SOUTH_LAYER or not low <= shape.xMin() <= shape.xMax() <= high:
            outside.append(f"{name} {layer} at x {x / unit:.3f} um, y {shape.yMin() / unit:.3f} um")
    inside = len(south) - len(outside)
    if len(south) != SOUTH_PINS:
        outside.insert(0, f"{len(south)} lkp_* and rsp_* pins, expected {SOUTH_PINS}")
    span = f"{min(xs) / unit:.3f} to {max(xs) / unit:.3f} um" if xs else "none"
    checker.record("lookup pins in the south band", outside,
                   f"{inside} of {len(south)} on {SOUTH_LAYER} within "
                   f"{low / unit:.3f} to {high / unit:.3f} um (pins span {span})")

    if checker.misses:
        stop(f"check_pin_order: missed {checker.misses} of {checker.count}")
    print(f"check_pin_order: passed all {checker.count}")


if __name__ == "__main__":
    main()
