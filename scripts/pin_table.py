import argparse
import fnmatch
import re
import sys

EDGES = ("west", "east", "south", "north")
TOLERANCE = 1e-6


def read_settings(config_mk):
    settings = {}
    for line in open(config_mk):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*([^#]*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_port_edges(interface_rst):
    """Edge of each port pattern in the ports table of the interface note."""
    text = open(interface_rst).read()
    body = text.split("\nPorts\n-----\n", 1)[1].split(":header-rows: 1\n", 1)[1]
    table = []
    for line in body.splitlines():
        if line.strip() and not line.startswith(" "):
            break
        table.append(line)
    rows = re.split(r"^\s*\* - ", "\n".join(table), flags=re.M)[1:]
    split_row = lambda row: [cell.strip() for cell in re.split(r"^\s*-(?: |$)", row, flags=re.M)]
    column = split_row(rows[0]).index("Edge")
    edges = {}
    for row in rows[1:]:
        cells = split_row(row)
        for pattern in cells[0].split(","):
            edges[pattern.strip()] = cells[column]
    return edges


def read_abstract(lef):
    """Size and pins of the macro: {name: (direction, use, [(layer, x1, y1, x2, y2)])}."""
    size = None
    pins = {}
    pin = None
    layer = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "OBS":
            break
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["", "SIGNAL", []]
        elif pin and words[0] == "DIRECTION":
            pins[pin][0] = words[1].lower()
        elif pin and words[0] == "USE":
            pins[pin][1] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin][2].append((layer, *(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return size, pins


def read_macro_boxes(lef, size):
    """Macros as their M1 obstructions in a drawn abstract. Standard cells leave only
    thin rails on M1, so a rectangle more than 10 um on both sides is a macro, and one
    that covers the whole core (a closed abstract) is not."""
    boxes = []
    inside = False
    layer = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "OBS":
            inside = True
        elif inside and words[0] == "LAYER":
            layer = words[1]
        elif inside and layer == "M1" and words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            covers_core = x2 - x1 > 0.9 * size[0] and y2 - y1 > 0.9 * size[1]
            if x2 - x1 > 10 and y2 - y1 > 10 and not covers_core:
                boxes.append((x1, y1, x2, y2))
    return boxes


def edge_of(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    touches = {"west": abs(x1) < TOLERANCE, "east": abs(x2 - width) < TOLERANCE,
               "south": abs(y1) < TOLERANCE, "north": abs(y2 - height) < TOLERANCE}
    found = [edge for edge in EDGES if touches[edge]]
    return found[0] if len(found) == 1 else None


def in_corridor(shape, edge, width, boxes, core_margin):
    """True where no macro lies along the edge beside the shape."""
    layer, x1, y1, x2, y2 = shape
    for bx1, by1, bx2, by2 in boxes:
        at_edge = bx1 <= core_margin + TOLERANCE if edge == "west" else bx2 >= width - core_margin - TOLERANCE
        if at_edge and y1 < by2 and y2 > by1:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Writes the pin table of the abstract and checks the pin edges and layers.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macros-lef", help="abstract whose M1 obstructions show the macros, if not --lef: "
                        "the views stage's drawn abstract, since the delivered one obstructs M1 over the whole block")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--run", default="RUN?")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="gpm_refine", help="configuration named in the heading")
    args = parser.parse_args()

    settings = read_settings(args.config)
    side_layer = settings["PIN_LAYER_SIDE"]
    corridor_layer = settings["PIN_LAYER_CORRIDOR"]
    chain_layer = settings["PIN_LAYER_CHAIN"]
    supply_layer = settings["MAX_ROUTING_LAYER"]
    core_margin = float(settings["CORE_MARGIN"])
    port_edges = read_port_edges(args.interface)
    size, pins = read_abstract(args.lef)
    if not size or not pins:
        sys.exit(f"pin_table: FAIL: no macro size or no pins in {args.lef}")
    width, height = size
    boxes = read_macro_boxes(args.macros_lef or args.lef, size)
    if not boxes:
        sys.exit(f"pin_table: FAIL: no macro in the M1 obstructions of {args.macros_lef or args.lef}")

    # CHECKS
    faults = []
    rows = {edge: [] for edge in EDGES + ("supply",)}
    for name, (direction, use, shapes) in sorted(pins.items()):
        if not shapes:
            faults.append(f"{name} has no shape")
        if use in ("POWER", "GROUND"):
            for shape in shapes:
                if shape[0] != supply_layer:
                    faults.append(f"supply pin {name} has a shape on {shape[0]}, not {supply_layer}")
                rows["supply"].append((name, direction, shape))
            continue
        port = name.split("[")[0]
        expected = [edge for pattern, edge in port_edges.items() if fnmatch.fnmatchcase(port, pattern)]
        if len(expected) != 1:
            faults.append(f"{name} has no single edge in the ports table of {args.interface}")
        for shape in shapes:
            edge = edge_of(shape, width, height)
            if edge is None:
                faults.append(f"{name} at {shape[1:]} is not on one die edge")
                continue
            if expected and edge != expected[0]:
                faults.append(f"{name} is on the {edge} edge, the interface puts it on the {expected[0]}")
            layer = shape[0]
            if edge in ("south", "north"):
                allowed = layer == chain_layer
            elif layer == corridor_layer:
                allowed = in_corridor(shape, edge, width, boxes, core_margin)
            else:
                allowed = layer == side_layer
            if not allowed:
                faults.append(f"{name} is on {layer} at ({shape[1]:.3f}, {shape[2]:.3f}) um of the {edge} edge")
            rows[edge].append((name, direction, shape))

    # Abutted instances meet pin to pin, so every north pin must have the x span of its south twin.
    for name, (direction, use, shapes) in sorted(pins.items()):
        twin = name.replace("chain_n_", "chain_s_", 1)
        if not name.startswith("chain_n_") or not shapes:
            continue
        if twin not in pins or [shape[1:4:2] for shape in pins[twin][2]] != [shape[1:4:2] for shape in shapes]:
            faults.append(f"{name} is not at the x of {twin}")

    if faults:
        for fault in faults[:50]:
            print(f"pin_table: FAIL: {fault}")
        if len(faults) > 50:
            print(f"pin_table: FAIL: and {len(faults) - 50} more")
        sys.exit(1)

    # TABLE
    along = {"west": 2, "east": 2, "south": 1, "north": 1, "supply": 1}
    titles = {"west": "West edge", "east": "East edge", "south": "South edge", "north": "North edge",
              "supply": "Supply"}
    notes = {
        "west": f"{side_layer} over the macros and {corridor_layer} in the corridor, sorted from south to north.",
        "east": f"{side_layer} over the macros and {corridor_layer} in the corridor, sorted from south to north.",
        "south": f"The chain inputs on {chain_layer}, sorted from west to east.",
        "north": f"The chain outputs on {chain_layer}, sorted from west to east. Each sits at the x of its south twin.",
        "supply": f"Straps on {supply_layer} over the core, sorted from west to east.",
    }
    lines = [
        f".. Generated by make pin-table (scripts/pin_table.py) from the LEF abstract. Do not edit.",
        "",
        f"{args.title} pins",
        "=" * len(f"{args.title} pins"),
        "",
        f"The abstract of run {args.run} is {width:.3f} x {height:.3f} um and has {len(pins)} pins.",
        "Coordinates are in um from the die's south-west corner and give each pin's rectangle.",
        "Port functions are in :doc:`interface`.",
    ]
    for edge in EDGES + ("supply",):
        entries = sorted(rows[edge], key=lambda row: (row[2][along[edge]], row[0]))
        lines += ["", titles[edge], "-" * len(titles[edge]), "", notes[edge] + f" {len(entries)} shapes.", "",
                  ".. csv-table::", "   :header: Pin, Direction, Layer, x1, y1, x2, y2", ""]
        for name, direction, (layer, x1, y1, x2, y2) in entries:
            lines.append(f"   {name}, {direction}, {layer}, {x1:.3f}, {y1:.3f}, {x2:.3f}, {y2:.3f}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin_table: {sum(len(entries) for entries in rows.values())} shapes of {len(pins)} pins in {args.out}")


if __name__ == "__main__":
    main()
