NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= rtl

# The platform overwrites DONT_USE_CELLS in its own config, so it is given here. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"
# Each level keeps its own thread count, since a run repeats exactly only at the same count: six for the cluster
# (run 006 was routed on six), twelve for the top, whose detailed route is most of its run.
CLUSTER_NUM_CORES ?= 6
CLUSTER = $(ORFS) NUM_CORES=$(CLUSTER_NUM_CORES) DESIGN_CONFIG=flow/dfa_cluster/config.mk WORK_HOME=build/dfa_cluster
# The cluster's stages read both sides of its budgets, so that hold and slew repair happen before routing and the ECO
# stage, its last, has little left to route. With the late side alone up to routing (DFA_LATE_BUDGETS_ONLY, runs 019
# and 020) the ECO of run 021 added 261 cells at the top of lane 2's tile and its route kept 818 violations.
CLUSTER_FLOW = $(CLUSTER)
# The placement stages repair slew against Liberty's limit alone, and the 20% margin of the cluster's configuration
# holds from the tree step on: the signed-off database (run 021d) was placed so (run 020) before the margin was set.
CLUSTER_PLACE = $(CLUSTER_FLOW) SLEW_MARGIN=
TOP_NUM_CORES ?= 12
TOP = $(ORFS) NUM_CORES=$(TOP_NUM_CORES) DESIGN_CONFIG=flow/dfa_engine/config.mk WORK_HOME=build/dfa_engine \
  CLUSTER_EDGE_KEEPOUT=$(CLUSTER_EDGE_KEEPOUT) TOP_CHANNEL_RELIEF=$(TOP_CHANNEL_RELIEF)
# The cluster's layout ends in the ECO stage (scripts/eco.mk), whose flow variant holds the final database that the
# views, the top and the sign-off run read. The stages up to routing stay in the base variant.
CLUSTER_VARIANT ?= eco
CLUSTER_BASE = build/dfa_cluster/results/asap7/dfa_cluster/base
CLUSTER_RESULTS = build/dfa_cluster/results/asap7/dfa_cluster/$(CLUSTER_VARIANT)
# The top's layout ends in its sixth ECO round (variant eco6); its stages up to routing stay in the base variant.
TOP_BASE = build/dfa_engine/results/asap7/dfa_engine/base
TOP_VARIANT ?= eco6
TOP_RESULTS = build/dfa_engine/results/asap7/dfa_engine/$(TOP_VARIANT)

# KLayout's DEF reader folds a wire's end segment that is shorter than half the wire width into the segment before
# it, and the metal that OpenDB draws past their common point is then missing from the GDS. The merge log names
# every wire folded that way, so a GDS is refused when its log names one.
stream_check = test -s $(1) && ! grep -H 'Joining path' $(1)

LEVEL ?= dfa_cluster
STAGE ?= 3_3_place_gp

.PHONY: all synth-cluster floorplan-cluster place-cluster cluster route-cluster final-cluster signoff-cluster
.PHONY: abstract-cluster cluster-views
.PHONY: synth-top floorplan-top place-top top route-top final-top signoff-top ci-flow check-floorplan check-floorplan-negative images clean
.PHONY: check-layout-targets check-layout-targets-negative handoff handoff-check handoff-check-negative port-clocks signoff
.PHONY: ci ci-model ci-engine ci-cluster ci-layout lint lint-negative

# a view that a failed session left half written must not pass for a finished one
.DELETE_ON_ERROR:

all: top

# cluster
synth-cluster: lint
	$(CLUSTER_PLACE) synth

# ORFS has no rule for 2_1_floorplan.sdc, which its floorplan target needs, so that step is made first
floorplan-cluster: lint
	$(CLUSTER_PLACE) 2_1_floorplan
	$(CLUSTER_PLACE) floorplan

place-cluster: lint
	$(CLUSTER_PLACE) 2_1_floorplan
	$(CLUSTER_PLACE) floorplan
	$(CLUSTER_PLACE) $(CLUSTER_BASE)/3_3_place_gp.odb

cluster: place-cluster
	$(CLUSTER_PLACE) place
	$(CLUSTER_FLOW) cts

route-cluster: cluster
	$(CLUSTER_FLOW) route

# The ECO repairs the routed database's data slews and moves far registers to a nearer clock leaf (runs/019). With
# both budgets in the main flow the routed database meets hold within a few ps, so the ECO repairs hold below 3 ps
# only: in run 021d that was 18 cells, which routed clean, where a margin of 10 ps added 131 and its route kept 38
# violations. It is redone only when the routed database or the ECO's own scripts and constraints are newer than its
# database.
CLUSTER_ECO_ODB = build/dfa_cluster/results/asap7/dfa_cluster/eco/6_final.odb

final-cluster: route-cluster
	$(CLUSTER_FLOW) finish
	$(call stream_check,build/dfa_cluster/logs/asap7/dfa_cluster/base/6_1_merge.log)
	$(MAKE) --no-print-directory $(CLUSTER_ECO_ODB)

