"""Share of each gcell edge that the changed nets of a routed layout cross, held to the global router's capacity."""

import argparse
import collections
import re
import sys

HORIZONTAL = {"met1", "met3", "met5"}


def axes(layer):
    """The axis along a layer's wires and the axis across them, which its tracks are counted on."""
    return ("X", "Y") if layer in HORIZONTAL else ("Y", "X")


class DefError(Exception):
    pass


def fail(message):
    print(f"check_fix_tracks FAIL {message}")
    sys.exit(1)


# SETTINGS
def layer_limits(settings):
    text = open(settings).read()
    found = re.findall(r"^set layer_adjustments \{([^}]*)\}", text, re.M)
    if len(found) != 1:
        raise DefError(f"{settings} sets layer_adjustments {len(found)} times")
    words = found[0].split()
    if not words or len(words) % 2:
        raise DefError(f"layer_adjustments not understood: {found[0]}")
    return {layer: 1.0 - float(value) for layer, value in zip(words[::2], words[1::2])}


def layer_rules(tech_lef, layers):
    """Each routing layer's default width and least spacing, in um."""
    result, layer = {}, None
    for line in open(tech_lef):
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer in layers and words[:1] == ["WIDTH"] and words[-1:] == [";"] and len(words) == 3:
            result.setdefault(layer, {})["width"] = float(words[1])
        elif layer in layers and words[:2] == ["WIDTH", "0"] and len(words) >= 3:
            result.setdefault(layer, {}).setdefault("spacing", float(words[2]))
    for name in layers:
        if set(result.get(name, {})) != {"width", "spacing"}:
            raise DefError(f"no default width or spacing table for {name} in {tech_lef}")
    return result


# DEF
def sections(path):
    """The DEF's header statements and the bodies of its NONDEFAULTRULES, SPECIALNETS and NETS sections."""
    header, bodies, current, body = [], {}, None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current:
                if words[:2] == ["END", current]:
                    bodies[current] = " ".join(body)
                    current, body = None, []
                else:
                    body.append(line.strip())
            elif words and words[0] in ("NONDEFAULTRULES", "SPECIALNETS", "NETS"):
                current = words[0]
            elif words and words[0] in ("UNITS", "DIEAREA", "TRACKS", "GCELLGRID"):
                header.append(words)
    for name in ("SPECIALNETS", "NETS"):
        if name not in bodies:
            raise DefError(f"no {name} section")
    return header, bodies


def grids(header):
    units, die, tracks, gcells = None, None, {}, {}
    for words in header:
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(words[index]) for index in (2, 3, 6, 7)]
        elif words[0] == "TRACKS":
            axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
            tracks[(layer, axis)] = (start, count, step)
        elif words[0] == "GCELLGRID":
            axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
            gcells[axis] = (start, count, step)
    if units is None or die is None or set(gcells) != {"X", "Y"}:
        raise DefError("no UNITS, DIEAREA or GCELLGRID in both axes")
    return units, die, tracks, gcells


def rules(body):
    spacing = {}
    for match in re.finditer(r"- (\S+)(.*?);", body or ""):
        for layer, width, space in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", match.group(2)):
            spacing[(match.group(1), layer)] = (int(width), int(space))
    return spacing


def route_statement(words, index, special):
    """Parses one layer's route from words[index]; returns layer, width, shape points and the next index."""
    layer = words[index]
    index += 1
    width = 0
    if special:
        width = int(words[index])
        index += 1
        if words[index] == "+" and words[index + 1] == "SHAPE":
            index += 3
    points = []
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            points.append(words[index + 1:end])
            index = end + 1
        elif word in ("TAPER", "MASK", "STYLE", "VIRTUAL"):
            index += 1 if word in ("TAPER", "VIRTUAL") else 2
        elif word == "TAPERRULE":
            index += 2
        elif word == "RECT":
            end = words.index(")", index)
            index = end + 1
            points = []
        elif word in ("NEW", "+"):
            break
        elif re.fullmatch(r"[A-Za-z]\w*", word):
            # A via ends the route here; points after it would lie on another layer.
            index += 1
            if index < len(words) and words[index] == "(":
                raise DefError(f"route continues after the via {word}")
        else:
            raise DefError(f"route word not understood: {word}")
    return layer, width, points, index


