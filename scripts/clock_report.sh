#!/usr/bin/env bash
# Usage: clock_report.sh RESULTS SIGNOFF_OUT. Insertion delay, skew and clock-tree slew of the final layout, one session per mode and corner.
set -euo pipefail
cd "$(dirname "$0")/.."
results=$1
signoff_out=$2
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd
sram=build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8

# The SRAM's typical view stands in at the typical corner.
declare -A libs=(
  [ss_100C_1v60]="${cells}__ss_100C_1v60.lib ${sram}_slow.lib"
  [tt_025C_1v80]="${cells}__tt_025C_1v80.lib ${sram}_slow.lib"
  [ff_n40C_1v95]="${cells}__ff_n40C_1v95.lib ${sram}_fast.lib"
)

failed=0
for mode in func shift; do
  for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    ODB=$results/6_final.odb SDC=constraints/nprach_$mode.sdc MODE=$mode CORNER=$corner \
      LIBS="${libs[$corner]}" SPEF=$signoff_out/parasitics/$corner.spef CLOCK_SLEW_LIMIT_NS=0.75 \
      openroad -exit -no_splash -threads 4 flow/clock_report.tcl > "$signoff_out/clock_report_${mode}_$corner.log" 2>&1 \
      || failed=1
    grep '^clock_report\|Error' "$signoff_out/clock_report_${mode}_$corner.log" || true
  done
done
exit $failed