$(CLUSTER_ECO_ODB): $(CLUSTER_BASE)/6_final.odb flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/clock_sinks.tcl \
  flow/lib/port_buffers.tcl flow/lib/eco_repairs.tcl flow/dfa_cluster/eco_edits.tcl flow/dfa_cluster/eco_repair_edits.tcl \
  constraints/dfa_cluster_func.sdc
	$(MAKE) --no-print-directory eco-cluster ECO_HOLD_MARGIN=3 ECO_SPEF_DIR=none ECO_CLUSTER_SCAN_MARGIN=$(CLUSTER_ECO_SCAN_MARGIN)

signoff-cluster: final-cluster
	signoff run signoff/dfa_cluster.toml -j $(NUM_CORES) --out build/signoff/dfa_cluster

# cluster views for the top, one corner a session
ABSTRACT_SOURCE ?= 6_final
# The six switches below are on in the layout; the first four at 0 give back run 026's (runs/030-channel-relief.rst),
# the last two at 0 give back run 031's (runs/031-clean-checkout-four-switches.rst).
# CLUSTER_VIEW_LIMITS gives the cluster views the pin limits of the hand-off views, so that the top's repair buffers the
# nets across the cluster pins and its sign-off checks them (run 028); CLUSTER_ECO_SCAN_MARGIN gives the cluster ECO's
# setup repair 650 ps of input delay on the clk scan inputs (run 028).
CLUSTER_VIEW_LIMITS ?= 1
CLUSTER_ECO_SCAN_MARGIN ?= 1
# CLUSTER_EDGE_KEEPOUT blocks M2 along the clusters' north and south edges and M3 along their east and west edges in
# the top's floorplan, two tracks wide (flow/dfa_engine/floorplan.tcl), against the M3 spacing markers that stopped
# run 028's first ECO round (run 029).
CLUSTER_EDGE_KEEPOUT ?= 1
# TOP_CHANNEL_RELIEF relieves the channel between the cluster rows, where run 030's probe of the first ECO round kept
# 63 of its 66 routing markers: the repair buffers that placement leaves off the rows are spread over the nearest rows
# with room before legalisation (flow/dfa_engine/spread.tcl), and global routing counts 40% fewer horizontal tracks in
# the channel (flow/dfa_engine/global_route.tcl) (run 030).
TOP_CHANNEL_RELIEF ?= 1
# CLUSTER_PORT_BUFFERS gives each cluster output whose driver stands far from its pin a buffer at the pin in the
# cluster's ECO (flow/lib/port_buffers.tcl), against the slew that flat timing read behind scan_out[10] (runs 030b, 032).
CLUSTER_PORT_BUFFERS ?= 1
# CLUSTER_VIEW_CHECKS writes the setup and hold checks of the cluster views' data inputs with the cluster's derates and
# as tables over the pin's transition (flow/lib/view_checks.tcl), against the 51 ps by which the engine's sign-off read
# setup from scan_in[71] better through the views than flat timing did (runs 030b, 032).
CLUSTER_VIEW_CHECKS ?= 1
CLUSTER_VIEWS = $(CLUSTER_RESULTS)/dfa_cluster.lef $(CLUSTER_RESULTS)/dfa_cluster_slow.lib \
  $(CLUSTER_RESULTS)/dfa_cluster_fast.lib $(CLUSTER_RESULTS)/dfa_cluster_typ.lib

abstract-cluster:
ifeq ($(CLUSTER_VARIANT),base)
	$(CLUSTER_PLACE) 2_1_floorplan
	$(CLUSTER_PLACE) floorplan
	$(CLUSTER_PLACE) $(CLUSTER_BASE)/$(ABSTRACT_SOURCE).odb
else
	$(MAKE) --no-print-directory final-cluster
endif
	$(MAKE) --no-print-directory cluster-views

cluster-views: $(CLUSTER_VIEWS)

$(CLUSTER_VIEWS) &: $(CLUSTER_RESULTS)/$(ABSTRACT_SOURCE).odb flow/dfa_cluster/abstract.tcl flow/lib/view_limits.py \
  flow/lib/view_checks.tcl flow/lib/view_checks.py constraints/dfa_cluster_func.sdc
	$(CLUSTER) FLOW_VARIANT=$(CLUSTER_VARIANT) run RUN_SCRIPT=flow/dfa_cluster/abstract.tcl ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEW_PIN_LIMITS=$(CLUSTER_VIEW_LIMITS) VIEW_CHECK_TABLES=$(CLUSTER_VIEW_CHECKS) \
	  CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow
	$(CLUSTER) FLOW_VARIANT=$(CLUSTER_VARIANT) run RUN_SCRIPT=flow/dfa_cluster/abstract.tcl ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEW_PIN_LIMITS=$(CLUSTER_VIEW_LIMITS) VIEW_CHECK_TABLES=$(CLUSTER_VIEW_CHECKS) \
	  CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast
	$(CLUSTER) FLOW_VARIANT=$(CLUSTER_VARIANT) run RUN_SCRIPT=flow/dfa_cluster/abstract.tcl ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEW_PIN_LIMITS=$(CLUSTER_VIEW_LIMITS) VIEW_CHECK_TABLES=$(CLUSTER_VIEW_CHECKS) \
	  CORNERS=typ RUN_LOG_NAME_STEM=abstract_typ

