"""Lists the nets whose connections or routed shapes differ between a base DEF and its ECO's DEF."""
import argparse
import re
import sys


def sections(path):
    """Each net of NETS and SPECIALNETS as its statement text, by name."""
    nets = {"NETS": {}, "SPECIALNETS": {}}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"(SPECIALNETS|NETS) \d+ ;", stripped)
            if match:
                current = nets[match.group(1)]
                continue
            if stripped.startswith("END "):
                current = None
                continue
            if current is None:
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                name = text.split()[1]
                current[name] = text
    if not nets["NETS"]:
        sys.exit(f"eco_changed_nets: FAIL: no NETS section in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = sections(args.base)
    eco = sections(args.eco)

    # SUPPLY NETS
    # The ECO touches no supply wire.
    if base["SPECIALNETS"] != eco["SPECIALNETS"]:
        changed = sorted(name for name in set(base["SPECIALNETS"]) | set(eco["SPECIALNETS"])
                         if base["SPECIALNETS"].get(name) != eco["SPECIALNETS"].get(name))
        sys.exit(f"eco_changed_nets: FAIL: supply nets differ: {' '.join(changed)}")

    # SIGNAL AND CLOCK NETS
    rows = []
    clock_nets = []
    for name in sorted(set(base["NETS"]) | set(eco["NETS"])):
        before = base["NETS"].get(name)
        after = eco["NETS"].get(name)
        if before == after:
            continue
        kind = "new" if before is None else "removed" if after is None else "changed"
        clock = "+ USE CLOCK" in (after or before)
        if clock:
            clock_nets.append(name)
        rows.append((name, kind, "clock" if clock else "signal"))

    with open(args.out, "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"eco_changed_nets: {len(rows)} nets differ from the base "
          f"({sum(row[1] == 'new' for row in rows)} new), {len(clock_nets)} of them clock nets")
    if clock_nets:
        sys.exit(f"eco_changed_nets: FAIL: clock nets rerouted: {' '.join(clock_nets)}")


if __name__ == "__main__":
    main()
