#!/usr/bin/env bash
# Bad input for the buffer occupancy check: the latency run holds no node writes, so
# tests/cover/run.sh must fail on it.
#   tests/cases/checks/cover_bad.sh BUILD
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${1:?build folder}
mkdir -p "$BUILD"

if "$ROOT/tests/cover/run.sh" "$BUILD" +test=latency +seed=3 > "$BUILD/cover_bad.txt" 2>&1; then
  echo "latency: the check passed a bad input"
  exit 1
fi
echo "latency: failed as it must ($(grep -m1 'COVER FAIL' "$BUILD/cover_bad.txt"))"
