"""Compare the chain ports' timing arcs of two Liberty views of the block.

Each arc's first table entry (least input slew or clock slew, least load) is
taken for every chain pin, timing type and table, and the worst difference
of each timing type is printed. It fails on a chain pin or arc that only one
view has, and on a difference over --limit ps.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="view of the release to keep")
parser.add_argument("--view", required=True, help="view of the new layout")
parser.add_argument("--limit", type=float, default=10.0)
parser.add_argument("--ranges", action="store_true",
                    help="also print each view's range of every arc over the chain data bits")
args = parser.parse_args()

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(')
VALUES = re.compile(r'values\(\s*"\s*([-0-9.eE+]+)')


def arcs(path):
    found = {}
    pin = None
    timing_type = None
    related = None
    table = None
    arc_count = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"chain_arcs: FAIL: {error}")
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = match.group(1) if match.group(1).startswith("chain_") else None
            continue
        if pin is None:
            continue
        if re.match(r"^\s*timing\(\)", line):
            timing_type = None
            related = None
            continue
        match = re.match(r'^\s*timing_type\s*:\s*(\w+)', line)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r'^\s*related_pin\s*:\s*"?(\w+)"?', line)
        if match:
            related = match.group(1)
            continue
        match = TABLE.match(line)
        if match:
            table = match.group(1)
            continue
        match = VALUES.search(line)
        if match and table:
            key = (pin, related, timing_type, table)
            arc_count[key] = arc_count.get(key, 0) + 1
            found[key + (arc_count[key],)] = float(match.group(1))
            table = None
    if not found:
        sys.exit(f"chain_arcs: FAIL: no chain arcs in {path}")
    return found


reference = arcs(args.reference)
view = arcs(args.view)
only = sorted(set(reference) ^ set(view))
if only:
    sys.exit(f"chain_arcs: FAIL: {len(only)} arcs in one view only, the first {only[0]}")
worst = {}
for key in reference:
    difference = view[key] - reference[key]
    kind = key[2]
    if kind not in worst or abs(difference) > abs(worst[kind][0]):
        worst[kind] = (difference, key[0], key[3])
if args.ranges:
    # The range of each arc over the 64 data bits of a bus, in each view
    for name, found in (("reference", reference), ("view", view)):
        spans = {}
        for (pin, related, kind, table, _), value in found.items():
            bus = re.sub(r"\[\d+\]$", "[*]", pin)
            if bus == pin:
                continue
            low, high = spans.get((bus, kind, table), (value, value))
            spans[(bus, kind, table)] = (min(low, value), max(high, value))
        for (bus, kind, table), (low, high) in sorted(spans.items()):
            print(f"{name:9s} {bus:16s} {kind:14s} {table:16s} {low:7.1f} to {high:7.1f} ps, spread {high - low:5.1f}")
failed = False
for kind, (difference, pin, table) in sorted(worst.items()):
    verdict = "pass" if abs(difference) <= args.limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{kind:16s} worst change {difference:+7.1f} ps at {pin} ({table})  {verdict}")
print(f"chain_arcs: {len(reference)} arc tables compared, limit {args.limit:.1f} ps")
if failed:
    print("chain_arcs: FAIL")
    sys.exit(1)
print("chain_arcs: PASS")
