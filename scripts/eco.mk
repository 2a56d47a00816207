.PHONY: eco-cluster eco-top

# timing ECO on a routed database, written as its own flow variant
ECO_VARIANT ?= eco
ECO_SOURCE ?= 6_final
# the flow variant whose database the ECO starts from
ECO_SOURCE_VARIANT ?= base
# 0 leaves out the level's own edits ahead of the repair (flow/LEVEL/eco_edits.tcl), for a round after the first
ECO_OWN_EDITS ?= 1
# 0 leaves out the slew repair on global routes (flow/lib/eco.tcl), for a round after the first
ECO_REPAIR_DESIGN ?= 1
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 0
# The buffer that the slow-net and setup steps raise drivers to (flow/lib/eco_repairs.tcl). With BUFx16f, run 023's
# first round jammed the strip between the west SRAMs and the clusters and the channel between the cluster rows: its
# detailed route held 704 markers for 14 passes, and at a 5 ps hold margin it stopped on a pin without access
# (DRT-1231). With BUFx8 the same round read 24 markers after its fourth pass.
ECO_STRONG_BUFFER ?= BUFx8
# the setup step's, where it differs
ECO_SETUP_STRONG_BUFFER ?= $(ECO_STRONG_BUFFER)
# 1 puts repeaters on long slow nets in a later round (flow/dfa_engine/eco_repair_edits.tcl)
ECO_LONG_NET_REPEATERS ?= 0
# 1 gives the repair margins for the clusters' views in a later round (flow/dfa_engine/eco_repair_edits.tcl)
ECO_VIEW_MARGINS ?= 0
# 1 puts repeaters on the nets into the clusters' input pins whose slew is over the bound, in a later round
ECO_CLUSTER_PIN_SLEW ?= 0
# Routing left data slews up to 9% over Liberty's limit in run 006, so repair keeps 20% in hand.
ECO_SLEW_MARGIN ?= 20
# 1 takes removal buffers out of the reset chains whose recovery is short, in the fifth round
ECO_RESET_WINDOW ?= 0
# 1 puts repeaters on the nets into the clusters' input pins whose slew is over the bound, alone, in the fifth round
ECO_CLUSTER_PIN_REPEATERS ?= 0
# 1 moves every input port's buffer that stands far from its pin to the pin, in the fifth round
ECO_INPUT_BUFFERS_AT_PINS ?= 0
# a cap on the passes of each detailed route run and the number of runs (flow/lib/eco.tcl); empty keeps the router's
# default passes and two runs
ECO_DROUTE_END_ITER ?=
ECO_ROUTE_ATTEMPTS ?=
ECO_CLUSTER_HOME ?= build/dfa_cluster
ECO_TOP_HOME ?= build/dfa_engine

# The sign-off run's extraction is read when it is newer than the database. Any folder without one (none) makes the
# ECO extract the database itself.
eco_spef = $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR),build/signoff/$(1)/parasitics)

# extra options of the setup repair, by level
# On the top's routed database of run 021c the setup repair crashed (signal 11) in the global router while it removed
# a buffer, so the top's ECO keeps its buffers.
# 1 gives the cluster's setup repair a margin on its scan inputs, on trial (flow/dfa_cluster/eco_repair_edits.tcl)
ECO_CLUSTER_SCAN_MARGIN ?= 0
# With that margin the repair works on paths that begin with the hold buffers that scan shift needs, so it keeps its
# buffers there.
ECO_SETUP_ARGS_dfa_cluster ?= $(if $(filter 1,$(ECO_CLUSTER_SCAN_MARGIN)),-skip_buffer_removal)
ECO_SETUP_ARGS_dfa_engine ?= -skip_buffer_removal

# level, work home, threads
define eco_stage
	$(ORFS) NUM_CORES=$(3) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(2) FLOW_VARIANT=$(ECO_VARIANT) run \
	  RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_ODB=$(2)/results/asap7/$(1)/$(ECO_SOURCE_VARIANT)/$(ECO_SOURCE).odb ECO_SPEF_DIR=$(call eco_spef,$(1)) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  ECO_SETUP_ARGS="$(ECO_SETUP_ARGS_$(1))" ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) \
	  ECO_STRONG_BUFFER=$(ECO_STRONG_BUFFER) ECO_SETUP_STRONG_BUFFER=$(ECO_SETUP_STRONG_BUFFER) \
	  ECO_LONG_NET_REPEATERS=$(ECO_LONG_NET_REPEATERS) ECO_VIEW_MARGINS=$(ECO_VIEW_MARGINS) \
	  ECO_CLUSTER_PIN_SLEW=$(ECO_CLUSTER_PIN_SLEW) ECO_RESET_WINDOW=$(ECO_RESET_WINDOW) \
	  ECO_CLUSTER_PIN_REPEATERS=$(ECO_CLUSTER_PIN_REPEATERS) ECO_INPUT_BUFFERS_AT_PINS=$(ECO_INPUT_BUFFERS_AT_PINS) \
	  ECO_CLUSTER_SCAN_MARGIN=$(ECO_CLUSTER_SCAN_MARGIN) \
	  ECO_DROUTE_END_ITER=$(ECO_DROUTE_END_ITER) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) TOP_CHANNEL_RELIEF=$(TOP_CHANNEL_RELIEF) \
	  CLUSTER_PORT_BUFFERS=$(CLUSTER_PORT_BUFFERS) \
	  ECO_EDITS_TCL=$(if $(filter 1,$(ECO_OWN_EDITS)),$(wildcard flow/$(1)/eco_edits.tcl)) ECO_REPAIR_EDITS_TCL=$(wildcard flow/$(1)/eco_repair_edits.tcl)
	cp $(2)/results/asap7/$(1)/$(ECO_VARIANT)/6_1_fill.sdc $(2)/results/asap7/$(1)/$(ECO_VARIANT)/6_final.sdc
	$(ORFS) NUM_CORES=$(3) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(2) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	$(call stream_check,$(2)/logs/asap7/$(1)/$(ECO_VARIANT)/6_1_merge.log)
endef

eco-cluster:
	$(call eco_stage,dfa_cluster,$(ECO_CLUSTER_HOME),$(CLUSTER_NUM_CORES))

eco-top:
	$(call eco_stage,dfa_engine,$(ECO_TOP_HOME),$(TOP_NUM_CORES))
