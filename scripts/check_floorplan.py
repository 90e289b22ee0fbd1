"""Holds the placed hearne_fdb and the flow's settings to the floorplan and scan targets (run under openroad -python)."""

import argparse
import fnmatch
import os
import re
import sys

import odb

SETTING = re.compile(r"^(export\s+)?([A-Z][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*)$")
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_SIGNAL_LAYER = "M7"
NORTH_WAYS = range(0, 4)
ROW_HEIGHT = 0.27


def read_settings(path):
    settings = {}
    pending = ""
    with open(path) as config:
        for number, line in enumerate(config, 1):
            line = pending + line.rstrip("\n")
            pending = ""
            if line.endswith("\\"):
                pending = line[:-1] + " "
                continue
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            match = SETTING.match(stripped)
            if not match:
                stop(f"{path}:{number}: cannot read '{stripped}'")
            settings[match.group(2)] = " ".join(match.group(4).split())
    # make exports the values in force, command-line overrides included
    for name in settings:
        if name in os.environ:
            settings[name] = os.environ[name]
    return settings


def read_block(path):
    if not os.path.exists(path):
        stop(f"no database at {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        stop(f"cannot read {path}")
    return db.getChip().getBlock()


def stop(message):
    # OpenROAD's Python prints a traceback for SystemExit, so leave directly.
    print(message)
    sys.stdout.flush()
    os._exit(1)


class Checker:
    def __init__(self):
        self.misses = 0
        self.count = 0

    def record(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<34} {figure}")
        self.count += 1
        if not passed:
            self.misses += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area_of(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def utilization(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = sum(area_of(block, inst.getMaster()) for inst in block.getInsts())
    return used / core_area


def check_outline(checker, settings, floorplan, placed):
    target = float(settings["FLOORPLAN_UTILIZATION"])
    at_floorplan = utilization(floorplan)
    checker.record("utilization at floorplan", abs(at_floorplan - target) <= 0.01,
                   f"{100 * at_floorplan:.1f}% (target {100 * target:.0f}%)")
    print(f"      utilization after placement         {100 * utilization(placed):.1f}%")

    core = placed.getCoreArea()
    aspect = core.dx() / core.dy()
    wanted = float(settings["FLOORPLAN_ASPECT"])
    checker.record("core aspect (width/height)", abs(aspect - wanted) <= 0.01,
                   f"{aspect:.3f} (target {wanted})")
    same = box_microns(placed, core) == box_microns(floorplan, floorplan.getCoreArea())
    checker.record("core unchanged since floorplan", same,
                   "%.3f %.3f %.3f %.3f um" % box_microns(placed, core))


def check_sensor(checker, settings, block):
    sensor = block.findInst("u_sensor")
    if sensor is None or sensor.getMaster().getName() != "thermal_monitor":
        checker.record("sensor u_sensor", False, "not found")
        return
    die = block.getDieArea()
    box = sensor.getBBox()
    dx = microns(block, (box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
    dy = microns(block, (box.yMin() + box.yMax()) / 2 - (die.yMin() + die.yMax()) / 2)
    distance = (dx * dx + dy * dy) ** 0.5
    limit = float(settings["MACRO_SENSOR_OFFSET"])
    checker.record("sensor near outline centre", distance <= limit,
                   f"{distance:.2f} um from centre (limit {limit:g})")

    halo = int(float(settings["MACRO_SENSOR_HALO"]) * block.getDbUnitsPerMicron())
    x0, y0 = box.xMin() - halo, box.yMin() - halo
    x1, y1 = box.xMax() + halo, box.yMax() + halo
    intruders = []
    for inst in block.getInsts():
        if inst == sensor or not inst.isPlaced():
            continue
        other = inst.getBBox()
        if other.xMin() < x1 and x0 < other.xMax() and other.yMin() < y1 and y0 < other.yMax():
            intruders.append(inst.getName())
    checker.record("sensor halo free of cells", not intruders,
                   f"{len(intruders)} cells within {settings['MACRO_SENSOR_HALO']} um"
                   + (f" ({', '.join(intruders[:3])})" if intruders else ""))


def check_layers(checker, settings, block):
    top = ROUTING_LAYERS.index(TOP_SIGNAL_LAYER)
    named = {name: settings[name] for name in
             ("ROUTE_MAX_LAYER", "ROUTE_MIN_LAYER", "ROUTE_CLOCK_MIN_LAYER",
              "PIN_HORIZONTAL_LAYER", "PIN_VERTICAL_LAYER")}
    high = [f"{name}={layer}" for name, layer in named.items()
            if layer not in ROUTING_LAYERS or ROUTING_LAYERS.index(layer) > top]
    checker.record("signal layers in settings", not high,
                   ", ".join(high) if high else f"all within M1..{TOP_SIGNAL_LAYER}")

    high_pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if ROUTING_LAYERS.index(layer) > top:
                    high_pins.append(f"{bterm.getName()}:{layer}")
    checker.record("signal pins within M1..M7", not high_pins,
                   f"{len(high_pins)} above" + (f" ({', '.join(high_pins[:3])})" if high_pins else ""))


def bank_pin_x(block, inst):
    xs = [(it.getBBox().xMin() + it.getBBox().xMax()) / 2
          for it in inst.getITerms() if it.getSigType() == "SIGNAL"]
    return sum(xs) / len(xs)


def check_banks(checker, settings, block):
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "fakeram_256x128":
            continue
        match = re.search(r"u_way_(\d+)\.u_bank_(\d+)\.", inst.getName())
        if not match:
            checker.record("bank names", False, f"{inst.getName()} names no way and bank")
            return
        banks[(int(match.group(1)), int(match.group(2)))] = inst
    checker.record("bank count", len(banks) == 16, f"{len(banks)} of 16")
    core = block.getCoreArea()
    channel = float(settings["MACRO_WAY_CHANNEL"])
    pin_reach = block.getDbUnitsPerMicron() // 10
    misses = []
    for way in range(8):
        low, high = banks.get((way, 0)), banks.get((way, 1))
        if low is None or high is None:
            misses.append(f"way {way} lacks a bank")
            continue
        if low.getOrient() != "MY" or high.getOrient() != "R0":
            misses.append(f"way {way} is {low.getOrient()}/{high.getOrient()}")
        left, right = low.getBBox(), high.getBBox()
        # Both pin edges must lie in the gap between the two banks.
        if not (bank_pin_x(block, low) > left.xMax() - pin_reach
                and bank_pin_x(block, high) < right.xMin() + pin_reach
                and left.xMax() <= right.xMin()):
            misses.append(f"way {way} pins do not face its channel")
        gap = microns(block, right.xMin() - left.xMax())
        if abs(gap - channel) > 0.2:
            misses.append(f"way {way} channel {gap:.2f} um")
        north = way in NORTH_WAYS
        edge_gap = microns(block, core.yMax() - left.yMax()) if north else microns(block, left.yMin() - core.yMin())
        if not 0 <= edge_gap <= ROW_HEIGHT:
            misses.append(f"way {way} stands {edge_gap:.3f} um off the {'north' if north else 'south'} edge")
    checker.record("banks face their channels", not misses, "; ".join(misses) if misses else
                   f"8 ways MY/R0, channel {channel:g} um, flush with north and south")

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    overlaps = []
    unfixed = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    for i, first in enumerate(macros):
        a = first.getBBox()
        for second in macros[i + 1:]:
            b = second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlaps.append(f"{first.getName()}/{second.getName()}")
    checker.record("macros fixed, none overlapping", not overlaps and not unfixed,
                   f"{len(macros)} macros, {len(overlaps)} overlaps, {len(unfixed)} not fixed")


def check_pins(checker, settings, block):
    die = block.getDieArea()
    center_y = (die.yMin() + die.yMax()) / 2
    half_span = float(settings["PIN_PASSTHROUGH_SPAN"]) / 2 * block.getDbUnitsPerMicron()
    column = [die.xMin(), die.xMax()]
    for inst in block.getInsts():
        if inst.getMaster().getName() == "fakeram_256x128":
            box = inst.getBBox()
            if box.xMax() < (die.xMin() + die.xMax()) / 2:
                column[0] = max(column[0], box.xMax())
            else:
                column[1] = min(column[1], box.xMin())
    edges = [
        ("south", ["lkp_*", "rsp_*"]),
        ("north", ["axi_*", "clk", "rst_n", "aresetn", "aclken", "scan_*", "test_mode", "ts_alarm"]),
        ("west", ["pt_in_*"]),
        ("east", ["pt_out_*"]),
    ]
    heights = {}
    misplaced = []
    unassigned = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = next((edge for edge, patterns in edges
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if edge is None:
            unassigned.append(name)
            continue
        pins = bterm.getBPins()
        if not pins:
            misplaced.append(f"{name} unplaced")
            continue
        box = pins[0].getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        where = {
            "south": box.yMin() == die.yMin() and column[0] <= x <= column[1],
            "north": box.yMax() == die.yMax() and column[0] <= x <= column[1],
            "west": box.xMin() == die.xMin() and abs(y - center_y) <= half_span,
            "east": box.xMax() == die.xMax() and abs(y - center_y) <= half_span,
        }[edge]
        if not where:
            misplaced.append(f"{name} off the {edge} band")
        bit = re.match(r"pt_(in|out)_(data\[\d+\]|valid)$", name)
        if bit:
            heights.setdefault(bit.group(2), {})[bit.group(1)] = y
    checker.record("pins on their edges", not misplaced and not unassigned,
                   f"{len(misplaced)} misplaced, {len(unassigned)} without an interface"
                   + (f" ({', '.join((misplaced + unassigned)[:3])})" if misplaced or unassigned else ""))
    uneven = [bit for bit, pair in heights.items() if len(pair) != 2 or pair["in"] != pair["out"]]
    checker.record("pass-through bits line up", len(heights) == 513 and not uneven,
                   f"{len(heights)} bits, {len(uneven)} at different heights west and east")


def reaches_port(net, port, depth=0):
    """Follows a net back through buffers to the port that drives it."""
    if net is None or depth > 32:
        return False
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if not inst.getMaster().getName().startswith("BUF"):
                return False
            return reaches_port(inst.findITerm("A").getNet(), port, depth + 1)
    return False


def check_scan(checker, settings, block):
    keep = settings["SCAN_KEEP_PLAIN"].replace("\\", "").split()
    port = settings["SCAN_ENABLE_PORT"]
    traced = {}
    scan, plain, kept, loose = 0, [], [], []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            scan += 1
            net = inst.findITerm("SE").getNet()
            key = net.getName() if net else None
            if key not in traced:
                traced[key] = reaches_port(net, port)
            if not traced[key]:
                loose.append(inst.getName())
        elif master.startswith("DFF"):
            name = inst.getName().replace("\\", "")
            (kept if any(fnmatch.fnmatchcase(name, pattern) for pattern in keep) else plain).append(name)
    checker.record("scan flops", not plain and kept != [] and scan > 0,
                   f"{scan} scan flops, {len(kept)} kept plain ({' '.join(keep)}), {len(plain)} other plain"
                   + (f" ({', '.join(plain[:3])})" if plain else ""))
    checker.record("scan enable reaches every flop", scan > 0 and not loose,
                   f"{port} reaches SE of {scan - len(loose)} of {scan} scan flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    args = parser.parse_args()

    settings = read_settings(args.config)
    placed = read_block(args.odb)
    floorplan = read_block(args.floorplan)
    checker = Checker()
    check_outline(checker, settings, floorplan, placed)
    check_sensor(checker, settings, placed)
    check_layers(checker, settings, placed)
    check_banks(checker, settings, placed)
    check_pins(checker, settings, placed)
    check_scan(checker, settings, placed)
    if checker.misses:
        stop(f"check_floorplan: missed {checker.misses} of {checker.count}")
    print(f"check_floorplan: passed all {checker.count}")


if __name__ == "__main__":
    main()
