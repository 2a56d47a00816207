NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= rtl

# The platform overwrites DONT_USE_CELLS in its own config, so it is given here. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"
CLUSTER = $(ORFS) DESIGN_CONFIG=flow/dfa_cluster/config.mk WORK_HOME=build/dfa_cluster
# The top's detailed route is most of its run, so it takes eight threads. Each level keeps its own count, since a
# run repeats exactly only at the same count.
TOP_NUM_CORES ?= 8
TOP = $(ORFS) NUM_CORES=$(TOP_NUM_CORES) DESIGN_CONFIG=flow/dfa_engine/config.mk WORK_HOME=build/dfa_engine
CLUSTER_RESULTS = build/dfa_cluster/results/asap7/dfa_cluster/base
TOP_RESULTS = build/dfa_engine/results/asap7/dfa_engine/base

# KLayout's DEF reader folds a wire's end segment that is shorter than half the wire width into the segment before
# it, and the metal that OpenDB draws past their common point is then missing from the GDS. The merge log names
# every wire folded that way, so a GDS is refused when its log names one.
stream_check = test -s $(1) && ! grep -H 'Joining path' $(1)

LEVEL ?= dfa_cluster
STAGE ?= 3_3_place_gp

.PHONY: all synth-cluster floorplan-cluster place-cluster cluster route-cluster final-cluster signoff-cluster
.PHONY: abstract-cluster cluster-views
.PHONY: synth-top floorplan-top place-top top route-top final-top signoff-top ci-flow check-floorplan check-floorplan-negative images clean
.PHONY: check-layout-targets check-layout-targets-negative pin-order handoff signoff
.PHONY: ci ci-model ci-engine ci-cluster ci-layout

all: top

# cluster
synth-cluster:
	$(CLUSTER) synth

# ORFS has no rule for 2_1_floorplan.sdc, which its floorplan target needs, so that step is made first
floorplan-cluster:
	$(CLUSTER) 2_1_floorplan
	$(CLUSTER) floorplan

place-cluster:
	$(CLUSTER) 2_1_floorplan
	$(CLUSTER) floorplan
	$(CLUSTER) $(CLUSTER_RESULTS)/3_3_place_gp.odb

cluster: place-cluster
	$(CLUSTER) cts

route-cluster: cluster
	$(CLUSTER) route

final-cluster: route-cluster
	$(CLUSTER) finish
	$(call stream_check,build/dfa_cluster/logs/asap7/dfa_cluster/base/6_1_merge.log)

signoff-cluster: final-cluster
	signoff run signoff/dfa_cluster.toml -j $(NUM_CORES) --out build/signoff/dfa_cluster

# cluster views for the top, one corner a session
ABSTRACT_SOURCE ?= 6_final
CLUSTER_VIEWS = $(CLUSTER_RESULTS)/dfa_cluster.lef $(CLUSTER_RESULTS)/dfa_cluster_slow.lib \
  $(CLUSTER_RESULTS)/dfa_cluster_fast.lib $(CLUSTER_RESULTS)/dfa_cluster_typ.lib

abstract-cluster:
	$(CLUSTER) 2_1_floorplan
	$(CLUSTER) floorplan
	$(CLUSTER) $(CLUSTER_RESULTS)/$(ABSTRACT_SOURCE).odb
	$(MAKE) --no-print-directory cluster-views

cluster-views: $(CLUSTER_VIEWS)

$(CLUSTER_VIEWS) &: $(CLUSTER_RESULTS)/$(ABSTRACT_SOURCE).odb flow/dfa_cluster/abstract.tcl constraints/dfa_cluster_func.sdc
	$(CLUSTER) run RUN_SCRIPT=flow/dfa_cluster/abstract.tcl ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow
	$(CLUSTER) run RUN_SCRIPT=flow/dfa_cluster/abstract.tcl ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast
	$(CLUSTER) run RUN_SCRIPT=flow/dfa_cluster/abstract.tcl ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=typ RUN_LOG_NAME_STEM=abstract_typ

# top
synth-top: abstract-cluster
	$(TOP) synth

floorplan-top: synth-top
	$(TOP) 2_1_floorplan
	$(TOP) floorplan

place-top: synth-top
	$(TOP) 2_1_floorplan
	$(TOP) floorplan
	$(TOP) $(TOP_RESULTS)/3_3_place_gp.odb

top: place-top
	$(TOP) cts

route-top: top
	$(TOP) route

