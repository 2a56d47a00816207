.PHONY: scan-shift-cluster scan-shift-cluster-negative scan-shift-top scan-shift-top-negative
.PHONY: four-state four-state-negative
.PHONY: routed-figures routed-figures-negative

SCAN_WORK ?= build/scan
FOUR_STATE_WORK ?= build/four_state
FIGURES_WORK ?= build/routed_figures

# scan shift through every chain
# The top's netlist is written from its database for a stage that has no netlist of its own, such as 3_3_place_gp.
SCAN_CLUSTER_STAGE ?= 6_final
SCAN_TOP_STAGE ?= 6_final
SCAN_CLUSTER = --cluster-odb $(CLUSTER_RESULTS)/$(SCAN_CLUSTER_STAGE).odb \
  --cluster-netlist $(CLUSTER_RESULTS)/$(SCAN_CLUSTER_STAGE).v
SCAN_TOP = --level dfa_engine --odb $(TOP_RESULTS)/$(SCAN_TOP_STAGE).odb \
  $(if $(filter 6_final,$(SCAN_TOP_STAGE)),--netlist $(TOP_RESULTS)/6_final.v) $(SCAN_CLUSTER)

scan-shift-cluster:
	python3 scripts/scan_shift.py --level dfa_cluster --odb $(CLUSTER_RESULTS)/$(SCAN_CLUSTER_STAGE).odb \
	  --netlist $(CLUSTER_RESULTS)/$(SCAN_CLUSTER_STAGE).v --work $(SCAN_WORK)/dfa_cluster

scan-shift-top:
	python3 scripts/scan_shift.py $(SCAN_TOP) --work $(SCAN_WORK)/dfa_engine

# The SI pins of the middle flops of chains 0 and 1 are swapped in a copy, so both chains must fail.
scan-shift-cluster-negative:
	mkdir -p $(SCAN_WORK)
	! python3 scripts/scan_shift.py --level dfa_cluster --odb $(CLUSTER_RESULTS)/$(SCAN_CLUSTER_STAGE).odb \
	  --netlist $(CLUSTER_RESULTS)/$(SCAN_CLUSTER_STAGE).v --work $(SCAN_WORK)/dfa_cluster_negative --swap 0 1 \
	  > $(SCAN_WORK)/dfa_cluster_negative.log
	grep -q "FAIL (chains 0 1)" $(SCAN_WORK)/dfa_cluster_negative.log

scan-shift-top-negative:
	mkdir -p $(SCAN_WORK)
	! python3 scripts/scan_shift.py $(SCAN_TOP) --work $(SCAN_WORK)/dfa_engine_negative --swap 0 1 \
	  > $(SCAN_WORK)/dfa_engine_negative.log
	grep -q "FAIL (chains 0 1)" $(SCAN_WORK)/dfa_engine_negative.log

# four-state simulation from an unknown start
four-state:
	WORK_DIR=$(FOUR_STATE_WORK) scripts/four_state.sh

# An ingress ready register without its reset must be caught. The reset itself holds in_ready low, so the unknown
# shows from the release of rst_n, still within the run's reset phase, which ends when both resets are released.
four-state-negative:
	mkdir -p $(FOUR_STATE_WORK)
	! WORK_DIR=$(FOUR_STATE_WORK)/negative scripts/four_state.sh --unreset-ready > $(FOUR_STATE_WORK)/negative.log
	grep -q "(reset): in_ready x" $(FOUR_STATE_WORK)/negative.log

# bench figures on the routed netlists of both levels, the cluster's in all four instances
FIGURES_THREADS ?= 3
FIGURES_ACTIVITY ?= 0
ROUTED_FIGURES = python3 scripts/routed_figures.py --top-netlist $(TOP_RESULTS)/6_final.v \
  --cluster-netlist $(CLUSTER_RESULTS)/6_final.v --threads $(FIGURES_THREADS)

routed-figures:
	$(ROUTED_FIGURES) --work $(FIGURES_WORK) $(if $(filter 1,$(FIGURES_ACTIVITY)),--activity)

# A missing netlist must fail. With ingress throttled to a beat every second cycle in a copy of the top, the bench
# passes and the throughput must miss its goal.
routed-figures-negative:
	mkdir -p $(FIGURES_WORK)
	! python3 scripts/routed_figures.py --top-netlist $(FIGURES_WORK)/missing/6_final.v \
	  --cluster-netlist $(CLUSTER_RESULTS)/6_final.v --work $(FIGURES_WORK)/missing > $(FIGURES_WORK)/missing.log
	grep -q "^routed_figures: FAIL (no top netlist" $(FIGURES_WORK)/missing.log
	! $(ROUTED_FIGURES) --work $(FIGURES_WORK)/negative --tests workload --throttle-ingress \
	  > $(FIGURES_WORK)/negative.log
	grep -q "^workload      1  PASS" $(FIGURES_WORK)/negative/summary.txt
	grep -q "^FAIL  bytes_per_cycle [0-9.]* misses its target" $(FIGURES_WORK)/negative/summary.txt
