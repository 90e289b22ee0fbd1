#!/usr/bin/env python3
"""Replace the kit clock gates in a Yosys JSON netlist by flop enables."""
# A gated clock that reaches a port, as at the pins of a cut macro, is
# replaced there by the gate's enable, so the port tells whether the edge of
# the cycle passes.

import argparse
import json
import sys

GATE = "ICGx1_ASAP7_75t_L"

# Cells with state that the rewrite does not handle
STATE_CELLS = {
    "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dffe",
    "$sdff", "$sdffe", "$sdffce", "$dlatch", "$adlatch", "$dlatchsr", "$sr",
    "$ff", "$mem", "$mem_v2", "$memwr", "$memwr_v2", "$memrd", "$memrd_v2",
}


def param(value):
    return format(value, "032b")


def fail(message):
    print("gate_to_enable: " + message, file=sys.stderr)
    sys.exit(1)


def rewrite(module_name, module, clock_name, with_se):
    cells = module["cells"]
    gates = {name: cell for name, cell in cells.items() if cell["type"] == GATE}
    if not gates:
        return 0

    if clock_name not in module["netnames"]:
        fail(f"{module_name}: no net {clock_name}")
    clock = module["netnames"][clock_name]["bits"]
    if len(clock) != 1 or isinstance(clock[0], str):
        fail(f"{module_name}: {clock_name} is not one driven bit")
    clock = clock[0]

    # Fresh bit numbers
    used = [0]
    for net in module["netnames"].values():
        used += [bit for bit in net["bits"] if isinstance(bit, int)]
    for cell in cells.values():
        for bits in cell["connections"].values():
            used += [bit for bit in bits if isinstance(bit, int)]
    next_bit = max(used) + 1

    # Gated clock net of each gate
    gated = {}
    for name, gate in gates.items():
        connections = gate["connections"]
        if connections["CLK"] != [clock]:
            fail(f"{module_name}: {name} is not clocked by {clock_name}")
        bit = connections["GCLK"][0]
        if not isinstance(bit, int) or bit in gated:
            fail(f"{module_name}: GCLK of {name} is constant or shared")
        gated[bit] = name

    # Enable of each gate
    enables = {}
    for bit, name in gated.items():
        connections = gates[name]["connections"]
        if not with_se:
            enables[bit] = connections["ENA"]
            continue
        enable = [next_bit]
        next_bit += 1
        cells[name + ".enable_or"] = {
            "hide_name": 0,
            "type": "$or",
            "parameters": {
                "A_SIGNED": param(0), "A_WIDTH": param(1),
                "B_SIGNED": param(0), "B_WIDTH": param(1), "Y_WIDTH": param(1),
            },
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["ENA"], "B": connections["SE"], "Y": enable},
        }
        module["netnames"][name + ".enable"] = {"hide_name": 0, "bits": enable, "attributes": {}}
        enables[bit] = enable

    # Loads of the gated clocks
    moved = {name: 0 for name in gates}
    pins = {name: [] for name in gates}
    for name, cell in list(cells.items()):
        if cell["type"] == GATE:
            for port in ("ENA", "SE"):
                if cell["connections"][port][0] in gated:
                    fail(f"{module_name}: gated clock drives {port} of gate {name}")
            continue
        for port, bits in list(cell["connections"].items()):
            hits = [bit for bit in bits if bit in gated]
            if not hits:
                continue
            clocked_flop = (cell["type"] == "$dff" and port == "CLK"
                            and int(cell["parameters"]["CLK_POLARITY"], 2) == 1)
            if not clocked_flop:
                fail(f"{module_name}: gated clock of {gated[hits[0]]} drives "
                     f"{port} of {name} ({cell['type']})")
            gate = gated[hits[0]]
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = param(1)
            cell["connections"]["CLK"] = [clock]
            cell["connections"]["EN"] = enables[hits[0]]
            cell["port_directions"]["EN"] = "input"
            moved[gate] += int(cell["parameters"]["WIDTH"], 2)
    for port_name, port in module["ports"].items():
        hits = [bit for bit in port["bits"] if bit in gated]
        if not hits:
            continue
        if port["direction"] != "output" or len(port["bits"]) != 1:
            fail(f"{module_name}: gated clock of {gated[hits[0]]} on port {port_name}")
        gate = gated[hits[0]]
        cells[gate + ".pin_enable"] = {
            "hide_name": 0,
            "type": "$pos",
            "parameters": {"A_SIGNED": param(0), "A_WIDTH": param(1), "Y_WIDTH": param(1)},
            "attributes": {},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": enables[hits[0]], "Y": hits},
        }
        pins[gate].append(port_name)

    for name in gates:
        del cells[name]

    # One clock left
    for name, cell in cells.items():
        if cell["type"] in STATE_CELLS and cell["type"] != "$dffe":
            fail(f"{module_name}: {name} is a {cell['type']}")
        if cell["type"] in ("$dff", "$dffe") and cell["connections"]["CLK"] != [clock]:
            fail(f"{module_name}: {name} is not clocked by {clock_name}")

    for name in sorted(gates):
        note = f", pins {' '.join(pins[name])}" if pins[name] else ""
        print(f"{module_name}: {name}: {moved[name]} flop bits{note}")
    return len(gates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--clock", default="clk", help="net of the design clock")
    parser.add_argument("--without-se", action="store_true",
                        help="enable from ENA alone, for the control")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    total = 0
    for name, module in design["modules"].items():
        if "blackbox" in module.get("attributes", {}):
            continue
        total += rewrite(name, module, args.clock, not args.without_se)
    print(f"gate_to_enable: {total} gates rewritten")
    with open(args.output, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
