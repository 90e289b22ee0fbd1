"""Opens the hand-off views of hearne_fdb as the chip reads them (run under openroad -python)."""

import argparse
import csv
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_sensor_views import ViewError, read_liberty, table_values

# The specification's outline and lookup budget
DIE_UM = (319.032, 189.270)
PERIOD_PS = 840.0
SETUP_UNCERTAINTY_PS = 25.0
LOOKUP_BUDGET_PS = 460.0

OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "VDD_TS": "POWER"}
SUPPLY_LAYERS = ("M8", "M9")
PG_TYPES = {"POWER": "primary_power", "GROUND": "primary_ground"}
SENSOR = "thermal_monitor"
MODES = ("func", "shift")

# ts_alarm is the sensor's alarm passed out unregistered. It is bounded by a
# maximum delay from the sensor pin, which no clocked arc of a model can carry.
UNCLOCKED_OUTPUTS = {"ts_alarm"}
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
        print(f"{'FAIL' if misfits else 'PASS'}  {name:<38} {figure}")
        for misfit in misfits[:LISTED]:
            print(f"      {misfit}")
        if len(misfits) > LISTED:
            print(f"      and {len(misfits) - LISTED} more")
        self.count += 1
        if misfits:
            self.misses += 1

    def note(self, text):
        print(f"      {text}")


def microns(value, unit):
    return value / unit


# Files

def check_files(checker, views, design, table):
    names = [f"{design}.lef", f"{design}_slow.lib", f"{design}_fast.lib", f"{design}.v", f"{design}.spef",
             f"{design}.gds"] + [f"{design}_{mode}.sdc" for mode in MODES] + \
            [f"{SENSOR}.lef", f"{SENSOR}_ss.lib", f"{SENSOR}_tt.lib", f"{SENSOR}_ff.lib", f"{SENSOR}.v", table]
    missing = [name for name in names if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    checker.record("hand-off files", [f"{name} missing or empty" for name in missing],
                   f"{len(names) - len(missing)} of {len(names)} in {views}")
    return not missing


# Constraints
# The chip reads the SDC without the sign-off's Tcl, so a handed-off file may
# source nothing and call none of its procedures.

def check_constraints(checker, views, design):
    loads = {}
    for mode in MODES:
        path = os.path.join(views, f"{design}_{mode}.sdc")
        with open(path) as sdc:
            text = sdc.read()
        misfits = []
        for number, line in enumerate(text.splitlines(), 1):
            if re.match(r"\s*source\s", line):
                misfits.append(f"line {number} sources a file: {line.strip()}")
            elif re.search(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)", line):
                misfits.append(f"line {number} calls the sign-off's Tcl: {line.strip()}")
        if not re.search(r"^create_clock\s.*\[get_ports \{?clk\}?\]", text, re.M):
            misfits.append("no create_clock on clk")
        found = {name: float(value) for value, name in
                 re.findall(r"^set_load\s+-pin_load\s+([0-9.]+)\s+\[get_ports\s+\{([^}]+)\}\]", text, re.M)}
        delays = len(re.findall(r"^set_(?:input|output)_delay\s", text, re.M))
        checker.record(f"{mode} constraints stand alone", misfits,
                       f"{len(text.splitlines())} lines, {delays} port delays, {len(found)} port loads")
        if mode == "func":
            loads = found
    return loads


# Netlist read back with the LEF

def read_back(checker, tech_lef, lefs, views, design):
    tech = Tech()
    try:
        tech.readLef(tech_lef)
        for path in lefs + [os.path.join(views, f"{SENSOR}.lef"), os.path.join(views, f"{design}.lef")]:
            tech.readLef(path)
        chip = Design(tech)
        chip.readVerilog(os.path.join(views, f"{design}.v"))
        chip.link(design)
    except RuntimeError as problem:
        checker.record("netlist read back with the LEF", [str(problem)], "read_lef, read_verilog, link_design failed")
        return None
    block = chip.getBlock()
    sensors = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == SENSOR]
    checker.record("netlist read back with the LEF", [] if len(sensors) == 1 else [f"{len(sensors)} {SENSOR} instances"],
                   f"{design} linked: {len(block.getBTerms())} ports, {len(block.getInsts())} instances, "
                   f"{SENSOR} as {', '.join(sensors) or 'none'}")
    # The database lives as long as the Tech and Design objects, so the caller keeps them.
    return tech, chip


