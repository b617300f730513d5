# DESIGN
export DESIGN_NAME = btx
export DESIGN_NICKNAME = btx
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= build/flow
export FLOW_VARIANT ?= base

# SOURCES
# slang reads every file at once, so packages need no order beyond coming first.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The layout is closed at the 128 MHz grade's period and signed off under both grades
# (signoff/btx.toml at 8.68 ns, signoff/btx128.toml at 7.8125 ns).
export SDC_FILE = flow/btx128_func.sdc
export BTX_SDC = $(abspath $(SDC_FILE))

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# PARASITICS
# The kit's extraction rules are nominal. Sign-off times the slow corner with 1.12 and the fast corner
# with 0.88 times the extracted capacitance and keeps the resistance (run r11c), and both the
# flow's estimates (flow/set_rc.tcl) and its extracted wires (flow/corner_spef.tcl) follow it.
export BTX_SLOW_CAP_SCALE = 1.12
export BTX_FAST_CAP_SCALE = 0.88
export LAYER_PARASITICS_FILE = flow/set_rc.tcl

# The clock-gate wrapper instantiates sg13g2_slgcp_1, so only that cell leaves the platform's list.
# override keeps the platform's later += from putting it back.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# SYNTHESIS
# Modules are mapped one by one and the netlist is flattened when OpenROAD links it.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
# The mapping target stays at the 115.2 MHz grade's period, so that every unit whose RTL did not
# change maps as in release 1.1; the 128 MHz grade closes by the RTL's seed step, the SRAM clock
# lead and sizing.
export ABC_CLOCK_PERIOD_IN_PS = 8680
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# flow/floorplan.py writes the outline and the macro, pin and blockage script from the netlist.
# The ECO variant reads the floorplan of the layout that it changes.
BTX_LAYOUT_VARIANT ?= $(FLOW_VARIANT)
FLOORPLAN_DIR = $(WORK_HOME)/floorplan/$(BTX_LAYOUT_VARIANT)
-include $(FLOORPLAN_DIR)/btx_floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/btx_floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACE_HALO = 20 20
export MAKE_TRACKS = flow/make_tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_FLOORPLAN_TCL = flow/floorplan_post.tcl

# PLACEMENT
# At 0.60 the placer had no white space left (GPL-0076: all fillers removed) and filled the pockets
# beside the bank block. flow/global_place_pre.tcl derives the datapath region from this figure.
export PLACE_DENSITY = 0.70
# The flow's port buffers serve the outputs only. Each input gets its buffer at the pin after
# global placement (flow/pin_buffers.tcl), where the placer cannot pull it towards the loads.
export BUFFER_PORTS_ARGS = -outputs
# Repair keeps slew 40% and capacitance 20% inside the limits at every stage, because on the long
# parallel Metal5 runs along the bank channel sign-off found 1.5 times the flow's estimated slew.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20
export PRE_GLOBAL_PLACE_TCL = flow/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = flow/detail_place_post.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = flow/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
# Run r08 missed hold by 10 ps at an SRAM read enable with a margin of 0.03 ns.
export HOLD_SLACK_MARGIN = 0.08
# Setup margin of the functional pass after the tree, which lifts the weak arithmetic stages by
# sizing alone. At 2.5 ns the stages spread over 1.04 ns at global routing (stage balance on a
# trial from run r08's placement), and the branch filters lose about 0.7 ns more to extraction.
# The flow times the 128 MHz grade, whose period is 0.8675 ns shorter. At 1.63 ns, the same paths
# as at 2.5 ns in release 1.1, the stages spread over 1.513 ns on run r20's routed design, from
# horner_stage4 (+2.136 ns at 8.68 ns) to horner_stage2 (+3.649 ns), over the limit of 1.5 ns. At
# 2.0 ns the pass also lifts the stages that routing leaves 0.4 ns under the old margin.
export BTX_STAGE_MARGIN = 2.0

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_pre.tcl
# The flow's own antenna pass has no margin, so flow/global_route_post.tcl repairs instead.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/global_route_post.tcl
# Metal1 carries the rails and cell pins, TopMetal1 the supply straps, and TopMetal2 belongs to the chip.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Hold and slew misses left on the routed design are mended in the router's session, on
# extracted wires (flow/detail_route_post.tcl).
export POST_DETAIL_ROUTE_TCL = flow/detail_route_post.tcl
export BTX_ROUTE_HOLD_MARGIN = 0.05
export BTX_ROUTE_SLEW_MARGIN = 20
export BTX_ROUTE_STAGE_SPREAD = 1.3

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
