export DESIGN_NAME = dfa_engine
export DESIGN_NICKNAME = dfa_engine
export PLATFORM = asap7

# The cluster enters as its abstract, so its own sources stay out. Its Liberty cell has no LANES parameter, so slang
# warns that it drops the top's LANES override (undefined-param-override) and the netlist's cluster instances carry
# no parameter. The cluster's view must therefore be built at the top's LANES.
RTL_DIR ?= rtl
CLUSTER_SOURCES = $(wildcard $(RTL_DIR)/dfa_cluster*.sv $(RTL_DIR)/dfa_lane*.sv) $(RTL_DIR)/dfa_trans_bank.sv $(RTL_DIR)/dfa_class_map.sv
export VERILOG_FILES = $(filter-out $(CLUSTER_SOURCES), $(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = constraints/dfa_engine_func.sdc
export DESIGN_SDC = $(SDC_FILE)
# the scan-shift constraints, for the flow's second hold pass (flow/lib/repair.tcl)
export SHIFT_SDC = constraints/dfa_engine_shift.sdc
export FLOW_LIB = flow/lib

# cluster abstract, one Liberty view for each corner
# the cluster's final database is the ECO variant's; early runs take the placed base variant
CLUSTER_VARIANT ?= eco
CLUSTER_RESULTS = build/dfa_cluster/results/asap7/dfa_cluster/$(CLUSTER_VARIANT)
export CLUSTER_LEF = $(CLUSTER_RESULTS)/dfa_cluster.lef

# libraries
# Synthesis maps at the slow corner, and the rest of the flow repairs against both slow and fast.
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(CLUSTER_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $(CLUSTER_RESULTS)/dfa_cluster_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(CLUSTER_RESULTS)/dfa_cluster_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(CLUSTER_RESULTS)/dfa_cluster_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/rc.tcl
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = flow/dfa_engine/canonicalize.tcl
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
# The die follows the cluster's outline, as its abstract gives it: a west column, two cluster columns with a channel,
# and an east strip.
CLUSTER_WIDTH = $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(CLUSTER_LEF) 2>/dev/null)
CLUSTER_HEIGHT = $(shell awk '$$1 == "SIZE" { print $$4; exit }' $(CLUSTER_LEF) 2>/dev/null)
export WEST_COLUMN = 85
export CHANNEL = 10
export EAST_STRIP = 15
export CORE_MARGIN = 0.54
export TOP_WIDTH = $(shell awk 'BEGIN { print $(WEST_COLUMN) + 2 * $(CLUSTER_WIDTH) + $(CHANNEL) + $(EAST_STRIP) + 2 * $(CORE_MARGIN) }')
# one row more than the clusters need, because the rows snap down to whole rows
export TOP_HEIGHT = $(shell awk 'BEGIN { print 2 * $(CLUSTER_HEIGHT) + $(CHANNEL) + 3 * $(CORE_MARGIN) }')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
  $(shell awk 'BEGIN { print $(TOP_WIDTH) - $(CORE_MARGIN), $(TOP_HEIGHT) - $(CORE_MARGIN) }')
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = flow/dfa_engine/setup.tcl
export MACRO_PLACEMENT_TCL = flow/dfa_engine/floorplan.tcl
export PDN_TCL = flow/dfa_engine/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
# The egress strip's fence holds the egress stage, whose arrival registers are pulled towards the west column. Its
# overflow swings between 0.3 and 0.9 while the rest spreads, and at the stock step bound of 1.05 the placer's
# divergence check stopped global placement at iteration 200 (GPL-0307, run 022, and at 1.04 too); with 1.03 it
# converged.
export MAX_PLACE_STEP_COEF = 1.03
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = flow/dfa_engine/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/dfa_engine/scan.tcl
export POST_GLOBAL_PLACE_TCL = flow/dfa_engine/global_place.tcl
export PRE_RESIZE_TCL = flow/dfa_engine/resize.tcl
# repair buffers left over a macro are spread over the rows before legalisation, with TOP_CHANNEL_RELIEF=1 (run 030)
export PRE_DETAIL_PLACE_TCL = flow/dfa_engine/spread.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/supply.tcl
# Repair puts buffers on long wires where the Steiner tree runs, which can be on a cluster, and the nearest free row
# can be 80 um away, beyond the placer's default reach of 100 rows.
export DETAIL_PLACEMENT_ARGS = -max_displacement {3000 400}

# clock tree and repair
# The clusters' clock pins stay on the builder's macro tree, balanced by the insertion delay of their views. The SRAMs
# join the register tree after it is built, as in the cluster. Sink clusters of 20 flops in 30 um, as in the cluster,
# left leaf buffers at the far end of long branch nets, with up to 130 ps of wire delay at FF. That delay barely
# scales between corners, so the registers arrived late against the clusters at FF and hold repair ran out of moves.
# The builder's own clusters, with buffers every 50 um, met hold at both corners after repair.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -distance_between_buffers 50 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export PRE_CTS_TCL = flow/dfa_engine/sram_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/dfa_engine/clock.tcl
export HOLD_SLACK_MARGIN = 8
# hold repair may give up this much setup slack, in ps, which a setup pass after it takes back (flow/lib/repair.tcl)
export HOLD_SETUP_ALLOWANCE = 30
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# routing
# Signals use M1 to M7. M8 and M9 carry the mesh only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/dfa_engine/global_route.tcl
# A few gcells stay one track over in the channels, which detailed routing clears, so global routing accepts them
# and the repair at this stage runs in the project's own step.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/global_route_repair.tcl
# Detailed routing stops after its 17th pass. Run 023 reached 2 markers by the 16th pass (45 minutes) and 1 by the
# 32nd, and then spent over 35 minutes in its 49th pass on that one; the ECO's detailed route, which follows, clears
# what is left.
export DETAILED_ROUTE_END_ITERATION = 17

# layout
# The cluster's own GDS is merged in, and the SRAMs are abstracts without layout.
export ADDITIONAL_GDS = $(CLUSTER_RESULTS)/6_final.gds

# power for IR analysis, in mW per macro: 5 for fakeram_256x128 and 3 for fakeregfile_64x64
export SRAM_POWER_MW = fakeram_256x128 5.0 fakeregfile_64x64 3.0
