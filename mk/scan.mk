# scan shift of each level's netlist, the top with its partitions' netlists

SCAN_STAGE ?= 3_place
SCAN_NETLIST ?= build/$(LEVEL)/$(SCAN_STAGE).v
SCAN_PARTITIONS ?= $(if $(filter $(LEVEL),$(PARTITIONS)),,$(foreach partition,$(PARTITIONS),build/$(partition)/$(SCAN_STAGE).v))
SCAN_RECORDS ?= build
SCAN_RECORD_NAME ?= 3_place.log
SCAN_WORK ?= build/scan/$(LEVEL)
# after the flush, every chain is loaded, this reset and the register port's are applied, and the unload must
# show each reset flop at its reset value; empty for a level without a reset
SCAN_CORE_RESET ?= rst_n
SCAN_OPTIONS ?=

.PHONY: scan-check scan-check-all signoff-own

scan-check: $$(GATE_MODELS)
	$(PYTHON) scripts/scan_check.py --level $(LEVEL) --netlist $(SCAN_NETLIST) \
	  $(foreach netlist,$(SCAN_PARTITIONS),--partition $(netlist)) --models $(GATE_MODELS) \
	  --records $(SCAN_RECORDS) --record-name $(SCAN_RECORD_NAME) --work $(SCAN_WORK) \
	  $(if $(SCAN_CORE_RESET),--core-reset $(SCAN_CORE_RESET)) $(SCAN_OPTIONS) \
	  --simulator '$(call FOUR_STATE,scan_reset_tb,$(SCAN_WORK)/files.f)'

scan-check-all:
	fail=0; for level in $(LEVELS); do $(MAKE) --no-print-directory scan-check LEVEL=$$level || fail=1; done; exit $$fail

signoff-own: scan-check-all