# Abstract LEF

def check_lef(checker, db, block, design):
    master = db.findMaster(design)
    if master is None:
        checker.record("abstract LEF", [f"no MACRO {design}"], "")
        return None
    unit = db.getTech().getDbUnitsPerMicron()
    size = (microns(master.getWidth(), unit), microns(master.getHeight(), unit))
    exact = (master.getWidth(), master.getHeight()) == tuple(round(v * unit) for v in DIE_UM)
    checker.record("LEF size", [] if exact and master.getType() == "BLOCK" else
                   [f"SIZE {size[0]:.3f} BY {size[1]:.3f}, CLASS {master.getType()}"],
                   f"{size[0]:.3f} x {size[1]:.3f} um, CLASS {master.getType()} "
                   f"(die {DIE_UM[0]:.3f} x {DIE_UM[1]:.3f} um)")

    # Signal pins against the netlist's ports
    pins = {m.getName(): m.getIoType() for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")}
    ports = {b.getName(): b.getIoType() for b in block.getBTerms()}
    misfits = [f"{name} in the netlist only" for name in sorted(set(ports) - set(pins))]
    misfits += [f"{name} in the LEF only" for name in sorted(set(pins) - set(ports))]
    misfits += [f"{name} is {pins[name]} in the LEF, {ports[name]} in the netlist"
                for name in sorted(set(pins) & set(ports)) if pins[name] != ports[name]]
    directions = {}
    for direction in pins.values():
        directions[direction.lower()] = directions.get(direction.lower(), 0) + 1
    checker.record("LEF pins match netlist ports", misfits,
                   f"{len(pins)} LEF signal pins ({', '.join(f'{n} {d}' for d, n in sorted(directions.items()))}), "
                   f"{len(ports)} netlist ports")

    # Obstructions
    die = (0, 0, master.getWidth(), master.getHeight())
    by_layer = {}
    for box in master.getObstructions():
        by_layer.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    misfits = []
    for layer in OBSTRUCTED_LAYERS:
        share = covered_share(by_layer.get(layer, []), die)
        if share < 1.0:
            misfits.append(f"{layer} obstructed over {100 * share:.2f}% of the outline")
    others = sorted(set(by_layer) - set(OBSTRUCTED_LAYERS))
    checker.record("LEF obstructions cover M1..M7", misfits,
                   f"{len(OBSTRUCTED_LAYERS) - len(misfits)} of {len(OBSTRUCTED_LAYERS)} layers obstructed over the "
                   f"whole outline; also obstructed: {' '.join(others) or 'none'}")

    # Supply pins
    misfits = []
    figures = []
    supplies = {m.getName(): m for m in master.getMTerms() if m.getSigType() in ("POWER", "GROUND")}
    for name, kind in SUPPLIES.items():
        mterm = supplies.get(name)
        if mterm is None:
            misfits.append(f"no supply pin {name}")
            continue
        if mterm.getSigType() != kind:
            misfits.append(f"{name} is USE {mterm.getSigType()}, expected {kind}")
        layers = {}
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer().getName()
                layers[layer] = layers.get(layer, 0) + 1
        if not layers:
            misfits.append(f"{name} has no shapes")
        low = sorted(set(layers) - set(SUPPLY_LAYERS))
        if low:
            misfits.append(f"{name} has shapes on {' '.join(low)}")
        figures.append(f"{name} {' '.join(f'{layer} x{count}' for layer, count in sorted(layers.items())) or 'none'}")
    misfits += [f"unexpected supply pin {name}" for name in sorted(set(supplies) - set(SUPPLIES))]
    checker.record("LEF supply pins on M8/M9", misfits, ", ".join(figures))
    return master


def covered_share(rects, outline):
    # Area of the union of the rectangles within the outline, on a compressed grid
    x0, y0, x1, y1 = outline
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({x0, x1} | {v for r in clipped for v in (r[0], r[2])})
    ys = sorted({y0, y1} | {v for r in clipped for v in (r[1], r[3])})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            x = (xs[i] + xs[i + 1]) / 2
            y = (ys[j] + ys[j + 1]) / 2
            if any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in clipped):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area / ((x1 - x0) * (y1 - y0))


