#!/usr/bin/env python3
# Copies of a changed netlist with the new register's flip-flop miswired, for the scan shift and clock activity checks.
import re
import sys

CASES = ("unchained", "gated")

if len(sys.argv) != 5 or sys.argv[1] not in CASES:
    sys.exit(f"usage: fix_flag_edits.py {{{','.join(CASES)}}} NETLIST OUTPUT REGISTER")
case, netlist_path, output_path, register = sys.argv[1:]

text = open(netlist_path).read()

# INSTANCES
instance_pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")


def plain(net):
    return net.strip().lstrip("\\")


instances = [(match, dict(pin_pattern.findall(match.group(3)))) for match in instance_pattern.finditer(text)]
flops = [(match, pins) for match, pins in instances if "SCD" in pins and plain(pins.get("Q", "")) == register]
if len(flops) != 1:
    sys.exit(f"fix_flag_edits: {len(flops)} scan flip-flops drive {register}")
flop_match, flop_pins = flops[0]
flop_name = plain(flop_match.group(2))


def rewire(match, pin, old, new):
    global text
    body = match.group(0)
    old_pin, new_pin = f".{pin}({old})", f".{pin}({new})"
    if body.count(old_pin) != 1:
        sys.exit(f"fix_flag_edits: {plain(match.group(2))}/{pin} not found once")
    text = text[:match.start()] + body.replace(old_pin, new_pin) + text[match.end():]


# UNCHAINED
# The flip-flop that follows the register in its chain takes the register's own scan input, which bypasses it.
if case == "unchained":
    followers = [(match, pins) for match, pins in instances if plain(pins.get("SCD", "")) == register]
    if len(followers) != 1:
        sys.exit(f"fix_flag_edits: {len(followers)} flip-flops take {register} as scan input")
    match, pins = followers[0]
    rewire(match, "SCD", pins["SCD"], flop_pins["SCD"])
    print(f"unchained: {plain(match.group(2))} now takes {plain(flop_pins['SCD'])}, bypassing {flop_name}")

# GATED
# The register's clock pin moves to the committed configuration's gate, which passes an edge only at a commit.
if case == "gated":
    gate = "u_regs.u_committed_gate.u_cell"
    gates = [pins for match, pins in instances if plain(match.group(2)) == gate]
    if len(gates) != 1 or "GCLK" not in gates[0]:
        sys.exit(f"fix_flag_edits: gate cell {gate} not found once")
    rewire(flop_match, "CLK", flop_pins["CLK"], gates[0]["GCLK"])
    print(f"gated: {flop_name} now clocked by {plain(gates[0]['GCLK'])}, the output of {gate}")

with open(output_path, "w") as output:
    output.write(text)
