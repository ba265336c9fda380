#!/usr/bin/env bash
# Usage: handoff.sh RESULTS SIGNOFF_OUT OUT. The hand-off views of a final layout, from sign-off's parasitics.
set -euo pipefail
cd "$(dirname "$0")/.."
results=$1
signoff_out=$2
out=$3
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd
sram=build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8

# The SRAM's typical view stands in at the typical corner.
declare -A libs=(
  [ss_100C_1v60]="${cells}__ss_100C_1v60.lib ${sram}_slow.lib"
  [tt_025C_1v80]="${cells}__tt_025C_1v80.lib ${sram}_slow.lib"
  [ff_n40C_1v95]="${cells}__ff_n40C_1v95.lib ${sram}_fast.lib"
)

mkdir -p "$out"
for file in "$results/6_final.odb" "$results/6_final.gds" "$results/6_final.v"; do
  [ -f "$file" ] || { echo "handoff: $file is missing"; exit 1; }
done
cp "$results/6_final.gds" "$out/nprach.gds"
cp "$results/6_final.v" "$out/nprach.v"

# LEF AND PINS
ODB=$results/6_final.odb OUT=$out openroad -exit -no_splash flow/handoff_views.tcl > "$out/views.log" 2>&1 \
  || { tail -5 "$out/views.log"; exit 1; }

# PARASITICS, CONSTRAINTS AND TIMING VIEWS
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  spef=$signoff_out/parasitics/$corner.spef
  [ -f "$spef" ] || { echo "handoff: $spef is missing"; exit 1; }
  cp "$spef" "$out/nprach_$corner.spef"
  for mode in func shift; do
    ODB=$results/6_final.odb SDC=constraints/nprach_$mode.sdc MODE=$mode CORNER=$corner \
      LIBS="${libs[$corner]}" SPEF=$spef OUT=$out \
      openroad -exit -no_splash -threads 4 flow/handoff_timing.tcl > "$out/timing_${mode}_$corner.log" 2>&1 \
      || { tail -5 "$out/timing_${mode}_$corner.log"; exit 1; }
  done
done
ls "$out"
