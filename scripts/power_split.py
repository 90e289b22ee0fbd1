#!/usr/bin/env python3
"""Power of a final database by unit instance and cell class, from sign-off's power/instances.tsv"""
import argparse
import collections
import csv
import json
import re
import sys

CLASSES = ["register", "clock", "combinational", "macro", "other"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out",
               "TEMP", "DROOP", "VALID", "ALARM"}
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk", "CLK"}
REGISTER_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_CELL = re.compile(r"^(BUF|INV|HB|CKINV|ICG)")
OTHER_CELL = re.compile(r"^(TIEHI|TIELO|FILLER|TAPCELL|DECAP)")
MACRO_CELL = re.compile(r"^(fakeram|fakeregfile|thermal_monitor)")
TRUNK = "(clock trunk)"
PHYSICAL = "(physical)"
SPARES = "(spare cells)"
FIXED_MW = {"fakeram_256x128": 2.0, "fakeregfile_32x46": 1.0, "fakeregfile_128x64": 1.0, "thermal_monitor": 0.3}


def read_instances(path):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            table[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    return table


# Netlist
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])*)|(\d+'[bhd][0-9a-fA-FxXzZ]+)|([.(){},;])")


def read_netlist(path):
    """Instances as {name: (cell, [(pin, [nets])])} of the top module."""
    text = open(path).read()
    instances = {}
    for statement in text.split(";"):
        tokens = []
        for match in TOKEN.finditer(statement):
            escaped, plain, constant, punctuation = match.groups()
            tokens.append(escaped or plain or constant or punctuation)
        if len(tokens) < 3 or tokens[0] in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        cell, name = tokens[0], tokens[1]
        if tokens[2] != "(":
            continue
        pins = []
        position = 3
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens):
                pin = tokens[position + 1]
                depth = 0
                nets = []
                position += 2
                while position < len(tokens):
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token not in ("{", "}", ",") and "'" not in token:
                        nets.append(token)
                    position += 1
                pins.append((pin, nets))
            position += 1
        instances[name] = (cell, pins)
    return instances


