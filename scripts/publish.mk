.PHONY: publish publish-check publish-files

# layout figures of the integration notes, from the routed top, both sign-off runs, port-clocks, flat-timing,
# handoff-check and the scan shift runs
PUBLISHED ?= doc/published
PUBLISH_WORK ?= build/published
TOP_SIGNOFF ?= build/signoff/dfa_engine
CLUSTER_SIGNOFF ?= build/signoff/dfa_cluster
FLAT_RESULTS ?= build/flat_timing
FLAT_PUBLISHED_SESSIONS = func:SS func:FF func:TT shift:SS shift:FF shift:TT

# Nothing here rebuilds an input, so a missing one fails the check instead of starting the step that should have
# made it.
publish-files:
	rm -rf $(PUBLISH_WORK)
	mkdir -p $(PUBLISH_WORK)/files
	status=0; \
	PIN_ORDER_ODB=$(TOP_RESULTS)/6_final.odb PIN_ORDER_RST=$(PUBLISH_WORK)/files/pin_order.rst \
	  openroad -exit -no_init -no_splash -threads 2 scripts/pin_order.tcl > $(PUBLISH_WORK)/pin_order.log 2>&1 \
	  && test -s $(PUBLISH_WORK)/files/pin_order.rst || { tail -3 $(PUBLISH_WORK)/pin_order.log; status=1; }; \
	PUBLISH_OUT=$(PUBLISH_WORK)/files PUBLISH_TOP_SIGNOFF=$(TOP_SIGNOFF) PUBLISH_CLUSTER_SIGNOFF=$(CLUSTER_SIGNOFF) \
	  PUBLISH_CLOCKS=$(CLOCKS) PUBLISH_VIEW_CHECK=$(VIEW_CHECK) PUBLISH_FLAT=$(FLAT_RESULTS) PUBLISH_SCAN=$(SCAN_WORK) \
	  tclsh scripts/publish.tcl || status=1; \
	python3 scripts/context_budgets_table.py --dir $(FLAT_RESULTS) --sessions "$(FLAT_PUBLISHED_SESSIONS)" \
	  --out $(PUBLISH_WORK)/files/cluster_budgets.rst || status=1; \
	exit $$status

publish: publish-files
	mkdir -p $(PUBLISHED)
	rm -f $(PUBLISHED)/*.rst
	cp $(PUBLISH_WORK)/files/*.rst $(PUBLISHED)/

publish-check: publish-files
	diff -ru $(PUBLISHED) $(PUBLISH_WORK)/files \
	  || { echo "publish-check: $(PUBLISHED) differs from the build, see make publish"; exit 1; }
	@echo "publish-check: $(PUBLISHED) matches the build"
