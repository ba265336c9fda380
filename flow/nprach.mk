# DESIGN
export DESIGN_NAME = nprach
export DESIGN_NICKNAME = nprach
export PLATFORM = sky130hd
export NPRACH_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export NPRACH_RTL_DIR ?= $(NPRACH_ROOT)/rtl
export NPRACH_VIEWS ?= $(NPRACH_ROOT)/build/flow/views
export VERILOG_FILES = $(sort $(wildcard $(NPRACH_RTL_DIR)/*.sv))
export SDC_FILE = $(NPRACH_ROOT)/constraints/nprach_func.sdc

# SRAM VIEWS
export ADDITIONAL_LEFS = $(NPRACH_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(NPRACH_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# CORNERS
# The SRAM has a typical view only; it is used at both corners and derated in the SDC.
export CORNERS = slow fast
export SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(NPRACH_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(NPRACH_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_fast.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# Carry-save trees of the platform's full and half adders for the products
# and sums, with Kogge-Stone carry-propagate adders; Yosys's own Booth trees
# were deeper here (runs/synthesis_adders.rst).
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(NPRACH_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL = $(NPRACH_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(NPRACH_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(NPRACH_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(NPRACH_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(NPRACH_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(NPRACH_ROOT)/flow/sram_grid.tcl
export NPRACH_UTILIZATION = 41
export NPRACH_STRIP_FRACTION = 0
export NPRACH_DIE_MARGIN = 5.52 8.16
export NPRACH_MACRO_ORDER = u_group_mem0 u_group_mem1 u_acc_mem_i0 u_acc_mem_q0 u_acc_mem_i1 u_acc_mem_q1 u_grid_mem
export NPRACH_MACRO_ORIENT = MXR90 MXR90 R90 MXR90 R90 MXR90 MXR90
# Channels from west to east (Specification, Floorplan): 60 um at each end,
# 40 um where a channel holds only the registers at two ports' pins, 80 um for
# an accumulate pair, and the rest, 304 um, between u_acc_mem_q0 and
# u_acc_mem_i1, open to placement, where one lane sits. Global route after the
# tree overflowed 0 with these widths against 601 with 60 um accumulate
# channels and a 344 um middle channel, where three of the four accumulate
# pipelines lay in the middle channel (trial ld against kQ,
# runs/band_congestion.rst).
export NPRACH_MACRO_GAPS = 60 40 40 80 304 80 40 60
# The macros stand 50 um above the core edge (48 after the 6.9 um grid). The
# south channel under them is kept from cells and carries east-west wires
# between the channels' lower parts, which otherwise run through the macros:
# global route after the tree overflowed 9,950 with it against 19,534 at 20 um
# (trials fH and fG, runs/unit_channels.rst). Its area counts with the
# macros', so the die grows to 3,631.24 x 973.76 um, within the goal.
export NPRACH_MACRO_ABOVE_CORE = 50
export NPRACH_MACRO_GRID = 6.9 0.8
export NPRACH_MACRO_HALO = 10
export NPRACH_PIN_LAYERS = west:met3 east:met3 north:met2 south:met2
export NPRACH_REGION_DENSITY_MAX = 70

# PLACEMENT
export PLACE_DENSITY = 0.55
# Routability mode inflated the cells by 61% and packed them to a density of 0.96
# (run place-4), which stretched the lanes' product logic over the band; routing
# congestion is judged at global route instead. On the halved netlist with the
# middle channel it overflowed 8,183 at global route against 2,945 (trial kP).
export GPL_ROUTABILITY_DRIVEN = 0
# improve_placement stops with "bad optional access" in its vertical swaps on this
# design, so detailed placement runs without it.
export ENABLE_DPO = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(NPRACH_ROOT)/flow/gpl_pre.tcl
# Share of the macro height, from the south, that the channels between macros
# are closed to global placement. Global route of the placed design overflowed
# 18,041 with them open, 11,098 with the narrow ones closed to 70%, 6,218 with
# those closed in full and 4,520 with the gather channel closed too
# (runs/channel_blockages.rst).
export NPRACH_CHANNEL_BLOCK ?= 1.0
# Stretches of the band (x from, x to in um, share of the area left to
# cells in percent) where global placement packs less densely
# (flow/band_density.tcl). Empty: none.
export NPRACH_BAND_DENSITY ?=
# Macros (wrapper names) whose channel to the east stays open to placement:
# the middle channel, which holds a lane, and the two accumulate channels,
# where the accumulate pipelines can then sit beside their port 0 registers.
# With only the middle channel open, all four pipelines lay in it, and about 75
# nets of each ran across u_acc_mem_q0 or u_acc_mem_i1 to their registers:
# global route after the tree overflowed 601 with the accumulate channels open
# against 2,945 (trial kQ against route-8). Units whose registers
# flow/unit_seeds.tcl sets in their channels (gather, accumulate): none, since
# trial gD routed worse with them, and gA and gE were stopped when placement
# filled the channel or diverged (runs/unit_seeds.rst).
export NPRACH_OPEN_CHANNELS ?= u_acc_mem_i0 u_acc_mem_q0 u_acc_mem_i1
export NPRACH_UNIT_SEEDS ?=
# Units that flow/unit_fences.tcl fences into their channels for global
# placement only (gather, accumulate); their channels must be open.
export NPRACH_UNIT_FENCES ?=
# 1: flow/channel_buffers.tcl sets repair buffers that would carry a net
# across a macro in the band before each legalization after repair.
export NPRACH_CHANNEL_BUFFERS ?= 0
export POST_GLOBAL_PLACE_TCL = $(NPRACH_ROOT)/flow/gpl_post.tcl
export NPRACH_SCAN_CHAINS = 4

export PRE_DETAIL_PLACE_TCL = $(NPRACH_ROOT)/flow/dpl_pre.tcl

# CLOCK TREE
# The constraints are read again after the tree, with the test inputs free so
# that shift paths get hold repair too.
export NPRACH_FLOW_SDC = $(NPRACH_ROOT)/constraints/nprach_flow.sdc
export PRE_CTS_TCL = $(NPRACH_ROOT)/flow/cts_pre.tcl
# The project's own tree (flow/clock_tree.tcl), built in the hook above: a
# trunk of inverters from the clock pins up the middle channel, an H-tree along
# the band and a spine down each channel, a tap in each tile of the band and
# the channels, a copy of each clock gate for each group it clocks in a tile,
# leaves of bounded size, and delay buffers that balance the groups at the slow
# corner. 0 leaves the tree to the stock builder.
export NPRACH_CLOCK_TREE ?= 1
# No tree net reaches further than the pitch (um) from its driver.
export NPRACH_CLOCK_PITCH ?= 300
export NPRACH_CLOCK_REPEATER ?= sky130_fd_sc_hd__clkinv_16
# Tile size in um, rounded to powers of two along the band and the channels
export NPRACH_CLOCK_TILE ?= 230
# Leaf clusters (sinks, estimated load in fF), and the groups of leaves and
# of group drivers on one driver (count, load in fF)
export NPRACH_CLOCK_LEAF ?= 20 80
export NPRACH_CLOCK_GROUP ?= 4 80
# Balancing rounds before legalization, and the delay in ns of one clkbuf_2
# pad at the slow corner
export NPRACH_CLOCK_PAD_ROUNDS ?= 3
export NPRACH_CLOCK_PAD_NS ?= 0.2
# Legalization's reach after the tree in um (x y), empty for the default. The
# foot of a channel fills with the south pins' registers, the tree and hold
# buffers, so cells may move along the channel, as on the revised outline
# (trials fD to fH ran with it).
export NPRACH_DPL_MAX_DISPLACEMENT ?= 230 700
export POST_CTS_TCL = $(NPRACH_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Repair runs after the tree and again with global-route parasitics.
export SKIP_INCREMENTAL_REPAIR = 0
# Iterations of repair_timing after global route (flow/grt_pre.tcl): route-9
# gained nothing after iteration 410 of 1,310.
export NPRACH_REPAIR_ITERATIONS ?= 500
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.08
export SKIP_REPORT_METRICS = 1

# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met2
# Global route's adjustments on met1 to met4: the platform's 0.2 on met1 and
# met2, where pin access lives, and 0.1 on met3 and met4, which carry the
# band's long east-west and the channels' north-south wires.
export NPRACH_LAYER_ADJUSTMENT ?= 0.2 0.2 0.1 0.1
export PRE_GLOBAL_ROUTE_TCL = $(NPRACH_ROOT)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(NPRACH_ROOT)/flow/grt_post.tcl
# Global route overflows over the macro row (Design review, F5). It goes on to
# detailed routing, so that every later check runs, and the overflow stays a
# listed miss.
# 100 congestion iterations: trial fH's database overflowed 5,872 after
# them against 9,950 after 30 (runs/unit_channels.rst), and route-7 6,073
# against route-6's 10,170; the route took 52 minutes at 8 threads in
# route-7, against 8 for 30 iterations in route-6 (runs/route7_base.rst).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose -allow_congestion
# Detailed routing is bounded to iterations 0 to 11. On route-11's clean
# global route the count fell from 51,237 to 2,250 in five iterations and to
# 748 in twelve, the last two taking 15 minutes each; 676 of the 772 left
# after ten lay on met3 and met4 at the SRAMs' pin edges (route-11's
# record). The repair stage after routing routes every net on an SRAM pin
# again, with its own bound.
export DETAILED_ROUTE_END_ITERATION ?= 12

# Antennas are repaired by the hook above, with a ratio margin, in as many
# rounds as NPRACH_ANTENNA_ROUNDS gives. Each repair after detailed routing
# would route the whole design again, so it is done at global route only. It
# was off while global route overflowed, since the incremental route of the
# nets that got diodes then ran over 40 minutes without output on route-4 and
# route-5 (runs/route5_base.rst). Route-11's clean global route left 565 nets
# over the rule with it off.
export NPRACH_ANTENNA_ROUNDS ?= 5
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT =

# REPAIR AFTER ROUTING
# flow/eco.tcl repairs slew, capacitance and hold on the routed database with
# extracted parasitics, legalizes the new and resized cells, routes their nets
# again and writes 5_2_eco.odb, before the filler cells.
export PRE_FILLCELL_TCL = $(NPRACH_ROOT)/flow/eco.tcl
export NPRACH_ECO_ITERATIONS ?= 100
export NPRACH_ECO_ROUTE_ITERATIONS ?= 9
export NPRACH_ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export NPRACH_ECO_LAYER_ADJUSTMENT ?= 0 0 0 0

# RUN OPTIONS
export NPRACH_CELL_AREA_UM2 ?=
