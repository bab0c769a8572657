# four-state reset of the top, on its sources and on its netlist with the partitions' netlists

RESET_WORK ?= build/reset
RESET_RTL ?= $(RTL_jersey_ocu)
RESET_STAGE ?= 3_place
RESET_NETLISTS ?= $(foreach level,$(PARTITIONS) jersey_ocu,build/$(level)/$(RESET_STAGE).v)

.PHONY: reset-check reset-check-rtl reset-check-gates

reset-check-rtl: $$(GATE_MODELS)
	$(PYTHON) scripts/reset_check.py --name rtl --work $(RESET_WORK)/rtl --files $(GATE_MODELS) $(RESET_RTL) \
	  --simulator '$(call FOUR_STATE,reset_tb,$(RESET_WORK)/rtl/files.f)'

reset-check-gates: $$(GATE_MODELS)
	$(PYTHON) scripts/reset_check.py --name $(RESET_STAGE) --work $(RESET_WORK)/$(RESET_STAGE) \
	  --files $(GATE_MODELS) $(RESET_NETLISTS) \
	  --simulator '$(call FOUR_STATE,reset_tb,$(RESET_WORK)/$(RESET_STAGE)/files.f)'

reset-check: reset-check-rtl reset-check-gates

signoff-own: reset-check

# the tests that need every level placed
signoff-own:
	$(PYTEST) -q -m full_layout tests
