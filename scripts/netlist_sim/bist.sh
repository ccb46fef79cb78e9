#!/usr/bin/env bash
# Memory test of the whole block on its netlists, started and read through APB.
#   scripts/netlist_sim/bist.sh TOP_NETLIST SLICE_NETLIST
# OUT (default build/own/bist) takes the build and the log. MEMORY_MODEL replaces the macro
# model, SEED sets the random start state.
set -u

fail() {
  echo "BIST FAIL $*"
  exit 1
}

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
[ $# -eq 2 ] || fail "usage: bist.sh TOP_NETLIST SLICE_NETLIST"
OUT=${OUT:-$ROOT/build/own/bist}
SEED=${SEED:-1}
TIMEOUT=${TIMEOUT:-600}
start=$(date +%s)

"$HERE/build.sh" "$OUT/build" "$1" "$2" || fail "the bench did not build"

LOG=$OUT/bist.log
timeout "$TIMEOUT" "$OUT/build/Vnetlist_tb" +test=bist +seed="$SEED" +verilator+rand+reset+2 +verilator+seed+"$SEED" \
  > "$LOG" 2>&1
status=$?
grep -E '^BIST (seed|start|macro|ERROR|[0-9])' "$LOG"
echo "BIST time $(( $(date +%s) - start )) s for build and run, log $LOG"
[ $status -eq 0 ] || fail "the simulation stopped with status $status"
verdict=$(grep -E '^BIST (PASS|FAIL)' "$LOG")
[ -n "$verdict" ] || fail "the bench ended without a verdict"
echo "$verdict"
grep -q '^BIST PASS' <<< "$verdict"
