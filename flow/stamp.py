#!/usr/bin/env python3
# ============================================================================
# stamp.py : content hash of a stage's inputs
# ============================================================================

import hashlib
import os
import sys


def add_file(digest, path):
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    for path in sys.argv[2:]:
        if os.path.isdir(path):
            for root, dirs, files in os.walk(path):
                dirs.sort()
                for name in sorted(files):
                    add_file(digest, os.path.join(root, name))
        elif os.path.isfile(path):
            add_file(digest, path)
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
