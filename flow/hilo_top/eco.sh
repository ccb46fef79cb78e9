#!/bin/bash
# Top ECO rounds on the routed database
#
# Usage: flow/hilo_top/eco.sh ROUTED_ODB OUT_FOLDER THREADS SLICE_ABSTRACT
#
# Every pass times the database on its own fresh extraction, with the kit's via resistances,
# as sign-off does. The flow's SPEF of the routed stage has vias at zero ohms, which read
# shift hold at the APB inputs 25 ps better than sign-off (top_final_3). A round repairs
# shift and then capture hold, each at the fast and then the typical corner, then runs the
# functional pass (Vt swap, slew, setup and hold), and checks all three modes on the result. Another round follows,
# up to three, while any check misses setup or hold. Slew misses are reported but start no
# round, since the drivers left over the limit after the first are at their largest size.
set -euo pipefail
routed=$1
out=$2
threads=$3
export SLICE_ABSTRACT=$4
mkdir -p "$out"

run() {
  local log=$out/$1.log
  shift
  "$@" > "$log" 2>&1 || { tail -20 "$log"; echo "eco: $log failed"; exit 1; }
}

extract() {
  ODB=$1 SPEF=$2 run "extract_$(basename "$2" .spef)" openroad -no_init -threads "$threads" -exit flow/common/extract.tcl
}

check() {
  local name=$1 mode=$2 corner=$3
  MODE=$mode CORNER=$corner ODB=$out/$name.odb SPEF=$out/$name.spef \
    run "check_${name}_${mode}_$corner" openroad -no_init -threads "$threads" -exit flow/hilo_top/eco_check.tcl
  grep '^eco_check:' "$out/check_${name}_${mode}_$corner.log"
}

cp "$routed" "$out/round0.odb"
current=round0
for round in 1 2 3; do
  extract "$out/$current.odb" "$out/$current.spef"

  # Shift and capture hold, one mode and corner a session
  previous=$current
  for mode in shift capture; do
    for corner in FF TT; do
      name=round${round}_${mode}_$corner
      MODE=$mode CORNER=$corner ODB=$out/$previous.odb SPEF=$out/$previous.spef OUT=$out NAME=$name \
        run "$name" openroad -no_init -threads "$threads" -exit flow/hilo_top/eco_test_hold.tcl
      grep '^eco_test_hold:' "$out/$name.log"
      extract "$out/$name.odb" "$out/$name.spef"
      previous=$name
    done
  done

  # Functional pass, which writes the outputs
  name=round${round}_func
  ODB=$out/$previous.odb SPEF=$out/$previous.spef OUT=$out LEVEL=hilo_top SDC=constraints/hilo_top_func.sdc \
    run "$name" openroad -no_init -threads "$threads" -exit flow/common/eco.tcl
  mv "$out/final.odb" "$out/$name.odb"
  extract "$out/$name.odb" "$out/$name.spef"
  current=$name

  # Both modes on the result
  missed=0
  for check in "func SS" "func FF" "shift FF" "shift TT" "capture FF" "capture TT"; do
    line=$(check "$name" $check)
    echo "$line"
    if echo "$line" | awk '{ exit !($5 < 0 || $7 < 0) }'; then
      missed=1
    fi
  done
  if [ $missed = 0 ]; then
    break
  fi
done
cp "$out/$current.odb" "$out/final.odb"
echo "eco: final database from $current"
