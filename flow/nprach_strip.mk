include $(dir $(lastword $(MAKEFILE_LIST)))nprach.mk

# REVISED OUTLINE
# The north neighbor takes one eighth of the free area as a full-length strip.
# The base's scan-inserted netlist is placed again with its chains, and the
# outline is derived from the base's cell area.
export FLOW_VARIANT = strip
export NPRACH_STRIP_FRACTION = 0.125
export NPRACH_BASE_NETLIST ?= $(NPRACH_ROOT)/build/flow/results/sky130hd/nprach/base/3_3_scan.v
export NPRACH_BASE_OUTLINE ?= $(NPRACH_ROOT)/build/flow/reports/sky130hd/nprach/base/outline.json
export SYNTH_NETLIST_FILES = $(NPRACH_BASE_NETLIST)
export NPRACH_SCAN_STITCH = 0
# The bottom of the 40 um channel is nearly full after the tree here, so
# legalization may move cells up to 700 um along the channels.
export NPRACH_DPL_MAX_DISPLACEMENT = 230 700
# With the band 49 um lower, closing the channels in full left the band at
# 70.6% and the west end at 72.5% after placement, over the regions' 70%;
# closed to three quarters of the macro height they hold 67.4% and 67.6%
# (trial stripB).
export NPRACH_CHANNEL_BLOCK = 0.75
# Antenna repair stays off while the revised outline's global route
# overflows (23,876 in trial kU).
export NPRACH_ANTENNA_ROUNDS = 0
