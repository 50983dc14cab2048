"""Sort the timer's paths into the design's path classes, with where the time goes on each class's worst path."""

import argparse
import json
import re
import sys
from collections import defaultdict

NS = 1e9
SRAM = re.compile(r"sky130_sram_")
GATE = re.compile(r"__sdlclkp_")
CROSSING = re.compile(r"(req_level|ack_level|we_hold|addr_hold|wdata_hold|rdata_hold|u_req_sync|u_ack_sync)")


def base(name):
    """Instance or port of a pin name."""
    return name.rsplit("/", 1)[0] if "/" in name else name


def is_port(name):
    return "/" not in name


def register_class(instance):
    """Class of a register by its RTL name."""
    if instance.startswith("u_builder."):
        if re.search(r"\.(quad|half|sum)_[iq]\[", instance):
            return "builder sums"
        return "builder, other"
    if instance.startswith("g_lane["):
        if ".term_" in instance:
            return "lane partial products"
        if ".product_" in instance:
            return "lane product"
        if re.search(r"\.(main|edge)_(i|q)\[", instance):
            return "lane accumulator loop"
        return "lane, other"
    for prefix, name in (("u_bcast.", "broadcast"), ("u_row_writer.", "row writer"), ("u_read_port.", "read port"),
                         ("u_sequencer.", "sequencer"), ("u_regs.", "registers"), ("u_cfg_bridge.", "register bridge"),
                         ("u_est_in.", "estimate input")):
        if instance.startswith(prefix):
            return name
    return "other"


def classify(check):
    start, end = check["startpoint"], check["endpoint"]
    start_cell = check["source_path"][0]["cell"] if check["source_path"] else ""
    end_cell = check["source_path"][-1]["cell"] if check["source_path"] else ""
    if check["path_group"] == "path delay":
        if is_port(start):
            return "bounded inputs (" + re.sub(r"\[\d+\]", "", start) + ")"
        if CROSSING.search(start) or CROSSING.search(end):
            return "register port crossings"
        return "bounded paths, other"
    if check["path_group"] == "asynchronous":
        return "reset recovery and removal"
    if GATE.search(end_cell):
        return "clock-gate test enables" if end.endswith("/SCE") else "clock-gate enables"
    if SRAM.search(end_cell):
        return "SRAM inputs"
    if SRAM.search(start_cell):
        return "SRAM read data"
    if is_port(end):
        if end.startswith("rd_"):
            return "read port outputs"
        return "outputs (" + re.sub(r"\[\d+\]", "", end) + ")"
    if is_port(start):
        if start.startswith("rd_"):
            return "read port inputs"
        return "inputs (" + re.sub(r"\[\d+\]", "", start) + ")"
    return register_class(base(end))


def cell_kind(cell):
    """Cell function without the library prefix and drive strength, such as fa or nand2."""
    kind = re.sub(r"^sky130_fd_sc_hd__", "", cell)
    return re.sub(r"_\d+$", "", kind)