# top
synth-top: lint abstract-cluster
	$(TOP) synth

floorplan-top: synth-top
	$(TOP) 2_1_floorplan
	$(TOP) floorplan

place-top: synth-top
	$(TOP) 2_1_floorplan
	$(TOP) floorplan
	$(TOP) $(TOP_BASE)/3_3_place_gp.odb

top: place-top
	$(TOP) cts

route-top: top
	$(TOP) route

# The top's ECO repairs hold at FF, moves far registers to a nearer leaf and hangs late port registers higher, delays
# the reset synchronizers' asynchronous pins for removal in scan shift, and gives nets whose extracted slew is near
# the limit a strong driver (flow/dfa_engine/eco_edits.tcl). It extracts the routed database itself.
# Its hold margin is 5 ps. At 10 ps, for the 6.8 ps by which flat timing of the release run read hold at FF worse than
# the top's sign-off (u_cluster2/report_state[25] to u_sequencer.reported_state[11][4], -4.0 ps flat against +2.8 ps
# with the views), run 023's first round added 618 cells against 316 at 5 ps, most in the strip between the west
# SRAMs and the clusters, and its detailed route did not converge; flat hold out of the clusters is then left short.
TOP_ECO_HOLD_MARGIN = 5
TOP_ECO_ODB = build/dfa_engine/results/asap7/dfa_engine/eco/6_final.odb

TOP_ECO2_ODB = build/dfa_engine/results/asap7/dfa_engine/eco2/6_final.odb
TOP_ECO3_ODB = build/dfa_engine/results/asap7/dfa_engine/eco3/6_final.odb
TOP_ECO4_ODB = build/dfa_engine/results/asap7/dfa_engine/eco4/6_final.odb
TOP_ECO5_ODB = build/dfa_engine/results/asap7/dfa_engine/eco5/6_final.odb
TOP_ECO6_ODB = build/dfa_engine/results/asap7/dfa_engine/eco6/6_final.odb
TOP_ECO_PIN_TRIAL_ODB = build/dfa_engine/results/asap7/dfa_engine/eco_pin_trial/6_final.odb
TOP_ECO_INPUTS = flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/clock_sinks.tcl flow/lib/eco_repairs.tcl \
  flow/lib/macro_clocks.tcl flow/lib/removal_count.tcl flow/lib/reset_window.tcl flow/dfa_engine/eco_edits.tcl flow/dfa_engine/eco_repair_edits.tcl \
  flow/dfa_engine/global_route.tcl constraints/dfa_engine_func.sdc constraints/dfa_engine_shift.sdc

final-top: route-top
	$(TOP) finish
	$(call stream_check,build/dfa_engine/logs/asap7/dfa_engine/base/6_1_merge.log)
	$(MAKE) --no-print-directory $(TOP_ECO6_ODB)

$(TOP_ECO_ODB): $(TOP_BASE)/6_final.odb $(TOP_ECO_INPUTS)
	$(MAKE) --no-print-directory eco-top ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SPEF_DIR=none

# The second round starts from the first's routed result, whose extraction now holds the nets that the first added:
# the first round repairs on the extraction of the database before it, on which its new nets have no parasitics, and
# in a trial on run 022's routed database it routed setup 40 ps below what it saw, and slew over the limit on the
# input of a hold buffer that it had moved and of a buffer that it had raised. The second round leaves out the clock
# edits ahead of the repair, which the first has made, and the slew repair on global routes (flow/lib/eco.tcl).
# Its setup step raises buffers to BUFx16f: the first round's BUFx8 left run 023's paths from the sequencer's result
# slots to the egress arrival registers, 400 um across the die, at -65.9 ps at SS, behind BUFx8 stages of 120 to 175 ps.
$(TOP_ECO2_ODB): $(TOP_ECO_ODB) $(TOP_ECO_INPUTS)
	$(MAKE) --no-print-directory eco-top ECO_VARIANT=eco2 ECO_SOURCE_VARIANT=eco ECO_OWN_EDITS=0 ECO_REPAIR_DESIGN=0 \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SPEF_DIR=none ECO_SETUP_STRONG_BUFFER=BUFx16f

