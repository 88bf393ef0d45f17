#!/bin/sh
# ============================================================================
# check_start.sh : the ECO start database against its recorded digest
# ============================================================================

database=$1
record=$2
if [ ! -f "$database" ] || [ ! -f "$record" ]; then
  echo "check_start: FAIL missing $database or $record"
  exit 1
fi

expected=$(awk 'NR == 1 {print $1}' "$record")
actual=$(sha256sum "$database" | awk '{print $1}')
if [ ${#expected} -ne 64 ]; then
  echo "check_start: FAIL $record holds no full SHA-256"
  exit 1
fi
if [ "$actual" != "$expected" ]; then
  echo "check_start: FAIL $database has SHA-256 $actual, release 1.0 has $expected"
  exit 1
fi
echo "check_start: PASS $database is the release 1.0 database ($actual)"
