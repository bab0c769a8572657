# synthesis of the zero-fill revision's bank with gatesyn, from the patched copy, with the bank's own script and
# constraints
build/eco/ocu_index_bank/synth.v: build/eco/rtl.applied eco/designs/ocu_index_bank.json tools/synth.tcl \
  $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	$(SYNTHESIZE) tools/synth.tcl ocu_index_bank $(@D) constraints/ocu_index_bank.func.sdc build \
	  $(call eco_design_files,eco/designs/ocu_index_bank.json) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log
	@touch $@
