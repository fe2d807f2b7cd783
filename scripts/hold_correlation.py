"""Compare FF hold slack on the global-route estimate with extraction, endpoint by endpoint."""
import argparse
import csv
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--estimate", required=True, help="hold_endpoints.tsv of the global route stage")
parser.add_argument("--extracted", required=True, help="hold_endpoints.tsv of the hold ECO stage, before its repair")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def endpoints(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"hold_correlation: FAIL: {error}")
    if not rows:
        sys.exit(f"hold_correlation: FAIL: no endpoints in {path}")
    try:
        return {row["endpoint"]: (row["class"], float(row["slack_ps"])) for row in rows}
    except (KeyError, ValueError):
        sys.exit(f"hold_correlation: FAIL: unparsed line in {path}")


estimate = endpoints(args.estimate)
extracted = endpoints(args.extracted)
shared = sorted(set(estimate) & set(extracted))
if not shared:
    sys.exit("hold_correlation: FAIL: no endpoint in both files")

# Estimate minus extraction: positive where the estimate was optimistic
by_class = {}
for name in shared:
    by_class.setdefault(extracted[name][0], []).append(estimate[name][1] - extracted[name][1])
by_class["all"] = [value for values in by_class.values() for value in values]

lines = ["FF hold slack, global-route estimate minus extraction (ps), endpoints under 60 ps in both", "",
         f"{'class':16s} {'endpoints':>9s} {'mean':>7s} {'95th pct':>9s} {'most':>7s}"]
for name, values in sorted(by_class.items(), key=lambda item: (item[0] == "all", item[0])):
    values = sorted(values)
    percentile = values[min(len(values) - 1, int(0.95 * len(values)))]
    lines.append(f"{name:16s} {len(values):9d} {statistics.mean(values):7.1f} {percentile:9.1f} {values[-1]:7.1f}")
lines += ["", f"worst hold on extraction before the ECO: {min(slack for _, slack in extracted.values()):.1f} ps"]
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
