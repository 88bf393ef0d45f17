#!/bin/sh
# ============================================================================
# check_digest.sh : a database against its recorded SHA-256
# ============================================================================

database=$1
record=$2
if [ ! -f "$database" ] || [ ! -f "$record" ]; then
  echo "check_digest: FAIL missing database '$database' or record '$record'"
  exit 1
fi

expected=$(awk 'NR == 1 {print $1}' "$record")
release=$(awk 'NR == 1 {$1 = ""; sub(/^ +/, ""); sub(/,.*/, ""); print}' "$record")
actual=$(sha256sum "$database" | awk '{print $1}')
if [ ${#expected} -ne 64 ]; then
  echo "check_digest: FAIL $record holds no full SHA-256"
  exit 1
fi
if [ "$actual" != "$expected" ]; then
  echo "check_digest: FAIL $database has SHA-256 $actual, the $release has $expected"
  exit 1
fi
echo "check_digest: PASS $database is the $release ($actual)"