def split(check):
    """Where the time goes on one path: a list of (part, ns) and the cell kinds on the data path."""
    source_clock = check.get("source_clock_path", [])
    data = check["source_path"]
    target_clock = check.get("target_clock_path", [])
    launch = source_clock[-1]["arrival"] if source_clock else 0.0
    parts = []
    kinds = defaultdict(lambda: [0, 0.0])
    wires = 0.0
    previous = None
    for point in data:
        if previous is None:
            if is_port(point["pin"]) and not source_clock:
                parts.append(("input delay and its clock", point["arrival"] * NS))
            elif is_port(point["pin"]):
                parts.append(("budget's clock latency", launch * NS))
                parts.append(("input delay", (point["arrival"] - launch) * NS))
            else:
                parts.append(("launch clock latency", launch * NS))
                parts.append(("clock to output", (point["arrival"] - launch) * NS))
        else:
            delay = (point["arrival"] - previous["arrival"]) * NS
            if point["instance"] == previous["instance"] and point.get("instance"):
                kinds[cell_kind(point["cell"])][0] += 1
                kinds[cell_kind(point["cell"])][1] += delay
            else:
                wires += delay
        previous = point
    parts.append(("wires", wires))
    if data:
        parts.append(("logic and wires", (data[-1]["arrival"] - data[0]["arrival"]) * NS))
    capture = target_clock[-1]["arrival"] * NS if target_clock else 0.0
    return parts, kinds, capture


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="the timer's paths, one to each endpoint, as JSON")
    parser.add_argument("--summary", required=True, help="the timing script's summary of the same run")
    parser.add_argument("--out", required=True, help="class report")
    parser.add_argument("--endpoints", required=True, help="one line an endpoint: class, slack, endpoint")
    args = parser.parse_args()

    summary = {}
    with open(args.summary) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"grade_classes: unparsed summary line: {line.rstrip()}")
            summary[fields[0]] = fields[1]
    for key in ("period_ns", "corner", "worst_slack_ns", "total_negative_slack_ns"):
        if key not in summary:
            sys.exit(f"grade_classes: the summary has no {key}")
    period = float(summary["period_ns"])
    hold = summary["corner"] == "fast"

    with open(args.paths) as handle:
        checks = json.load(handle).get("checks")
    if checks is None:
        sys.exit("grade_classes: no checks in the paths file")

    classes = defaultdict(list)
    for check in checks:
        if check.get("type") not in ("check", "path_delay", "output_delay") or "slack" not in check:
            sys.exit(f"grade_classes: unparsed path to {check.get('endpoint')}")
        classes[classify(check)].append(check)

    negative = sum(check["slack"] for check in checks if check["slack"] < 0) * NS
    # The report holds every endpoint below the limit, so its negative sum must be the timer's own.
    if abs(negative - float(summary["total_negative_slack_ns"])) > 0.01:
        sys.exit(f"grade_classes: the paths' negative slack {negative:.3f} ns is not the timer's "
                 f"{summary['total_negative_slack_ns']} ns")

    with open(args.endpoints, "w") as handle:
        for name, members in sorted(classes.items()):
            for check in sorted(members, key=lambda item: item["slack"]):
                handle.write(f"{name},{check['slack'] * NS:.3f},{check['endpoint']}\n")

    rows = []
    for name, members in classes.items():
        worst = min(members, key=lambda item: item["slack"])
        failing = [check["slack"] * NS for check in members if check["slack"] < 0]
        rows.append((worst["slack"], name, members, worst, failing))
    rows.sort(key=lambda row: row[0])

    with open(args.out, "w") as out:
        check_name = "hold" if hold else "setup"
        out.write(f"{check_name} at the {summary['corner']} corner, clk_core {period:g} ns\n")
        out.write(f"worst slack {summary['worst_slack_ns']} ns, total negative slack "
                  f"{summary['total_negative_slack_ns']} ns\n")
        if checks:
            out.write(f"{len(checks)} endpoints below the report's limit, "
                      f"{sum(1 for check in checks if check['slack'] < 0)} of them failing\n")
        out.write("\n")
        out.write(f"{'class':32} {'worst ns':>9} {'TNS ns':>9} {'failing':>8} {'listed':>7}\n")
        for slack, name, members, worst, failing in rows:
            out.write(f"{name:32} {slack * NS:9.3f} {sum(failing):9.3f} {len(failing):8d} {len(members):7d}\n")
        for slack, name, members, worst, failing in rows:
            parts, kinds, capture = split(worst)
            out.write(f"\n{name}: {worst['startpoint']} to {worst['endpoint']}, slack {slack * NS:.3f} ns\n")
            for part, value in parts:
                out.write(f"  {part:28} {value:7.3f}\n")
            for kind, (count, value) in sorted(kinds.items(), key=lambda item: -item[1][1]):
                out.write(f"  {count:3d} x {kind:22} {value:7.3f}\n")
            out.write(f"  {'arrival':28} {worst['data_arrival_time'] * NS:7.3f}\n")
            out.write(f"  {'capture clock latency':28} {capture:7.3f}\n")
            out.write(f"  {'clock reconvergence credit':28} {worst['crpr'] * NS:7.3f}\n")
            margin = "output delay" if worst["type"] == "output_delay" else "hold time" if hold else "setup time"
            out.write(f"  {margin:28} {worst['margin'] * NS:7.3f}\n")
            out.write(f"  {'required':28} {worst['required_time'] * NS:7.3f}\n")


if __name__ == "__main__":
    main()
