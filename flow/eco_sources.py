import argparse
import json
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--copy", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--overlay", nargs="*", default=[],
                    help="folders whose files are copied over the copy, at the same paths, before the patches")
parser.add_argument("patches", nargs="*")
args = parser.parse_args()

# COPY
shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(args.out)
for item in args.copy:
    if os.path.isdir(item):
        shutil.copytree(item, os.path.join(args.out, item), ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    else:
        shutil.copy2(item, os.path.join(args.out, item))

# OVERLAY
# New files of a derivative (a module in a file of its own) join the copy at
# the same path below their folder, so that a patch can list them.
for folder in args.overlay:
    for root, _, files in os.walk(folder):
        for name in files:
            source = os.path.join(root, name)
            target = os.path.join(args.out, os.path.relpath(source, folder))
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(source, target)

# PATCHES
for patch in args.patches:
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", args.out],
                                stdin=handle, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_sources: {patch} does not apply:\n{result.stdout}{result.stderr}")
    print(f"applied {patch}")

# DESIGN FILE
# Every path that exists in the copy is made to point into it, because the
# sign-off configuration and make read design.json from the project's root.
def moved(path):
    return os.path.join(args.out, path) if os.path.exists(os.path.join(args.out, path)) else path

design_path = os.path.join(args.out, "design.json")
with open(design_path) as handle:
    design = json.load(handle)
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key, [])]
design["model"] = moved(design["model"])
with open(design_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
