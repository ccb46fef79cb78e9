#!/usr/bin/env bash
# Bad inputs for the flat timing. Each case must make scripts/flat_timing.tcl fail.
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BAD=${OUT:-$ROOT/build/checks/bad}
mkdir -p "$BAD"
missed=0

expect_fail() {
  local name=$1
  shift
  if env "$@" OUT="$BAD/$name" sta -no_init -exit "$ROOT/scripts/flat_timing.tcl" > "$BAD/$name.log" 2>&1; then
    echo "$name: the check passed a bad input"
    missed=1
  else
    echo "$name: failed as it must ($(grep -m1 -E 'FLAT_TIMING FAIL|^Error' "$BAD/$name.log"))"
  fi
}

CASE="CORNER=slow MODE=func TOP=flat_bad NETLISTS=$ROOT/tests/cases/checks/flat_bad.v"

# second flop 270 ps behind the first
expect_fail flat_skew $CASE SDC="$ROOT/tests/cases/checks/flat_bad.sdc" ALLOW_NO_SPEF=1

# no output budget, so the section to the outputs is empty
expect_fail flat_no_section $CASE SDC="$ROOT/tests/cases/checks/flat_bad_no_output.sdc" ALLOW_NO_SPEF=1

# a generated clock 11 buffers deep, against an insertion limit of 100 ps
expect_fail flat_generated_insertion $CASE SDC="$ROOT/tests/cases/checks/flat_bad_generated.sdc" ALLOW_NO_SPEF=1 \
  INSERTION_PS=100

# no parasitics given
expect_fail flat_no_spef $CASE SDC="$ROOT/tests/cases/checks/flat_bad.sdc"

# parasitics for one net only, so loaded drivers go without wires
cat > "$BAD/flat_bad_partial.spef" <<'END'
*SPEF "IEEE 1481-1998"
*DESIGN "flat_bad"
*DATE "written by flat_timing_bad.sh"
*VENDOR "hand written"
*PROGRAM "hand written"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET c1 0.5
*CONN
*I b1:Y O
*I b2:A I
*CAP
1 c1 0.5
*RES
1 b1:Y b2:A 0.01
*END
END
expect_fail flat_partial_spef $CASE SDC="$ROOT/tests/cases/checks/flat_bad.sdc" SPEF="$BAD/flat_bad_partial.spef"

exit $missed
