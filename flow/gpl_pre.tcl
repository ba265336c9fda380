source $::env(NPRACH_ROOT)/flow/sram_registers.tcl
source $::env(NPRACH_ROOT)/flow/unit_seeds.tcl
source $::env(NPRACH_ROOT)/flow/channel_blockages.tcl
source $::env(NPRACH_ROOT)/flow/band_density.tcl