# The third round is the second's, with repeaters first on the long nets whose slew is over the bound
# (flow/dfa_engine/eco_repair_edits.tcl): run 023's second round rerouted a 200 um net from a BUFx8 onto more
# resistance, and it read 385.2 ps at SS at sign-off.
$(TOP_ECO3_ODB): $(TOP_ECO2_ODB) $(TOP_ECO_INPUTS)
	$(MAKE) --no-print-directory eco-top ECO_VARIANT=eco3 ECO_SOURCE_VARIANT=eco2 ECO_OWN_EDITS=0 ECO_REPAIR_DESIGN=0 \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SPEF_DIR=none ECO_SETUP_STRONG_BUFFER=BUFx16f ECO_LONG_NET_REPEATERS=1

# The fourth round gives its repair margins for the clusters' views (flow/dfa_engine/eco_repair_edits.tcl): after the
# third, flat timing of run 023 missed setup by 44.1 ps from scan_in[27] and scan_in[75] into the clusters' scan inputs,
# and hold by 1.9 ps at FF out of u_cluster1, where the top's sign-off through the views passed.
$(TOP_ECO4_ODB): $(TOP_ECO3_ODB) $(TOP_ECO_INPUTS)
	$(MAKE) --no-print-directory eco-top ECO_VARIANT=eco4 ECO_SOURCE_VARIANT=eco3 ECO_OWN_EDITS=0 ECO_REPAIR_DESIGN=0 \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SPEF_DIR=none ECO_SETUP_STRONG_BUFFER=BUFx16f ECO_VIEW_MARGINS=1

# The fifth round takes removal buffers out of the reset chains whose recovery at SS is short while their removal at
# FF in scan shift has room, puts repeaters on the nets into cluster pins whose slew is over the views' bound, and
# moves input buffers that stand far from their pins to the pins (flow/dfa_engine/eco_repair_edits.tcl): after the
# fourth, run 035's sign-off missed recovery by 19.0 ps at SS from rst_n and read u_cluster2/scan_en at 327 ps at SS
# against 288 ps, and its hand-off check read scan input setup 18.1 ps below the sign-off behind the long wires from
# the scan ports of u_cluster3 to their buffers.
$(TOP_ECO5_ODB): $(TOP_ECO4_ODB) $(TOP_ECO_INPUTS)
	$(MAKE) --no-print-directory eco-top ECO_VARIANT=eco5 ECO_SOURCE_VARIANT=eco4 ECO_OWN_EDITS=0 ECO_REPAIR_DESIGN=0 \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SPEF_DIR=none ECO_SETUP_STRONG_BUFFER=BUFx16f ECO_RESET_WINDOW=1 \
	  ECO_CLUSTER_PIN_REPEATERS=1 ECO_INPUT_BUFFERS_AT_PINS=1

# The sixth round, the last, repairs again on the fifth's extraction, on which the moved input buffers drive their
# long wires: run 035's fifth round routed hold at FF at -2.2 ps on its own extraction.
$(TOP_ECO6_ODB): $(TOP_ECO5_ODB) $(TOP_ECO_INPUTS)
	$(MAKE) --no-print-directory eco-top ECO_VARIANT=eco6 ECO_SOURCE_VARIANT=eco5 ECO_OWN_EDITS=0 ECO_REPAIR_DESIGN=0 \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SPEF_DIR=none ECO_SETUP_STRONG_BUFFER=BUFx16f

# A round on trial and not part of the layout treats every net across the cluster pins (flow/dfa_engine/eco_repair_edits.tcl):
# the clusters' views carried no transition limit then, and flat timing of run 024 read 211 pins at SS over 320 ps,
# all on such nets. Its trials, then named the fifth round, are recorded in runs/027-cluster-pin-slew-round.rst.
$(TOP_ECO_PIN_TRIAL_ODB): $(TOP_ECO4_ODB) $(TOP_ECO_INPUTS)
	$(MAKE) --no-print-directory eco-top ECO_VARIANT=eco_pin_trial ECO_SOURCE_VARIANT=eco4 ECO_OWN_EDITS=0 ECO_REPAIR_DESIGN=0 \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SPEF_DIR=none ECO_SETUP_STRONG_BUFFER=BUFx16f ECO_CLUSTER_PIN_SLEW=1

signoff-top: final-top
	signoff run signoff/dfa_engine.toml -j $(NUM_CORES) --out build/signoff/dfa_engine

# checks
ci-flow: place-cluster
	$(MAKE) --no-print-directory check-floorplan LEVEL=dfa_cluster

check-floorplan:
	FLOW_HOME=$(FLOW_HOME) CHECK_LEVEL=$(LEVEL) CHECK_ODB=build/$(LEVEL)/results/asap7/$(LEVEL)/base/$(STAGE).odb CHECK_CONFIG=flow/$(LEVEL)/config.mk \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The check must fail on settings that route the cluster above M5.
check-floorplan-negative:
	sed 's/^export MAX_ROUTING_LAYER = M5/export MAX_ROUTING_LAYER = M7/' flow/dfa_cluster/config.mk > build/check_negative.mk
	! FLOW_HOME=$(FLOW_HOME) CHECK_LEVEL=dfa_cluster CHECK_ODB=$(CLUSTER_BASE)/$(STAGE).odb CHECK_CONFIG=build/check_negative.mk \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl > build/check_negative.log 2>&1
	grep -q '^MISS  MAX_ROUTING_LAYER M7 is M5' build/check_negative.log

