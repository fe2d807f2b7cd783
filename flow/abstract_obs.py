import argparse
import re

import klayout.db as kdb

# The top may cross the block only on the reserved M7 tracks (every third track
# from the die's west edge). The abstract therefore obstructs M1 to M6 over the
# whole block and M7 everywhere but a channel of one wire and its spacing on each
# side of a reserved track. Each signal pin keeps a notch of four tracks and one
# spacing around it, on its own layer and on the layers above and below, so
# that the top's router can reach it from the edge, also where the instance
# stands off the top's grid (every other instance of a column is half a track
# off on M4 and M6). In a trial top, notches on the pin's layer alone left the
# M6 pins with no access point, and notches of one track left 1,244 router
# violations half a track off the grid; with four, none were left on or off it.
CLOSED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
RESERVED_LAYER = "M7"
RESERVED_OFFSET = 0.016
RESERVED_STEP = 0.192
NOTCH_TRACKS = 4
DBU = 10000


def to_dbu(value):
    return int(round(float(value) * DBU))


def tech_rules(tech_lef):
    """Width and spacing of each routing layer."""
    rules = {}
    layer = None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer in CLOSED_LAYERS and words[0] in ("WIDTH", "SPACING") and len(words) >= 2:
            rules.setdefault(layer, {}).setdefault(words[0].lower(), to_dbu(words[1]))
    return rules


def read_abstract(path):
    """Size and signal pin shapes of a LEF abstract, and the lines of its OBS block."""
    lines = open(path).read().splitlines(keepends=True)
    size = None
    pins = {}
    pin = None
    use = None
    layer = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (to_dbu(words[1]), to_dbu(words[3]))
        elif words[0] == "PIN":
            pin, use, layer = words[1], "SIGNAL", None
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and use not in ("POWER", "GROUND"):
            box = kdb.Box(*[to_dbu(value) for value in words[1:5]])
            pins.setdefault(layer, []).append((pin, box))
        elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            obs_start = number
        elif obs_start is not None and obs_end is None and words == ["END"]:
            obs_end = number
    if size is None or obs_start is None or obs_end is None:
        raise SystemExit(f"{path}: no SIZE or no OBS block")
    return lines, size, pins, obs_start, obs_end


def notch(box, rules, layer):
    """Area that the obstructions leave open around a signal pin."""
    margin = NOTCH_TRACKS * (rules[layer]["width"] + rules[layer]["spacing"]) + rules[layer]["spacing"]
    return box.enlarged(margin, margin)


def notches(pins, rules, layer):
    """Notches on a layer, for its own signal pins and those of the layers beside it."""
    index = CLOSED_LAYERS.index(layer)
    found = []
    for other in CLOSED_LAYERS[max(index - 1, 0):index + 2]:
        for _, box in pins.get(other, []):
            found.append(notch(box, rules, other))
    return found


def reserved_channels(width_x, rules):
    """Boxes along each reserved M7 track that the obstruction leaves open."""
    half = rules[RESERVED_LAYER]["width"] // 2 + rules[RESERVED_LAYER]["spacing"]
    channels = []
    n = 0
    while True:
        track = to_dbu(RESERVED_OFFSET) + n * to_dbu(RESERVED_STEP)
        if track - half >= width_x:
            break
        channels.append((track - half, track + half))
        n += 1
    return channels


def obstructions(size, pins, rules):
    block = kdb.Region(kdb.Box(0, 0, size[0], size[1]))
    result = {}
    for layer in CLOSED_LAYERS:
        keep_out = kdb.Region()
        for box in notches(pins, rules, layer):
            keep_out.insert(box)
        if layer == RESERVED_LAYER:
            for low, high in reserved_channels(size[0], rules):
                keep_out.insert(kdb.Box(low, 0, high, size[1]))
        closed = block - keep_out
        boxes = []
        for polygon in closed.each_merged():
            for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_simple):
                if not piece.is_box():
                    raise SystemExit(f"{layer}: obstruction piece is not a rectangle: {piece}")
                boxes.append(piece.bbox())
        result[layer] = sorted(boxes, key=lambda b: (b.left, b.bottom))
    return result


def microns(value):
    text = f"{value / DBU:.4f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def main():
    parser = argparse.ArgumentParser(description="Replaces a LEF abstract's obstructions by the block's closed layers.")
    parser.add_argument("--lef", required=True, help="abstract with the drawn shapes")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rules = tech_rules(args.tech_lef)
    lines, size, pins, obs_start, obs_end = read_abstract(args.lef)
    closed = obstructions(size, pins, rules)

    indent = re.match(r"\s*", lines[obs_start]).group(0)
    body = [f"{indent}OBS\n"]
    for layer in CLOSED_LAYERS:
        body.append(f"{indent}  LAYER {layer} ;\n")
        for box in closed[layer]:
            body.append(f"{indent}    RECT {microns(box.left)} {microns(box.bottom)} "
                        f"{microns(box.right)} {microns(box.top)} ;\n")
    body.append(f"{indent}END\n")
    with open(args.out, "w") as out:
        out.writelines(lines[:obs_start] + body + lines[obs_end + 1:])

    notches = sum(len(pins.get(layer, [])) for layer in CLOSED_LAYERS)
    rects = sum(len(boxes) for boxes in closed.values())
    print(f"{rects} obstruction rectangles on {len(CLOSED_LAYERS)} layers, {notches} pin notches")


if __name__ == "__main__":
    main()
