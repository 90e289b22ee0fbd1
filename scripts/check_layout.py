"""Holds the routed hearne_fdb to the layout targets that the sign-off command leaves out (run under openroad -python)."""

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Checker, area_of, check_sensor, microns, read_block, read_settings, stop

# Bars
UTILIZATION_TOLERANCE = 0.01
SLVT_SUFFIX = "_ASAP7_75t_SL"
SLVT_SHARE_LIMIT = 0.25
SENSOR_KEEP_OUT_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "V0", "V1", "V2", "V3", "V4", "V5", "V6"}

# The sensor's pins lie inside its outline, so a wire of a pin's own net may
# reach this far into the outline around the pin.
PIN_ACCESS_REACH = 0.2
LISTED_NETS = 5
SPARE_PREFIX = "spare_"


def kind_of(inst):
    master = inst.getMaster()
    if inst.getName().startswith(SPARE_PREFIX):
        return "spares"
    if master.isBlock():
        return "macros"
    if master.getType() == "CORE_WELLTAP" or master.getType().startswith("ENDCAP"):
        return "taps"
    if master.getName().startswith("DECAP"):
        return "decaps"
    if master.getType() == "CORE_SPACER":
        return "fill"
    return "cells"


def areas(block):
    counts = dict.fromkeys(("cells", "spares", "macros", "taps", "fill", "decaps"), 0)
    totals = dict.fromkeys(counts, 0.0)
    for inst in block.getInsts():
        kind = kind_of(inst)
        counts[kind] += 1
        totals[kind] += area_of(block, inst.getMaster())
    core = block.getCoreArea()
    return counts, totals, microns(block, core.dx()) * microns(block, core.dy())


def check_utilization(checker, settings, floorplan, block):
    target = float(settings["FLOORPLAN_UTILIZATION"])
    counts, totals, core_area = areas(floorplan)
    if core_area <= 0 or counts["cells"] == 0:
        checker.record("utilization at floorplan", False, "no core area or no cells in the floorplan database")
    else:
        used = (totals["cells"] + totals["macros"]) / core_area
        checker.record("utilization at floorplan", abs(used - target) <= UTILIZATION_TOLERANCE,
                       f"{100 * used:.1f}% (target {100 * target:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} point)")

    counts, totals, core_area = areas(block)
    if core_area <= 0:
        checker.record("utilization", False, "no core area")
        return
    used = (totals["cells"] + totals["macros"]) / core_area
    print(f"      {'utilization':<34} {100 * used:.1f}% ({totals['cells']:.0f} um2 in {counts['cells']} cells, "
          f"{totals['macros']:.0f} um2 in {counts['macros']} macros, core {core_area:.0f} um2)")
    for kind in ("spares", "taps", "fill", "decaps"):
        print(f"      {kind + ', not counted':<34} {100 * totals[kind] / core_area:.1f}% "
              f"({totals[kind]:.0f} um2 in {counts[kind]} cells)")


def check_slvt(checker, block):
    cells = [inst.getMaster().getName() for inst in block.getInsts() if kind_of(inst) == "cells"]
    if not cells:
        checker.record("SLVT share", False, "no standard cells")
        return
    slvt = sum(name.endswith(SLVT_SUFFIX) for name in cells)
    share = slvt / len(cells)
    checker.record("SLVT share", share <= SLVT_SHARE_LIMIT,
                   f"{100 * share:.1f}% ({slvt} of {len(cells)} cells, limit {100 * SLVT_SHARE_LIMIT:.0f}%)")


