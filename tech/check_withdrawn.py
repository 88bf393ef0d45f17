#!/usr/bin/env python3
# ============================================================================
# check_withdrawn.py : fail on any trace of the withdrawn memory
# ============================================================================

import argparse
import gzip
import os
import re
import sys

# Every name of the 128-word by 64-bit shape, in any kit spelling.
WITHDRAWN = re.compile(rb"fake(?:regfile|ram7?)_128x64")
CHUNK = 1 << 24
SCANNED = (".v", ".sv", ".log", ".odb", ".gds", ".def", ".lef", ".lib", ".sdc", ".tcl", ".json", ".rpt",
           ".txt", ".cfg", ".mk", ".spef", ".gz", ".lyt", ".rtlil")


def scan_file(path):
    opener = gzip.open if path.endswith(".gz") else open
    hits = set()
    tail = b""
    with opener(path, "rb") as handle:
        while True:
            block = handle.read(CHUNK)
            if not block:
                break
            data = tail + block
            hits.update(match.group(0).decode() for match in WITHDRAWN.finditer(data))
            tail = data[-64:]
    return hits


def is_withdrawn_file(path):
    return bool(WITHDRAWN.search(os.path.basename(path).encode()))


def files_under(path):
    if os.path.isfile(path):
        yield path
        return
    for root, dirs, files in os.walk(path):
        dirs.sort()
        for name in sorted(files):
            if name.endswith(SCANNED):
                yield os.path.join(root, name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+", help="files or folders: logs, netlists, databases, GDS, DEF, platform")
    args = parser.parse_args()

    failures = []
    scanned = 0
    for path in args.paths:
        if not os.path.exists(path):
            failures.append(f"{path}: missing")
            continue
        found_here = 0
        for name in files_under(path):
            if is_withdrawn_file(name):
                failures.append(f"{name}: view of the withdrawn shape")
            try:
                hits = scan_file(name)
            except OSError as error:
                failures.append(f"{name}: unreadable ({error})")
                continue
            for hit in sorted(hits):
                failures.append(f"{name}: names {hit}")
            found_here += 1
        if not found_here:
            failures.append(f"{path}: nothing to scan")
        scanned += found_here

    for line in failures:
        print(f"check_withdrawn: FAIL {line}")
    if failures:
        print(f"check_withdrawn: FAIL ({len(failures)} findings in {scanned} files)")
        sys.exit(1)
    print(f"check_withdrawn: PASS ({scanned} files, no view or instance of the withdrawn shape)")


if __name__ == "__main__":
    main()
