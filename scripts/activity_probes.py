"""Write the clock activity test's probes, by name, for the RTL or for a flat netlist."""

import argparse
import re
import sys

# GATES
# class, instance, lane, lane stage (the five stages, then the result registers). In a netlist the names are escaped, and the clock tree adds copies of each gate
# cell (u_cell_copyN) that are checked beside it. A name that the netlist lacks, or a gate cell that the table lacks,
# stops the script.
STAGES = [("select", "select"), ("operand", "operand"), ("terms", "partial products"), ("product", "product"),
          ("acc", "accumulators")]


def gate_table(lanes):
    table = []
    for bank in range(4):
        for port in range(2):
            table.append((f"bank port {port}", f"u_resp_bank{bank}.u_clk{port}_gate", -1, -1))
    for buffer in ("u_lag0_buf0", "u_lag0_buf1", "u_lag1_buf0", "u_lag1_buf1"):
        for port in range(2):
            table.append((f"buffer port {port}", f"{buffer}.u_clk{port}_gate", -1, -1))
    for stage, (gate, name) in enumerate(STAGES):
        for lane in range(lanes):
            table.append((f"lane {name}", f"g_lane[{lane}].u_lane.u_{gate}_gate", lane, stage))
    for lane in range(lanes):
        table.append(("lane result", f"g_lane[{lane}].u_lane.u_result_gate", lane, len(STAGES)))
    for tap in range(32):
        table.append(("tap store", f"u_est_in.g_tap[{tap}].u_tap_gate", -1, -1))
    table.append(("configuration copy", "u_est_in.u_config_gate", -1, -1))
    for code in range(16):
        table.append(("pending codes", f"u_regs.g_code[{code}].u_code_gate", -1, -1))
    table.append(("committed configuration", "u_regs.u_committed_gate", -1, -1))
    for entry in range(62):
        table.append(("broadcast store", f"u_bcast.g_entry[{entry}].u_gate", -1, -1))
    table.append(("builder pipeline", "u_builder.u_pipe_gate", -1, -1))
    return table


# SRAM PORTS
# wrapper, port, bank index (-1 for an output buffer)
PORTS = [(f"u_resp_bank{bank}", port, bank) for bank in range(4) for port in range(2)] + [
    (buffer, port, -1) for buffer in ("u_lag0_buf0", "u_lag0_buf1", "u_lag1_buf0", "u_lag1_buf1") for port in range(2)
]

# sequencer register, width (0 for a single bit)
SEQUENCER = {"gram_state": 2, "c0": 4, "count": 5, "offset": 6, "lag": 0}


def lane_count(defines):
    match = re.search(r"`define\s+SMG_LANES\s+(\d+)", open(defines).read())
    if not match:
        sys.exit(f"activity_probes: no SMG_LANES in {defines}")
    return int(match.group(1))


def rtl_ref(name):
    return f"tb.dut.{name}"


