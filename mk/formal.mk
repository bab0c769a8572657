# proofs that two survivors of the mutant draw change nothing at the ports; each proof runs on a copy of
# the module with its assertions taken out, which the formal front end does not read
FORMAL_DIR := build/formal
STRIP_ASSERTIONS := perl -0pe 's/^\s*\w+: assert property.*?\);\n//gms'

.PHONY: formal-survivors

$(FORMAL_DIR)/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	$(STRIP_ASSERTIONS) $< > $@
	! grep -q 'assert property' $@

# the sweep counter's bit read inverted everywhere, as at the Q pin of its register; SWEEP_FLIP picks the bit
$(FORMAL_DIR)/ocu_bank_set_memory_mutant.sv: $(FORMAL_DIR)/ocu_bank_set_memory.sv
	perl -pe 's/^module ocu_bank_set_memory$$/module ocu_bank_set_memory_mutant/; \
	  s/^(\s*)logic \[SET_WIDTH-1:0\] sweep_set;$$/$$1logic [SET_WIDTH-1:0] sweep_set;\n$$1logic [SET_WIDTH-1:0] sweep_set_q;\n$$1assign sweep_set = sweep_set_q ^ `SWEEP_FLIP;/; \
	  s/^(\s*)sweep_set <= /$$1sweep_set_q <= /' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 5

# bank 1's compare of a remove's first bank, with the constant 1 read as 0
$(FORMAL_DIR)/ocu_spine_mutant.sv: $(FORMAL_DIR)/ocu_spine.sv
	perl -pe 's/^module ocu_spine$$/module ocu_spine_mutant/; \
	  s/\(2.\(k\) == remove_location\[1:0\]\)/(((k == 1) ? 2'"'"'d0 : 2'"'"'(k)) == remove_location[1:0])/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

formal-survivors: $(FORMAL_DIR)/ocu_bank_set_memory.sv $(FORMAL_DIR)/ocu_bank_set_memory_mutant.sv \
                  $(FORMAL_DIR)/ocu_spine.sv $(FORMAL_DIR)/ocu_spine_mutant.sv
	$(PIN) sby -f --prefix $(FORMAL_DIR)/set_memory_sweep bench/formal/set_memory_sweep.sby
	$(PIN) sby -f --prefix $(FORMAL_DIR)/spine_remove_set bench/formal/spine_remove_set.sby
