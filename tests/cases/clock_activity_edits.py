"""Copy the RTL with one case's edit, for the clock activity test to catch."""

import os
import re
import sys

# An edit at one instance gives its module a parameter that the instance sets.
LANE_INDEX = [
    ("smg.sv", "      smg_lane u_lane (\n", "      smg_lane #(\n        .INDEX (j)\n      ) u_lane (\n"),
    ("smg_lane.sv", "module smg_lane (\n", "module smg_lane #(\n  parameter int unsigned INDEX = 0\n) (\n"),
]


def wrapper_case(module):
    return [(f"{module}.sv", "  parameter bit READ_PORT1 = 1\n", "  parameter bit READ_PORT1 = 1,\n  parameter bit CASE_EDIT = 0\n")]


def bank_instance(bank):
    return ("smg.sv", f"  smg_sram_256x32 u_resp_bank{bank} (\n",
            f"  smg_sram_256x32 #(\n    .CASE_EDIT (1'b1)\n  ) u_resp_bank{bank} (\n")


def closing_edge_removed(module, port, instance):
    return wrapper_case(module) + [
        (f"{module}.sv", f"assign clk{port}_enable = en{port} | en{port}_last | ~rst_n;",
         f"assign clk{port}_enable = en{port} | (en{port}_last & !CASE_EDIT) | ~rst_n;"),
        instance,
    ]


def gate_test_enable(gate, lane):
    return LANE_INDEX + [
        ("smg_lane.sv", re.compile(rf"(u_{gate}_gate \([^;]*?\.test_enable \()test_enable\)"),
         rf"\1INDEX == {lane} ? ~test_enable : test_enable)"),
    ]


CASES = {
    # Sign-off's survivors
    "lane_gate_test_enable": gate_test_enable("acc", 1),
    "lane_live_count": [
        ("smg_sequencer.sv", "column_live[j] = issuing && {1'b0, c0} + 5'(j) < count;",
         "column_live[j] = issuing && {1'b0, c0} + 5'(j) < {1'b1, count[3:0]};"),
    ],
    "sram_closing_edge": closing_edge_removed("smg_sram_256x32", 0, bank_instance(2)),
    "lane_live_reset": LANE_INDEX + [
        ("smg_lane.sv", "      live_operand <= 1'b0;\n", "      live_operand <= INDEX == 0 ? live : 1'b0;\n"),
    ],
    # The same kinds at other instances
    "lane_gate_test_enable_lane5": gate_test_enable("product", 5),
    "buffer_closing_edge": closing_edge_removed("smg_sram_512x32", 0, (
        "smg.sv", "    .READ_PORT1  (1'b0)\n  ) u_lag0_buf1 (\n",
        "    .READ_PORT1  (1'b0),\n    .CASE_EDIT   (1'b1)\n  ) u_lag0_buf1 (\n")),
    "bank_port1_closing_edge": closing_edge_removed("smg_sram_256x32", 1, bank_instance(1)),
    # The rules that the kinds above leave unbroken
    "lane_gate_test_enable_scan": gate_test_enable("acc", 1),
    "bank_port_count": [
        ("smg_sequencer.sv", "port0_live[b] = issuing && {code_row[b], 2'(b)} < count;",
         "port0_live[b] = issuing && {code_row[b], 2'(b)} <= count;"),
    ],
    "lane_live_reset_high": [
        ("smg_lane.sv", "      live_operand <= 1'b0;\n", "      live_operand <= 1'b1;\n"),
    ],
    "bank_port0_read_idle": [
        ("smg_sequencer.sv", "port0_live[b] = issuing && {code_row[b], 2'(b)} < count;",
         "port0_live[b] = {code_row[b], 2'(b)} < count;"),
    ],
    "lane_result_idle_hold": LANE_INDEX + [
        ("smg_lane.sv", "  logic               live_acc;\n", "  logic               live_acc;\n  logic               live_result;\n"),
        ("smg_lane.sv", "      live_acc <= 1'b0;\n", "      live_acc <= 1'b0;\n      live_result <= 1'b0;\n"),
        ("smg_lane.sv", "      live_acc <= live_product;\n", "      live_acc <= live_product;\n      live_result <= live_acc;\n"),
        ("smg_lane.sv", re.compile(r"(u_result_gate \([^;]*?\.enable      \()result_load\)"),
         r"\1result_load & (INDEX != 6 || live_result))"),
    ],
    "lane_live_reset_lane6": LANE_INDEX + [
        ("smg_lane.sv", "      live_acc <= 1'b0;\n", "      live_acc <= INDEX == 6 ? live_product : 1'b0;\n"),
    ],
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        sys.exit(f"usage: clock_activity_edits.py CASE FILE_LIST OUTPUT_DIR, with CASE one of {', '.join(CASES)}")
    case, file_list, output = sys.argv[1:]
    os.makedirs(output, exist_ok=True)
    base = os.path.dirname(file_list)
    sources = [line.split("//")[0].strip() for line in open(file_list)]
    sources = [source for source in sources if source]
    texts = {}
    for source in sources:
        path = source if os.path.exists(source) else os.path.join(base, source)
        texts[os.path.basename(path)] = open(path).read()
    includes = [name for name in os.listdir(base) if name.endswith(".svh")]
    for name in includes:
        texts[name] = open(os.path.join(base, name)).read()

    for name, old, new in CASES[case]:
        if name not in texts:
            sys.exit(f"clock_activity_edits: {case}: no file {name}")
        if isinstance(old, re.Pattern):
            edited, count = old.subn(new, texts[name])
        else:
            count = texts[name].count(old)
            edited = texts[name].replace(old, new)
        if count != 1:
            sys.exit(f"clock_activity_edits: {case}: the edit of {name} matches {count} times, not once")
        texts[name] = edited

    with open(os.path.join(output, "files.f"), "w") as listing:
        for source in sources:
            name = os.path.basename(source)
            listing.write(os.path.join(output, name) + "\n")
    for name, text in texts.items():
        with open(os.path.join(output, name), "w") as out:
            out.write(text)
    print(f"clock_activity_edits: {case}: {len(CASES[case])} edits in {output}")


if __name__ == "__main__":
    main()
