#!/bin/bash
# Top ECO rounds on the routed database
#
# Usage: flow/hilo_top/eco.sh ROUTED_ODB OUT_FOLDER THREADS SLICE_ABSTRACT
#
# Every pass times the database on its own fresh extraction, with the kit's via resistances,
# as sign-off does. The flow's SPEF of the routed stage has vias at zero ohms, which read
# shift hold at the APB inputs 25 ps better than sign-off (top_final_3). A round first runs
# the functional pass (Vt swap, slew, the crossings' and long nets' repeaters, setup and
# hold, settled on the rerouted extraction), since its clock and crossing buffers move test
# mode hold too (a copied root's clock buffer took shift and capture hold at the fast corner
# from +9.3 to -9.9 ps). It then repairs shift and then capture hold, each at the fast and
# then the typical corner, swaps Vt once more for any functional setup that the hold buffers
# took, times the stream inputs against the whole block's clock reference (eco_ports.tcl),
# and checks all three modes. Another round follows, up to three, while any check
# misses setup or hold. Slew misses are reported but start no round.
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

  # Functional pass
  name=round${round}_func
  ODB=$out/$current.odb SPEF=$out/$current.spef OUT=$out LEVEL=hilo_top SDC=constraints/hilo_top_func.sdc \
    run "$name" openroad -no_init -threads "$threads" -exit flow/common/eco.tcl
  mv "$out/final.odb" "$out/$name.odb"
  extract "$out/$name.odb" "$out/$name.spef"
  grep '^eco:' "$out/$name.log"

  # Shift and capture hold, one mode and corner a session
  previous=$name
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

  # Functional setup after the hold buffers, by Vt alone
  name=round${round}_vt
  ODB=$out/$previous.odb SPEF=$out/$previous.spef OUT=$out NAME=$name \
    run "$name" openroad -no_init -threads "$threads" -exit flow/hilo_top/eco_vt.tcl
  grep '^vt_swap:' "$out/$name.log" | tail -1
  cp "$out/$previous.spef" "$out/$name.spef"

  # Stream input setup against the whole block's clock reference (eco_ports.tcl)
  previous=$name
  name=round${round}_ports
  ODB=$out/$previous.odb SPEF=$out/$previous.spef OUT=$out NAME=$name \
    run "$name" openroad -no_init -threads "$threads" -exit flow/hilo_top/eco_ports.tcl
  grep '^eco_ports:\|^eco:' "$out/$name.log"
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
