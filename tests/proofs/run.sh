#!/usr/bin/env bash
# Slice proofs, their covers and their bad cases.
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

# slice copy with the enable window of the earlier RTL planted
PLANTED=$BUILD/planted
export PLANTED
rm -rf "$PLANTED"
mkdir -p "$PLANTED"
TRACKING_LINE='  assign tracking = track_enable_input && !init_pending && !init_active;'
HOLD_LINE='  assign hold = track_enable_input && (init_pending || init_active);'
sed -e '1i // Written by tests/proofs/run.sh from rtl/hilo_slice.sv, tracking from the cycle that ENABLE rises.' \
    -e 's/^  assign tracking = track_enable_input && track_previous && /  assign tracking = track_enable_input \&\& /' \
    -e 's/^  assign hold = track_enable_input && (!track_previous || /  assign hold = track_enable_input \&\& (/' \
    "$ROOT/rtl/hilo_slice.sv" > "$PLANTED/hilo_slice.sv"
grep -qxF "$TRACKING_LINE" "$PLANTED/hilo_slice.sv" || fail "the tracking line of hilo_slice.sv was not planted"
grep -qxF "$HOLD_LINE" "$PLANTED/hilo_slice.sv" || fail "the hold line of hilo_slice.sv was not planted"
[ "$(diff "$ROOT/rtl/hilo_slice.sv" "$PLANTED/hilo_slice.sv" | grep -c '^>')" -eq 3 ] || fail "sed did not change exactly the tracking and hold lines of hilo_slice.sv"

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
run_job slice_occupancy "$ROOT/tests/proofs/slice_occupancy.sby" PASS
run_job slice_occupancy_cover "$ROOT/tests/proofs/slice_occupancy_cover.sby" PASS
run_job slice_occupancy_planted "$ROOT/tests/cases/checks/slice_occupancy_planted.sby" FAIL
run_job enable_window "$ROOT/tests/proofs/enable_window.sby" PASS
run_job enable_window_cover "$ROOT/tests/proofs/enable_window_cover.sby" PASS
run_job enable_window_planted "$ROOT/tests/cases/checks/enable_window_planted.sby" FAIL

[ $missed -eq 0 ] || fail "a proof job gave the wrong result"
echo "PROOFS PASS"
