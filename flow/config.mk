PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT

export DESIGN_NAME = octant_concentrator
export DESIGN_NICKNAME = octant_concentrator
export PLATFORM = sky130hd
export NUM_CORES = 6

# SRAM views: typical Liberty for both corners, LEF with antenna gate areas
SRAM_VIEWS = $(WORK_HOME)/platform
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# repair at both corners
CELL_LIBRARY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBRARY)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBRARY)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# scan_en and test_mode stay free in the flow's reading of the constraints, so
# that their nets, which reach every scan flop and clock mux, get buffered
export FLOW_SCAN_FREE = 1

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc

# floorplan
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
# Synthesis buffers are removed at the floorplan, in place of a timing repair
# without wires, which spent its time on the unbuffered scan and reset nets.
export REMOVE_ABC_BUFFERS = 1
export OUTLINE_CELL_AREA = 840000
export OUTLINE_UTILIZATION = 46
export OUTLINE_ASPECT = 1.4
export OUTLINE_MARGIN_ROWS = 4
export KEEPOUT_SIZE = 200
export MACRO_CHANNEL = 60
export MACRO_ROW_HALO = 7
export MACRO_CHANNEL_BLOCKAGES = 1
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/outline.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/post_floorplan.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/post_pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement
export PLACE_DENSITY = 0.5
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/pre_detail_place.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
# core_clk hangs from a hand-placed trunk; pre_cts.tcl adds -clk_nets for the nets below it
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 100
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# Each round of antenna repair after detailed routing routes the block again
# (about 25 minutes). Run 09's rounds inserted 151, 2, 1, 1 and 1 diodes and
# run 08's 265, 24, 6 and 5, so two rounds are kept; sign-off's antenna check
# judges what is left.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
