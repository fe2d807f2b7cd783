import argparse
import re
import sys

# The top takes every third M7 track from the die's west edge. Block metal may
# sit on the two tracks between, but no nearer, so an M7 shape is a fault when
# its x span reaches within one width and one spacing (0.048 um) of a reserved
# track centre.
RESERVED_OFFSET = 0.016
RESERVED_STEP = 0.192
KEEP_AWAY = 0.048


def tech_vias_on_m7(tech_lef):
    """Half widths in x of the M7 shapes of each technology via."""
    halves = {}
    via = None
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) > 1:
            via, layer = words[1], None
        elif words[0] == "END" and via and len(words) > 1 and words[1] == via:
            via = None
        elif via and words[0] == "LAYER":
            layer = words[1]
        elif via and layer == "M7" and words[0] == "RECT":
            x1, x2 = float(words[1]), float(words[3])
            halves[via] = max(halves.get(via, 0.0), abs(x1), abs(x2))
    return halves


def def_spans(path, via_halves):
    """x spans, in microns, of M7 wires, vias, patches and pins in a DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_x = float(re.search(r"DIEAREA \( (-?\d+) ", text).group(1)) / units
    spans = []

    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    bare_point = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
    statement = re.compile(r"(?:ROUTED|NEW|FIXED|COVER) (?P<layer>M\d+)(?P<extra>(?: \d+)?(?: \+ SHAPE \w+)?)"
                           r"(?P<points>(?: " + bare_point + r")+)"
                           r"(?: (?P<tail>RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|\w+))?")
    for match in statement.finditer(text):
        layer, extra, points_text, tail = match.group("layer", "extra", "points", "tail")
        width = float(extra.split()[0]) / units if extra.strip() and extra.split()[0].isdigit() else 0.032
        points = []
        last = [None, None]
        for x, y in re.findall(point, points_text):
            last = [last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units]
            points.append(tuple(last))
        xs = [p[0] for p in points]
        if layer == "M7":
            spans.append((min(xs) - width / 2, max(xs) + width / 2, match.group(0)[:80]))
        if tail and tail.startswith("RECT") and layer == "M7":
            dx1, _, dx2, _ = [float(v) / units for v in re.findall(r"-?\d+", tail)]
            spans.append((xs[-1] + dx1, xs[-1] + dx2, match.group(0)[:80]))
        elif tail and tail in via_halves:
            half = via_halves[tail]
            spans.append((xs[-1] - half, xs[-1] + half, match.group(0)[:80]))

    pins = re.compile(r"\+ LAYER M7 \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \).*?\+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \)", re.S)
    for match in pins.finditer(text):
        x1, x2, x = (float(v) / units for v in match.groups())
        spans.append((x + x1, x + x2, "pin " + match.group(0)[:60].replace("\n", " ")))
    return die_x, spans


def lef_spans(path):
    """x spans of M7 shapes in a LEF abstract, whose origin is the die's corner."""
    spans = []
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("END", "PIN", "OBS"):
            layer = None if words[0] != "END" or len(words) == 1 else layer
        elif words[0] == "RECT" and layer == "M7":
            spans.append((float(words[1]), float(words[3]), line.strip()))
    return 0.0, spans


def faults(die_x, spans):
    found = []
    for low, high, where in spans:
        first = int((low - KEEP_AWAY - die_x - RESERVED_OFFSET) // RESERVED_STEP)
        for n in range(max(first, 0), first + int((high - low) // RESERVED_STEP) + 3):
            track = die_x + RESERVED_OFFSET + n * RESERVED_STEP
            if low < track + KEEP_AWAY - 1e-6 and high > track - KEEP_AWAY + 1e-6:
                found.append((track, where))
                break
    return found


def main():
    parser = argparse.ArgumentParser(description="Lists M7 metal on or beside the reserved tracks.")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef")
    parser.add_argument("--tech-lef")
    args = parser.parse_args()

    if args.def_file:
        die_x, spans = def_spans(args.def_file, tech_vias_on_m7(args.tech_lef))
    else:
        die_x, spans = lef_spans(args.lef)
    found = faults(die_x, spans)
    print(f"{len(spans)} M7 shapes, {len(found)} on or beside a reserved track")
    for track, where in found[:50]:
        print(f"  track x = {track:.3f} um: {where}")
    sys.exit(1 if found or not spans else 0)


if __name__ == "__main__":
    main()