def netlist_ref(name):
    return f"tb.dut.\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--defines", required=True)
    parser.add_argument("--netlist", help="flat netlist; the RTL's names when left out")
    parser.add_argument("--ungated", action="append", default=[], metavar="REGISTER",
                        help="a register of the netlist, named by its output net, whose clock is never gated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lanes = lane_count(args.defines)
    table = gate_table(lanes)
    classes = []
    for entry in table:
        if entry[0] not in classes:
            classes.append(entry[0])

    # Each gate: (instance, class, lane, stage, original)
    gates = []
    missing = []
    if args.netlist is None:
        view = "RTL"
        for class_name, path, lane, stage in table:
            gates.append((f"{path}.u_cell", class_name, lane, stage, 1))
        gate_ref = rtl_ref
        macro_ref = rtl_ref
        state = {
            "issuing": f"{rtl_ref('u_sequencer.gram_state')} == 2'd1",
            "c0": rtl_ref("u_sequencer.c0"),
            "count": rtl_ref("u_sequencer.count"),
            "offset": rtl_ref("u_sequencer.offset"),
            "lag": rtl_ref("u_sequencer.lag"),
        }
    else:
        view = f"netlist {args.netlist}"
        text = open(args.netlist).read()
        cells = re.findall(r"^\s*sky130_fd_sc_hd__sdlclkp_\d+\s+\\(\S+)\s", text, re.M)
        copies = {}
        for cell in cells:
            match = re.fullmatch(r"(.+)\.u_cell(?:_copy\d+)?", cell)
            if not match:
                missing.append(f"gate cell {cell}: not named after a gate of the RTL")
                continue
            copies.setdefault(match.group(1), []).append(cell)
        known = {path for _, path, _, _ in table}
        for path in sorted(set(copies) - known):
            missing.append(f"gate {path}: in the netlist but not in the test's table")
        for class_name, path, lane, stage in table:
            found = copies.get(path, [])
            if f"{path}.u_cell" not in found:
                missing.append(f"gate {path}.u_cell: not in the netlist")
            for cell in sorted(found, key=lambda name: (len(name), name)):
                gates.append((cell, class_name, lane, stage, int(cell == f"{path}.u_cell")))
        macros = set(re.findall(r"^\s*sky130_sram_\w+\s+\\(\S+)\s", text, re.M))
        for wrapper in sorted({wrapper for wrapper, _, _ in PORTS}):
            if f"{wrapper}.u_macro" not in macros:
                missing.append(f"macro {wrapper}.u_macro: not in the netlist")
        wires = set(re.findall(r"^\s*wire\s+\\(\S+)\s*;", text, re.M))
        for register, width in SEQUENCER.items():
            for name in [f"u_sequencer.{register}[{bit}]" for bit in range(width)] or [f"u_sequencer.{register}"]:
                if name not in wires:
                    missing.append(f"register {name}: no net of that name")
        gate_ref = netlist_ref
        macro_ref = netlist_ref

        def bits(register):
            width = SEQUENCER[register]
            if width == 0:
                return netlist_ref(f"u_sequencer.{register}")
            return "{" + ", ".join(netlist_ref(f"u_sequencer.{register}[{bit}]") for bit in reversed(range(width))) + "}"

        state = {"issuing": f"{bits('gram_state')} == 2'd1", "c0": bits("c0"), "count": bits("count"),
                 "offset": bits("offset"), "lag": bits("lag")}

    # UNGATED REGISTERS
    # Each is found as the one flip-flop whose Q drives the register's net, and its clock pin is probed.
    ungated = []
    if args.ungated and args.netlist is None:
        sys.exit("activity_probes: ungated registers are probed in a netlist only")
    for register in args.ungated:
        flops = [name for name, output in re.findall(r"^\s*sky130_fd_sc_hd__\w*df\w*\s+\\?(\S+)\s*\([^;]*?\.Q\(\s*\\?(\S+?)\s*\)", text, re.M | re.S)
                 if output == register]
        if len(flops) != 1:
            missing.append(f"ungated register {register}: {len(flops)} flip-flops drive a net of that name")
            continue
        ungated.append((register, flops[0]))

    if missing:
        for line in missing:
            print(f"activity_probes: unreachable {line}")
        sys.exit(1)

    lines = [
        f"// Generated by scripts/activity_probes.py for the {view}.",
        f"// {len(gates)} gate cells ({len(table)} gates of the RTL), {len(PORTS)} SRAM ports and the sequencer's",
        "// issue state are reached by name; none is left out.",
        "",
        f"localparam int Lanes = {lanes};",
        f"localparam int Gates = {len(gates)};",
        f"localparam int Ports = {len(PORTS)};",
        f"localparam int Classes = {len(classes)};",
        f"localparam int Ungated = {len(ungated)};",
        "",
        "wire [Gates-1:0] gate_clock;",
        "wire [Gates-1:0] gate_enable;",
        "wire [Ports-1:0] port_clock;",
        "wire [Ports-1:0] port_select_n;",
        "wire [Ports-1:0] port_write_n;",
        "wire             seq_issuing;",
        "wire [3:0]       seq_c0;",
        "wire [4:0]       seq_count;",
        "wire [5:0]       seq_offset;",
        "wire             seq_lag;",
        f"wire [{max(len(ungated), 1) - 1}:0]       ungated_clock;",
        "string           gate_name [Gates];",
        "int              gate_class [Gates];",
        "int              gate_lane [Gates];",
        "int              gate_stage [Gates];",
        "bit              gate_original [Gates];",
        "string           port_name [Ports];",
        "int              port_bank [Ports];",
        "int              port_index [Ports];",
        "string           class_name [Classes];",
        f"string           ungated_name [{max(len(ungated), 1)}];",
        "",
    ]
    for index, (cell, _, _, _, _) in enumerate(gates):
        lines.append(f"assign gate_clock[{index}] = {gate_ref(cell)}.GCLK;")
        lines.append(f"assign gate_enable[{index}] = {gate_ref(cell)}.GATE;")
    for index, (wrapper, port, _) in enumerate(PORTS):
        lines.append(f"assign port_clock[{index}] = {macro_ref(wrapper + '.u_macro')}.clk{port};")
        lines.append(f"assign port_select_n[{index}] = {macro_ref(wrapper + '.u_macro')}.csb{port};")
        write = f"{macro_ref(wrapper + '.u_macro')}.web0" if port == 0 else "1'b1"
        lines.append(f"assign port_write_n[{index}] = {write};")
    for index, (_, flop) in enumerate(ungated):
        lines.append(f"assign ungated_clock[{index}] = {netlist_ref(flop)}.CLK;")
    lines.append(f"assign seq_issuing = {state['issuing']};")
    lines.append(f"assign seq_c0 = {state['c0']};")
    lines.append(f"assign seq_count = {state['count']};")
    lines.append(f"assign seq_offset = {state['offset']};")
    lines.append(f"assign seq_lag = {state['lag']};")
    lines.append("")
    lines.append("initial begin")
    for index, name in enumerate(classes):
        lines.append(f'  class_name[{index}] = "{name}";')
    for index, (cell, class_name, lane, stage, original) in enumerate(gates):
        lines.append(
            f'  gate_name[{index}] = "{cell}"; gate_class[{index}] = {classes.index(class_name)}; '
            f"gate_lane[{index}] = {lane}; gate_stage[{index}] = {stage}; gate_original[{index}] = {original};"
        )
    for index, (wrapper, port, bank) in enumerate(PORTS):
        lines.append(
            f'  port_name[{index}] = "{wrapper} port {port}"; port_bank[{index}] = {bank}; port_index[{index}] = {port};'
        )
    for index, (register, flop) in enumerate(ungated):
        lines.append(f'  ungated_name[{index}] = "{register} ({flop})";')
    lines.append("end")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    registers = f", {len(ungated)} ungated register{'s' if len(ungated) > 1 else ''}" if ungated else ""
    print(f"activity_probes: {view}: {len(gates)} gate cells, {len(PORTS)} SRAM ports{registers}")


if __name__ == "__main__":
    main()
