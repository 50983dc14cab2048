"""Sum sign-off's per-instance power table by class of cell, for the run records."""

import argparse
import csv
import re
import sys

CLASSES = [
    ("SRAM views", lambda name, cell: cell.startswith("sky130_sram_")),
    ("clock gates", lambda name, cell: "__sdlclkp_" in cell),
    ("clock buffers", lambda name, cell: name.startswith("clock_") or re.match(r"clkbuf_(\d+|leaf)_", name) is not None),
    ("flip-flops", lambda name, cell: re.search(r"__s?df", cell) is not None),
    ("repair buffers", lambda name, cell: re.match(r"(rebuffer|load_slew|max_cap|split|wire|hold)\d+$", name) is not None),
    ("fill, taps, diodes", lambda name, cell: re.search(r"__(fill|decap|tap|diode)", cell) is not None),
    ("combinational", lambda name, cell: True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macros", type=int, default=8, help="SRAM macros")
    parser.add_argument("--macro-mw", type=float, default=6.0, help="power assumed for each SRAM macro")
    parser.add_argument("--period-ns", type=float, help="clk_core period of the table's workload")
    parser.add_argument("--at-period-ns", type=float, help="another period, at which each instance's internal and "
                        "switching power is scaled by the clock rate and its leakage kept")
    args = parser.parse_args()
    if (args.period_ns is None) != (args.at_period_ns is None):
        sys.exit("power_classes: --period-ns and --at-period-ns go together")
    scale = args.period_ns / args.at_period_ns if args.period_ns else None

    sums = {name: [0.0, 0, 0.0] for name, _ in CLASSES}
    with open(args.table) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
            if field not in (rows.fieldnames or []):
                sys.exit(f"power_classes: no column {field} in {args.table}")
        for row in rows:
            name = row["instance"].lstrip("\\")
            try:
                watts = float(row["total_w"])
                dynamic = float(row["internal_w"]) + float(row["switching_w"])
                leakage = float(row["leakage_w"])
            except ValueError:
                sys.exit(f"power_classes: line not understood: {row}")
            if abs(dynamic + leakage - watts) > 1e-9 + 1e-6 * abs(watts):
                sys.exit(f"power_classes: parts do not add up to the total: {row}")
            for label, test in CLASSES:
                if test(name, row["cell"]):
                    sums[label][0] += watts
                    sums[label][1] += 1
                    if scale:
                        sums[label][2] += dynamic * scale + leakage
                    break

    assumed = args.macros * args.macro_mw
    total = assumed + sum(values[0] for values in sums.values()) * 1e3
    scaled_total = assumed + sum(values[2] for values in sums.values()) * 1e3
    scaled_head = f" {'mW at ' + format(args.at_period_ns, 'g') + ' ns':>16}" if scale else ""
    print(f"{'class':<20} {'mW':>8} {'cells':>8}{scaled_head}")
    print(f"{'SRAMs as assumed':<20} {assumed:8.2f} {args.macros:8d}" + (f" {assumed:16.2f}" if scale else ""))
    for label, _ in CLASSES:
        watts, count, scaled = sums[label]
        milliwatts = round(watts * 1e3, 2) + 0.0
        print(f"{label:<20} {milliwatts:8.2f} {count:8d}" + (f" {round(scaled * 1e3, 2) + 0.0:16.2f}" if scale else ""))
    print(f"{'total':<20} {total:8.2f}" + (f" {'':8} {scaled_total:16.2f}" if scale else ""))


if __name__ == "__main__":
    main()
