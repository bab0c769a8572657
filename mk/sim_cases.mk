# the second testbench: directed cases with their own expectations, each run traced and its trace checked
# against the reference model
CASES_DIR := $(SIM_DIR)/cases
CASES_BIN := $(CASES_DIR)/obj/jersey_ocu_cases_tb
CASES_JOBS ?= 4
CASES_TB := bench/jersey_ocu_cases_tb.sv
CASES_TB_INC := bench/jersey_ocu_cases.svh

CASES_RUNS ?= case=same_set case=remove_distance case=age_order case=folded_replay case=latency,seed=1 \
              case=one_bank,seed=2 case=reset_clears_index case=reset_every_bank,seed=3 case=two_granule_removes_clear \
              case=every_set case=latency_after_waits case=reg_write_across_reset case=reg_read_across_reset \
              case=status_during_init case=decision_stall_completions case=decision_stall_releases \
              case=decision_stall_back_end,seed=6 case=held_pairs_rate,seed=4 case=held_reads_rate,seed=5 \
              case=decision_stall_commands case=decision_queue_drain case=idle_with_decision_waiting \
              $(foreach seed,1 2 3 4,case=power_up_status_read$(comma)seed=$(seed)$(comma)random_start) \
              $(foreach seed,1 2 3 4 5 6 7 8,case=power_up_control_write$(comma)seed=$(seed)$(comma)random_start)

# every case file of the pipeline model is a run of its own, named by the file
CASES_FILES := $(basename $(notdir $(wildcard tests/cases/release2/*.txt)))
CASES_RUNS += $(patsubst %,case=%,$(CASES_FILES))

# the case files again on the zero-fill revision, where a file's "expected zero_fill:" lines replace its common
# ones; the same rule builds that testbench from the patched copy
ECO_CASES_DIR := $(ECO_SIM_DIR)/cases
ECO_CASES_BIN := $(ECO_CASES_DIR)/obj/jersey_ocu_cases_tb
ECO_CASES_RUNS := $(patsubst %,case=%$(comma)revision=zero_fill,$(CASES_FILES))
ECO_CASES_BUILD = $(MAKE) --no-print-directory $(ECO_CASES_BIN) SIM_DIR=$(ECO_SIM_DIR) \
                  SIM_RTL="$(call eco_design_files,eco/designs/jersey_ocu.json)"

CASES_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
               -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
               --x-initial unique --x-assign unique -Itb -Ibench -Irtl -j $(CASES_JOBS) \
               --top-module jersey_ocu_cases_tb --Mdir $(CASES_DIR)/obj -o jersey_ocu_cases_tb

.PHONY: sim-cases sim-cases-build sim-case

$(CASES_BIN): $(SIM_RTL) tb/jersey_ocu_tb_pkg.sv $(CASES_TB) $(CASES_TB_INC) $(SIM_MODELS)
	@mkdir -p $(CASES_DIR)
	$(VERILATE) $(CASES_FLAGS) $(SIM_MODELS) $(SIM_CELLS) $(SIM_RTL) tb/jersey_ocu_tb_pkg.sv $(CASES_TB) \
	  > $(CASES_DIR)/build.log 2>&1 || { tail -n 30 $(CASES_DIR)/build.log; exit 1; }

sim-cases-build: $(CASES_BIN) $(ECO_BUILD)/rtl.applied
	@$(ECO_CASES_BUILD)

# a run with random_start begins from random flop values drawn from its seed
cases_words = $(subst $(comma), ,$(1))
cases_start = $(if $(filter random_start,$(cases_words)),+verilator+rand+reset+2 \
                +verilator+seed+$(or $(patsubst seed=%,%,$(filter seed=%,$(cases_words))),1))

# a run passes when its last line is BENCH PASS and the reference model accepts every decision of its trace; a
# run with revision=zero_fill uses the patched copy, and its trace may hold zero-fill verdicts
cases_eco = $(findstring revision=zero_fill,$(1))

define cases_run
	name=$$(echo $(1) | sed 's/^case=//; s/,seed=\([0-9]*\)/_seed\1/; s/,.*//'); \
	log=$(if $(cases_eco),$(ECO_CASES_DIR),$(CASES_DIR))/$$name.log; \
	start=$$(date +%s.%N); \
	$(if $(cases_eco),$(ECO_CASES_BIN),$(CASES_BIN)) +$$(echo $(1) | sed 's/,/ +/g') $(call cases_start,$(1)) +trace \
	  $(2) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	verdict=$$(grep -v '^- \|^FIGURE \|^EVENT ' $$log | grep -v '^\s*$$' | tail -n 1); \
	if [ "$$verdict" != "BENCH PASS" ] || grep -q '%Error\|BENCH FAIL' $$log; then \
	  printf 'FAIL %-24s %6.1f s  %s\n' $(1) $$seconds "$$(grep -m1 'BENCH FAIL' $$log)"; fail=1; \
	elif ! result=$$(grep '^EVENT ' $$log | python3 model/check_trace.py $(if $(cases_eco),--eco) --drained \
	                 /dev/stdin 2>&1); then \
	  printf 'FAIL %-24s %6.1f s  trace: %s\n' $(1) $$seconds "$${result#*: }"; fail=1; \
	else \
	  printf 'PASS %-24s %6.1f s  trace: %s  %s\n' $(1) $$seconds "$${result#*: }" \
	    "$$(grep '^FIGURE [a-z_]*\(latency\|cycles_per\)' $$log | sed 's/^FIGURE //' | tr '\n' ' ')"; \
	fi
endef

sim-cases: $(CASES_BIN) $(ECO_BUILD)/rtl.applied
	@$(ECO_CASES_BUILD)
	@fail=0; \
	$(foreach run,$(CASES_RUNS) $(ECO_CASES_RUNS),$(call cases_run,$(run));) \
	$(PYTEST) -q -m bench_cases tests/test_bench_cases.py || fail=1; \
	exit $$fail

# make sim-case CASE=age_order [PLUSARGS=+wrong_expectation=age_order]; CASE=NAME,revision=zero_fill plays a case
# file on the patched copy
sim-case: $(CASES_BIN) $(if $(findstring revision=zero_fill,$(CASE)),$(ECO_BUILD)/rtl.applied)
	@$(if $(findstring revision=zero_fill,$(CASE)),$(ECO_CASES_BUILD))
	@fail=0; \
	$(call cases_run,case=$(CASE),$(PLUSARGS)); \
	exit $$fail