final-top: route-top
	$(TOP) finish
	$(call stream_check,build/dfa_engine/logs/asap7/dfa_engine/base/6_1_merge.log)

signoff-top: final-top
	signoff run signoff/dfa_engine.toml -j $(NUM_CORES) --out build/signoff/dfa_engine

# checks
ci-flow: place-cluster
	$(MAKE) --no-print-directory check-floorplan LEVEL=dfa_cluster

check-floorplan:
	CHECK_LEVEL=$(LEVEL) CHECK_ODB=build/$(LEVEL)/results/asap7/$(LEVEL)/base/$(STAGE).odb CHECK_CONFIG=flow/$(LEVEL)/config.mk \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The check must fail on settings that route the cluster above M5.
check-floorplan-negative:
	sed 's/^export MAX_ROUTING_LAYER = M5/export MAX_ROUTING_LAYER = M7/' flow/dfa_cluster/config.mk > build/check_negative.mk
	! CHECK_LEVEL=dfa_cluster CHECK_ODB=$(CLUSTER_RESULTS)/$(STAGE).odb CHECK_CONFIG=build/check_negative.mk \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

# hand-off views: the assembled top and the cluster's abstract, with netlists, parasitics and constraints
HANDOFF = build/handoff

handoff: final-top cluster-views
	mkdir -p $(HANDOFF)/dfa_engine $(HANDOFF)/dfa_cluster
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.sdc $(HANDOFF)/dfa_engine
	cp $(CLUSTER_VIEWS) $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_RESULTS)/6_final.v $(CLUSTER_RESULTS)/6_final.spef \
	  $(CLUSTER_RESULTS)/6_final.sdc $(HANDOFF)/dfa_cluster

# every level from a clean checkout to GDS, then the sign-off runs and the project's own checks
signoff:
	$(MAKE) --no-print-directory signoff-cluster
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory flat-timing check-layout-targets scan-shift-cluster scan-shift-top four-state

# targets that the sign-off command does not measure
TOP_STAGE ?= 3_place
LAYOUT_TARGETS = openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/layout_targets.tcl

check-layout-targets:
	TARGET_LEVEL=dfa_cluster TARGET_ODB=$(CLUSTER_RESULTS)/3_place.odb $(LAYOUT_TARGETS)
	TARGET_LEVEL=dfa_cluster TARGET_ODB=$(CLUSTER_RESULTS)/6_final.odb $(LAYOUT_TARGETS)
	TARGET_LEVEL=dfa_engine TARGET_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb $(LAYOUT_TARGETS)

check-layout-targets-negative:
	WORK_DIR=build/layout_targets_negative CLUSTER_ODB=$(CLUSTER_RESULTS)/3_place.odb \
	  TOP_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb NUM_CORES=$(NUM_CORES) tests/layout_targets_negative.sh

# the published pin order, from the placed top
pin-order:
	PIN_ORDER_ODB=$(TOP_RESULTS)/3_place.odb PIN_ORDER_RST=doc/pin_order.rst \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/pin_order.tcl

# flat timing across both levels, from the sign-off runs' netlists and parasitics
include scripts/flat_timing.mk
include scripts/own_checks.mk
include scripts/eco.mk

# continuous integration: the function checks run beside the layout steps
SIGNOFF_CI = build/signoff-ci

ci:
	$(MAKE) --no-print-directory -j 4 ci-model ci-engine ci-cluster ci-layout

ci-model:
	python3 model/dfa_model.py selftest
	$(MAKE) --no-print-directory four-state four-state-negative

ci-engine:
	signoff run signoff/dfa_engine.toml -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/dfa_engine

ci-cluster:
	signoff run signoff/dfa_cluster.toml -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/dfa_cluster

# The top is synthesized against cluster views from detailed placement, which is enough for its early check.
ci-layout: ci-flow
	$(MAKE) --no-print-directory check-floorplan-negative
	signoff run signoff/dfa_cluster.toml -j 4 --early $(CLUSTER_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_CI)/dfa_cluster.early
	$(MAKE) --no-print-directory synth-top ABSTRACT_SOURCE=3_place
	signoff run signoff/dfa_engine.toml -j 4 --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_CI)/dfa_engine.early

# layout pictures
images:
	IMAGE_ODB=$(CLUSTER_RESULTS)/$(STAGE).odb IMAGE_PNG=build/dfa_cluster.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/lib/image.tcl

clean:
	rm -rf build/dfa_cluster build/dfa_engine
