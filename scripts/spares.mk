# Spare cells of the routed block, included by the top Makefile

SPARES_DEF ?= build/layout/final.def
SPARES_REPORT ?= build/checks/spares.txt
SPARES_LEFS = $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MACRO_LEFS)

.PHONY: check-spares
PROJECT_CHECKS += check-spares

check-spares: $(SPARES_DEF) eco/spares.tsv scripts/check_spares.py
	@mkdir -p $(dir $(SPARES_REPORT))
	python3 scripts/check_spares.py --def $(SPARES_DEF) --table eco/spares.tsv --lef $(SPARES_LEFS) \
	  --report $(SPARES_REPORT)
