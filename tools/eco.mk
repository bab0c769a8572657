# synthesis of the zero-fill revision's bank with gatesyn, from the patched copy, with the bank's own script and
# constraints; redone when the content of its sources changes (synth.sum, mk/eco_layout.mk), not their dates
build/eco/ocu_index_bank/synth.v: build/eco/ocu_index_bank/synth.sum | build/eco/rtl.applied eco/designs/ocu_index_bank.json
	@mkdir -p $(@D)
	$(SYNTHESIZE) tools/synth.tcl ocu_index_bank $(@D) constraints/ocu_index_bank.func.sdc build \
	  $(call eco_design_files,eco/designs/ocu_index_bank.json) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log
	@touch $@

# the zero-fill bank's routed netlist against its patched RTL, scan outputs aside and scan_en held low, as the
# placed netlist of each level is proved; registers keep their base names, so the base bank's hints serve. The
# routed netlist's copies of split clock gates leave registers unpaired unless the reset is named. The proof is
# redone when the content of its inputs changes (equivalence.sum, mk/eco_layout.mk), not their dates
build/eco/ocu_index_bank/equivalence.pass: build/eco/ocu_index_bank/equivalence.sum | build/eco/ocu_index_bank/final.odb \
  build/eco/rtl.applied
	$(eval work := $(realpath build)/eco/ocu_index_bank/equivalence)
	rm -rf $(work) && mkdir -p $(work)/inputs
	$(REFERENCE) --top ocu_index_bank $(foreach lib,$(STD_LIBS) $(SRAM_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(work)/inputs/reference.v $(call eco_design_files,eco/designs/ocu_index_bank.json) > $(work)/reference.log 2>&1 \
	  || { tail -n 20 $(work)/reference.log; exit 1; }
	LEVEL=ocu_index_bank OUT=build/eco/ocu_index_bank DATABASE=build/eco/ocu_index_bank/final.odb NETLIST=$(work)/inputs/netlist.v \
	  $(PLACE_AND_ROUTE) flow/functional_netlist.tcl > $(work)/netlist.log 2>&1 || { tail -n 20 $(work)/netlist.log; exit 1; }
	cp -r build/ocu_index_bank/hints $(work)/inputs/hints
	@sed -e 's|@TOP@|ocu_index_bank|g' -e 's|@LIBS@|$(foreach lib,$(STD_LIBS) $(SRAM_LIBS),'"'"'$(lib)'"'"',)|' -e 's|,]|]|' \
	  -e "s|@CLOCKS@|'clk'|" -e 's|@CONTROL_RULE@|on|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck/job.yaml > $(work)/job.yaml
	@printf "reset: {rst_n: 0}\nreset_cycles: 4\n" >> $(work)/job.yaml
	cd $(work) && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -n 5 eqcheck.out; exit $$status
	tail -n 5 $(work)/eqcheck.out > $@

.PHONY: eco-equivalence
eco-equivalence: build/eco/ocu_index_bank/equivalence.pass
