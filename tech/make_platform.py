#!/usr/bin/env python3
# ============================================================================
# make_platform.py : run-time ASAP7 platform without the withdrawn shape
# ============================================================================

import argparse
import gzip
import os
import re
import shutil
import sys

WITHDRAWN_SHAPE = (128, 64)
MEMORY_NAME = re.compile(r"\b(fake(?:regfile|ram7?)_(\d+)x(\d+))\b")


def is_withdrawn(name):
    match = MEMORY_NAME.search(name)
    return bool(match) and (int(match.group(2)), int(match.group(3))) == WITHDRAWN_SHAPE


def read_bytes(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read()


def gds_structures(path):
    names = []
    data = read_bytes(path)
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        record = data[offset + 2:offset + 4]
        if length < 4:
            break
        if record == b"\x06\x06":
            names.append(data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace"))
        offset += length
    return names


def memories_in(path):
    found = set()
    if path.endswith(".gds") or path.endswith(".gds.gz"):
        for name in gds_structures(path):
            match = MEMORY_NAME.fullmatch(name)
            if match:
                found.add(match.group(1))
        return found
    text = read_bytes(path).decode("latin-1")
    for match in MEMORY_NAME.finditer(text):
        found.add(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/platform/asap7")
    parser.add_argument("--list", default="build/platform/memories.txt")
    args = parser.parse_args()

    kit = os.path.abspath(args.kit)
    out = os.path.abspath(args.out)
    if not os.path.isdir(kit):
        sys.exit(f"make_platform: no kit platform at {kit}")

    # fresh copy
    staging = out + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    views = {}
    shapes = {}
    removed = []
    edited = []

    for root, dirs, files in os.walk(kit):
        dirs.sort()
        relative_root = os.path.relpath(root, kit)
        os.makedirs(os.path.join(staging, relative_root), exist_ok=True)
        for name in sorted(files):
            source = os.path.join(root, name)
            relative = os.path.normpath(os.path.join(relative_root, name))
            target = os.path.join(staging, relative)

            if is_withdrawn(name):
                removed.append(relative)
                continue

            named = memories_in(source)
            withdrawn = sorted(memory for memory in named if is_withdrawn(memory))
            if withdrawn and (name.endswith(".gds") or name.endswith(".gz")):
                sys.exit(f"make_platform: {relative} holds {', '.join(withdrawn)} inside a binary view")

            # lines naming the withdrawn shape are dropped from text files
            if withdrawn:
                with open(source, encoding="latin-1") as handle:
                    lines = handle.readlines()
                kept = [line for line in lines if not any(is_withdrawn(m.group(1)) for m in MEMORY_NAME.finditer(line))]
                with open(target, "w", encoding="latin-1") as handle:
                    handle.writelines(kept)
                shutil.copymode(source, target)
                edited.append((relative, len(lines) - len(kept)))
            else:
                shutil.copy2(source, target)

            for memory in named:
                if is_withdrawn(memory):
                    continue
                stem = os.path.splitext(name.replace(".gz", ""))[0]
                if stem == memory:
                    views.setdefault(memory, []).append(relative)
                match = MEMORY_NAME.fullmatch(memory)
                shapes[memory] = (int(match.group(2)), int(match.group(3)))

    # swap in the new copy
    shutil.rmtree(out, ignore_errors=True)
    os.rename(staging, out)

    # memory list
    os.makedirs(os.path.dirname(os.path.abspath(args.list)), exist_ok=True)
    with open(args.list, "w") as handle:
        handle.write(f"# Memories of the run-time platform {args.out}\n")
        handle.write(f"# Copied from {kit}, without every view of the {WITHDRAWN_SHAPE[0]}-word by {WITHDRAWN_SHAPE[1]}-bit shape.\n\n")
        handle.write(f"{'macro':<22} {'words':>6} {'bits':>5}  views\n")
        for memory in sorted(views):
            words, bits = shapes[memory]
            handle.write(f"{memory:<22} {words:>6} {bits:>5}  {' '.join(sorted(views[memory]))}\n")
        handle.write("\n# removed views\n")
        for relative in removed:
            handle.write(f"removed  {relative}\n")
        for relative, count in edited:
            handle.write(f"edited   {relative} ({count} lines naming the withdrawn shape dropped)\n")

    print(f"make_platform: {args.out}: {len(views)} memories kept, {len(removed)} views removed, {len(edited)} files edited")


if __name__ == "__main__":
    main()
