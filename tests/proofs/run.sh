#!/usr/bin/env bash
# Head slot proof of the forwarding buffer, its cover and its bad case.
#   tests/proofs/run.sh BUILD
set -euo pipefail

fail() {
  echo "PROOFS FAIL $*"
  exit 1
}

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
[ $# -eq 1 ] || fail "usage: run.sh BUILD"
mkdir -p "$1"
BUILD=$(cd "$1" && pwd)
GATED=$BUILD/gated
export ROOT GATED

for tool in python3 sby yosys yosys-abc yosys-smtbmc yices-smt2; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done

# gated copies and the clock gate cell
rm -rf "$GATED"
python3 "$ROOT/tests/proofs/gated_copies.py" "$ROOT/rtl" "$GATED" || fail "no gated copies"
sed 's/\bCELL\b/ICGx1_ASAP7_75t_R/g' "$ROOT/scripts/scan_shift/clock_gate.v" > "$GATED/clock_gate.v"
grep -q '^module ICGx1_ASAP7_75t_R' "$GATED/clock_gate.v" || fail "no clock gate model"

# run_job NAME SBY_FILE EXPECTED: the job's own status must be EXPECTED.
missed=0
run_job() {
  local name=$1 file=$2 expected=$3 result seconds
  [ -f "$file" ] || fail "$file is missing"
  sby -f -d "$BUILD/$name" "$file" > "$BUILD/$name.log" 2>&1 || true
  read -r result _ seconds 2>/dev/null < "$BUILD/$name/status" || result=NONE
  if [ "$result" = "$expected" ]; then
    echo "$name: $result as expected, ${seconds:-?} s"
    grep -m1 -E 'summary: +(failed assertion|reached cover)' "$BUILD/$name.log" || true
  else
    echo "$name: $result, expected $expected, see $BUILD/$name.log"
    tail -3 "$BUILD/$name.log"
    missed=1
  fi
}

run_job head_slot "$ROOT/tests/proofs/head_slot.sby" PASS
run_job head_slot_cover "$ROOT/tests/proofs/head_slot_cover.sby" PASS
run_job head_slot_no_grant "$ROOT/tests/cases/checks/head_slot_no_grant.sby" FAIL

[ $missed -eq 0 ] || fail "a proof job gave the wrong result"
echo "PROOFS PASS"