def segments(body, special, spacing):
    result = []
    for statement in body.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise DefError(f"statement not understood: {statement.strip()[:80]}")
        net = words[1]
        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
        index = 2
        while index < len(words) and words[index] not in ("ROUTED", "FIXED", "COVER"):
            index += 1
        while index < len(words):
            if words[index] in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer, width, points, index = route_statement(words, index + 1, special)
                keep = None
                if rule and (rule, layer) in spacing:
                    width, keep = spacing[(rule, layer)]
                x, y = None, None
                for point in points:
                    if len(point) not in (2, 3):
                        raise DefError(f"point not understood in {net}: {point}")
                    next_x = x if point[0] == "*" else int(point[0])
                    next_y = y if point[1] == "*" else int(point[1])
                    if next_x is None or next_y is None:
                        raise DefError(f"point without a previous one in {net}: {point}")
                    if x is not None:
                        result.append((net, layer, x, y, next_x, next_y, width, keep))
                    x, y = next_x, next_y
            elif words[index] == "+":
                index += 1
                while index < len(words) and words[index] not in ("ROUTED", "FIXED", "COVER", "+"):
                    index += 1
            else:
                index += 1
    return result


# OCCUPANCY
def union_length(intervals, low, high):
    """Length of the union of intervals, clipped to low and high."""
    total, reach = 0, low
    for start, end in sorted(intervals):
        start, end = max(start, reach), min(end, high)
        if end > start:
            total += end - start
            reach = end
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed layout")
    parser.add_argument("nets", help="changed nets, one a line")
    parser.add_argument("settings", help="flow settings that set layer_adjustments")
    parser.add_argument("tech_lef", help="technology LEF with the layers' widths and spacing tables")
    parser.add_argument("--report", required=True)
    parser.add_argument("--edges", help="also list every judged edge, for comparing two layouts")
    args = parser.parse_args()

    try:
        limits = layer_limits(args.settings)
        widths = layer_rules(args.tech_lef, set(limits))
        header, bodies = sections(args.def_file)
        units, die, tracks, gcells = grids(header)
        spacing = rules(bodies.get("NONDEFAULTRULES"))
        power_wires = segments(bodies["SPECIALNETS"], True, spacing)
        wires_all = power_wires + segments(bodies["NETS"], False, spacing)
        changed = [line.strip() for line in open(args.nets) if line.strip()]
    except (DefError, OSError, ValueError, IndexError) as error:
        fail(f"inputs not read: {error}")
    if not changed:
        fail(f"{args.nets} names no net")
    changed_set = set(changed)
    for layer in limits:
        if (layer, axes(layer)[1]) not in tracks:
            fail(f"no tracks across {layer}")

    def cell_span(axis, index):
        start, count, step = gcells[axis]
        low = start + index * step
        high = die[2 if axis == "X" else 3] if index == count - 1 else low + step
        return low, high

    def crossings(wire):
        """The gcell edges that a wire crosses along its layer's direction, with the band of width that it takes
        across them. An edge is a gcell boundary along the layer and a gcell across it, as the global router counts
        capacity. A default wire takes one track pitch. A wide or non-default wire takes its width and spacing, and
        the pitch's slack beyond the least width and spacing."""
        net, layer, x1, y1, x2, y2, width, keep = wire
        horizontal = layer in HORIZONTAL
        if (y1 != y2) if horizontal else (x1 != x2):
            return
        across, along_low, along_high = (y1, min(x1, x2), max(x1, x2)) if horizontal else (x1, min(y1, y2), max(y1, y2))
        along_axis, across_axis = axes(layer)
        grid_start, grid_count, grid_step = gcells[along_axis]
        first = max((along_low - grid_start) // grid_step + 1, 1)
        last = min(-((grid_start - along_high) // grid_step) - 1, grid_count - 1)
        if first > last:
            return
        pitch = tracks[(layer, across_axis)][2]
        least_width = widths[layer]["width"] * units
        least_spacing = widths[layer]["spacing"] * units
        wire_width = width or least_width
        wire_spacing = keep if keep is not None else least_spacing
        half = (wire_width + wire_spacing) / 2 + (pitch - least_width - least_spacing) / 2
        band = (across - half, across + half)
        start, count, step = gcells[across_axis]
        cell_first = min(max(int((band[0] - start) // step), 0), count - 1)
        cell_last = min(max(int((band[1] - start) // step), 0), count - 1)
        for across_cell in range(cell_first, cell_last + 1):
            for boundary in range(first, last + 1):
                yield (boundary, across_cell), band

    # EDGES CROSSED BY THE CHANGED NETS
    judged = {}
    lengths = collections.Counter()
    found = set()
    for wire in wires_all:
        net, layer = wire[0], wire[1]
        if net not in changed_set:
            continue
        found.add(net)
        if layer not in limits:
            fail(f"{net} has a wire on {layer}, which has no global routing capacity")
        lengths[(net, layer)] += abs(wire[4] - wire[2]) + abs(wire[5] - wire[3])
        for edge, band in crossings(wire):
            judged.setdefault((layer, edge), set()).add(net)
    missing = [net for net in changed if net not in found]
    if missing:
        fail(f"{len(missing)} changed nets have no wire: {' '.join(missing[:5])}")

    # EVERY WIRE ACROSS THOSE EDGES
    # The global router takes the power wires off an edge's capacity, so the signal wires' share is of what is left.
    power_nets = {wire[0] for wire in power_wires}
    bands = collections.defaultdict(list)
    power_bands = collections.defaultdict(list)
    for wire in wires_all:
        layer = wire[1]
        if layer not in limits:
            continue
        for edge, band in crossings(wire):
            if (layer, edge) in judged:
                (power_bands if wire[0] in power_nets else bands)[(layer, edge)].append(band)

    def place(layer, edge):
        """The edge's midpoint."""
        along_axis, across_axis = axes(layer)
        grid_start, _, grid_step = gcells[along_axis]
        low, high = cell_span(across_axis, edge[1])
        along, across = grid_start + edge[0] * grid_step, (low + high) / 2
        return (along, across) if along_axis == "X" else (across, along)

    # REPORT
    worst = {}
    over = []
    listed = []
    edges_of = collections.Counter()
    for (layer, edge), nets in judged.items():
        low, high = cell_span(axes(layer)[1], edge[1])
        pitch = tracks[(layer, axes(layer)[1])][2]
        power = union_length(power_bands[(layer, edge)], low, high)
        taken = union_length(bands[(layer, edge)] + power_bands[(layer, edge)], low, high) - power
        if power >= high - low:
            fail(f"{layer} edge at {place(layer, edge)} is covered by power wires")
        share = taken / (high - low - power)
        figures = (share, place(layer, edge), taken / pitch, (high - low - power) / pitch)
        for net in nets:
            edges_of[(net, layer)] += 1
            if (net, layer) not in worst or share > worst[(net, layer)][0]:
                worst[(net, layer)] = figures
        listed.append((layer, *figures[1], share, sorted(nets)))
        if share > limits[layer] + 1e-9:
            over.append((share, layer, figures[1], sorted(nets)))

    with open(args.report, "w") as report:
        report.write(f"layout {args.def_file}\n")
        report.write("capacity " + " ".join(f"{layer} {100 * share:.0f}%" for layer, share in sorted(limits.items())) + "\n")
        report.write(f"{'net':34} {'layer':5} {'um':>7} {'edges':>5}  {'worst edge (um)':>15}  tracks taken of free\n")
        for net in changed:
            for layer in sorted(limits):
                if (net, layer) not in lengths:
                    continue
                if (net, layer) in worst:
                    share, (x, y), used, total = worst[(net, layer)]
                    where = f"{x / units:7.1f} {y / units:7.1f}  {used:4.1f}/{total:<4.1f} {100 * share:4.0f}%"
                else:
                    where = "crosses no edge"
                report.write(f"{net:34} {layer:5} {lengths[(net, layer)] / units:7.1f} {edges_of[(net, layer)]:5d}  {where}\n")
        for share, layer, (x, y), nets in sorted(over, reverse=True):
            report.write(f"over {layer} {x / units:.1f} {y / units:.1f} {100 * share:.0f}% "
                         f"above {100 * limits[layer]:.0f}%: {' '.join(nets)}\n")

    if args.edges:
        with open(args.edges, "w") as handle:
            for layer, x, y, share, nets in sorted(listed):
                handle.write(f"{layer} {x / units:.1f} {y / units:.1f} {100 * share:.0f}% {' '.join(nets)}\n")

    if not worst:
        fail("no changed net crosses a gcell edge")
    share, key = max((value[0], key) for key, value in worst.items())
    if over:
        share, layer, (x, y), nets = max(over)
        print(f"check_fix_tracks FAIL tracks {len(over)} edges above the router's capacity, worst {100 * share:.0f}% "
              f"on {layer} at {x / units:.1f} {y / units:.1f} um ({' '.join(nets)})")
        sys.exit(1)
    print(f"check_fix_tracks PASS tracks {len(judged)} gcell edges crossed by {len(changed)} changed nets, "
          f"worst {100 * share:.0f}% ({key[0]} on {key[1]})")


if __name__ == "__main__":
    main()
