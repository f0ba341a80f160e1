export DESIGN_NAME = ncp_rx
export DESIGN_NICKNAME = ncp_rx
export PLATFORM = asap7

export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export VERILOG_FILES = $(FLOW_NETLIST)
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# RVT and LVT, the slow corner for timing and the fast one for hold
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = WC BC
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# the kit's SRAM flavour, which the threshold stage gives the storage flip-flops after routing.
# Its Liberty joins only the sessions after that stage (FLOW_STORAGE_VT), because the floorplan's
# repair swaps thresholds without the dont-use list and took 80,000 cells to it. It stays out of
# ASAP7_USE_VT, which would also add its fill cells.
export STORAGE_VT_WC_LIBS = $(if $(FLOW_STORAGE_VT),$(subst PLACEHOLDERVT,SRAM,$(WC_NLDM_LIB_FILES_T)))
export STORAGE_VT_BC_LIBS = $(if $(FLOW_STORAGE_VT),$(subst PLACEHOLDERVT,SRAM,$(BC_NLDM_LIB_FILES_T)))
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(STORAGE_VT_WC_LIBS) $(SRAM_LIB)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(STORAGE_VT_BC_LIBS) $(SRAM_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SRAM_220121a.gds
export ADDITIONAL_LIBS = $(SRAM_LIB)

# floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)power_sources.tcl
export POWER_SOURCES_FILE = $(FLOW_BUILD)/sources.toml
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)report_place.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree, with timing repair after it in POST_CTS_TCL
export PRE_CTS_TCL = $(FLOW_DIR)clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)clock_tree_post.tcl
export CLOCK_TREE_SDC = $(FLOW_SDC)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_inverters -apply_ndr none -max_skew 40 \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
export HOLD_SLACK_MARGIN = 5

# routing: the clock trunk on M6 and M7
export MIN_CLK_ROUTING_LAYER = M6
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)port_shapes.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)layer_rc.tcl

export NUM_CORES = $(FLOW_THREADS)
export OR_SEED = 1
