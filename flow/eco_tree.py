#!/usr/bin/env python3
"""Build a patched copy of the design's sources for a late change.

The copy holds rtl/, tb/, tests/ and design.json of the checkout with the
given patches applied in order (patch -p1). It is written to a fresh folder
first and then mirrored into TREE file by file, so that a file whose content
did not change keeps its date and the stages behind it are not redone.
Next to TREE it writes DESIGN, a design description whose RTL, bench and
model paths point into the copy, for the synthesis and the sign-off, which
run from the checkout's root.
"""

import argparse
import fcntl
import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile

COPIED = ["rtl", "tb", "tests", "design.json"]


def mirror(source, target):
    """Make target equal to source, rewriting only files whose bytes differ."""
    changed = 0
    for root, _, files in os.walk(source):
        relative = os.path.relpath(root, source)
        os.makedirs(os.path.join(target, relative), exist_ok=True)
        for name in files:
            new = os.path.join(root, name)
            old = os.path.join(target, relative, name)
            if not os.path.exists(old) or not filecmp.cmp(new, old, shallow=False):
                shutil.copy2(new, old)
                changed += 1
    for root, dirs, files in os.walk(target, topdown=False):
        relative = os.path.relpath(root, target)
        for name in files:
            if not os.path.exists(os.path.join(source, relative, name)):
                os.remove(os.path.join(root, name))
                changed += 1
        for name in dirs:
            path = os.path.join(root, name)
            if not os.path.exists(os.path.join(source, relative, name)) and not os.listdir(path):
                os.rmdir(path)
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tree", required=True, help="folder of the patched copy, relative to the root")
    parser.add_argument("--design", required=True, help="design description to write, pointing into the copy")
    parser.add_argument("patches", nargs="*", help="patches for patch -p1, applied in the order given")
    args = parser.parse_args()

    # Build in a folder of this call's own and mirror under a lock on the tree, so that two calls at once
    # neither share a scratch folder nor interleave their writes into the tree
    parent = os.path.dirname(args.tree.rstrip("/")) or "."
    os.makedirs(parent, exist_ok=True)
    fresh = tempfile.mkdtemp(prefix=os.path.basename(args.tree.rstrip("/")) + ".new.", dir=parent)
    try:
        for item in COPIED:
            if os.path.isdir(item):
                shutil.copytree(item, os.path.join(fresh, item))
            else:
                shutil.copy2(item, os.path.join(fresh, item))

        for patch in args.patches:
            with open(patch, "rb") as stream:
                result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", fresh],
                                        stdin=stream, capture_output=True, text=True)
            if result.returncode != 0:
                sys.stderr.write(result.stdout + result.stderr)
                sys.exit(f"eco_tree: {patch} does not apply to this checkout")
            print(f"eco_tree: applied {patch}")

        with open(args.tree.rstrip("/") + ".lock", "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            changed = mirror(fresh, args.tree)
            print(f"eco_tree: {args.tree} holds {len(args.patches)} patches, {changed} files renewed")
            write_design(args.tree, args.design)
    finally:
        shutil.rmtree(fresh, ignore_errors=True)


def write_design(tree, design_file):
    # Point the copied description at the copy; the spec, flow and constraints stay the checkout's
    with open(os.path.join(tree, "design.json")) as stream:
        design = json.load(stream)
    prefix = tree.rstrip("/") + "/"
    design["files"] = [prefix + path for path in design["files"]]
    design["inc"] = [prefix + path for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + path for path in bench[key]]
    if design.get("model"):
        design["model"] = prefix + design["model"]
    text = json.dumps(design, indent=2) + "\n"
    if not os.path.exists(design_file) or open(design_file).read() != text:
        with open(design_file, "w") as stream:
            stream.write(text)
        print(f"eco_tree: wrote {design_file}")


if __name__ == "__main__":
    main()
