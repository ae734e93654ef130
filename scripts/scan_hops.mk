# Scan hops and hold buffers of a layout, included by the top Makefile

# The hops are timed at FF in shift mode, the mode in which the chains shift. Func mode gives the
# same clock arrivals and SI hold slack. The last stage is the database that is timed.
SCAN_HOPS_STAGES ?= cts global_route routed eco final
SCAN_HOPS_MODE ?= shift
SCAN_HOPS_NAME ?= $(notdir $(patsubst %/layout,%,$(patsubst %/,%,$(LAYOUT))))
SCAN_HOPS_DIR = build/scan_hops/$(SCAN_HOPS_NAME)
SCAN_HOPS_DATABASE = $(LAYOUT)/$(lastword $(SCAN_HOPS_STAGES)).odb

.PHONY: scan-hops

# make scan-hops LAYOUT=build/compact/layout SPEF=build/signoff/slic_compact/parasitics/FF.spef
# The session takes a few seconds, so it runs on four threads.
scan-hops: LAYOUT_THREADS = 4
scan-hops:
	@if [ -z "$(LAYOUT)" ] || [ -z "$(SPEF)" ]; then \
	  echo "FAIL scan hops: give LAYOUT=<layout folder> and SPEF=<SPEF of the FF corner>"; exit 1; fi
	@mkdir -p $(SCAN_HOPS_DIR)
	rm -f $(SCAN_HOPS_DIR)/*.tsv $(SCAN_HOPS_DIR)/*.txt $(SCAN_HOPS_DIR)/*.log
	SCAN_HOPS_LIBS="$(call corner_libs,FF)" SCAN_HOPS_LAYOUT=$(SCAN_HOPS_DATABASE) SCAN_HOPS_SPEF=$(SPEF) \
	  SCAN_HOPS_SDC=$(SDC) SCAN_HOPS_MODE=$(SCAN_HOPS_MODE) \
	  SCAN_HOPS_TABLE=$(SCAN_HOPS_DIR)/hops.tsv SCAN_HOPS_HOLDS=$(SCAN_HOPS_DIR)/holds.tsv \
	  $(ROUTER) $(ROUTER_FLAGS) scripts/scan_hops.tcl > $(SCAN_HOPS_DIR)/scan_hops.log 2>&1 \
	  || { grep -v '^read ' $(SCAN_HOPS_DIR)/scan_hops.log | tail -5; exit 1; }
	@grep -h '^scan hops:' $(SCAN_HOPS_DIR)/scan_hops.log
	python3 scripts/scan_hops.py hops $(SCAN_HOPS_DIR)/hops.tsv --report $(SCAN_HOPS_DIR)/hops.txt
	python3 scripts/scan_hops.py buffers $(foreach stage,$(SCAN_HOPS_STAGES),--stage $(stage)=$(LAYOUT)/$(stage).v) \
	  --holds $(SCAN_HOPS_DIR)/holds.tsv --report $(SCAN_HOPS_DIR)/buffers.txt
