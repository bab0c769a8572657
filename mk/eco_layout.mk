# the zero-fill revision's layout: the routed base bank patched in place, and the base top around it

ECO_BANK := build/eco/ocu_index_bank
ECO_TOP := build/eco/jersey_ocu
BASE_BANK := build/ocu_index_bank
BASE_TOP := build/jersey_ocu
ECO_STAGE_FILES := flow/ocu_index_bank/eco.tcl flow/common.tcl flow/checks.tcl flow/plan.tcl \
  flow/corners.tcl flow/ocu_index_bank/config.tcl $(wildcard constraints/ocu_index_bank.*.sdc) \
  constraints/derates.sdc constraints/environment.sdc constraints/partition.ports.sdc constraints/partition.scan.sdc

# content sums as the flow keeps them; this file is read before the flow's own, so it has its own copy
define eco_sum
$(shell mkdir -p $(1) && { echo threads $(FLOW_THREADS); sha256sum $(3) 2>&1; } | sha256sum > $(1)/$(2).sum.new && \
  if cmp -s $(1)/$(2).sum.new $(1)/$(2).sum; then rm $(1)/$(2).sum.new; \
  else mv $(1)/$(2).sum.new $(1)/$(2).sum; fi)
endef

# the revision's synthesis has a sum of its sources, so that its netlist is redone only when they change;
# the stages after it hash sums and base files only, never a file that this chain writes itself, so that a
# later make call computes the same sums and redoes nothing
$(call eco_sum,$(ECO_BANK),synth,$(ECO_BUILD)/rtl.sum eco/designs/ocu_index_bank.json tools/synth.tcl \
  $(wildcard constraints/*.sdc))

ifneq ($(wildcard $(BASE_BANK)/final.odb),)
$(call eco_sum,$(ECO_BANK),patch,$(BASE_BANK)/final.v $(ECO_BANK)/synth.sum flow/eco_cones.py)
$(call eco_sum,$(ECO_BANK),eco,$(ECO_BANK)/patch.sum $(BASE_BANK)/final.odb $(BASE_BANK)/final_summary.rpt \
  $(ECO_STAGE_FILES))
$(call eco_sum,$(ECO_BANK),gds,$(ECO_BANK)/eco.sum flow/gds.py)
$(call eco_sum,$(ECO_BANK),views,$(ECO_BANK)/eco.sum $(ECO_BANK)/gds.sum flow/views.tcl flow/open_pins.py \
  flow/partition_pins.tcl)
$(call eco_sum,$(ECO_BANK),equivalence,$(ECO_BANK)/eco.sum $(ECO_BUILD)/rtl.sum $(BASE_BANK)/synth.sum \
  tools/eqcheck/job.yaml tools/eco.mk flow/functional_netlist.tcl)
$(call eco_sum,$(ECO_TOP),gds,$(ECO_BANK)/gds.sum $(ECO_BANK)/views.sum $(BASE_TOP)/final.def \
  build/ocu_hazard/final.gds build/ocu_hazard/views/ocu_hazard.lef flow/gds.py)
endif

# the base layouts are only read here, and make signoff builds them first
$(ECO_BANK)/patch.sum $(ECO_BANK)/eco.sum $(ECO_BANK)/equivalence.sum $(ECO_TOP)/gds.sum:
	@echo "no routed base layout: make final for each base level first"; exit 1

.PHONY: eco-final eco-top

eco-final: $(ECO_BANK)/final.gds $(ECO_BANK)/views/done

eco-top: $(ECO_TOP)/final.gds

# the patch comes from the routed base netlist and the new synthesis, and the stage applies it to a copy of
# the base database; the base itself is only read
$(ECO_BANK)/eco_patch.tcl: $(ECO_BANK)/patch.sum | $(ECO_BANK)/synth.v
	$(PIN) $(PYTHON) flow/eco_cones.py $(BASE_BANK)/final.v $(ECO_BANK)/synth.v $@ \
	  > $(ECO_BANK)/eco_cones.log 2>&1 || { tail -n 25 $(ECO_BANK)/eco_cones.log; exit 1; }
	@head -n 1 $@

$(ECO_BANK)/final.odb: $(ECO_BANK)/eco.sum | $(ECO_BANK)/eco_patch.tcl
	LEVEL=ocu_index_bank OUT=$(ECO_BANK) BASE=$(BASE_BANK) PATCH=$(ECO_BANK)/eco_patch.tcl \
	  $(PLACE_AND_ROUTE) flow/ocu_index_bank/eco.tcl > $(ECO_BANK)/eco.log 2>&1 \
	  || { tail -n 25 $(ECO_BANK)/eco.log; exit 1; }
	touch $@
	@cat $(ECO_BANK)/eco_summary.rpt

$(ECO_BANK)/final.gds: $(ECO_BANK)/gds.sum | $(ECO_BANK)/final.odb
	$(PYTHON) flow/gds.py $(ECO_BANK)/final.def $@ > $(ECO_BANK)/gds.log 2>&1 \
	  || { tail -n 25 $(ECO_BANK)/gds.log; exit 1; }
	@cat $(ECO_BANK)/gds.log
	sha256sum $(ECO_BANK)/final.odb > $(ECO_BANK)/gds.from

$(ECO_BANK)/views/done: $(ECO_BANK)/views.sum | $(ECO_BANK)/final.odb $(ECO_BANK)/final.gds
	@mkdir -p $(@D)
	for corner in slow typical fast; do \
	  CORNER=$$corner LEVEL=ocu_index_bank OUT=$(ECO_BANK) VIEW_STAGE=final $(PLACE_AND_ROUTE) flow/views.tcl \
	    > $(ECO_BANK)/views_$$corner.log 2>&1 || { tail -n 25 $(ECO_BANK)/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON) flow/open_pins.py $(ECO_BANK)/views/ocu_index_bank.lef $(ECO_BANK)/final.gds > $(ECO_BANK)/open_pins.log 2>&1 \
	  || { tail -n 25 $(ECO_BANK)/open_pins.log; exit 1; }
	@tail -n 1 $(ECO_BANK)/open_pins.log
	sha256sum $(ECO_BANK)/final.odb $(ECO_BANK)/final.gds > $(ECO_BANK)/views/from.sha256
	touch $@

# the top keeps its own layout and takes the revised bank by its abstract and its GDS; its database, netlist
# and parasitics are the base ones, and its views are written again against the revised bank's
$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.sum | $(ECO_BANK)/final.gds $(ECO_BANK)/views/done
	$(PYTHON) flow/gds.py $(BASE_TOP)/final.def $@ $(ECO_BANK)/views/ocu_index_bank.lef $(ECO_BANK)/final.gds \
	  build/ocu_hazard/views/ocu_hazard.lef build/ocu_hazard/final.gds > $(ECO_TOP)/gds.log 2>&1 \
	  || { tail -n 25 $(ECO_TOP)/gds.log; exit 1; }
	@cat $(ECO_TOP)/gds.log
	cp $(BASE_TOP)/final.def $(BASE_TOP)/final.odb $(BASE_TOP)/final.v $(BASE_TOP)/final.spef $(ECO_TOP)/
	sha256sum $(ECO_BANK)/views/ocu_index_bank.lef build/ocu_hazard/views/ocu_hazard.lef > $(ECO_TOP)/final.from
	sha256sum $(ECO_TOP)/final.odb $(ECO_BANK)/final.gds build/ocu_hazard/final.gds > $(ECO_TOP)/gds.from
	ln -sfn ../ocu_hazard build/eco/ocu_hazard
	@mkdir -p $(ECO_TOP)/views
	for corner in slow typical fast; do \
	  CORNER=$$corner LEVEL=jersey_ocu OUT=$(ECO_TOP) VIEW_STAGE=final $(PLACE_AND_ROUTE) flow/views.tcl \
	    > $(ECO_TOP)/views_$$corner.log 2>&1 || { tail -n 25 $(ECO_TOP)/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON) flow/open_pins.py $(ECO_TOP)/views/jersey_ocu.lef $@ > $(ECO_TOP)/open_pins.log 2>&1 \
	  || { tail -n 25 $(ECO_TOP)/open_pins.log; exit 1; }
	@tail -n 1 $(ECO_TOP)/open_pins.log
	sha256sum $(ECO_TOP)/final.odb $@ > $(ECO_TOP)/views/from.sha256
	touch $@

include tools/eco_layout.mk
