include $(dir $(lastword $(MAKEFILE_LIST)))nprach.mk

# REVISED OUTLINE
# The north neighbor takes one eighth of the free area as a full-length strip.
# The base netlist is reused, so the outline is derived from the same cell area.
export FLOW_VARIANT = strip
export NPRACH_STRIP_FRACTION = 0.125
export NPRACH_BASE_NETLIST ?= $(NPRACH_ROOT)/build/flow/results/sky130hd/nprach/base/1_2_yosys.v
export SYNTH_NETLIST_FILES = $(NPRACH_BASE_NETLIST)
