#!/usr/bin/env python3
# Revised pin order of the context link

import argparse
import csv
import math
import re
import sys

# ports that the revised chip floorplan moves to the east third of the north edge
MOVED_PREFIX = "ctx_"

PLACE_PIN = re.compile(r"place_pin -pin_name \{?([^ }]+)\}? -layer (\S+) -location \{(\S+) (\S+)\}")


def nm(value):
    return int(round(float(value) * 1000))


def read_tracks(path):
    tracks = {}
    for line in open(path):
        match = re.match(r"make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+)", line)
        if match:
            tracks[match.group(1)] = (nm(match.group(2)), nm(match.group(3)))
    return tracks


def read_placement(path):
    pins = []
    for line in open(path):
        match = PLACE_PIN.match(line)
        if match:
            name, layer, x, y = match.groups()
            pins.append({"name": name, "layer": layer, "x": nm(x), "y": nm(y)})
    return pins


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Revised pin order of the context link")
    parser.add_argument("base_order", help="pin_order.csv of the base floorplan")
    parser.add_argument("base_placement", help="pin_placement.tcl of the base floorplan")
    parser.add_argument("tracks", help="the kit's make_tracks.tcl")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    # read the base groups, placement and tracks
    with open(args.base_order) as handle:
        groups = list(csv.DictReader(handle))
    pins = read_placement(args.base_placement)
    tracks = read_tracks(args.tracks)
    moved = [pin for pin in pins if pin["name"].startswith(MOVED_PREFIX)]
    if not moved:
        sys.exit("pins: no %s pin in %s" % (MOVED_PREFIX, args.base_placement))

    # find the west third of the north edge, which holds the link in the base
    link = [group for group in groups if MOVED_PREFIX in group["pins"]]
    if len(link) != 1 or link[0]["edge"] != "top":
        sys.exit("pins: the link pins are not one group on the top edge")
    link = link[0]
    top_begins = [nm(group["begin_um"]) for group in groups if group["edge"] == "top"]
    edge_begin = nm(link["begin_um"])
    if edge_begin != min(top_begins):
        sys.exit("pins: the link group is not the west end of the north edge")

    # The thirds count on the die; pins stay inside the core's span of the edge.
    die = [group for group in groups if group["group"] == "die"]
    if len(die) != 1:
        sys.exit("pins: %s gives no die width" % args.base_order)
    die_width = nm(die[0]["end_um"])
    edge_end = die_width - edge_begin
    east_begin = -(-2 * die_width // 3)
    print("pins: %d link pins, die %.3f um wide, east third from %.3f um"
          % (len(moved), die_width / 1000, east_begin / 1000))

    # Mirror each pin about the middle of the north edge and snap it to its own
    # layer's track. The plan puts the link's registers in the middle third, so
    # every bit then keeps the distance that it has in the base.
    base = [dict(pin) for pin in pins]
    base_x = {pin["name"]: pin["x"] for pin in moved}
    for pin in moved:
        if pin["layer"] not in tracks:
            sys.exit("pins: no tracks for %s of %s" % (pin["layer"], pin["name"]))
        offset, pitch = tracks[pin["layer"]]
        mirrored = die_width - pin["x"]
        pin["x"] = offset + round((mirrored - offset) / pitch) * pitch

    # A base pin just east of the die's west third mirrors to just west of its
    # east third, so shift the group east by whole steps of every layer's pitch.
    step = math.lcm(*(tracks[layer][1] for layer in {pin["layer"] for pin in moved}))
    shortfall = east_begin - min(pin["x"] for pin in moved)
    if shortfall > 0:
        shift = -(-shortfall // step) * step
        for pin in moved:
            pin["x"] += shift
        print("pins: group shifted east by %.3f um into the east third" % (shift / 1000))
    for pin in moved:
        if not east_begin <= pin["x"] <= edge_end:
            sys.exit("pins: %s lands at %.3f um, outside the east third" % (pin["name"], pin["x"] / 1000))

    # check the spacing on each layer of the north edge against the base's
    top_y = max(pin["y"] for pin in pins) - 100
    for layer in sorted({pin["layer"] for pin in moved}):
        base_row = sorted(pin["x"] for pin in base if pin["layer"] == layer and pin["y"] >= top_y)
        new_row = sorted(pin["x"] for pin in pins if pin["layer"] == layer and pin["y"] >= top_y)
        base_gap = min(b - a for a, b in zip(base_row, base_row[1:]))
        new_gap = min(b - a for a, b in zip(new_row, new_row[1:]))
        print("pins: %s on the north edge, closest pair %.3f um (base %.3f um)" % (layer, new_gap / 1000, base_gap / 1000))
        if new_gap < base_gap:
            sys.exit("pins: %s pins closer than in the base" % layer)

    # write the placement of every pin, in the base's order of lines
    placement = "%s/pin_placement.tcl" % args.out_dir
    with open(placement, "w") as handle:
        handle.write("# Generated by eco/pins.py from the base pin placement\n")
        for pin in pins:
            handle.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary\n"
                         % (pin["name"], pin["layer"], pin["x"] / 1000, pin["y"] / 1000))

    # write the groups: APB stays in the west third, the link takes the east third
    order = "%s/pin_order.csv" % args.out_dir
    with open(order, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "edge", "begin_um", "end_um", "pins"])
        for group in groups:
            if group["group"] == "die":
                writer.writerow(["die", "", group["begin_um"], group["end_um"], ""])
                continue
            names = group["pins"].split()
            if group is link:
                rest = [name for name in names if not name.startswith(MOVED_PREFIX)]
                writer.writerow(["apb", "top", group["begin_um"], group["end_um"], " ".join(rest)])
                continue
            writer.writerow([group["group"], group["edge"], group["begin_um"], group["end_um"], " ".join(names)])
        names = sorted((pin["name"] for pin in moved), key=natural_key)
        writer.writerow(["link", "top", "%.3f" % (east_begin / 1000), "%.3f" % (edge_end / 1000), " ".join(names)])

    # report the move
    spans = [(min(values) / 1000, max(values) / 1000) for values in
             (list(base_x.values()), [pin["x"] for pin in moved])]
    print("pins: link pins from %.3f-%.3f um to %.3f-%.3f um, order along the edge reversed" % (*spans[0], *spans[1]))
    print("pins: wrote %s and %s" % (placement, order))


if __name__ == "__main__":
    main()
