#!/usr/bin/env bash
# Functional simulation of the whole block on its netlists with test_clk stopped, from random
# start states.
#   scripts/netlist_sim/dr14.sh TOP_NETLIST SLICE_NETLIST
# OUT (default build/own/dr14) takes the build and the logs. SEEDS lists the start states.
set -u

fail() {
  echo "DR14 FAIL $*"
  exit 1
}

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
[ $# -eq 2 ] || fail "usage: dr14.sh TOP_NETLIST SLICE_NETLIST"
OUT=${OUT:-$ROOT/build/own/dr14}
SEEDS=${SEEDS:-1 2 3}
TIMEOUT=${TIMEOUT:-600}
start=$(date +%s)
[ $(wc -w <<< "$SEEDS") -ge 3 ] || fail "at least three seeds are needed, SEEDS is '$SEEDS'"

"$HERE/build.sh" "$OUT/build" "$1" "$2" || fail "the bench did not build"

failed=""
for seed in $SEEDS; do
  log=$OUT/dr14_seed$seed.log
  timeout "$TIMEOUT" "$OUT/build/Vnetlist_tb" +test=dr14 +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$log" 2>&1
  status=$?
  grep -E '^DR14 (start|ERROR|PASS|FAIL)' "$log"
  if [ $status -ne 0 ]; then
    failed="$failed seed $seed: the simulation stopped with status $status;"
  elif grep -q '^DR14 FAIL' "$log"; then
    failed="$failed seed $seed$(grep -m1 '^DR14 FAIL' "$log" | sed 's/^DR14 FAIL seed [0-9]*//');"
  elif ! grep -q '^DR14 PASS' "$log"; then
    failed="$failed seed $seed: the bench ended without a verdict;"
  fi
done
echo "DR14 time $(( $(date +%s) - start )) s for build and runs, logs $OUT/dr14_seed*.log"
[ -z "$failed" ] || fail "$(sed -e "s/^ //" -e "s/;$//" <<< "$failed")"
echo "DR14 PASS seeds $SEEDS"
