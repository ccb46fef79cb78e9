#!/usr/bin/env bash
# Forwarding buffer occupancy that the bench reaches: each slice must see a node write
# enter while slots 2 to 10 are taken, a head write enter slot 4 while a node write
# enters slot 5, and a head write enter slot 4 beside a node write to the record whose
# write last left slot 4.
#   tests/cover/run.sh BUILD [PLUSARGS...]   (default +test=ordering +seed=4)
set -euo pipefail

fail() {
  echo "COVER FAIL $*"
  exit 1
}

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
[ $# -ge 1 ] || fail "usage: run.sh BUILD [PLUSARGS...]"
mkdir -p "$1"
BUILD=$(cd "$1" && pwd)
shift
RUN=("$@")
[ ${#RUN[@]} -gt 0 ] || RUN=(+test=ordering +seed=4)

for tool in verilator make; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done

# the clock gate cell, as the proofs take it
sed 's/\bCELL\b/ICGx1_ASAP7_75t_R/g' "$ROOT/scripts/scan_shift/clock_gate.v" > "$BUILD/clock_gate.v"
grep -q '^module ICGx1_ASAP7_75t_R' "$BUILD/clock_gate.v" || fail "no clock gate model"

cd "$ROOT"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --Mdir "$BUILD/obj" --top-module hilo_tb -o bench -j 4 \
  rtl/hilo_pkg.sv $(ls rtl/*.sv | grep -v hilo_pkg.sv) model/hilo_ref_model.sv \
  tb/models/fakeram_256x64.sv tb/hilo_tb.sv "$BUILD/clock_gate.v" tests/cover/fwd_buffer_cover.sv \
  > "$BUILD/build.log" 2>&1 || fail "bench build failed, see $BUILD/build.log"

"$BUILD/obj/bench" "${RUN[@]}" +period_ns=1.111 > "$BUILD/run.log" 2>&1 || true
grep -q '^BENCH PASS' "$BUILD/run.log" || fail "the run did not pass, see $BUILD/run.log"
grep '^COVER' "$BUILD/run.log" | sed 's/hilo_tb\.dut\.//; s/\.u_fwd_buffer\.u_cover//' > "$BUILD/cover.txt" || true
cat "$BUILD/cover.txt"
slices=$(wc -l < "$BUILD/cover.txt")
[ "$slices" -eq 8 ] || fail "$slices of 8 slices reported"

# slices whose count is zero or missing
zero() {
  awk -v name="$1" '{
    count = -1
    for (i = 3; i < NF; i += 2)
      if ($i == name)
        count = $(i + 1)
    if (count <= 0)
      print $2
  }' "$BUILD/cover.txt" | xargs
}

status=0
missing=$(zero node_beside_full)
if [ -n "$missing" ]; then
  echo "COVER FAIL no node write entered beside slots 2 to 10 in $missing"
  status=1
fi
missing=$(zero head_node_meet)
if [ -n "$missing" ]; then
  echo "COVER FAIL no head write entered slot 4 beside a node write into slot 5 in $missing"
  status=1
fi
missing=$(zero stale_key_meet)
if [ -n "$missing" ]; then
  echo "COVER FAIL no head write entered slot 4 beside the record that last left it in $missing"
  status=1
fi
[ $status -ne 0 ] || echo "COVER PASS"
exit $status