def overlap(first, second):
    x0, y0 = max(first[0], second[0]), max(first[1], second[1])
    x1, y1 = min(first[2], second[2]), min(first[3], second[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def special_shapes(net, outline):
    for swire in net.getSWires():
        for box in swire.getWires():
            if overlap(corners(box), outline) is None:
                continue
            for part in box.getViaBoxes([]) if box.isVia() else [box]:
                yield part.getTechLayer().getName(), corners(part)


def wire_shapes(wire, outline):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if overlap(corners(shape), outline) is None:
                continue
            if not shape.isVia():
                yield shape.getTechLayer().getName(), corners(shape)
                continue
            via = shape.getTechVia() or shape.getVia()
            x, y = shape.getViaXY()
            for part in via.getBoxes():
                yield part.getTechLayer().getName(), (part.xMin() + x, part.yMin() + y,
                                                      part.xMax() + x, part.yMax() + y)


def check_sensor_wires(checker, block):
    name = "wires over the sensor"
    sensor = block.findInst("u_sensor")
    if sensor is None:
        checker.record(name, False, "no sensor u_sensor")
        return
    outline = corners(sensor.getBBox())
    reach = round(PIN_ACCESS_REACH * block.getDbUnitsPerMicron())
    access = {}
    for iterm in sensor.getITerms():
        if iterm.getNet() is not None:
            x0, y0, x1, y1 = corners(iterm.getBBox())
            access.setdefault(iterm.getNet().getName(), []).append((x0 - reach, y0 - reach, x1 + reach, y1 + reach))

    routed = 0
    special = 0
    crossing = {}
    for net in block.getNets():
        shapes = list(special_shapes(net, outline))
        special += net.isSpecial()
        if net.getWire() is not None:
            routed += 1
            shapes += wire_shapes(net.getWire(), outline)
        for layer, shape in shapes:
            common = overlap(shape, outline)
            if layer not in SENSOR_KEEP_OUT_LAYERS or common is None:
                continue
            if any(inside(common, pin) for pin in access.get(net.getName(), [])):
                continue
            crossing.setdefault(net.getName(), set()).add(layer)

    listed = [f"{net} {' '.join(sorted(layers))}" for net, layers in sorted(crossing.items())[:LISTED_NETS]]
    figure = f"{len(crossing)} net{'' if len(crossing) == 1 else 's'} on M1..M7"
    figure += f" ({', '.join(listed)})" if listed else ""
    figure += f", {routed} routed and {special} special nets read"
    checker.record(name, routed > 0 and not crossing, figure + ("" if routed else ", none routed"))


def spares_of(block):
    return {inst.getName(): inst for inst in block.getInsts() if kind_of(inst) == "spares"}


def check_spares(checker, placed, block):
    """Every spare of the placement is still there, in its kind, with its inputs on a tie net and, for a gate, its output open."""
    before = spares_of(placed)
    after = spares_of(block)
    if not before:
        checker.record("spares kept", False, "the placed database has no spare cells")
        return
    missing = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after)
                     if before[name].getMaster().getName() != after[name].getMaster().getName())
    used = []
    for name, inst in sorted(after.items()):
        if "_tie_" in name:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            if iterm.isInputSignal() and pin not in ("CLK", "SE", "SI"):
                driver = net.getFirstOutput() if net else None
                if driver is None or not driver.getInst().getName().startswith(SPARE_PREFIX):
                    used.append(f"{name}/{pin}")
            if iterm.isOutputSignal() and not inst.getMaster().isSequential() and net is not None \
                    and any(load.isInputSignal() for load in net.getITerms()):
                used.append(f"{name}/{pin}")
    figure = f"{len(after)} of {len(before)} kept"
    figure += f", missing {' '.join(missing[:LISTED_NETS])}" if missing else ""
    figure += f", kind changed {' '.join(changed[:LISTED_NETS])}" if changed else ""
    figure += f", connected to logic {' '.join(used[:LISTED_NETS])}" if used else ""
    checker.record("spares kept", not missing and not changed and not used, figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--placed", help="database after the place stage, whose spare cells must all be kept")
    args = parser.parse_args()

    if not os.path.exists(args.config):
        stop(f"no settings at {args.config}")
    settings = read_settings(args.config)
    block = read_block(args.odb)
    floorplan = read_block(args.floorplan)
    checker = Checker()
    check_utilization(checker, settings, floorplan, block)
    check_slvt(checker, block)
    if args.placed:
        check_spares(checker, read_block(args.placed), block)
    check_sensor(checker, settings, block)
    check_sensor_wires(checker, block)
    if checker.misses:
        stop(f"check_layout: missed {checker.misses} of {checker.count}")
    print(f"check_layout: passed {checker.count}")


if __name__ == "__main__":
    main()