# RTL lint at every accepted lane count, cluster included
# Verilator stops on any warning, so a port connected at the wrong width stops the build. Each count is set in a copy
# of the package, from which both levels take their LANES, as a build at that count would.
LINT_LANES = 3 4 5 6
LINT_WORK = build/lint
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog
LINT_SOURCES = $(filter-out $(RTL_DIR)/dfa_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv))) \
  sim/fakeram7_64x28.sv sim/fakeregfile_64x64.sv
LINT = verilator --lint-only --timescale 1ns/1ps -Wno-SPECIFYIGN -Wwarn-PINMISSING -Wwarn-PINCONNECTEMPTY \
  -Wwarn-PINNOCONNECT -v $(KIT_VERILOG)/fakeram_256x64.v -v $(KIT_VERILOG)/fakeram_256x128.v \
  -v $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	for lanes in $(LINT_LANES); do \
	  mkdir -p $(LINT_WORK)/$$lanes; \
	  sed "s/^\( *localparam int CLUSTER_LANES = \)[0-9]*;/\1$$lanes;/" $(RTL_DIR)/dfa_pkg.sv > $(LINT_WORK)/$$lanes/dfa_pkg.sv; \
	  grep -q "^ *localparam int CLUSTER_LANES = $$lanes;" $(LINT_WORK)/$$lanes/dfa_pkg.sv || exit 1; \
	  $(LINT) $(LINT_WORK)/$$lanes/dfa_pkg.sv $(LINT_SOURCES) --top-module dfa_engine || exit 1; \
	  $(LINT) $(LINT_WORK)/$$lanes/dfa_pkg.sv $(LINT_SOURCES) --top-module dfa_cluster || exit 1; \
	done

# A top set to 6 lanes over clusters of the package's 4 must stop on its port widths.
lint-negative:
	mkdir -p $(LINT_WORK)
	! $(LINT) $(RTL_DIR)/dfa_pkg.sv $(LINT_SOURCES) --top-module dfa_engine -GLANES=6 > $(LINT_WORK)/negative.log 2>&1
	grep -q "^%Warning-WIDTHTRUNC: $(RTL_DIR)/dfa_engine.sv:.*'order_valid' expects 4 bits" $(LINT_WORK)/negative.log

# hand-off views of both levels, from their routed databases and the sign-off run's extraction
# The sign-off run extracts each level once per corner, so the views, parasitics and constraints are all timed on what
# was signed off. Point the folders elsewhere to build the views of another build.
HANDOFF = build/handoff
TOP_PARASITICS ?= build/signoff/dfa_engine/parasitics
CLUSTER_PARASITICS ?= build/signoff/dfa_cluster/parasitics
VIEW_THREADS ?= 2
VIEW_CORNERS = slow fast typ
VIEW_MODES = func shift
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_VTS = $(sort $(shell awk '$$2 == "ASAP7_USE_VT" { for (i = 4; i <= NF; i++) print $$i }' \
  flow/dfa_cluster/config.mk flow/dfa_engine/config.mk))
corner_code = $(patsubst slow,SS,$(patsubst fast,FF,$(patsubst typ,TT,$(1))))
cell_libs = $(foreach vt,$(VIEW_VTS),$(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
# The top is timed on the cluster views that it was built and signed off with, so those are read and not rebuilt.
macro_libs_dfa_cluster = $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_64x28.lib
macro_libs_dfa_engine = $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeregfile_64x64.lib $(CLUSTER_RESULTS)/dfa_cluster_$(1).lib
VIEWS = openroad -exit -no_init -no_splash -threads $(VIEW_THREADS) flow/lib/views.tcl
view_log = > $(HANDOFF)/logs/$(@F).log 2>&1 || { tail -5 $(HANDOFF)/logs/$(@F).log; exit 1; }

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner)_late.lib _$(corner)_early.lib \
  _$(corner).spef \
  $(foreach mode,$(VIEW_MODES),_$(mode)_$(corner).sdc)))

# level, its results folder, its parasitics folder
define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(2)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(2)/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(2)/6_final.odb flow/lib/views.tcl
	mkdir -p $(HANDOFF)/logs
	VIEW_KIND=lef VIEW_DESIGN=$(1) VIEW_ODB=$(2)/6_final.odb VIEW_OUTPUT=$$@ $$(VIEWS) $$(view_log)

# An extraction older than the database belongs to an earlier layout.
$(HANDOFF)/$(1)/$(1)_%.spef: $(2)/6_final.odb $(foreach corner,$(VIEW_CORNERS),$(3)/$(call corner_code,$(corner)).spef)
	mkdir -p $$(@D)
	test -s $(3)/$$(call corner_code,$$*).spef
	test $(3)/$$(call corner_code,$$*).spef -nt $(2)/6_final.odb
	head -2 $(3)/$$(call corner_code,$$*).spef | grep -q '^\*DESIGN "$(1)"$$$$'
	cp $(3)/$$(call corner_code,$$*).spef $$@

