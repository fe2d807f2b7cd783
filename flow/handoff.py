import hashlib
import os
import shutil
import subprocess
import sys


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def main():
    out_dir = sys.argv[1]
    parts = [argument.split("=", 1) for argument in sys.argv[2:]]
    names = [os.path.basename(path) for _, path in parts]
    if not parts or len(set(names)) != len(names):
        sys.exit("handoff: FAIL: no parts, or two with one name")
    for target, path in parts:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"handoff: FAIL: {path} (make {target}) is missing or empty")

    # The folder is written anew, so that nothing of an earlier package stays.
    if os.path.exists(out_dir):
        shutil.rmtree(out_dir)
    os.makedirs(out_dir)
    revision = commit()
    rows = []
    for target, path in parts:
        name = os.path.basename(path)
        shutil.copyfile(path, os.path.join(out_dir, name))
        rows.append((name, checksum(os.path.join(out_dir, name)), revision, target))

    with open(os.path.join(out_dir, "MANIFEST.tsv"), "w") as manifest:
        manifest.write("file\tsha256\tcommit\ttarget\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")
    print(f"handoff: {len(rows)} files and MANIFEST.tsv in {out_dir} at {revision}")


if __name__ == "__main__":
    main()