# Pin order table against the LEF

def check_pin_order(checker, master, path, unit):
    rows = []
    with open(path) as table:
        lines = [line for line in table if not line.startswith("#")]
    for row in csv.DictReader(lines):
        rows.append(row)
    pins = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        pins[mterm.getName()] = boxes
    misfits = []
    for row in rows:
        boxes = pins.get(row["name"])
        if boxes is None:
            misfits.append(f"{row['name']} is in the table but not in the LEF")
            continue
        if len(boxes) != 1:
            misfits.append(f"{row['name']} has {len(boxes)} shapes in the LEF")
            continue
        box = boxes[0]
        x = (box.xMin() + box.xMax()) / 2 / unit
        y = (box.yMin() + box.yMax()) / 2 / unit
        layer = box.getTechLayer().getName()
        if layer != row["layer"] or abs(x - float(row["x_um"])) > 5e-4 or abs(y - float(row["y_um"])) > 5e-4:
            misfits.append(f"{row['name']}: table {row['layer']} ({row['x_um']}, {row['y_um']}), "
                           f"LEF {layer} ({x:.3f}, {y:.3f})")
    named = {row["name"] for row in rows}
    misfits += [f"{name} is in the LEF but not in the table" for name in sorted(set(pins) - named)]
    sides = {}
    for row in rows:
        sides[row["side"]] = sides.get(row["side"], 0) + 1
    checker.record("pin order table matches the LEF", misfits,
                   f"{len(rows)} rows ({', '.join(f'{n} {s}' for s, n in sides.items())}), "
                   f"{len(rows) - len(misfits)} at the LEF's layer and centre")


# Liberty models

def ports_without_arcs_explained(block, sdc_path):
    """Ports that may carry no arc in the func model, each with its reason."""
    reasons = {name: "unregistered, bounded by a maximum delay" for name in UNCLOCKED_OUTPUTS}
    with open(sdc_path) as sdc:
        for match in re.finditer(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]", sdc.read()):
            for name in match.group(1).split():
                reasons[name] = "held by case analysis"
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if bterm.getIoType() == "INPUT" and (net is None or not list(net.getITerms())):
            reasons[bterm.getName()] = "not read by any cell"
        elif bterm.getIoType() == "OUTPUT" and tied(net):
            reasons[bterm.getName()] = "tied to a constant"
    return reasons


def tied(net, depth=0):
    if net is None or depth > 8:
        return False
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        return False
    master = drivers[0].getInst().getMaster().getName()
    if master.startswith("TIE"):
        return True
    if master.startswith("BUF"):
        return tied(drivers[0].getInst().findITerm("A").getNet(), depth + 1)
    return False


def liberty_pins(cell):
    pins = {}
    for group in cell.children("pin"):
        pins[group.arguments[0]] = group
    for bus in cell.children("bus"):
        for group in bus.children("pin"):
            pins[group.arguments[0]] = group
    return pins


def scalar(group, path, where):
    values = table_values(group, path, where)
    if len(values) != 1:
        raise ViewError(f"{path}: {where} is not a scalar")
    return values[0]


def at_load(group, library, path, where, load):
    values = table_values(group, path, where)
    index = group.complex.get("index_1")
    if index is None:
        templates = {t.arguments[0]: t for t in library.children("lu_table_template")}
        template = templates.get(group.arguments[0] if group.arguments else "")
        index = template.complex.get("index_1") if template else None
    if not index:
        raise ViewError(f"{path}: {where} has no index_1")
    loads = [float(v) for v in index[0][0].replace(",", " ").split()]
    if len(loads) != len(values):
        raise ViewError(f"{path}: {where} has {len(values)} values for {len(loads)} loads")
    if len(loads) == 1:
        return values[0]
    k = max(1, min(len(loads) - 1, next((i for i, v in enumerate(loads) if v >= load), len(loads) - 1)))
    share = (load - loads[k - 1]) / (loads[k] - loads[k - 1])
    return values[k - 1] + share * (values[k] - values[k - 1])