# one pair for each corner: the late view for setup analysis and the early view for hold analysis
$(HANDOFF)/$(1)/$(1)_%_late.lib $(HANDOFF)/$(1)/$(1)_%_early.lib: $(2)/6_final.odb $(HANDOFF)/$(1)/$(1)_%.spef \
  $(HANDOFF)/work/$(1)_func_%.slews.tcl constraints/$(1)_func.sdc flow/lib/views.tcl flow/lib/derate_sdf.py \
  flow/lib/early_view.py flow/lib/early_arcs.py flow/lib/view_limits.py
	mkdir -p $(HANDOFF)/logs
	VIEW_KIND=liberty VIEW_DESIGN=$(1) VIEW_CORNER=$$* VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(HANDOFF)/$(1)/$(1)_$$*.spef \
	  VIEW_SDC=constraints/$(1)_func.sdc VIEW_SLEWS=$(HANDOFF)/work/$(1)_func_$$*.slews.tcl \
	  VIEW_OUTPUT=$(HANDOFF)/$(1)/$(1)_$$*_late.lib VIEW_OUTPUT_EARLY=$(HANDOFF)/$(1)/$(1)_$$*_early.lib \
	  VIEW_WORK=$(HANDOFF)/work \
	  VIEW_LIBS="$$(call cell_libs,$$(call corner_code,$$*)) $$(call macro_libs_$(1),$$*)" \
	  $$(VIEWS) $$(view_log)
endef

# level, its results folder, mode
# The session also writes the slews that the constraints' drivers give at the inputs, for the timing models.
define handoff_constraints
$(HANDOFF)/$(1)/$(1)_$(3)_%.sdc $(HANDOFF)/work/$(1)_$(3)_%.slews.tcl: $(2)/6_final.odb $(HANDOFF)/$(1)/$(1)_%.spef \
  constraints/$(1)_$(3).sdc flow/lib/views.tcl
	mkdir -p $(HANDOFF)/logs $(HANDOFF)/work
	VIEW_KIND=sdc VIEW_DESIGN=$(1) VIEW_CORNER=$$* VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(HANDOFF)/$(1)/$(1)_$$*.spef \
	  VIEW_SDC=constraints/$(1)_$(3).sdc VIEW_OUTPUT=$(HANDOFF)/$(1)/$(1)_$(3)_$$*.sdc \
	  VIEW_SLEWS=$(HANDOFF)/work/$(1)_$(3)_$$*.slews.tcl \
	  VIEW_LIBS="$$(call cell_libs,$$(call corner_code,$$*)) $$(call macro_libs_$(1),$$*)" \
	  $$(VIEWS) $$(view_log)
endef

$(eval $(call handoff_rules,dfa_engine,$(TOP_RESULTS),$(TOP_PARASITICS)))
$(eval $(call handoff_rules,dfa_cluster,$(CLUSTER_RESULTS),$(CLUSTER_PARASITICS)))
$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_constraints,dfa_engine,$(TOP_RESULTS),$(mode))))
$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_constraints,dfa_cluster,$(CLUSTER_RESULTS),$(mode))))

# make would delete the slews as intermediate files and then run the constraint sessions again
.SECONDARY: $(foreach level,dfa_engine dfa_cluster,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(HANDOFF)/work/$(level)_$(mode)_$(corner).slews.tcl)))

handoff: $(call handoff_files,dfa_engine) $(call handoff_files,dfa_cluster)

# clock insertion and skew at the port registers of both levels, one corner a session, on the sign-off extraction
CLOCKS = build/port_clocks
CLOCK_CODES = SS FF TT

# level, its results folder, its parasitics folder
define port_clock_rules
$(CLOCKS)/$(1)_%.tsv: $(2)/6_final.odb $(3)/%.spef constraints/$(1)_func.sdc scripts/port_clocks.tcl
	mkdir -p $(CLOCKS)
	CLOCKS_LEVEL=$(1) CLOCKS_CORNER=$$* CLOCKS_ODB=$(2)/6_final.odb CLOCKS_SPEF=$(3)/$$*.spef \
	  CLOCKS_SDC=constraints/$(1)_func.sdc CLOCKS_OUTPUT=$$@ \
	  CLOCKS_LIBS="$$(call cell_libs,$$*) $$(call macro_libs_$(1),$$(patsubst SS,slow,$$(patsubst FF,fast,$$(patsubst TT,typ,$$*))))" \
	  openroad -exit -no_init -no_splash -threads $(VIEW_THREADS) scripts/port_clocks.tcl > $(CLOCKS)/$(1)_$$*.log 2>&1 \
	  || { tail -5 $(CLOCKS)/$(1)_$$*.log; exit 1; }

