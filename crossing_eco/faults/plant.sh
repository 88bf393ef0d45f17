#!/bin/sh
# ============================================================================
# plant.sh : apply a deliberate test bug to the copy of a mended release
# ============================================================================
# Usage, from the project's root: sh crossing_eco/faults/plant.sh TAG FAULT
# applies crossing_eco/faults/FAULT.patch to build/release_TAG. Sign-off's
# fault check runs it in its own copy of the project.
set -e
test -d "build/release_$1" || { echo "plant: FAIL no folder build/release_$1"; exit 1; }
test -f "crossing_eco/faults/$2.patch" || { echo "plant: FAIL no patch crossing_eco/faults/$2.patch"; exit 1; }
patch -s -p1 --forward -d "build/release_$1" < "crossing_eco/faults/$2.patch"
