# the zero-fill revision: the frozen RTL with the patches of eco/ applied to a copy

ECO_BUILD := build/eco
ECO_RTL := $(ECO_BUILD)/rtl
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LEVELS := ocu_index_bank jersey_ocu
ECO_PLUSARG := +revision=zero_fill

# the copy is redone only when the content of rtl/ or of a patch changes
$(shell mkdir -p $(ECO_BUILD) && sha256sum $(ECO_PATCHES) rtl/*.sv | sha256sum > $(ECO_BUILD)/rtl.sum.new && \
  if cmp -s $(ECO_BUILD)/rtl.sum.new $(ECO_BUILD)/rtl.sum; then rm $(ECO_BUILD)/rtl.sum.new; \
  else mv $(ECO_BUILD)/rtl.sum.new $(ECO_BUILD)/rtl.sum; fi)

.PHONY: eco eco-rtl eco-designs eco-synth

eco: eco-rtl eco-designs eco-synth

eco-rtl: $(ECO_BUILD)/rtl.applied

# a patch that needs fuzz fails, because it no longer fits the frozen RTL
$(ECO_BUILD)/rtl.applied: $(ECO_BUILD)/rtl.sum
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp rtl/*.sv $(ECO_RTL)/
	for patch in $(ECO_PATCHES); do \
	  patch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_BUILD) < $$patch || exit 1; \
	done
	touch $@

eco-designs: $(ECO_LEVELS:%=eco/designs/%.json)

eco/designs/%.json: designs/%.json scripts/eco_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_design.py $< $(ECO_RTL) $(ECO_PLUSARG) > $@.new
	mv $@.new $@

eco-synth: $(ECO_BUILD)/ocu_index_bank/synth.v

eco_design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# traced bench runs of the revision, each checked against the reference model with zero-fill allowed
ECO_SIM_DIR := $(ECO_BUILD)/sim
ECO_TRACE_TESTS := workload forward holds full_set stress

.PHONY: eco-check-traces

eco-check-traces: $(ECO_BUILD)/rtl.applied eco/designs/jersey_ocu.json
	$(MAKE) $(ECO_SIM_DIR)/obj/jersey_ocu_tb SIM_DIR=$(ECO_SIM_DIR) \
	  SIM_RTL="$(call eco_design_files,eco/designs/jersey_ocu.json)"
	@mkdir -p $(ECO_SIM_DIR)/traces
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  eco/designs/jersey_ocu.json | while read -r run; do \
	  test=$${run%% *}; test=$${test#+test=}; \
	  case " $(ECO_TRACE_TESTS) " in *" $${test%%+*} "*) ;; *) continue ;; esac; \
	  trace=$(ECO_SIM_DIR)/traces/$$test.trace; \
	  $(PIN) $(ECO_SIM_DIR)/obj/jersey_ocu_tb $$run +trace +period_ns=$(SIM_PERIOD_NS) > $$trace 2>&1; \
	  grep -q '^BENCH PASS' $$trace && ! grep -q 'BENCH FAIL' $$trace \
	    || { echo "FAIL $$test: $$(grep -m1 'BENCH FAIL' $$trace)"; exit 1; }; \
	  result=$$(grep '^EVENT ' $$trace | $(PYTHON) model/check_trace.py --eco --drained /dev/stdin 2>&1) \
	    || { echo "FAIL $$test: $${result#*: }"; exit 1; }; \
	  echo "PASS $$test: $${result#*: }"; \
	done

include tools/eco.mk