# RTL port map: which unit drives each top-level net
def read_port_map(design_json):
    design = json.load(open(design_json))
    directions = {}
    for path in design["files"]:
        if not path.endswith((".sv", ".v")):
            continue
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            ports = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;,)]*?)(\w+)\s*(?=[,)\n])", module.group(2)):
                ports[declaration.group(3)] = declaration.group(1)
            directions[module.group(1)] = ports
    top = design["top"]
    top_path = [p for p in design["files"] if re.search(rf"\bmodule\s+{top}\b", open(p).read())][0]
    text = re.sub(r"//[^\n]*", "", open(top_path).read())
    drivers = collections.defaultdict(set)
    for block in re.finditer(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\((.*?)\);", text, re.S):
        module, unit, body = block.groups()
        ports = directions.get(module, {})
        for connection in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
            if ports.get(connection.group(1)) != "output":
                continue
            for net in re.findall(r"[A-Za-z_]\w*(?:\[\d+\])*", connection.group(2)):
                drivers[net].add(unit)
                drivers[re.sub(r"\[\d+\]$", "", net)].add(unit)
    units = sorted(set(re.findall(r"\b(u_\w+)\s*\(", text)))
    return {net: next(iter(owners)) for net, owners in drivers.items() if len(owners) == 1}, units


def unit_of_name(name, units, port_map):
    """Unit of an instance or net name, or None for flat names."""
    name = name.split("$")[0]
    head = name.split(".")[0]
    if head in units:
        return head
    key = name
    while True:
        if key in port_map:
            return port_map[key]
        stripped = re.sub(r"\[\d+\]$", "", key)
        if stripped == key:
            return None
        key = stripped


def majority(counter):
    return max(sorted(counter), key=lambda unit: counter[unit]) if counter else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--report", help="report.json of the same run, for its figures")
    parser.add_argument("--out", help="prefix of the CSV and JSON outputs")
    args = parser.parse_args()

    power = read_instances(args.instances)
    netlist = read_netlist(args.netlist)
    port_map, units = read_port_map(args.design)
    units = set(units)

    # Net connections
    net_pins = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins:
            output = pin in OUTPUT_PINS
            for net in nets:
                net_pins[net].append((name, pin, output))

    # Clock network: buffers and inverters reached from the clock port
    clock_nets = {"clk"}
    clock_cells = set()
    frontier = ["clk"]
    while frontier:
        net = frontier.pop()
        for name, pin, output in net_pins.get(net, []):
            if output or name in clock_cells:
                continue
            cell = netlist[name][0]
            if CLOCK_CELL.match(cell):
                clock_cells.add(name)
                for out_pin, nets in netlist[name][1]:
                    if out_pin in OUTPUT_PINS:
                        for out_net in nets:
                            if out_net not in clock_nets:
                                clock_nets.add(out_net)
                                frontier.append(out_net)

    # Cell classes
    def class_of(name, cell):
        if MACRO_CELL.match(cell):
            return "macro"
        if name in clock_cells:
            return "clock"
        if REGISTER_CELL.match(cell):
            return "register"
        if OTHER_CELL.match(cell) or name not in netlist:
            return "other"
        return "combinational"

    unit = {}
    rule = {}

    # Rule 1 and 2: the instance's own name
    for name in power:
        if name not in netlist:
            unit[name], rule[name] = PHYSICAL, "physical only"
            continue
        if name.startswith("spare_"):
            unit[name], rule[name] = SPARES, "spare cell"
            continue
        if name in clock_cells:
            continue
        owner = unit_of_name(name, units, port_map)
        if owner:
            unit[name] = owner
            hierarchical = "." in name.split("$")[0] or name in units
            rule[name] = "hierarchical name" if hierarchical else "net name of the register"

    # Rule 3: nets driven, then nets read
    for name in power:
        if name in unit or name in clock_cells:
            continue
        driven = collections.Counter()
        read = collections.Counter()
        for pin, nets in netlist[name][1]:
            for net in nets:
                if net in clock_nets:
                    continue
                owner = unit_of_name(net, units, port_map)
                if owner:
                    (driven if pin in OUTPUT_PINS else read)[owner] += 1
        if driven:
            unit[name], rule[name] = majority(driven), "net driven"
        elif read:
            unit[name], rule[name] = majority(read), "net read"

    # Rule 4: nearest assigned neighbours, one netlist step a round
    open_names = {name for name in power if name not in unit and name not in clock_cells}
    rounds = 0
    while open_names:
        rounds += 1
        net_units = {}
        for net, pins in net_pins.items():
            if net in clock_nets or len(pins) > 400:
                continue
            counter = collections.Counter(unit[p[0]] for p in pins if p[0] in unit and p[0] not in clock_cells)
            if counter:
                net_units[net] = counter
        found = {}
        for name in open_names:
            counter = collections.Counter()
            for pin, nets in netlist[name][1]:
                for net in nets:
                    counter.update(net_units.get(net, {}))
            if counter:
                found[name] = majority(counter)
        if not found:
            break
        for name, owner in found.items():
            unit[name], rule[name] = owner, "neighbour"
        open_names -= set(found)
    for name in open_names:
        unit[name], rule[name] = "(unassigned)", "unassigned"

    # Clock buffers: the unit of most of their register and macro sinks
    def clock_sinks(name):
        counter = collections.Counter()
        for pin, nets in netlist[name][1]:
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                for sink, sink_pin, output in net_pins[net]:
                    if output or sink in clock_cells:
                        continue
                    if REGISTER_CELL.match(netlist[sink][0]):
                        counter[unit.get(sink, "(unassigned)")] += 1
                    elif sink_pin in MACRO_CLOCK_PINS:
                        counter[unit.get(sink, "(unassigned)")] += 1
                        macro_sinks[name] += 1
        return counter

    # Leaves that clock mostly macro pins stay out of the register gating figure
    leaves = set()
    macro_leaves = set()
    macro_sinks = collections.Counter()
    for name in clock_cells:
        sinks = clock_sinks(name)
        if sinks:
            leaves.add(name)
            if 2 * macro_sinks[name] >= sum(sinks.values()):
                macro_leaves.add(name)
            unit[name], rule[name] = majority(sinks), "clock leaf, most sinks"
        else:
            unit[name], rule[name] = TRUNK, "clock trunk"

    # Tables
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    rule_power = collections.Counter()
    rule_count = collections.Counter()
    fixed = collections.defaultdict(float)
    registers = collections.defaultdict(list)
    leaf_mw = collections.defaultdict(float)
    macro_leaf_mw = 0.0
    for name, (cell, internal, switching, leakage, total) in power.items():
        cls = class_of(name, cell)
        owner = unit[name]
        table[owner][cls] += total * 1e3
        rule_power[rule[name]] += total * 1e3
        rule_count[rule[name]] += 1
        for macro, milliwatts in FIXED_MW.items():
            if cell.startswith(macro):
                fixed[owner] += milliwatts
        if cls == "register":
            registers[owner].append(internal * 1e3)
        if name in leaves and name not in macro_leaves:
            leaf_mw[owner] += total * 1e3
        if name in macro_leaves:
            macro_leaf_mw += total * 1e3

    all_register_internal = sorted(v for values in registers.values() for v in values)
    clock_pin_mw = all_register_internal[len(all_register_internal) // 100] if all_register_internal else 0.0

    total_mw = sum(sum(row.values()) for row in table.values())
    order = sorted(table, key=lambda u: (u.startswith("("), -sum(table[u].values())))
    print(f"{len(power)} instances, {total_mw:.2f} mW from Liberty; fixed macro figures {sum(fixed.values()):.2f} mW")
    print(f"clock network: {len(clock_cells)} cells, {len(leaves)} leaves; neighbour rule took {rounds} rounds\n")
    print(f"{'unit':<18}" + "".join(f"{c:>14}" for c in CLASSES) + f"{'total':>10}{'fixed':>8}")
    column_totals = collections.Counter()
    for owner in order:
        row = table[owner]
        column_totals.update(row)
        print(f"{owner:<18}" + "".join(f"{row[c]:>14.3f}" for c in CLASSES)
              + f"{sum(row.values()):>10.3f}{fixed[owner]:>8.2f}")
    print(f"{'all':<18}" + "".join(f"{column_totals[c]:>14.3f}" for c in CLASSES)
          + f"{total_mw:>10.3f}{sum(fixed.values()):>8.2f}")

    print("\nunit assignment by rule")
    for name in sorted(rule_power, key=lambda r: -rule_power[r]):
        print(f"  {name:<26} {rule_count[name]:>7} instances {rule_power[name]:>9.3f} mW "
              f"{100 * rule_power[name] / total_mw:>6.2f}%")

    print(f"\nregister clock pin: {clock_pin_mw * 1e3:.3f} uW a flop (1st percentile of flop internal power)")
    print(f"clock leaves of macro pins: {len(macro_leaves)} cells, {macro_leaf_mw:.3f} mW, not in the gateable figures")
    print(f"{'unit':<18}{'flops':>7}{'internal mW':>13}{'clock pin mW':>14}{'leaves mW':>11}{'gateable mW':>13}")
    gating = {}
    for owner in order:
        flops = registers.get(owner, [])
        if not flops and not leaf_mw.get(owner):
            continue
        pin_mw = sum(min(v, clock_pin_mw) for v in flops)
        gating[owner] = {"flops": len(flops), "internal_mw": sum(flops), "clock_pin_mw": pin_mw,
                         "leaf_mw": leaf_mw.get(owner, 0.0), "gateable_mw": pin_mw + leaf_mw.get(owner, 0.0)}
        row = gating[owner]
        print(f"{owner:<18}{row['flops']:>7}{row['internal_mw']:>13.3f}{row['clock_pin_mw']:>14.3f}"
              f"{row['leaf_mw']:>11.3f}{row['gateable_mw']:>13.3f}")

    if args.report:
        figures = json.load(open(args.report)).get("figures", {})
        keys = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "leakage_power_mw", "workload_ns"]
        print("\nsign-off figures: " + ", ".join(f"{k} {figures[k]}" for k in keys if k in figures))

    if args.out:
        with open(f"{args.out}.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit"] + CLASSES + ["total", "fixed"])
            for owner in order:
                row = table[owner]
                writer.writerow([owner] + [f"{row[c]:.4f}" for c in CLASSES]
                                + [f"{sum(row.values()):.4f}", f"{fixed[owner]:.2f}"])
        json.dump({"units": {u: dict(table[u]) for u in order}, "fixed": fixed, "gating": gating,
                   "clock_pin_mw": clock_pin_mw, "macro_leaf_mw": macro_leaf_mw,
                   "rules": {r: {"instances": rule_count[r], "mw": rule_power[r]} for r in rule_power}},
                  open(f"{args.out}.json", "w"), indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
