#!/usr/bin/env bash
# Bad inputs for the netlist simulations. Each case must make its check fail with the named
# result.
#   tests/cases/checks/netlist_sim_bad.sh TOP_NETLIST SLICE_NETLIST [CASE...]
# Cases: bist_stuck_bit, dr14_scan_enable_gate (default both).
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
TOP_NETLIST=${1:?top netlist}
SLICE_NETLIST=${2:?slice netlist}
shift 2
CASES=${*:-bist_stuck_bit dr14_scan_enable_gate}
BAD=${OUT:-$ROOT/build/checks/bad}
mkdir -p "$BAD"
missed=0

# expect_fail NAME PATTERN COMMAND...: the command must exit non-zero and print PATTERN.
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$BAD/$name.txt" 2>&1; then
    echo "$name: the check passed a bad input"
    missed=1
  elif ! grep -qE "$pattern" "$BAD/$name.txt"; then
    echo "$name: the check failed, but without '$pattern':"
    tail -5 "$BAD/$name.txt"
    missed=1
  else
    echo "$name: failed as it must ($(grep -m1 -E "$pattern" "$BAD/$name.txt"))"
  fi
}

for name in $CASES; do
  case $name in
    # one stuck bit in one of the 40 macros: only slice 5's fail flag may be set
    bist_stuck_bit)
      expect_fail $name '^BIST FAIL .*BIST_RESULT 0x0000ff20 STATUS 0x00000018: fail flag of slice 5,' \
        env OUT="$BAD/$name" MEMORY_MODEL="$ROOT/tests/cases/checks/fakeram_stuck_bit.sv" \
        "$ROOT/scripts/netlist_sim/bist.sh" "$TOP_NETLIST" "$SLICE_NETLIST"
      ;;
    # the gate that masks the retimed scan enable with test_mode, its test_mode input tied high
    dr14_scan_enable_gate)
      mkdir -p "$BAD/$name"
      copy=$BAD/$name/hilo_top.v
      awk 'BEGIN { RS = ";"; edits = 0 }
           /\.Y\(scan_enable\)/ && !edits { edits += gsub(/\.A\(net[0-9]+\)/, ".A(1'"'"'b1)") }
           { printf "%s%s", (NR > 1 ? ";" : ""), $0 }
           END { if (edits != 1) exit 1 }' "$TOP_NETLIST" > "$copy" \
        || { echo "$name: no test_mode input on the driver of scan_enable in $TOP_NETLIST"; exit 1; }
      expect_fail $name '^DR14 FAIL .*scan enable .* high while test_mode is low' \
        env OUT="$BAD/$name" "$ROOT/scripts/netlist_sim/dr14.sh" "$copy" "$SLICE_NETLIST"
      ;;
    *)
      echo "unknown case $name"
      exit 1
      ;;
  esac
done

exit $missed
