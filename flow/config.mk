# ORFS settings for Limonite on sky130hd, run from the repository root

export DESIGN_NAME = limonite
export DESIGN_NICKNAME = limonite
export PLATFORM = sky130hd
export NUM_CORES = 12

export PDK_ROOT ?= /opt/pdk
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# views
# The LEF and Liberty copies under build/views come from 'make views': antenna
# gate area on the SRAM inputs, and no 0.04 ns slew limit on their pins.
VIEWS = $(abspath build/views)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(VIEWS)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEWS)/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(macro).gds)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# constraints
# The flow reads the functional constraints with scan_enable free.
export SDC_FILE = $(abspath constraints/flow.sdc)
export LIMONITE_SDC = $(SDC_FILE)

# synthesis
export VERILOG_FILES = $(abspath rtl/limonite_pkg.sv $(filter-out rtl/limonite_pkg.sv,$(sort $(wildcard rtl/*.sv))))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 12195
# The ACS recursion sets the clock: the delay script of ABC_AREA, prefix adders
# from Yosys in place of the platform's ripple map, and no ABC pass inside synth.
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# floorplan
# Bands and channels follow the macro pin plan: a north band for the register
# file and the north row's read registers, a south band for the south row's,
# 90 um channels between columns and logic at the west end beside the samples.
export FLOW_DIR = $(abspath flow)
# release 1.0's core (um), which the outline keeps (flow/floorplan.tcl)
export FLOORPLAN_CORE_OUTLINE = 3055.78 1912.16
export NORTH_BAND_UM = 100
export SOUTH_BAND_UM = 80
export SPINE_MINIMUM_UM = 700
export WEST_ZONE_UM = 150
export MACRO_CHANNEL_UM = 90
export MACRO_HALO_UM = 10
export TAP_DISTANCE = 14
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/fence.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Every flop becomes its scan twin here, ahead of the fence and placement.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MAX_ROUTING_LAYER = met4

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
# The chains are stitched here on the final global placement, each port beside its chain's end.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PLACE_DENSITY = 0.60
# The placer's own congestion passes took two thirds of placement and still ended
# over target, so congestion is judged at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0

# repair and legal placement
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# clock tree
# The clk trunk is built in the hook, and the builder grows the trees below its
# taps and below every clock gate. Taps hold 400 sinks or fewer, trunk repeaters
# stand at most 700 um apart, and a leaf is a clkbuf_8 with up to 20 sinks
# within 80 um, split in the hook where it passes 70 fF (0.13 ns of slew at tt).
# The builder's segments keep to the trunk's slew and load (ns, pF). The hook
# appends the nets to CTS_ARGS.
export CTS_TAP_SINKS = 400
# A clock gate's registers beyond this reach (um) get a copy of the gate, each at
# its group, and a group has at least the given number of registers.
export CTS_GATE_REACH = 300
export CTS_GATE_MIN_SINKS = 16
# Balancing of the subtrees' roots: passes of each phase, the most delay buffers
# in front of one root, and their cell.
export CTS_BALANCE_PASSES = 3
export CTS_DELAY_BUFFERS = 24
export CTS_DELAY_BUFFER = sky130_fd_sc_hd__clkbuf_2
# A feed more than this reach (um) from its cell gets a line of buffers at most
# the spacing apart (um), so that no tree net carries a long wire, and a tree net
# takes at most the given number of such feeds.
export CTS_FEED_REACH = 80
export CTS_FEED_SPACING = 300
export CTS_FEED_BUFFER = sky130_fd_sc_hd__clkbuf_8
export CTS_FEED_LOADS = 8
# delay counted for each buffer of a reach line (ns at ss) when feeds are scored
export CTS_FEED_STAGE = 0.25
export CTS_TRUNK_BUFFER_DISTANCE = 700
export CTS_TRUNK_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_TAP_BUFFER = sky130_fd_sc_hd__clkbuf_4
export CTS_MAX_SLEW = 0.3
export CTS_MAX_CAP = 0.15
export CTS_LEAF_CAP = 0.07
# clock-net slew on placement parasitics at the slow corner, above which a clock
# driver is sized up (flow/cts_repair.tcl, "Clock nets over their slew"): sign-off
# allows 0.75 ns at ss, and 150 ps at tt on register clock pins
export CTS_NET_SLEW = 0.45
export CTS_LEAF_SLEW = 0.25
# a register farther than this (um) from its leaf driver gets a leaf of its own
export CTS_LEAF_REACH = 150
# the most (ns) that an SRAM clock pin is aimed off its clock's mean at ss
export CTS_SRAM_SPREAD = 0.25
export CTS_LEAF_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 80 -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8
export CTS_BUFFER_ARGS = -root_buf sky130_fd_sc_hd__clkbuf_8 -buf_list "sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8" -dont_use_dummy_load -apply_ndr none
export CTS_ARGS = $(CTS_LEAF_ARGS) $(CTS_BUFFER_ARGS)
# The stock repair after the tree runs before the port budgets can follow it, so
# the hook reads the constraints again and repairs setup and hold itself.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
export ROUTE_ADJUST_MET1 = 0.5
export ROUTE_ADJUST_MET2 = 0.4
export ROUTE_ADJUST_MET3 = 0.2
export ROUTE_ADJUST_MET4 = 0.15
# Antennas are repaired in the hook, with a ratio margin that the stock call lacks.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# Slew and capacitance repair after the diodes, with margins for extraction
export GRT_SLEW_MARGIN = 30
export GRT_CAP_MARGIN = 20

# detailed routing and fill
export USE_FILL = 1

# closure ECO on the routed design
# Extraction uses the kit's RC rules of each timing corner and the cut
# resistances of its nominal technology LEF (flow/rc_corner.tcl), as sign-off
# timing does, so the margins only keep repaired pins off the limit through
# legalization and routing.
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_HOLD_MARGIN = 0.05
export ECO_ROUNDS = 3
export ECO_OUTPUT = 5_4_eco.odb
