#!/usr/bin/env bash
# Verilator build of the netlist bench on the top netlist and the slice netlist.
#   scripts/netlist_sim/build.sh BUILD TOP_NETLIST SLICE_NETLIST
# MEMORY_MODEL replaces the macro model, THREADS sets the compile jobs. A build whose inputs
# have not changed is kept.
set -u

fail() {
  echo "NETLIST_SIM FAIL $*"
  exit 1
}

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
[ $# -eq 3 ] || fail "usage: build.sh BUILD TOP_NETLIST SLICE_NETLIST"
BUILD=$1
TOP_NETLIST=$(realpath -e "$2" 2>/dev/null) || fail "top netlist $2 is missing"
SLICE_NETLIST=$(realpath -e "$3" 2>/dev/null) || fail "slice netlist $3 is missing"
MEMORY_MODEL=$(realpath -e "${MEMORY_MODEL:-$ROOT/tb/models/fakeram_256x64.sv}" 2>/dev/null) \
  || fail "memory model ${MEMORY_MODEL:-} is missing"
THREADS=${THREADS:-2}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_LIB=$FLOW_HOME/platforms/asap7/lib/NLDM
CLOCK_GATE=$ROOT/scripts/scan_shift/clock_gate.v

for tool in verilator yosys tclsh md5sum; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
for netlist in "$TOP_NETLIST" "$SLICE_NETLIST"; do
  [ -s "$netlist" ] || fail "netlist $netlist is empty"
done
grep -q '^module hilo_top\b' "$TOP_NETLIST" || fail "$TOP_NETLIST holds no module hilo_top"
grep -q '^module hilo_slice\b' "$SLICE_NETLIST" || fail "$SLICE_NETLIST holds no module hilo_slice"
LIBS=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    LIBS+=($(ls "$KIT_LIB"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null))
  done
done
[ ${#LIBS[@]} -eq 15 ] || fail "found ${#LIBS[@]} of the 15 Liberty files under $KIT_LIB"
mkdir -p "$BUILD" || fail "cannot create $BUILD"

SOURCES=("$HERE/netlist_tb.sv" "$HERE/march_monitor.sv" "$HERE/async_flop.v" "$HERE/netlist_refs.tcl" "$HERE/build.sh"
  "$CLOCK_GATE" "$MEMORY_MODEL" "$TOP_NETLIST" "$SLICE_NETLIST")
stamp=$( { md5sum "${SOURCES[@]}" "${LIBS[@]}"; verilator --version; } | md5sum)
if [ -x "$BUILD/Vnetlist_tb" ] && [ "$(cat "$BUILD/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "NETLIST_SIM build in $BUILD is up to date"
  exit 0
fi
rm -f "$BUILD/stamp" "$BUILD/Vnetlist_tb"

# cell models
# Combinational cells and plain flops come from the kit's Liberty. The clock gates, which
# read_liberty leaves out, and the flops with asynchronous set and reset have own models.
reads=""
for lib in "${LIBS[@]}"; do
  reads="$reads read_liberty -ignore_miss_func $lib;"
done
yosys -q -p "$reads delete DFFASRHQN*; write_verilog -noattr $BUILD/cells.v" > "$BUILD/yosys.log" 2>&1 \
  || fail "yosys could not write the cell models, see $BUILD/yosys.log"
: > "$BUILD/clock_gates.v"
: > "$BUILD/async_flops.v"
for lib in "${LIBS[@]}"; do
  zcat -f "$lib" | sed -n 's/^ *cell *(\([A-Za-z0-9_]*\)).*/\1/p'
done | sort -u > "$BUILD/cell_names.txt"
for cell in $(grep '^ICG' "$BUILD/cell_names.txt"); do
  sed "s/\bCELL\b/$cell/g" "$CLOCK_GATE" >> "$BUILD/clock_gates.v"
done
for cell in $(grep '^DFFASRHQN' "$BUILD/cell_names.txt"); do
  sed "s/\bCELL\b/$cell/g" "$HERE/async_flop.v" >> "$BUILD/async_flops.v"
done
grep -q '^module ICG' "$BUILD/clock_gates.v" || fail "no clock gate in the Liberty files"
grep -q '^module DFFASRHQN' "$BUILD/async_flops.v" || fail "no flop with set and reset in the Liberty files"

# references into the netlists
tclsh "$HERE/netlist_refs.tcl" "$BUILD/netlist_refs.svh" "$TOP_NETLIST" "$SLICE_NETLIST" \
  || fail "netlist_refs.tcl could not read the netlists"

# compile
start=$(date +%s)
verilator --binary --timing -j "$THREADS" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-assign unique --x-initial unique \
  --top-module netlist_tb -Mdir "$BUILD" -I"$BUILD" \
  "$BUILD/cells.v" "$BUILD/clock_gates.v" "$BUILD/async_flops.v" "$MEMORY_MODEL" "$HERE/march_monitor.sv" \
  "$TOP_NETLIST" "$SLICE_NETLIST" "$HERE/netlist_tb.sv" > "$BUILD/verilator.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -x "$BUILD/Vnetlist_tb" ] || { tail -30 "$BUILD/verilator.log"; fail "verilator stopped with status $status"; }
echo "$stamp" > "$BUILD/stamp"
echo "NETLIST_SIM build took $(( $(date +%s) - start )) s in $BUILD"