$(CLOCKS)/$(1).txt: $(foreach code,$(CLOCK_CODES),$(CLOCKS)/$(1)_$(code).tsv) scripts/port_clocks_table.tcl
	tclsh scripts/port_clocks_table.tcl $$@ $(foreach code,$(CLOCK_CODES),$(CLOCKS)/$(1)_$(code).tsv)
endef

$(eval $(call port_clock_rules,dfa_engine,$(TOP_RESULTS),$(TOP_PARASITICS)))
$(eval $(call port_clock_rules,dfa_cluster,$(CLUSTER_RESULTS),$(CLUSTER_PARASITICS)))

port-clocks: $(CLOCKS)/dfa_engine.txt $(CLOCKS)/dfa_cluster.txt

# The engine's views, each pair read in a session of its own and timed in one instance against the engine's sign-off
# figures at the ports, at SS and FF.
VIEW_CHECK = build/view_check
VIEW_TOLERANCE ?= 5
TOP_TIMING ?= build/signoff/dfa_engine/timing/func
view_read = VIEW_READ=$(HANDOFF)/dfa_engine/dfa_engine_$(1)_late.lib VIEW_READ_EARLY=$(HANDOFF)/dfa_engine/dfa_engine_$(1)_early.lib \
  VIEW_READ_LEF=$(HANDOFF)/dfa_engine/dfa_engine.lef VIEW_READ_TECH=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  VIEW_READ_OUT=$(VIEW_CHECK)/read_$(1)
# view, early view, sign-off corner, output folder
view_check = CHECK_CORNER=$(3) CHECK_VIEW=$(1) CHECK_VIEW_EARLY=$(2) CHECK_OUT=$(4) CHECK_TOLERANCE=$(VIEW_TOLERANCE) \
  CHECK_LIBS="$(call cell_libs,$(3)) $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeregfile_64x64.lib" \
  CHECK_SDC=constraints/dfa_engine_func.sdc CHECK_CLOCKS=$(CLOCKS)/dfa_engine_$(3).tsv \
  CHECK_SIGNOFF=$(TOP_TIMING)/$(3)/sta.tsv sta -no_splash -exit scripts/view_check.tcl
view_pair = $(HANDOFF)/dfa_engine/dfa_engine_$(1)_late.lib $(HANDOFF)/dfa_engine/dfa_engine_$(1)_early.lib

handoff-check: $(call view_pair,slow) $(call view_pair,fast) $(HANDOFF)/dfa_engine/dfa_engine.lef \
  $(CLOCKS)/dfa_engine_SS.tsv $(CLOCKS)/dfa_engine_FF.tsv
	mkdir -p $(VIEW_CHECK)
	status=0; \
	for corner in slow fast; do \
	  $(call view_read,$${corner}) sta -no_splash -exit scripts/view_read.tcl > $(VIEW_CHECK)/read_$$corner.sta.log 2>&1 \
	    && ! grep -i '^\[\?warning\|^\[\?error' $(VIEW_CHECK)/read_$$corner.sta.log || status=1; \
	  $(call view_read,$${corner}) openroad -exit -no_init -no_splash -threads 1 scripts/view_read.tcl \
	    > $(VIEW_CHECK)/read_$$corner.openroad.log 2>&1 \
	    && ! grep -i '^\[\?warning\|^\[\?error' $(VIEW_CHECK)/read_$$corner.openroad.log || status=1; \
	done; \
	$(call view_check,$(HANDOFF)/dfa_engine/dfa_engine_slow_late.lib,$(HANDOFF)/dfa_engine/dfa_engine_slow_early.lib,SS,$(VIEW_CHECK)) \
	  > $(VIEW_CHECK)/SS.log 2>&1 || status=1; \
	$(call view_check,$(HANDOFF)/dfa_engine/dfa_engine_fast_late.lib,$(HANDOFF)/dfa_engine/dfa_engine_fast_early.lib,FF,$(VIEW_CHECK)) \
	  > $(VIEW_CHECK)/FF.log 2>&1 || status=1; \
	cat $(VIEW_CHECK)/compare_SS.tsv $(VIEW_CHECK)/compare_FF.tsv | column -t -s "$$(printf '\t')" > $(VIEW_CHECK)/compare.txt; \
	grep -h '^view_read\|^view_check' $(VIEW_CHECK)/read_*.log $(VIEW_CHECK)/SS.log $(VIEW_CHECK)/FF.log; \
	exit $$status

# The fast views timed against the SS figures must fail.
handoff-check-negative: $(call view_pair,fast) $(CLOCKS)/dfa_engine_SS.tsv
	mkdir -p $(VIEW_CHECK)/negative
	! $(call view_check,$(HANDOFF)/dfa_engine/dfa_engine_fast_late.lib,$(HANDOFF)/dfa_engine/dfa_engine_fast_early.lib,SS,$(VIEW_CHECK)/negative) \
	  > $(VIEW_CHECK)/negative/SS.log 2>&1
	grep 'view_check: SS: [0-9]* figures, [1-9][0-9]* outside' $(VIEW_CHECK)/negative/SS.log

