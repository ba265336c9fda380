#!/usr/bin/env bash
# Usage: xsim.sh [PATCH] | xsim.sh --netlist NETLIST
# The four-state reset simulation in Icarus: on the RTL (a patch, if given, is
# applied to a copy of it), or on a mapped netlist with the kit's cell models.
set -uo pipefail

fail() {
  echo "XSIM FAIL: $*"
  exit 1
}

patch_file=
netlist=
if [ $# -gt 0 ] && [ "$1" = --netlist ]; then
  [ $# -eq 2 ] || fail "usage: scripts/xsim.sh --netlist NETLIST"
  [ -f "$2" ] || fail "missing netlist $2"
  netlist=$(realpath "$2")
elif [ $# -gt 0 ]; then
  [ -f "$1" ] || fail "no patch $1"
  patch_file=$(realpath "$1")
fi
cd "$(dirname "$0")/.."

# WORK FOLDER
# A patch is applied to a copy of rtl/ under build/xsim/patched, never to rtl/.
work=build/xsim
rtl_root=.
if [ -n "$netlist" ]; then
  # The base and strip outlines both end in 6_final.v, so the folder takes the parent's name too
  work=build/xsim/$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
  echo "xsim: netlist $netlist"
elif [ -n "$patch_file" ]; then
  work=build/xsim/patched
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/"
  patch -s -d "$work" -p1 < "$patch_file" > "$work/patch.log" 2>&1 || fail "$1 does not apply"
  rtl_root=$work
  echo "xsim: RTL patched with $1"
fi
mkdir -p "$work"
rm -f "$work"/*.log "$work/nprach_rtl.v" "$work/xsim.vvp"

library=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
bench=tb/xsim/nprach_xsim_tb.sv
for file in "$library/primitives.v" "$library/sky130_fd_sc_hd.v" "$library/sky130_fd_sc_hd__blackbox.v" \
            "$sram_model" "$bench" design.json; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in yosys iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

if [ -z "$netlist" ]; then
  rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "design.json unreadable"
  sources=()
  for file in $rtl_files; do
    [ -f "$rtl_root/$file" ] || fail "missing $rtl_root/$file"
    sources+=("$rtl_root/$file")
  done

  # RTL TO VERILOG
  # Icarus 13 cannot parse the RTL as written: it rejects the unpacked array
  # localparams in nprach_twiddle and nprach_lane and the |-> and |=> properties
  # in nprach_peak and nprach_report. The RTL is therefore elaborated by
  # read_slang, with no optimization pass, and Icarus simulates the Verilog that
  # yosys writes. The SRAM macro and the clock gate cell stay black boxes there
  # and get their own models in Icarus.
  timeout 300 yosys -q -l "$work/yosys.log" -p "
    read_verilog -lib $sram_model
    read_verilog -lib $library/sky130_fd_sc_hd__blackbox.v
    read_slang --ignore-assertions --top nprach ${sources[*]}
    hierarchy -top nprach
    write_verilog -noattr $work/nprach_rtl.v
  " > "$work/yosys.out" 2>&1 || fail "yosys could not read the RTL (see $work/yosys.log)"
fi

# COMPILE
# On the RTL the cell models serve only the clock gate, with no delay. On a
# netlist UNIT_DELAY puts 1 ns on every flop and latch output in the cell
# models, as in the scan-shift simulation, so that no value races through a
# clock gate or a clock buffer that adds delta cycles.
# Outputs are then checked from the first falling edge at least 2 ns after
# each reset is asserted, once every flop's 1 ns has passed.
if [ -n "$netlist" ]; then
  design=$netlist
  unit_delay=#1
  settle=+settle_ns=2.0
  compile_limit=900
  run_limit=900
else
  design=$work/nprach_rtl.v
  unit_delay=
  settle=
  compile_limit=300
  run_limit=120
fi
timeout $compile_limit iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=$unit_delay -s nprach_xsim_tb -o "$work/xsim.vvp" \
  "$bench" "$design" "$sram_model" "$library/primitives.v" "$library/sky130_fd_sc_hd.v" \
  > "$work/iverilog.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out after $compile_limit s"
[ $status -eq 0 ] || fail "compile error (see $work/iverilog.log)"

# RUNS
# Both resets together, each one first, and hclk with edges that meet clk
runs=(
  "together:+order=together"
  "together_aligned:+order=together +hclk_ns=20.0 +hclk_delay_ns=0.0"
  "core_first:+order=core_first +stagger_ns=47.3"
  "ahb_first:+order=ahb_first +stagger_ns=61.9"
)
failures=()
for entry in "${runs[@]}"; do
  name=${entry%%:*}
  read -r -a plusargs <<< "${entry#*:} $settle"
  log=$work/$name.log
  timeout $run_limit vvp -n "$work/xsim.vvp" "${plusargs[@]}" > "$log" 2>&1
  status=$?
  result=$(grep -E '^XSIM (PASS|FAIL)' "$log")
  if [ $status -ne 0 ] || [ "$(grep -cE '^XSIM (PASS|FAIL)' "$log")" -ne 1 ]; then
    result="XSIM FAIL: run ended with status $status and no single result"
  fi
  grep -E "known throughout|unknown in" "$log" | sed "s/^/xsim: $name: /"
  echo "xsim: $name: ${result}"
  if [ "$result" != "XSIM PASS" ]; then
    failures+=("$name (${result#XSIM FAIL: })")
  fi
done

if [ ${#failures[@]} -gt 0 ]; then
  fail "$(IFS=";"; echo "${failures[*]}" | sed "s/;/; /g")"
fi
echo "XSIM PASS"
