#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ $# -eq 1 ] || fail "usage: scripts/scan_sim.sh NETLIST"
[ -f "$1" ] || fail "missing netlist $1"
netlist=$(realpath "$1")
cd "$(dirname "$0")/.."

library=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
bench=tb/scan/nprach_scan_tb.sv
for file in "$library/primitives.v" "$library/sky130_fd_sc_hd.v" "$library/sky130_fd_sc_hd__blackbox.v" \
            "$sram_model" "$bench" scripts/scan_chains.py; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

# The base and strip outlines both end in 6_final.v, so the folder takes the parent's name too
work=build/scan_sim/$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
rm -rf "$work"
mkdir -p "$work"
reasons=()

# CHAIN LENGTHS
# Exit status 2 means the chains traced but some flops are on none of them.
python3 scripts/scan_chains.py "$netlist" --plusargs "$work/chains.args" | tee "$work/chains.log"
case ${PIPESTATUS[0]} in
  0) ;;
  2) reasons+=("$(grep -oE '[0-9]+ sequential cells are on no chain' "$work/chains.log")") ;;
  *) fail "$(tail -n 1 "$work/chains.log" | sed 's/^scan_chains: //')" ;;
esac

# COMPILE
# UNIT_DELAY puts 1 ns on every flop and latch output in the cell models, so a
# bit cannot race through a clock gate or a clock buffer that adds delta cycles.
timeout 600 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s nprach_scan_tb -o "$work/scan.vvp" \
  "$bench" "$library/primitives.v" "$library/sky130_fd_sc_hd.v" "$sram_model" "$netlist" \
  > "$work/iverilog.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out after 600 s"
[ $status -eq 0 ] || fail "compile error (see $work/iverilog.log)"

# SHIFT
mapfile -t plusargs < "$work/chains.args"
timeout 900 vvp -n "$work/scan.vvp" "${plusargs[@]}" > "$work/scan.log" 2>&1
status=$?
grep -E '^chain [0-9]+:' "$work/scan.log"
[ $status -eq 124 ] && fail "simulation timed out after 900 s"
[ $status -eq 0 ] || fail "simulation ended with status $status (see $work/scan.log)"
[ "$(grep -cE '^SCAN (PASS|FAIL)' "$work/scan.log")" -eq 1 ] || fail "no single result in $work/scan.log"
result=$(grep -E '^SCAN (PASS|FAIL)' "$work/scan.log")
[ "$result" = "SCAN PASS" ] || reasons=("${result#SCAN FAIL: }" "${reasons[@]}")

if [ ${#reasons[@]} -gt 0 ]; then
  fail "$(IFS=";"; echo "${reasons[*]}" | sed "s/;/; /g")"
fi
echo "SCAN PASS"