# every level from a clean checkout to GDS, then the sign-off runs and the project's own checks
# Every step runs even when one before it fails (a level's SIGNOFF FAIL verdict among them), so that one run gives
# every result; each step's outcome is printed at the end, and the target fails if any step failed.
SIGNOFF_STEPS = signoff-cluster signoff-top handoff flat-timing check-layout-targets scan-shift-cluster scan-shift-top \
  four-state port-clocks handoff-check routed-figures publish-check

signoff:
	@mkdir -p build; rm -f build/signoff-steps.txt; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step started $$(date -u +%H:%M:%S)"; \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
	  echo "signoff: $$step $$result $$(date -u +%H:%M:%S)" | tee -a build/signoff-steps.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed steps:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# targets that the sign-off command does not measure
TOP_STAGE ?= 3_place
LAYOUT_TARGETS = openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/layout_targets.tcl

check-layout-targets:
	TARGET_LEVEL=dfa_cluster TARGET_ODB=$(CLUSTER_BASE)/3_place.odb $(LAYOUT_TARGETS)
	TARGET_LEVEL=dfa_cluster TARGET_ODB=$(CLUSTER_RESULTS)/6_final.odb $(LAYOUT_TARGETS)
	TARGET_LEVEL=dfa_engine TARGET_ODB=$(TOP_BASE)/$(TOP_STAGE).odb $(LAYOUT_TARGETS)

check-layout-targets-negative:
	WORK_DIR=build/layout_targets_negative CLUSTER_ODB=$(CLUSTER_BASE)/3_place.odb \
	  TOP_ODB=$(TOP_BASE)/$(TOP_STAGE).odb NUM_CORES=$(NUM_CORES) tests/layout_targets_negative.sh

# flat timing across both levels, from the sign-off runs' netlists and parasitics
include scripts/flat_timing.mk
include scripts/own_checks.mk
include scripts/eco.mk
include scripts/publish.mk

# continuous integration: the function checks run beside the layout steps
# The two function runs take most of the time, in their mutant checks (1,701 and 1,597 s at four threads each on a
# clean clone of b1fb230, where the layout steps ended after 15 minutes), so they get six threads each: 991 and 906 s,
# and 16.5 minutes in all, on a clean clone of acbe9a5 with nothing else running.
SIGNOFF_CI = build/signoff-ci
CI_SIGNOFF_THREADS = 6

ci:
	$(MAKE) --no-print-directory -j 4 ci-model ci-engine ci-cluster ci-layout bench-lanes

ci-model: lint
	python3 model/dfa_model.py selftest
	$(MAKE) --no-print-directory lint-negative
	$(MAKE) --no-print-directory four-state four-state-negative

ci-engine:
	signoff run signoff/dfa_engine.toml -j $(CI_SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/dfa_engine

ci-cluster:
	signoff run signoff/dfa_cluster.toml -j $(CI_SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/dfa_cluster

# the bench's lane-dependent runs at the lane counts that the sign-off bench cannot set
.PHONY: bench-lanes
BENCH_LANES_THREADS ?= 3

bench-lanes:
	WORK_DIR=build/bench_lanes THREADS=$(BENCH_LANES_THREADS) FLOW_HOME=$(FLOW_HOME) bash tests/bench_lanes.sh 3 5 6

# The top is synthesized against cluster views from detailed placement, which is enough for its early check.
ci-layout: ci-flow
	$(MAKE) --no-print-directory check-floorplan-negative
	sh tests/view_checks_test.sh build/view_checks_test
	sh tests/publish_check_test.sh build/publish_check_test
	signoff run signoff/dfa_cluster.toml -j 4 --early $(CLUSTER_BASE)/3_3_place_gp.odb --out $(SIGNOFF_CI)/dfa_cluster.early
	$(MAKE) --no-print-directory synth-top ABSTRACT_SOURCE=3_place CLUSTER_VARIANT=base
	signoff run signoff/dfa_engine.toml -j 4 --early $(TOP_BASE)/1_2_yosys.v --out $(SIGNOFF_CI)/dfa_engine.early

# layout pictures
# save_image of each level's final database, then at most 256 colours (scripts/png_palette.py), as in runs/
images:
	IMAGE_ODB=$(CLUSTER_RESULTS)/6_final.odb IMAGE_PNG=build/dfa_cluster-full.png IMAGE_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/lib/image.tcl
	python3 scripts/png_palette.py build/dfa_cluster-full.png build/dfa_cluster.png
	IMAGE_ODB=$(TOP_RESULTS)/6_final.odb IMAGE_PNG=build/dfa_engine-full.png IMAGE_RESOLUTION=0.476 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/lib/image.tcl
	python3 scripts/png_palette.py build/dfa_engine-full.png build/dfa_engine.png

clean:
	rm -rf build/dfa_cluster build/dfa_engine
