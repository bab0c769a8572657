VERILATE ?= verilator

SIM_DIR := build/sim
SIM_MODEL_DIR := $(SIM_DIR)/models
SIM_BIN := $(SIM_DIR)/obj/jersey_ocu_tb
SIM_PERIOD_NS ?= 1.25
SIM_JOBS ?= 8

# one entry per run, plusargs joined by commas; the same list stands in design.json
SIM_RUNS ?= test=workload,seed=1 test=one_bank+one_bank_plain,seed=2 test=read_write,seed=3 \
            test=latency+latency_after_removes test=forward+zero_fill+zero_fill_two_trims,seed=4 \
            test=holds+long_lived_entry,seed=5 test=full_set+full_set_drain+flagged_blocker,seed=6 test=errors,seed=7 \
            test=core_reset,seed=8 test=reg_reset,seed=9 test=registers test=stress,seed=10

SIM_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(SIM_RTL)),)
SIM_RTL := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif
SIM_TB := tb/jersey_ocu_tb_pkg.sv tb/jersey_ocu_tb.sv
SIM_TB_INC := tb/jersey_ocu_tb_tests.svh

SIM_PLATFORM := $(FLOW_HOME)/platforms/asap7/verilog
SIM_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
SIM_MODELS := $(addprefix $(SIM_MODEL_DIR)/,$(addsuffix .v,$(SIM_MACROS)))
SIM_CELLS := $(SIM_PLATFORM)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SIM_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
             -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
             --x-initial unique --x-assign unique -Itb -Irtl -j $(SIM_JOBS) \
             --top-module jersey_ocu_tb --Mdir $(SIM_DIR)/obj -o jersey_ocu_tb

.PHONY: sim sim-one sim-build

# the platform's SRAM models OR each write into the old word; the copies write plainly
$(SIM_MODEL_DIR)/%.v: $(SIM_PLATFORM)/%.v
	@mkdir -p $(@D)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(SIM_BIN): $(SIM_RTL) $(SIM_TB) $(SIM_TB_INC) $(SIM_MODELS)
	$(VERILATE) $(SIM_FLAGS) $(SIM_MODELS) $(SIM_CELLS) $(SIM_RTL) $(SIM_TB) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/build.log; exit 1; }

sim-build: $(SIM_BIN)

# a run passes when its last line before the simulator's own report is BENCH PASS
define sim_run
	log=$(SIM_DIR)/$(1).log; \
	start=$$(date +%s.%N); \
	$(SIM_BIN) +$$(echo $(1) | sed 's/,/ +/g') $(2) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	verdict=$$(grep -v '^- \|^FIGURE \|^EVENT ' $$log | grep -v '^\s*$$' | tail -n 1); \
	if [ "$$verdict" = "BENCH PASS" ] && ! grep -q '%Error\|BENCH FAIL' $$log; then \
	  printf 'PASS %-24s %6.1f s  %s\n' $(1) $$seconds "$$(grep '^FIGURE [a-z_]*cycles_per\|^FIGURE decision' $$log | tr '\n' ' ')"; \
	else \
	  printf 'FAIL %-24s %6.1f s  %s\n' $(1) $$seconds "$$(grep -m1 'BENCH FAIL' $$log)"; fail=1; \
	fi
endef

comma := ,

sim: $(SIM_BIN)
	@fail=0; \
	$(foreach run,$(SIM_RUNS),$(call sim_run,$(run));) \
	$(MAKE) --no-print-directory sim-cases || fail=1; \
	$(MAKE) --no-print-directory sim-units || fail=1; \
	exit $$fail

# make sim-one TEST=holds [SEED=5] [PLUSARGS=+trace]
sim-one: $(SIM_BIN)
	@fail=0; \
	$(call sim_run,test=$(TEST)$(if $(SEED),$(comma)seed=$(SEED)),$(PLUSARGS)); \
	exit $$fail

# traced runs checked against the reference model, side by side with make -j4; a trace is named
# by the first tests of its run, so that a test chained on later still lands in the same trace
TRACE_DIR := $(SIM_DIR)/traces
TRACE_TESTS ?= workload forward+zero_fill holds full_set
trace_plusargs = $(subst $(comma), +,$(firstword $(filter test=$(1) test=$(1)$(comma)% test=$(1)+%,$(SIM_RUNS))))

.PHONY: check-traces

$(TRACE_DIR)/%.trace: $(SIM_BIN)
	@mkdir -p $(@D)
	@$(SIM_BIN) +$(or $(call trace_plusargs,$*),$(error no run test=$* in SIM_RUNS)) +trace \
	  +period_ns=$(SIM_PERIOD_NS) > $@.part 2>&1; \
	verdict=$$(grep -v '^- \|^FIGURE \|^EVENT ' $@.part | grep -v '^\s*$$' | tail -n 1); \
	if [ "$$verdict" != "BENCH PASS" ] || grep -q '%Error\|BENCH FAIL' $@.part; then \
	  printf 'FAIL %-10s traced run: %s\n' $* "$$(grep -m1 'BENCH FAIL' $@.part)"; exit 1; \
	fi
	@mv $@.part $@

# the checker reads the events on its input; a trace without events fails
$(TRACE_DIR)/%.checked: $(TRACE_DIR)/%.trace model/check_trace.py model/ocu_model.py
	@events=$$(grep -c '^EVENT ' $<); \
	cases=$$(grep -c '^case .* played' $<); \
	if [ "$$events" -eq 0 ]; then printf 'FAIL %-10s no EVENT lines in %s\n' $* $<; exit 1; fi; \
	if result=$$(grep '^EVENT ' $< | python3 model/check_trace.py --drained /dev/stdin 2>&1); then \
	  printf 'PASS %-10s %6d events, %2d cases, %s\n' $* $$events $$cases "$${result#*: }" > $@; \
	else \
	  printf 'FAIL %-10s %s\n' $* "$${result#*: }"; rm -f $@; exit 1; \
	fi

check-traces: $(TRACE_TESTS:%=$(TRACE_DIR)/%.trace) $(TRACE_TESTS:%=$(TRACE_DIR)/%.checked)
	@cat $(filter %.checked,$^)
	TRACE_DIR=$(TRACE_DIR) $(PYTEST) -q -m traces tests/test_trace_check.py
