#!/usr/bin/env python3
# Copy of a routed netlist with one scan chain a flip-flop shorter, for the scan shift check to catch.
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: scan_shift_short_chain.py NETLIST OUTPUT [CHAIN]")
netlist_path, output_path = sys.argv[1], sys.argv[2]
chain = int(sys.argv[3]) if len(sys.argv) == 4 else 3

text = open(netlist_path).read()

# INSTANCES
# Escaped names end at white space, so a net is kept with its spelling and compared without it.
instance_pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")

instances = []
driver_of = {}
for match in instance_pattern.finditer(text):
    pins = {pin: net for pin, net in pin_pattern.findall(match.group(3))}
    instances.append((match, pins))
    for pin in ("Q", "X"):
        if pin in pins:
            driver_of[pins[pin].strip()] = len(instances) - 1


def flop_behind(net):
    # Buffers placed by repair can sit anywhere on the chain.
    while True:
        index = driver_of.get(net.strip())
        if index is None:
            sys.exit(f"scan_shift_short_chain: nothing drives {net.strip()}")
        pins = instances[index][1]
        if "SCD" in pins:
            return instances[index]
        if set(pins) != {"A", "X"}:
            sys.exit(f"scan_shift_short_chain: {net.strip()} is driven by {instances[index][0].group(1)}")
        net = pins["A"]


# LAST TWO FLIP-FLOPS
last_match, last_pins = flop_behind(f"scan_out[{chain}]")
before_match, before_pins = flop_behind(last_pins["SCD"])

# BYPASS
# The last flip-flop takes the scan data of the one before it, which drops that one from the chain.
body = last_match.group(0)
old_pin = f".SCD({last_pins['SCD']})"
new_pin = f".SCD({before_pins['SCD']})"
if body.count(old_pin) != 1:
    sys.exit("scan_shift_short_chain: scan data pin not found once")
start = last_match.start()
text = text[:start] + body.replace(old_pin, new_pin) + text[last_match.end():]

with open(output_path, "w") as output:
    output.write(text)
print(f"chain {chain}: {last_match.group(2)} now takes {before_pins['SCD'].strip()}, "
      f"bypassing {before_match.group(2)}")
