source $::env(NPRACH_ROOT)/flow/nprach_util.tcl
source $::env(NPRACH_ROOT)/flow/conb_padding.tcl

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well ahead
# of the flops that launch their address and capture their data. The pins leave
# the clock net here and join the register tree after it is built.
set ::nprach_sram_clock_pins {}
foreach inst [nprach_macros] {
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    lappend ::nprach_sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::nprach_sram_clock_pins] SRAM clock pins taken off the clock nets"
