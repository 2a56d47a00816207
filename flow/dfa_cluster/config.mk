export DESIGN_NAME = dfa_cluster
export DESIGN_NICKNAME = dfa_cluster
export PLATFORM = asap7

RTL_DIR ?= rtl
export VERILOG_FILES = $(RTL_DIR)/dfa_pkg.sv $(RTL_DIR)/dfa_sync.sv $(RTL_DIR)/dfa_clock_gate.sv \
  $(RTL_DIR)/dfa_trans_bank.sv $(RTL_DIR)/dfa_class_map.sv \
  $(sort $(wildcard $(RTL_DIR)/dfa_lane*.sv $(RTL_DIR)/dfa_cluster*.sv))
export SDC_FILE = constraints/dfa_cluster_func.sdc
export DESIGN_SDC = $(SDC_FILE)
export FLOW_LIB = flow/lib

# libraries
# Synthesis maps at the slow corner, and the rest of the flow repairs against both slow and fast.
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner serves only the abstract's third view, which sign-off reads for power
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/rc.tcl
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
# The outline is the die, derived from these two sizes. They put the placed cells, taps and macros at 56% of the core,
# and keep the engine a 2:1 rectangle (width = 2 x height - 44 um).
export CLUSTER_WIDTH ?= 163
export CLUSTER_HEIGHT ?= 103.5
# two rows of margin keep the edge rails and their vias inside the die
export CORE_MARGIN = 0.54
export DIE_AREA = 0 0 $(CLUSTER_WIDTH) $(CLUSTER_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
  $(shell awk 'BEGIN { print $(CLUSTER_WIDTH) - $(CORE_MARGIN), $(CLUSTER_HEIGHT) - $(CORE_MARGIN) }')
export TILE_GAP = 24.0
export CLASS_MAP_KEEP_OUT = 2.0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = flow/dfa_cluster/setup.tcl
export MACRO_PLACEMENT_TCL = flow/dfa_cluster/floorplan.tcl
export PDN_TCL = flow/dfa_cluster/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = flow/dfa_cluster/pins.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/dfa_cluster/fences.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/dfa_cluster/scan.tcl
export POST_GLOBAL_PLACE_TCL = flow/dfa_cluster/unfence.tcl
export PRE_RESIZE_TCL = flow/dfa_cluster/resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/supply.tcl

# clock tree and repair
# Gated leaf nets get no non-default rule, because the router gave it up net by net and restarted each time.
# Most gated nets drive ten flops (the log's 256 entry clocks), and the builder gives every gated net a root and two
# sink buffers of the root and sink type: with BUFx16f for both (the builder's pick from the wider list of run 020)
# that was 1,176 BUFx16f, 377 um2 or a tenth of the cells' area, and 107 of them filled the top of lane 2's tile,
# where run 020's detailed routing stalled. Roots are BUFx8 and sinks BUFx4.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx8_ASAP7_75t_L \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = flow/dfa_cluster/sram_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/dfa_cluster/clock.tcl
export HOLD_SLACK_MARGIN = 8
# Repair keeps 20% of Liberty's slew limit in hand, as the ECO does. Without it the ECO of run 021 split the log's
# high-fanout compare nets at the top of lane 2's tile with 29 buffers, and its route stopped at 818 violations,
# most of them on those nets.
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = flow/dfa_cluster/global_route.tcl

# With the full windows padded, the stock repair's last incremental route stopped on two gcells one track over at the
# top of lane 2's tile (GRT-0232, run 020c). The repair runs in the project's own step instead, as at the top, whose
# incremental routes accept them for detailed routing to clear (run 020e: global route met, 199 router markers left
# in that window after 18 passes).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/global_route_repair.tcl
