#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "XSIM FAIL: $*"
  exit 1
}

patch_file=
if [ $# -gt 0 ]; then
  [ -f "$1" ] || fail "no patch $1"
  patch_file=$(realpath "$1")
fi
cd "$(dirname "$0")/.."

# RTL COPY
# A patch is applied to a copy of rtl/ under build/xsim/patched, never to rtl/.
work=build/xsim
rtl_root=.
if [ -n "$patch_file" ]; then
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

# COMPILE
timeout 300 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s nprach_xsim_tb -o "$work/xsim.vvp" \
  "$bench" "$work/nprach_rtl.v" "$sram_model" "$library/primitives.v" "$library/sky130_fd_sc_hd.v" \
  > "$work/iverilog.log" 2>&1 || fail "compile error (see $work/iverilog.log)"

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
  read -r -a plusargs <<< "${entry#*:}"
  log=$work/$name.log
  timeout 120 vvp -n "$work/xsim.vvp" "${plusargs[@]}" > "$log" 2>&1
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
