# DESIGN
export DESIGN_NAME = stettler
export DESIGN_NICKNAME = stettler
export PLATFORM = asap7

export VERILOG_FILES ?= $(sort $(filter-out rtl/models/%,$(wildcard rtl/*.sv)))
export SDC_FILE ?= constraints/func.sdc
export FLOW_SCRIPTS = $(dir $(DESIGN_CONFIG))
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The SDC leaves scan_en free, so shift paths get timed and repaired too
export SCAN_EN_FREE = 1

# The project's own reports replace the stock metrics, which take half a minute a stage
export SKIP_REPORT_METRICS = 1

export MACRO_NAMES = fakeram7_64x256 fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# LVT is the base flavour, so flops, ties and clock buffers come from it
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# M8 and M9 resistance, clock wire estimate
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)layer_rc.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# Our own synthesis script names each flip-flop after the bit it drives
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)synth.tcl
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)core_size.tcl
# The outline is frozen at the size that the second pass's synthesis gave at 46% and 1.5
export CORE_SIZE_UM = 267.246 178.200
export CORE_START_UTILIZATION = 0.46
export CORE_ASPECT = 1.5
export CORE_MARGIN_UM = 2.16
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)floorplan.tcl
# Rows stop 1 um beside and 2 um above or below a macro, so the channels keep rows over 14 um wide
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)pdn.tcl

# GLOBAL PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)scan_stitch.tcl
export SCAN_CHAINS = 16
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)io.tcl
# Bus pins sit in bit order in one group each, spread to every fourth M4 track
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)supply_connect.tcl

# DETAILED PLACEMENT
# repair_design leaves 15% of the slew limit spare: routed wires came out up to 7.4% over the
# placement estimate on the candidate selector's wide fan-outs
export SLEW_MARGIN = 15
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)supply_connect.tcl

# CLOCK TREE
# The SRAM clock pins are taken off the net before the tree and tapped ahead of their registers after it
export PRE_CTS_TCL = $(FLOW_SCRIPTS)cts.tcl
# Branches are balanced after the tree by our own pass, so no dummy loads
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)post_cts.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export CTS_DELAY_CELL = BUFx2_ASAP7_75t_L
export CTS_CLOCK_SLEW_PS = 45
export CTS_LEAF_BIN_UM = 20
export CTS_LEAF_REACH_UM = 40
export CTS_LEAF_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BRANCH_TOLERANCE_PS = 10
export CTS_BRANCH_TARGET_PERCENTILE = 75
export CTS_BRANCH_MAX_FANOUT = 8
# Port registers within 25 ps of the mean arrival, against sign-off's 5% of the period (44 ps)
export PORT_CLOCK_WINDOW_PS = 25
export SRAM_CLOCK_LEAD_PS = 40
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_STAGE_PS = 25
export SRAM_CLOCK_REPEATER_UM = 40
export SRAM_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# Hold uncertainty for the repair of SRAM inputs and port-capturing registers, against the SDC's 8 ps
# (flow/hold_margins.tcl gives the reason)
export HOLD_PIN_UNCERTAINTY_PS = 24

# GLOBAL ROUTE
# The M7 bands are obstructions from the floorplan, so no signal enters them
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)global_route.tcl
# Near the slew limit, nets over 64 loads gained up to 45% slew from global to detailed routing,
# smaller nets at most 15%
export LOAD_SPLIT_FANOUT = 64
export LOAD_SPLIT_GROUP = 32
export LOAD_SPLIT_BUFFER = BUFx4_ASAP7_75t_L

# DETAILED ROUTE
# Decaps would go in after routing, where they can break spacing to wires, so the rows are filled
# with plain fillers only
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# FINISH
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)final.tcl

# ECO
# The hold ECO swaps cells on the paths of the last hold misses to the RVT flavour of the same
# footprint, so the ECO variant alone loads that flavour (flow/eco.tcl gives the reason).
ifeq ($(FLOW_VARIANT),eco)
export ASAP7_USE_VT = LVT SLVT RVT
endif
# Hold target of the ECO at each sign-off corner, and the setup slack that a swap must leave
export ECO_HOLD_TARGET_PS = 3
export ECO_SETUP_FLOOR_PS = 10

# VIEWS
