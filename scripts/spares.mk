# Spare cells of the routed block, included by the top Makefile

SPARES_DEF ?= $(RELEASE_LAYOUT)/final.def
SPARES_REPORT ?= $(CHECK_DIR)/spares.txt
# The speed grade, the low-power and the compact part have spare tables of their own, and releases
# 3.1 to 3.5 take the compact part's.
SPARES_FLOW_2.0 := grade/flow
SPARES_FLOW_1.3 := lowpower/flow
SPARES_FLOW_3.0 := compact/flow
SPARES_FLOW_3.1 := compact/flow
SPARES_FLOW_3.2 := compact/flow
SPARES_FLOW_3.3 := compact/flow
SPARES_FLOW_3.4 := compact/flow
SPARES_FLOW_3.5 := compact/flow
SPARES_TABLE ?= $(if $(SPARES_FLOW_$(RELEASE)),$(SPARES_FLOW_$(RELEASE))/spares.tsv,eco/spares.tsv)
SPARES_USED ?= $(if $(SPARES_FLOW_$(RELEASE)),$(SPARES_FLOW_$(RELEASE))/spares_used.tsv,eco/spares_used.tsv)
SPARES_LEFS = $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MACRO_LEFS)

# Spares that SPARES_USED marks with this release or an earlier one must be wired as marked.
SPARES_RELEASE ?= $(RELEASE)

.PHONY: check-spares
# Release 1.0 has no spares.
ifneq ($(RELEASE),1.0)
PROJECT_CHECKS += check-spares
endif

check-spares: $(SPARES_DEF) $(SPARES_TABLE) $(SPARES_USED) scripts/check_spares.py
	@mkdir -p $(dir $(SPARES_REPORT))
	python3 scripts/check_spares.py --def $(SPARES_DEF) --table $(SPARES_TABLE) --used $(SPARES_USED) \
	  --release $(SPARES_RELEASE) --lef $(SPARES_LEFS) --report $(SPARES_REPORT)
ifneq ($(filter 3.0 3.1 3.2 3.3 3.4 3.5,$(RELEASE)),)
	python3 scripts/spare_centres.py --check --reference eco/spares.tsv --table $(SPARES_TABLE)
endif
