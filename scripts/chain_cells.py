"""Check the chain ports' cells of a layout against the list that detailed placement wrote.

Every listed cell must be in the DEF under its name, with its master,
location and orientation, and FIXED. Every listed net must join exactly the
listed pins, and each listed pair of pins must share a net.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--record", required=True, help="chain_cells.tsv from detailed placement")
parser.add_argument("--def", dest="def_file", required=True)
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def sections(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        sys.exit(f"chain_cells: FAIL: no COMPONENTS or NETS in {path}")
    return components.group(1), nets.group(1)


def read_def(path):
    components, nets = sections(path)
    cells = {}
    for entry in components.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if place:
            status, x, y, orient = place.groups()
            cells[plain(name)] = (master, status, int(x), int(y), orient)
        else:
            cells[plain(name)] = (master, "UNPLACED", None, None, None)
    pin_net = {}
    net_pins = {}
    for entry in re.split(r"^\s*-\s+", nets, flags=re.M)[1:]:
        name = plain(entry.split(None, 1)[0])
        head = entry.split("+", 1)[0]
        members = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            member = f"PIN/{plain(pin)}" if inst == "PIN" else f"{plain(inst)}/{plain(pin)}"
            members.append(member)
            pin_net[member] = name
        net_pins[name] = sorted(members)
    return cells, pin_net, net_pins


ORIENTS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}

cells, pin_net, net_pins = read_def(args.def_file)
faults = []
counts = {"cell": 0, "net": 0, "joins": 0}
for line in open(args.record):
    fields = [plain(field) for field in line.rstrip("\n").split("\t")]
    kind = fields[0]
    counts[kind] += 1
    if kind == "cell":
        name, master, x, y, orient = fields[1:]
        if name not in cells:
            faults.append(f"cell {name} is missing")
            continue
        found = cells[name]
        if found[0] != master:
            faults.append(f"cell {name} is {found[0]}, listed {master}")
        if found[1] != "FIXED":
            faults.append(f"cell {name} is {found[1]}, not FIXED")
        if (found[2], found[3], found[4]) != (int(x), int(y), ORIENTS.get(orient, orient)):
            faults.append(f"cell {name} at ({found[2]} {found[3]}) {found[4]}, listed ({x} {y}) {ORIENTS.get(orient, orient)}")
    elif kind == "net":
        name, members = fields[1], sorted(fields[2:])
        if name not in net_pins:
            faults.append(f"net {name} is missing")
        elif net_pins[name] != members:
            faults.append(f"net {name} joins {' '.join(net_pins[name])}, listed {' '.join(members)}")
    elif kind == "joins":
        first, second = fields[1:3]
        if first not in pin_net or pin_net.get(first) != pin_net.get(second):
            faults.append(f"{first} and {second} are not on one net")
    else:
        sys.exit(f"chain_cells: FAIL: unknown line in {args.record}: {line.strip()}")

if counts["cell"] == 0:
    faults.append(f"no cells listed in {args.record}")
for fault in faults[:20]:
    print(fault)
print(f"chain_cells: {counts['cell']} cells, {counts['net']} nets and {counts['joins']} register outputs checked,"
      f" {len(faults)} faults")
if faults:
    print("chain_cells: FAIL")
    sys.exit(1)
print("chain_cells: PASS")
