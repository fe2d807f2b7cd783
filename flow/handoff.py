import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys


# TOP CELL IN THE TEXT VIEWS
# Each pattern finds one construct that names the top cell, so submodules,
# instances and nets that start with the design's name never match. After a
# rename every construct must name the new cell exactly once.
NAMING = {
    ".lef": {"MACRO": rb"^([ \t]*MACRO[ \t]+)%s(?=[ \t]*\r?$)",
             "FOREIGN": rb"^([ \t]*FOREIGN[ \t]+)%s(?=[ \t;])",
             "END": rb"^([ \t]*END[ \t]+)%s(?=[ \t]*\r?$)"},
    ".lib": {"cell": rb"^([ \t]*cell[ \t]*\([ \t]*\"?)%s(?=\"?[ \t]*\))"},
    ".v": {"module": rb"^([ \t]*module[ \t]+)%s(?![\w$])"},
    ".spef": {"*DESIGN": rb"^(\*DESIGN[ \t]+\")%s(?=\")"},
    ".sdc": {"current_design": rb"^([ \t]*current_design[ \t]+\{?)%s(?=\}?[ \t]*\r?$)"},
}
LIBRARY = re.compile(rb"^([ \t]*library[ \t]*\([ \t]*\"?)([\w$]+)(?=\"?[ \t]*\))", re.M)


def fail(message):
    sys.exit(f"handoff: FAIL: {message}")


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


def naming(kind, cell):
    return {construct: re.compile(pattern % re.escape(cell.encode()), re.M) for construct, pattern in NAMING[kind].items()}


def named_after(name, cell):
    return name == cell or name.startswith(cell + "_")


def renamed_library(name, old, new):
    return new + name[len(old):] if named_after(name, old) else name


def rename_text(source, target, kind, old, new):
    with open(source, "rb") as handle:
        text = handle.read()
    if any(pattern.search(text) for pattern in naming(kind, new).values()):
        fail(f"{source} already names a cell {new}")
    for pattern in naming(kind, old).values():
        text = pattern.sub(lambda match: match.group(1) + new.encode(), text)
    if kind == ".lib":
        text = LIBRARY.sub(lambda match: match.group(1) + renamed_library(match.group(2).decode(), old, new).encode(), text)
    with open(target, "wb") as handle:
        handle.write(text)


def check_text(path, kind, old, new):
    with open(path, "rb") as handle:
        text = handle.read()
    old_patterns = naming(kind, old)
    for construct, pattern in naming(kind, new).items():
        if old_patterns[construct].search(text):
            fail(f"{path} still names {old} in {construct}")
        count = len(pattern.findall(text))
        if count != 1:
            fail(f"{path} names {new} in {count} {construct} statements, not one")
    if kind == ".lib":
        libraries = [name.decode() for _, name in LIBRARY.findall(text)]
        if len(libraries) != 1:
            fail(f"{path} holds {len(libraries)} library groups, not one")
        if named_after(libraries[0], old) and not named_after(libraries[0], new):
            fail(f"{path} has the library {libraries[0]}, named after {old}")


# TOP CELL IN THE GDS
def klayout():
    try:
        import klayout.db
    except ImportError:
        fail("klayout.db is not importable, so the GDS can be neither renamed nor checked")
    return klayout.db


def rename_gds(source, target, old, new):
    db = klayout()
    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        fail(f"{source} has the top cells {tops}, not {old} alone")
    if layout.has_cell(new):
        fail(f"{source} already holds a cell {new}")
    layout.rename_cell(layout.cell(old).cell_index(), new)

    # Timestamps are left out, so that the same layout always gives the same checksum.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_libname = layout.meta_info_value("libname") or "LIB"
    options.gds2_write_timestamps = False
    layout.write(target, options)


def check_gds(path, source, old, new):
    db = klayout()
    written = db.Layout()
    written.read(path)
    tops = [cell.name for cell in written.top_cells()]
    if tops != [new]:
        fail(f"{path} has the top cells {tops}, not {new} alone")
    if written.has_cell(old):
        fail(f"{path} still holds a cell {old}")

    # With its top named back, the package's GDS must equal the flow's in every
    # cell, layer, shape and instance.
    written.rename_cell(written.cell(new).cell_index(), old)
    original = db.Layout()
    original.read(source)
    if not db.LayoutDiff().compare(original, written, db.LayoutDiff.Silent):
        fail(f"{path} differs from {source} in more than the top cell's name")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", help="name of the top cell in the package, if not the flow's")
    parser.add_argument("out_dir")
    parser.add_argument("parts", nargs="*", metavar="target=path")
    arguments = parser.parse_intermixed_args()

    parts = [argument.split("=", 1) for argument in arguments.parts]
    names = [os.path.basename(path) for _, path in parts]
    if not parts or len(set(names)) != len(names):
        fail("no parts, or two with one name")
    for target, path in parts:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} (make {target}) is missing or empty")

    # NAMES IN THE PACKAGE
    # The flow's top cell is the GDS's name. Every view is named after it and
    # takes the new name, and a report (the abutment report) keeps its own.
    new = arguments.cell
    old = None
    views = set(NAMING) | {".gds"}
    packed = dict(zip(names, names))
    if new:
        layouts = [name for name in names if name.endswith(".gds")]
        if len(layouts) != 1:
            fail(f"--cell needs exactly one GDS among the parts, not {len(layouts)}")
        old = layouts[0][:-len(".gds")]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", new) or new == old:
            fail(f"--cell {new} is not a plain cell name other than {old}")
        for name in names:
            stem, kind = os.path.splitext(name)
            if kind in views and not named_after(stem, old):
                fail(f"{name} is a view, but not named after {old}")
            if kind not in views and named_after(stem, old):
                fail(f"{name} is named after {old}, but no rename is known for {kind} files")
            if kind in views:
                packed[name] = new + name[len(old):]
        if len(set(packed.values())) != len(names):
            fail("two parts take one name in the package")

    # The folder is written anew, so that nothing of an earlier package stays.
    if os.path.exists(arguments.out_dir):
        shutil.rmtree(arguments.out_dir)
    os.makedirs(arguments.out_dir)
    revision = commit()

    # COPY AND RENAME
    written = []
    for (target, path), name in zip(parts, names):
        out_path = os.path.join(arguments.out_dir, packed[name])
        kind = os.path.splitext(name)[1]
        if packed[name] == name:
            shutil.copyfile(path, out_path)
        elif kind == ".gds":
            rename_gds(path, out_path, old, new)
        else:
            rename_text(path, out_path, kind, old, new)
        written.append((target, path, out_path))

    # CHECK
    # The manifest is written only after every renamed view passes, so a failed
    # package has none.
    for target, path, out_path in written:
        kind = os.path.splitext(out_path)[1]
        if new and kind == ".gds":
            check_gds(out_path, path, old, new)
        elif new and kind in views:
            check_text(out_path, kind, old, new)

    # MANIFEST
    with open(os.path.join(arguments.out_dir, "MANIFEST.tsv"), "w") as manifest:
        if new:
            manifest.write(f"# cell {new} (renamed from {old})\n")
        manifest.write("file\tsha256\tcommit\ttarget\n")
        for target, _, out_path in written:
            manifest.write("\t".join((os.path.basename(out_path), checksum(out_path), revision, target)) + "\n")
    cell = f", cell {new}" if new else ""
    print(f"handoff: {len(written)} files and MANIFEST.tsv in {arguments.out_dir} at {revision}{cell}")


if __name__ == "__main__":
    main()
