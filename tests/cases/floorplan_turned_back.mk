include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/nprach.mk

# u_acc_mem_i0 in its normal orientation: check_floorplan must reject this.
export NPRACH_MACRO_ORIENT = MXR90 MXR90 R0 MXR90 R90 MXR90 MXR90
