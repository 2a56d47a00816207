.PHONY: flat-timing flat-timing-negative flat-timing-annotation-negative flat-timing-slew-negative

# flat timing of dfa_engine with its four clusters, func and shift at SS, FF and TT
FLAT_THREADS ?= 4
FLAT_NEGATIVE = build/flat_timing-negative

flat-timing:
	FLAT_THREADS=$(FLAT_THREADS) FLOW_HOME=$(FLOW_HOME) scripts/flat_timing.sh

# The run must fail when one cluster instance has no parasitics.
flat-timing-negative:
	! FLAT_OUT=$(FLAT_NEGATIVE) FLAT_SESSIONS=func:SS FLAT_THREADS=1 FLOW_HOME=$(FLOW_HOME) \
	  FLAT_SPEF_u_cluster2=$(FLAT_NEGATIVE)/missing.spef scripts/flat_timing.sh
	grep -q 'parasitics of u_cluster2 is missing' $(FLAT_NEGATIVE)/func.SS.txt

# The run must fail when one loaded net of the top has no parasitics, here the first in a copy of its SPEF.
FLAT_TOP_SPEF_SS = $(or $(FLAT_TOP_SPEF),build/signoff/dfa_engine/parasitics/CORNER.spef)
flat-timing-annotation-negative:
	mkdir -p $(FLAT_NEGATIVE)-spef
	awk '/^\*D_NET/ && !cut { cut = 1; skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(subst CORNER,SS,$(FLAT_TOP_SPEF_SS)) > $(FLAT_NEGATIVE)-spef/top.SS.spef
	! FLAT_OUT=$(FLAT_NEGATIVE)-annotation FLAT_SESSIONS=func:SS FLAT_THREADS=1 FLOW_HOME=$(FLOW_HOME) \
	  FLAT_TOP_SPEF=$(FLAT_NEGATIVE)-spef/top.CORNER.spef scripts/flat_timing.sh
	grep -q 'loaded nets have no parasitics' $(FLAT_NEGATIVE)-annotation/func.SS.txt

# The run must fail on the slew across the cluster pins when the top's wires have twenty times their resistance.
flat-timing-slew-negative:
	mkdir -p $(FLAT_NEGATIVE)-slew
	awk '/^\*RES/ { res = 1 } /^\*END/ { res = 0 } res && NF == 4 && $$4 ~ /^[0-9.eE+-]+$$/ { $$4 = $$4 * 20 } { print }' \
	  $(subst CORNER,SS,$(FLAT_TOP_SPEF_SS)) > $(FLAT_NEGATIVE)-slew/top.SS.spef
	! FLAT_OUT=$(FLAT_NEGATIVE)-slew-run FLAT_SESSIONS=func:SS FLAT_THREADS=1 FLOW_HOME=$(FLOW_HOME) \
	  FLAT_TOP_SPEF=$(FLAT_NEGATIVE)-slew/top.CORNER.spef scripts/flat_timing.sh
	grep -q '^error: max_slew: [0-9]* pins over their limit' $(FLAT_NEGATIVE)-slew-run/func.SS.txt
