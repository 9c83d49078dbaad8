#!/usr/bin/env python3
"""Write the sign-off [power] sources of a level from its routed DEF."""

import argparse
import collections
import re
import sys

SHAPE = re.compile(r"(?:NEW|ROUTED)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
VIA = re.compile(r"(?:NEW|ROUTED)\s+M\d\s+0\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NETS = ("VDD", "VSS")


def read_def(path, want_pins=False):
    """Units, die, components, supply stripes {net: [(layer, box)]}, vias {net: [(name, x, y)]} and supply pins."""
    units, die, places = None, None, {}
    stripes, vias, pins = collections.defaultdict(list), collections.defaultdict(list), collections.defaultdict(list)
    section, net, pin_net, pin_boxes, pin_origin = None, None, None, [], None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS") and want_pins:
                    section = "pins"
                elif line.startswith("SPECIALNETS"):
                    section = "specialnets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                if " voq_port " not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match and match[2] == "voq_port":
                    places[match[1]] = (int(match[3]), int(match[4]), match[5])
            elif section == "pins":
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", line)
                if match:
                    pin_net = match[2] if match[2] in NETS else None
                    pin_boxes = []
                elif pin_net:
                    box = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if box:
                        pin_boxes.append((box[1], *(int(box[index]) for index in range(2, 6))))
                    origin = re.search(r"(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", line)
                    if origin:
                        x, y = int(origin[1]), int(origin[2])
                        pins[pin_net] += [(layer, (x + x0, y + y0, x + x1, y + y1)) for layer, x0, y0, x1, y1 in pin_boxes]
                        pin_boxes = []
            elif section == "specialnets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match[1] if match[1] in NETS else None
                    continue
                if not net:
                    continue
                shape = SHAPE.search(line)
                if shape:
                    layer, width = shape[1], int(shape[2])
                    x0, y0 = int(shape[3]), int(shape[4])
                    x1 = x0 if shape[5] == "*" else int(shape[5])
                    y1 = y0 if shape[6] == "*" else int(shape[6])
                    half = width // 2
                    if y0 == y1:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    else:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    stripes[net].append((layer, box))
                    continue
                via = VIA.search(line)
                if via:
                    vias[net].append((via[3], int(via[1]), int(via[2])))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    return units, die, places, stripes, vias, pins


def microns(value, units):
    return round(value / units, 4)


def emit(points, comment):
    """The TOML lines of one [power] table."""
    lines = ["[power]", f"# {comment}"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for layer, x, y in points[net]:
            lines.append(f'  ["{layer}", {x:g}, {y:g}],')
        lines.append("]")
    return "\n".join(lines)


def bumps(args):
    """Points at the M8 to M9 vias of each bump's net under its pad."""
    units, die, _, stripes, vias, _ = read_def(args.def_file)
    pitch, pad = round(args.pitch * units), round(args.pad * units)
    x0, y0 = round(args.x0 * units), round(args.y0 * units)
    shift = round(args.odd_row_shift * units)
    points, counts = {net: [] for net in NETS}, {net: 0 for net in NETS}
    for column in range(args.columns):
        for row in range(args.rows):
            x, y = x0 + column * pitch + (row % 2) * shift, y0 + row * pitch
            if x - pad // 2 < die[0] or x + pad // 2 > die[2] or y - pad // 2 < die[1] or y + pad // 2 > die[3]:
                sys.exit(f"bump at ({microns(x, units)}, {microns(y, units)}) reaches past the die")
            under = [net for net in NETS for layer, box in stripes[net]
                     if layer == "M9" and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if len(under) != 1:
                sys.exit(f"bump at ({microns(x, units)}, {microns(y, units)}) lies on {len(under)} M9 straps")
            net = under[0]
            # A via lies under the pad only when its whole cut array does.
            landing = [(vx, vy) for name, vx, vy in vias[net]
                       if name.startswith("via8_9") and abs(vx - x) < units // 10
                       and abs(vy - y) <= (pad - args.via * units) / 2]
            if not landing:
                sys.exit(f"bump at ({microns(x, units)}, {microns(y, units)}) has no M8 to M9 via of {net} under it")
            points[net] += [("M9", microns(vx, units), microns(vy, units)) for vx, vy in sorted(landing)]
            counts[net] += 1
    stagger = f", odd rows shifted {args.odd_row_shift:g} um" if shift else ""
    comment = (f"{args.columns} x {args.rows} bumps at {args.pitch:g} um from ({args.x0:g}, {args.y0:g}){stagger}, "
               f"{args.pad:g} um pads, {counts['VDD']} VDD and {counts['VSS']} VSS")
    return emit(points, comment)


def partition(args):
    """Points where the top's M7 straps cross the partition's M6 supply pins over one instance."""
    top_units, _, places, top_stripes, top_vias, _ = read_def(args.top_def)
    units, _, _, _, _, pins = read_def(args.def_file, want_pins=True)
    if top_units != units:
        sys.exit("the two DEFs have different units")
    if args.instance not in places:
        sys.exit(f"{args.instance} is not a placed voq_port in {args.top_def}")
    origin_x, origin_y, orient = places[args.instance]
    if orient != "N":
        sys.exit(f"{args.instance} is placed {orient}; only N is handled")
    points = {net: [] for net in NETS}
    for net in NETS:
        straps = [box for layer, box in top_stripes[net] if layer == "M7"]
        cuts = {(x, y) for name, x, y in top_vias[net] if name.startswith("via6_7")}
        rails = sorted(((box[1] + box[3]) // 2, box) for layer, box in pins[net] if layer == "M6")
        if not straps or not rails:
            sys.exit(f"{net}: no M7 straps in the top or no M6 pins in the partition")
        for y, box in reversed(rails):
            for strap in sorted(straps):
                x = (strap[0] + strap[2]) // 2
                if box[0] + origin_x <= x <= box[2] + origin_x and strap[1] <= y + origin_y <= strap[3]:
                    if (x, y + origin_y) not in cuts:
                        sys.exit(f"{net}: no M6 to M7 via where the strap at x {microns(x, units)} crosses the pin at y {microns(y + origin_y, units)}")
                    points[net].append(("M6", microns(x - origin_x, units), microns(y, units)))
    columns = {net: len({x for _, x, _ in points[net]}) for net in NETS}
    comment = (f"the top's M7 straps over {args.instance} cross the M6 pins at {len(points['VDD'])} VDD "
               f"and {len(points['VSS'])} VSS points ({columns['VDD']} and {columns['VSS']} columns)")
    return emit(points, comment)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("bumps")
    top.add_argument("def_file")
    top.add_argument("--pitch", type=float, required=True)
    top.add_argument("--pad", type=float, required=True)
    top.add_argument("--via", type=float, default=1.6)
    top.add_argument("--x0", type=float, required=True)
    top.add_argument("--y0", type=float, required=True)
    top.add_argument("--columns", type=int, required=True)
    top.add_argument("--rows", type=int, required=True)
    top.add_argument("--odd-row-shift", type=float, default=0.0)
    block = commands.add_parser("partition")
    block.add_argument("def_file")
    block.add_argument("top_def")
    block.add_argument("--instance", default="u_port0")
    args = parser.parse_args()
    print(bumps(args) if args.command == "bumps" else partition(args))


if __name__ == "__main__":
    main()
