"""Copy the derivative's sources with text replaced in one file, for a run that must fail."""
import argparse
import json
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--file", required=True, help="path inside the sources")
parser.add_argument("pairs", nargs="+", help="old and new text, in pairs")
args = parser.parse_args()
if len(args.pairs) % 2:
    sys.exit("variant: FAIL: old and new text come in pairs")

shutil.rmtree(args.out, ignore_errors=True)
shutil.copytree(args.source, args.out)
path = os.path.join(args.out, args.file)
text = open(path).read()
for old, new in zip(args.pairs[0::2], args.pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(f"variant: FAIL: {old!r} occurs {text.count(old)} times in {args.file}, not once")
    text = text.replace(old, new)
open(path, "w").write(text)

# The copy's design file points into the copy
design_path = os.path.join(args.out, "design.json")
design = json.load(open(design_path))
moved = lambda name: name.replace(args.source, args.out)
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
json.dump(design, open(design_path, "w"), indent=2)
with open(os.path.join(args.out, "files.f"), "w") as handle:
    for name in design["files"] + design["bench"]["files"]:
        print(name, file=handle)