def check_liberty(checker, path, corner, design, block, explained):
    library = read_liberty(path)
    units = (library.attribute("time_unit"), library.complex.get("capacitive_load_unit"))
    if units[0] != "1ps" or not units[1] or [v.strip() for v in units[1][0]] != ["1", "fF"]:
        raise ViewError(f"{path}: units are {units[0]} and {units[1]}, expected 1ps and (1,fF)")
    cells = [c for c in library.children("cell") if c.arguments[0] == design]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {design}")
    cell = cells[0]
    pins = liberty_pins(cell)
    ports = {b.getName(): b.getIoType().lower() for b in block.getBTerms()}
    name = f"{corner} model"

    # Ports and supplies
    misfits = [f"{p} in the netlist only" for p in sorted(set(ports) - set(pins))]
    misfits += [f"{p} in the model only" for p in sorted(set(pins) - set(ports))]
    misfits += [f"{p} is {pins[p].attribute('direction')} in the model, {ports[p]} in the netlist"
                for p in sorted(set(pins) & set(ports)) if pins[p].attribute("direction") != ports[p]]
    supplies = {g.arguments[0]: g.attribute("pg_type") for g in cell.children("pg_pin")}
    misfits += [f"pg_pin {s} is {supplies.get(s)}, expected {PG_TYPES[k]}" for s, k in SUPPLIES.items()
                if supplies.get(s) != PG_TYPES[k]]
    checker.record(f"{name} ports", misfits,
                   f"{len(pins)} pins against {len(ports)} netlist ports; pg_pin {' '.join(sorted(supplies)) or 'none'}")

    # Clock and arcs
    clock = pins.get("clk")
    insertion = {}
    if clock is not None:
        for timing in clock.children("timing"):
            kind = timing.attribute("timing_type")
            rise = timing.children("cell_rise")
            if kind in ("max_clock_tree_path", "min_clock_tree_path") and rise:
                insertion[kind] = scalar(rise[0], path, f"clk {kind}")
    related = {t.attribute("related_pin") for p in pins.values() for t in p.children("timing")}
    bare = [p for p in sorted(pins) if p != "clk" and not pins[p].children("timing") and p not in related]
    unexplained = [p for p in bare if p not in explained]
    misfits = [f"{p} has no arc" for p in unexplained]
    if clock is None or clock.attribute("clock") != "true" or len(insertion) != 2:
        misfits.insert(0, "clk is missing, not a clock, or has no clock tree path")
    reasons = {}
    for p in bare:
        if p in explained:
            reasons.setdefault(explained[p], []).append(p)
    checker.record(f"{name} clock and arcs", misfits,
                   f"clk insertion {insertion.get('min_clock_tree_path', float('nan')):.1f} to "
                   f"{insertion.get('max_clock_tree_path', float('nan')):.1f} ps; "
                   f"{len(pins) - len(bare)} of {len(pins)} pins carry arcs")
    for reason, names in reasons.items():
        checker.note(f"no arc, {reason}: {' '.join(names)}")
    return library, pins, insertion


def worst(pins, names, kind, read):
    found = []
    missing = []
    for p in names:
        groups = [t for t in pins[p].children("timing")
                  if t.attribute("timing_type") == kind and t.attribute("related_pin") == "clk"]
        if not groups:
            missing.append(p)
            continue
        found.append((max(read(g) for g in groups), p))
    return (max(found) if found else None), missing


