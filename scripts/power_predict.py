#!/usr/bin/env python3
"""Clock-gating savings predicted from a power split and the macro clock-pin accesses"""
import argparse
import glob
import json
import re
import sys

ACCESS = re.compile(r"ACCESS \S*?dut\.(\S+)\.u_\w+_count (\w+) active (\d+) cycles (\d+)")
MACRO_OF_WRAPPER = {"u_learn_queue.u_ram": ("fakeregfile_32x46", 2), "u_hit_stale.u_ram": ("fakeregfile_128x64", 1)}


def clock_edge_energy(power_dir):
    """{(cell, pin): pJ of a rise plus a fall} from the macro Liberty copies of a power run."""
    energy = {}
    for path in sorted(glob.glob(f"{power_dir}/macro*.lib")):
        text = open(path).read()
        cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
        if not cell:
            continue
        for pin in re.finditer(r"pin\s*\(\s*(clk|rclk|wclk)\s*\)", text):
            block = text[pin.end():]
            rise = re.search(r"rise_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([\d.eE+-]+)", block)
            fall = re.search(r"fall_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([\d.eE+-]+)", block)
            if rise and fall:
                energy[(cell.group(1), pin.group(1))] = float(rise.group(1)) + float(fall.group(1))
    return energy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--split", required=True, help="JSON of power_split.py")
    parser.add_argument("--access", required=True, help="log of a bench run with tests/access_count.sv bound in")
    parser.add_argument("--report", required=True, help="report.json of the power run, for workload_ns")
    parser.add_argument("--power-dir", required=True, help="power/ of the same run, for the macro Liberty copies")
    parser.add_argument("--activity", help="activity/activity.tcl of the power run, for the enables' duty on the netlist")
    parser.add_argument("--period-ns", type=float, default=0.84)
    parser.add_argument("--fractions", default="0.1,0.25,0.5,0.75")
    args = parser.parse_args()

    split = json.load(open(args.split))
    figures = json.load(open(args.report))["figures"]
    window_ns = float(figures["workload_ns"])
    energy = clock_edge_energy(args.power_dir)
    if not energy:
        sys.exit("power_predict: no macro clock-pin energy found")

    pins = ACCESS.findall(open(args.access).read())
    if not pins:
        sys.exit("power_predict: no ACCESS lines in the log")
    cycles = int(pins[0][3])
    print(f"window {window_ns:.1f} ns from the power run ({window_ns / args.period_ns:.0f} cycles); "
          f"{cycles} cycles in the RTL run")

    # Enable duty on the netlist run, where the power run gives it
    duty = {}
    if args.activity:
        for name, high in re.findall(r'activity\((\S+?\.u_macro\w*\.(?:ce_in|ren_in|wen_in))\)" \{\S+ (\S+)\}',
                                     open(args.activity).read()):
            duty[name] = float(high)

    # Macro clock gates
    # The share of idle cycles comes from the RTL count; the clock runs at one
    # period for the whole window, so a pin idle in that share saves that share
    # of its edge energy.
    period_ns = args.period_ns
    print(f"\n{'macro clock pin':<40}{'macros':>7}{'idle':>7}{'idle %':>8}{'pJ/cycle':>10}{'saved mW':>10}"
          + (f"{'netlist idle %':>16}{'saved mW':>10}" if duty else ""))
    macro_saving = 0.0
    duty_saving = 0.0
    for wrapper, pin, active, total in pins:
        cell, count = MACRO_OF_WRAPPER.get(wrapper, ("fakeram_256x128", 1))
        per_cycle = energy[(cell, pin)]
        idle = int(total) - int(active)
        share = idle / int(total)
        saved = count * share * per_cycle / period_ns
        macro_saving += saved
        line = f"{wrapper + ' ' + pin:<40}{count:>7}{idle:>7}{100 * share:>8.1f}{per_cycle:>10.3f}{saved:>10.3f}"
        if duty:
            enable = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}[pin]
            macros = ["u_macro_lo", "u_macro_hi"] if count == 2 else ["u_macro"]
            netlist_share = sum(1 - duty[f"{wrapper}.{m}.{enable}"] for m in macros) / count
            duty_saving += count * netlist_share * per_cycle / period_ns
            line += f"{100 * netlist_share:>16.1f}{count * netlist_share * per_cycle / period_ns:>10.3f}"
        print(line)
    macro_liberty = sum(row.get("macro", 0.0) for row in split["units"].values())
    print(f"macro gates save {macro_saving:.2f} mW (RTL counts)"
          + (f", {duty_saving:.2f} mW (netlist duty)" if duty else "")
          + f", of {macro_liberty:.2f} mW of macro power from Liberty")

    # Register gates by unit
    # A gated unit saves the clock-pin power of its flops and its clock leaves
    # in the cycles with the enable low.
    fractions = [float(f) for f in args.fractions.split(",")]
    print(f"\nregister gates: saving = gateable x (1 - f)")
    print(f"{'unit':<18}{'gateable mW':>12}" + "".join(f"{'f=' + str(f):>9}" for f in fractions))
    totals = [0.0] * len(fractions)
    for unit, row in sorted(split["gating"].items(), key=lambda item: -item[1]["gateable_mw"]):
        savings = [row["gateable_mw"] * (1 - f) for f in fractions]
        totals = [t + s for t, s in zip(totals, savings)]
        print(f"{unit:<18}{row['gateable_mw']:>12.3f}" + "".join(f"{s:>9.3f}" for s in savings))
    gateable = sum(row["gateable_mw"] for row in split["gating"].values())
    print(f"{'all units':<18}{gateable:>12.3f}" + "".join(f"{t:>9.3f}" for t in totals))
    return 0


if __name__ == "__main__":
    sys.exit(main())
