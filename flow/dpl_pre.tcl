source $::env(NPRACH_ROOT)/flow/conb_padding.tcl
source $::env(NPRACH_ROOT)/flow/channel_buffers.tcl
