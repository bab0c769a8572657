# unit testbenches: one module and its macros, driven at its own ports, each run with a few seeds
UNITS_DIR := $(SIM_DIR)/units
UNITS_JOBS ?= 2
UNITS_SEEDS ?= 1 2 3
# make sim-units UNITS_PLUSARGS=+verilator+noassert runs without the design's own assertions
UNITS_PLUSARGS ?=

UNITS_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
               -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
               --x-initial unique --x-assign unique -Irtl -j $(UNITS_JOBS)

# record pipeline; RECORD_PIPELINE_RTL may name another copy of the module
RECORD_PIPELINE_RTL ?= rtl/ocu_record_pipeline.sv
RECORD_PIPELINE_SOURCES := $(RECORD_PIPELINE_RTL) rtl/ocu_slot_table.sv rtl/ocu_waiter_links.sv rtl/ocu_sram_256x64.sv \
                           rtl/ocu_sram_256x32.sv rtl/ocu_clock_gate.sv
RECORD_PIPELINE_MODELS := $(SIM_MODEL_DIR)/fakeram_256x64.v $(SIM_MODEL_DIR)/fakeram7_256x32.v
RECORD_PIPELINE_BIN := $(UNITS_DIR)/record_pipeline/ocu_record_pipeline_tb

# index bank; INDEX_BANK_RTL may name another copy of rtl/
INDEX_BANK_RTL ?= rtl
INDEX_BANK_SOURCES := $(addprefix $(INDEX_BANK_RTL)/,ocu_pkg.sv ocu_index_bank.sv ocu_bank_set_memory.sv \
                        ocu_bank_valid_array.sv ocu_bank_pipeline.sv ocu_bank_compare.sv ocu_bank_type_decode.sv \
                        ocu_bank_merge.sv ocu_sram_256x128.sv ocu_clock_gate.sv ocu_reset_sync.sv)
INDEX_BANK_MODELS := $(SIM_MODEL_DIR)/fakeram_256x128.v
INDEX_BANK_BIN := $(UNITS_DIR)/index_bank/ocu_index_bank_tb
# the full-set run drives an insert into a full set, which the design's own assertion reports
INDEX_BANK_RUNS ?= seed=1 seed=2 seed=3 seed=4,full_set,verilator+noassert

.PHONY: sim-units sim-units-build sim-units-bank

$(RECORD_PIPELINE_BIN): $(RECORD_PIPELINE_SOURCES) bench/ocu_record_pipeline_tb.sv $(RECORD_PIPELINE_MODELS)
	@mkdir -p $(@D)
	$(VERILATE) $(UNITS_FLAGS) --top-module ocu_record_pipeline_tb --Mdir $(@D) -o $(@F) \
	  $(RECORD_PIPELINE_MODELS) $(SIM_CELLS) $(RECORD_PIPELINE_SOURCES) bench/ocu_record_pipeline_tb.sv \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

$(INDEX_BANK_BIN): $(INDEX_BANK_SOURCES) bench/ocu_index_bank_tb.sv $(INDEX_BANK_MODELS)
	@mkdir -p $(@D)
	$(VERILATE) $(UNITS_FLAGS) --top-module ocu_index_bank_tb --Mdir $(@D) -o $(@F) \
	  $(INDEX_BANK_MODELS) $(SIM_CELLS) $(INDEX_BANK_SOURCES) bench/ocu_index_bank_tb.sv \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

sim-units-build: $(RECORD_PIPELINE_BIN) $(INDEX_BANK_BIN)

# a run passes when its last line is BENCH PASS; a run is the unit's name and its plusargs joined by commas
define unit_run
	log=$(UNITS_DIR)/$(1),$(3).log; \
	start=$$(date +%s.%N); \
	$(2) $(addprefix +,$(subst $(comma), ,$(3))) +period_ns=$(SIM_PERIOD_NS) $(UNITS_PLUSARGS) > $$log 2>&1; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	verdict=$$(grep -v '^- \|^FIGURE ' $$log | grep -v '^\s*$$' | tail -n 1); \
	if [ "$$verdict" = "BENCH PASS" ] && ! grep -q '%Error\|BENCH FAIL' $$log; then \
	  printf 'PASS %-46s %6.1f s  %s\n' $(1),$(3) $$seconds "$$(grep -m1 '^FIGURE' $$log)"; \
	else \
	  printf 'FAIL %-46s %6.1f s  %s\n' $(1),$(3) $$seconds "$$(grep -m1 'BENCH FAIL\|%Error' $$log)"; fail=1; \
	fi
endef

comma := ,

sim-units: $(RECORD_PIPELINE_BIN) $(INDEX_BANK_BIN)
	@fail=0; \
	$(foreach seed,$(UNITS_SEEDS),$(call unit_run,record_pipeline,$(RECORD_PIPELINE_BIN),seed=$(seed));) \
	$(foreach run,$(INDEX_BANK_RUNS),$(call unit_run,index_bank,$(INDEX_BANK_BIN),$(run));) \
	exit $$fail

sim-units-bank: $(INDEX_BANK_BIN)
	@fail=0; \
	$(foreach run,$(INDEX_BANK_RUNS),$(call unit_run,index_bank,$(INDEX_BANK_BIN),$(run));) \
	exit $$fail
