"""Copy a routed DEF with every met4 track filled across the gcells along one changed net's longest met4 wire."""

import re
import sys

source, target, net_name = sys.argv[1:4]
text = open(source).read()

# LONGEST MET4 WIRE OF THE NET
match = re.search(r"\n    - " + re.escape(net_name) + r" .*?;\n", text, re.S)
if not match:
    sys.exit(f"fix_tracks_filled: no net {net_name} in {source}")
longest = None
for x1, y1, y2 in re.findall(r"met4 \( (\d+) (\d+) \) \( \* (\d+) \)", match.group(0)):
    x1, y1, y2 = int(x1), int(y1), int(y2)
    if longest is None or abs(y2 - y1) > abs(longest[2] - longest[1]):
        longest = (x1, min(y1, y2), max(y1, y2))
if longest is None or longest[2] - longest[1] < 13800:
    sys.exit(f"fix_tracks_filled: {net_name} has no met4 wire across two gcells")

# FILLER NET
start, step = map(int, re.search(r"TRACKS X (\d+) DO \d+ STEP (\d+) LAYER met4", text).groups())
gcell = int(re.search(r"GCELLGRID X (\d+) DO \d+ STEP (\d+)", text).group(2))
column = longest[0] - longest[0] % gcell
wires = [f"( {x} {longest[1]} ) ( * {longest[2]} )" for x in range(start, column + gcell, step) if x >= column]
route = "\n      NEW ".join(f"met4 {wire}" for wire in wires)
filler = f"    - track_filler + USE SIGNAL\n      + ROUTED {route} ;\n"

count = int(re.search(r"\nNETS (\d+) ;", text).group(1))
text = text.replace(f"\nNETS {count} ;\n", f"\nNETS {count + 1} ;\n{filler}", 1)
open(target, "w").write(text)
print(f"fix_tracks_filled: {len(wires)} met4 wires from {longest[1] / 1000:.1f} to {longest[2] / 1000:.1f} um "
      f"in the gcell column at {column / 1000:.1f} um")
