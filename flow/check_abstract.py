import argparse
import sys

import klayout.db as kdb

from abstract_obs import CLOSED_LAYERS, RESERVED_LAYER, DBU, notches, read_abstract, reserved_channels, tech_rules, to_dbu
from check_m7_tracks import faults, lef_spans

# The abstract may leave open only the reserved M7 tracks and the notches around
# each signal pin. A place where a wire of the layer's minimum width fits between the
# obstructions, with the minimum spacing on both sides, is an open track; any
# other than those is a fault, and so is an obstruction within one spacing of a
# signal pin on its own layer.


def directions(tech_lef):
    found = {}
    layer = None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["DIRECTION"] and layer in CLOSED_LAYERS:
            found[layer] = words[1]
    return found


def obstruction_regions(lines):
    regions = {}
    inside = False
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "OBS":
            inside = True
        elif inside and words == ["END"]:
            inside = False
        elif inside and words[0] == "LAYER":
            layer = words[1]
            regions.setdefault(layer, kdb.Region())
        elif inside and words[0] == "RECT":
            regions[layer].insert(kdb.Box(*[to_dbu(value) for value in words[1:5]]))
    return regions


def main():
    parser = argparse.ArgumentParser(description="Lists open tracks and blocked pins in a LEF abstract.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    rules = tech_rules(args.tech_lef)
    layer_directions = directions(args.tech_lef)
    lines, size, pins, _, _ = read_abstract(args.lef)
    regions = obstruction_regions(lines)
    block = kdb.Region(kdb.Box(0, 0, size[0], size[1]))
    problems = []

    # RESERVED M7 TRACKS
    _, spans = lef_spans(args.lef)
    for track, where in faults(0.0, spans):
        problems.append(f"M7 metal on or beside reserved track x = {track:.3f}: {where}")

    # OPEN TRACKS
    for layer in CLOSED_LAYERS:
        if layer not in regions or layer not in rules or layer not in layer_directions:
            problems.append(f"{layer}: no obstruction, width, spacing or direction found")
            continue
        clearance = rules[layer]["width"] // 2 + rules[layer]["spacing"] - 1
        open_area = block - regions[layer]
        if layer_directions[layer] == "VERTICAL":
            centres = open_area.sized(-clearance, 0, 2)
        else:
            centres = open_area.sized(0, -clearance, 2)

        allowed = kdb.Region()
        for box in notches(pins, rules, layer):
            allowed.insert(box.enlarged(1, 1))
        if layer == RESERVED_LAYER:
            for low, high in reserved_channels(size[0], rules):
                allowed.insert(kdb.Box(low, 0, high, size[1]))
        for polygon in (centres - allowed).each_merged():
            box = polygon.bbox()
            problems.append(f"{layer}: open track from ({box.left / DBU:.3f}, {box.bottom / DBU:.3f}) "
                            f"to ({box.right / DBU:.3f}, {box.top / DBU:.3f})")

        # PIN ACCESS
        for name, box in pins.get(layer, []):
            near = kdb.Region(box.enlarged(rules[layer]["spacing"] - 1, rules[layer]["spacing"] - 1))
            if not (near & regions[layer]).is_empty():
                problems.append(f"{layer}: obstruction within one spacing of pin {name}")

    pin_count = sum(len(shapes) for shapes in pins.values())
    print(f"{len(regions)} obstructed layers, {pin_count} signal pin shapes, {len(problems)} faults")
    for problem in problems[:50]:
        print("  " + problem)
    sys.exit(1 if problems or not pin_count else 0)


if __name__ == "__main__":
    main()