def check_lookup_budget(checker, path, library, pins, insertion, load):
    inside = PERIOD_PS - SETUP_UNCERTAINTY_PS - LOOKUP_BUDGET_PS
    limit = f"{inside:.0f} ps ({PERIOD_PS:.0f} - {SETUP_UNCERTAINTY_PS:.0f} - {LOOKUP_BUDGET_PS:.0f} ps budget)"
    inputs = [p for p in pins if p.startswith("lkp_") and pins[p].attribute("direction") == "input"]
    outputs = [p for p in pins if p.startswith(("lkp_", "rsp_")) and pins[p].attribute("direction") == "output"]

    # The model's times count from the clk pin, while the budgets count from
    # the mean clock arrival at the port registers. The largest insertion is
    # added to the setup and the smallest taken from the clock-to-output, which
    # holds wherever in that range the chip balances its tree.
    def setup(group):
        return max(scalar(c, path, "setup") for kind in ("rise_constraint", "fall_constraint")
                   for c in group.children(kind))

    found, missing = worst(pins, inputs, "setup_rising", setup)
    misfits = [f"{p} has no setup arc" for p in missing]
    if found is None or "max_clock_tree_path" not in insertion:
        misfits.append("no setup figure or no clock insertion")
        checker.record("lkp_* setup, slow model", misfits, "")
    else:
        value, where = found
        total = value + insertion["max_clock_tree_path"]
        if total > inside:
            misfits.append(f"{where}: {total:.1f} ps inside the block")
        checker.record("lkp_* setup, slow model", misfits,
                       f"worst {value:.1f} ps at {where} + {insertion['max_clock_tree_path']:.1f} ps insertion = "
                       f"{total:.1f} ps against {limit}, margin {inside - total:.1f} ps ({len(inputs)} inputs)")

    def clock_to_output(group):
        return max(at_load(c, library, path, "clock-to-output", load) for kind in ("cell_rise", "cell_fall")
                   for c in group.children(kind))

    for label, names in (("rsp_*", [p for p in outputs if p.startswith("rsp_")]),
                         ("lkp_ready", [p for p in outputs if p.startswith("lkp_")])):
        found, missing = worst(pins, names, "rising_edge", clock_to_output)
        misfits = [f"{p} has no clock-to-output arc" for p in missing]
        name = f"{label} clock-to-output, slow model"
        if found is None or "min_clock_tree_path" not in insertion:
            misfits.append("no clock-to-output figure or no clock insertion")
            checker.record(name, misfits, "")
            continue
        value, where = found
        total = value - insertion["min_clock_tree_path"]
        if total > inside:
            misfits.append(f"{where}: {total:.1f} ps inside the block")
        checker.record(name, misfits,
                       f"worst {value:.1f} ps at {where} ({load:g} fF) - {insertion['min_clock_tree_path']:.1f} ps "
                       f"insertion = {total:.1f} ps against {limit}, margin {inside - total:.1f} ps "
                       f"({len(names)} output{'' if len(names) == 1 else 's'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--pin-order", required=True, help="pin order table in the hand-off folder")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True, help="cell and macro LEFs other than the sensor's, space-separated")
    args = parser.parse_args()

    checker = Checker()
    if not check_files(checker, args.views, args.design, os.path.basename(args.pin_order)):
        stop(f"check_views: missed {checker.misses} of {checker.count}")
    session = read_back(checker, args.tech_lef, args.lef.split(), args.views, args.design)
    if session is None:
        stop(f"check_views: missed {checker.misses} of {checker.count}")
    tech, chip = session
    db = tech.getDB()
    block = chip.getBlock()
    master = check_lef(checker, db, block, args.design)
    if master is not None:
        check_pin_order(checker, master, args.pin_order, db.getTech().getDbUnitsPerMicron())

    loads = check_constraints(checker, args.views, args.design)
    # The clock-to-output is read at the largest load on a lookup output.
    lookup_outputs = [b.getName() for b in block.getBTerms() if b.getIoType() == "OUTPUT"
                      and (b.getName() == "lkp_ready" or b.getName().startswith("rsp_"))]
    unloaded = [name for name in lookup_outputs if name not in loads]
    if not lookup_outputs or unloaded:
        stop(f"{args.design}_func.sdc sets no load on {' '.join(unloaded) or 'the lookup outputs'}")
    lookup_loads = [loads[name] for name in lookup_outputs]
    sdc = os.path.join(args.views, f"{args.design}_func.sdc")
    explained = ports_without_arcs_explained(block, sdc)
    try:
        for corner in ("slow", "fast"):
            path = os.path.join(args.views, f"{args.design}_{corner}.lib")
            library, pins, insertion = check_liberty(checker, path, corner, args.design, block, explained)
            if corner == "slow":
                check_lookup_budget(checker, path, library, pins, insertion, max(lookup_loads))
    except (ViewError, ValueError, IndexError, KeyError) as problem:
        checker.record("Liberty models", [f"cannot check: {problem}"], "")

    if checker.misses:
        stop(f"check_views: missed {checker.misses} of {checker.count}")
    print(f"check_views: passed all {checker.count}")


if __name__ == "__main__":
    main()
