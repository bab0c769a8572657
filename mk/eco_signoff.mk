# the zero-fill revision's sign-off: its layout stage, a whole sign-off run of the revised bank and of the top
# around it, the project's own checks with the revised bank in place of the base one, and its hand-off views

ECO_OWN := FLAT_STAGE=final FLAT_WORK=build/flat/eco FLAT_NETLIST_ocu_index_bank=build/eco/ocu_index_bank/final.v \
  FLAT_SPEF_ocu_index_bank=build/eco/ocu_index_bank/final.spef

.PHONY: signoff-eco signoff-own-eco

signoff-own-eco:
	fail=0; \
	$(MAKE) flat-timing clock-check vt-check $(ECO_OWN) || fail=1; \
	$(MAKE) scan-check LEVEL=ocu_index_bank SCAN_STAGE=final SCAN_NETLIST=build/eco/ocu_index_bank/final.v \
	  SCAN_WORK=build/scan/eco/ocu_index_bank || fail=1; \
	$(MAKE) scan-check LEVEL=jersey_ocu SCAN_STAGE=final \
	  SCAN_PARTITIONS="build/eco/ocu_index_bank/final.v build/ocu_hazard/final.v" SCAN_WORK=build/scan/eco/jersey_ocu || fail=1; \
	$(MAKE) reset-check-rtl RESET_RTL="$(call eco_design_files,eco/designs/jersey_ocu.json)" RESET_WORK=build/reset/eco || fail=1; \
	$(MAKE) reset-check-gates RESET_STAGE=final RESET_WORK=build/reset/eco \
	  RESET_NETLISTS="build/eco/ocu_index_bank/final.v build/ocu_hazard/final.v build/jersey_ocu/final.v" || fail=1; \
	exit $$fail

signoff-eco:
	$(MAKE) eco eco-final eco-top $(ROUTED)
	fail=0; for level in ocu_index_bank jersey_ocu; do signoff run signoff/eco/$$level.toml $(SIGNOFF_FLAGS) || fail=1; done; \
	  $(MAKE) eco-equivalence || fail=1; $(MAKE) signoff-own-eco || fail=1; \
	  $(MAKE) handoff REVISION=zero_fill $(ROUTED) || fail=1; exit $$fail
