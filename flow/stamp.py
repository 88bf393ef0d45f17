#!/usr/bin/env python3
# ============================================================================
# stamp.py : content hash of a stage's inputs
# ============================================================================

import hashlib
import os
import sys


# The stamp must not move with the folder of the checkout or of the build
# cache. An input inside the checkout is named by its path from the checkout
# as written, so that a build/ link is never resolved. An input elsewhere is
# named from its last path element (asap7/lib/..., sdc.tcl).
def checkout_roots():
    roots = {os.getcwd()}
    logical = os.environ.get("PWD")
    if logical and os.path.isabs(logical) and os.path.samefile(logical, "."):
        roots.add(os.path.normpath(logical))
    return roots


def input_name(path, roots):
    path = os.path.normpath(path)
    if not os.path.isabs(path):
        return path
    for root in roots:
        if path.startswith(root + os.sep):
            return os.path.relpath(path, root)
    return os.path.basename(path)


def add_file(digest, name, path):
    digest.update(name.encode() + b"\0")
    digest.update(str(os.path.getsize(path)).encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = sys.argv[1]
    roots = checkout_roots()
    digest = hashlib.sha256()
    for path in sys.argv[2:]:
        name = input_name(path, roots)
        if os.path.isdir(path):
            for folder, dirs, files in os.walk(path):
                dirs.sort()
                inside = os.path.relpath(folder, path)
                for file_name in sorted(files):
                    add_file(digest, os.path.normpath(os.path.join(name, inside, file_name)),
                             os.path.join(folder, file_name))
        elif os.path.isfile(path):
            add_file(digest, name, path)
        else:
            sys.exit(f"stamp.py: {path} is missing")
    value = digest.hexdigest() + "\n"

    # The stamp is rewritten only when the hash moved, so make sees a new date
    # only after a change of content.
    old = open(stamp).read() if os.path.exists(stamp) else ""
    if old != value:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value)
        print(f"stamp.py: {stamp} changed")


if __name__ == "__main__":
    main()
