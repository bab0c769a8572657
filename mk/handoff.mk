# hand-off views of one revision, each level in its own folder under build/handoff/REVISION, with one manifest

REVISION ?= base
HANDOFF_REVISIONS := base zero_fill
HANDOFF := build/handoff/$(REVISION)
HANDOFF_WORK := build/handoff/work/$(REVISION)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/handoff_spef.tcl flow/handoff_sdc.tcl flow/common.tcl flow/corners.tcl mk/handoff.mk

# the zero-fill revision changes only the bank, and with it the top that contains the bank's layout;
# HANDOFF_LAYOUT_<level> points a level at another build folder
layout_base = build/$(1)
layout_zero_fill = build/$(if $(filter ocu_hazard,$(1)),,eco/)$(1)
handoff_layout = $(or $(HANDOFF_LAYOUT_$(1)),$(call layout_$(REVISION),$(1)))

# the RTL patch of the zero-fill revision and the layout ECO script that applies it to the base database
HANDOFF_ECO_FILES ?= eco/zero_fill.patch flow/ocu_index_bank/eco.tcl

# the ECO's run record, each file with its name in the hand-off: the layout stage's report (slacks after each
# step, cells added, moved, resized and removed, nets rerouted), the last lines of the equivalence proof of the
# routed revised bank against its RTL, and the sign-off reports of the revised bank and top. make signoff runs
# the hand-off of this revision after all three; a record that is missing or empty fails it
HANDOFF_ECO_RECORDS ?= build/eco/ocu_index_bank/eco_summary.rpt:eco_summary.rpt \
  build/eco/ocu_index_bank/equivalence.pass:equivalence.txt \
  build/signoff/ocu_index_bank-zero_fill/report.json:signoff_ocu_index_bank-zero_fill.json \
  build/signoff/jersey_ocu-zero_fill/report.json:signoff_jersey_ocu-zero_fill.json
handoff_eco_records = $(foreach record,$(HANDOFF_ECO_RECORDS),$(firstword $(subst :, ,$(record))))

handoff_views = $(call handoff_layout,$(1))/views/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_layout,$(1))/views/$(1)_$(corner).lib)
handoff_inputs = $(addprefix $(call handoff_layout,$(1))/,final.odb final.gds final.v) $(call handoff_views,$(1)) \
  $(if $(filter-out $(PARTITIONS),$(1)),$(foreach partition,$(PARTITIONS),$(call handoff_views,$(partition))))
handoff_files = $(call handoff_inputs,$(1)) $(HANDOFF_SCRIPTS) flow/$(1)/config.tcl $(call CONSTRAINTS,$(1))

# each view, GDS and top database records the content of what it was built from, which must still be there:
# the views and GDS of the routed database, and the top of the partitions' views and GDS that it was laid out
# and merged with
handoff_records = $(call handoff_layout,$(1))/views/from.sha256 $(call handoff_layout,$(1))/gds.from \
  $(if $(filter-out $(PARTITIONS),$(1)),$(call handoff_layout,$(1))/final.from)

# each level's sum is the hash of its layout, views, scripts and constraints, written as the stages' sums are,
# and only when the hand-off is asked for, since it reads every layout
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(filter $(REVISION),$(HANDOFF_REVISIONS)),)
$(error REVISION is one of $(HANDOFF_REVISIONS), not '$(REVISION)')
endif
$(foreach level,$(LEVELS),$(call write_sum,handoff/work/$(REVISION),$(level),$(call handoff_files,$(level))))
$(if $(filter zero_fill,$(REVISION)),$(call write_sum,handoff/work/$(REVISION),eco,$(HANDOFF_ECO_FILES) \
  $(handoff_eco_records) mk/handoff.mk))
endif

define handoff_session
	LEVEL=$(1) OUT=$(HANDOFF)/$(1) LAYOUT=$(call handoff_layout,$(1)) PARTITION_VIEWS=$(HANDOFF) $(3) \
	  $(PLACE_AND_ROUTE) $(4) > $(HANDOFF_WORK)/$(1)_$(2).log 2>&1 || { tail -n 25 $(HANDOFF_WORK)/$(1)_$(2).log; exit 1; }
endef

# every input must be there, and in the order above, or the level fails. Each written SDC, read back alone,
# must give the same slacks as the project's constraints. The inputs' hashes are checked again at the end, so
# that a layout rebuilt meanwhile fails too. The revision's manifest goes as soon as a level is redone, so that
# it never stands beside a part-written folder.
define handoff_level
$(HANDOFF_WORK)/$(1).sha256: $(HANDOFF_WORK)/$(1).sum | $(if $(filter-out $(PARTITIONS),$(1)),$(PARTITIONS:%=$(HANDOFF_WORK)/%.sha256))
	@missing=; for file in $(call handoff_files,$(1)); do [ -f $$$$file ] || missing="$$$$missing $$$$file"; done; \
	  [ -z "$$$$missing" ] || { echo "handoff $(REVISION) $(1): missing$$$$missing"; exit 1; }
	@for record in $(call handoff_records,$(1)); do \
	  [ -f $$$$record ] || { echo "handoff $(REVISION) $(1): no record $$$$record of what it was built from"; exit 1; }; \
	  sha256sum --quiet -c $$$$record || { echo "handoff $(REVISION) $(1): $$$$record names inputs that have changed since"; exit 1; }; \
	done
	sha256sum $(call handoff_files,$(1)) > $(HANDOFF_WORK)/$(1).inputs
	rm -f $(HANDOFF)/manifest.sha256
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(call handoff_layout,$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(call handoff_layout,$(1))/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(call handoff_views,$(1)) $(HANDOFF)/$(1)/

	$(call handoff_session,$(1),spef,,flow/handoff_spef.tcl)
	@grep -h "^parasitics: " $(HANDOFF_WORK)/$(1)_spef.log

	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,$(1),$$$${mode}_sdc,MODE=$$$$mode SDC=constraints/$(1).$$$$mode.sdc \
	    WRITE_SDC=$(HANDOFF)/$(1)/$(1)_$$$$mode.sdc SLACKS=$(HANDOFF_WORK)/$(1)_$$$$mode.source,flow/handoff_sdc.tcl); \
	done

	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,$(1),$$$${mode}_check,MODE=$$$$mode SDC=$(HANDOFF)/$(1)/$(1)_$$$$mode.sdc \
	    SLACKS=$(HANDOFF_WORK)/$(1)_$$$$mode.written,flow/handoff_sdc.tcl); \
	  cmp -s $(HANDOFF_WORK)/$(1)_$$$$mode.source $(HANDOFF_WORK)/$(1)_$$$$mode.written \
	    || { echo "handoff $(REVISION) $(1): the written $$$$mode SDC times differently"; \
	      diff $(HANDOFF_WORK)/$(1)_$$$$mode.source $(HANDOFF_WORK)/$(1)_$$$$mode.written; exit 1; }; \
	  cat $(HANDOFF_WORK)/$(1)_$$$$mode.written; \
	done

	@sha256sum --quiet -c $(HANDOFF_WORK)/$(1).inputs \
	  || { echo "handoff $(REVISION) $(1): inputs changed while they were collected, run again"; exit 1; }
	cd $(HANDOFF) && sha256sum $(1)/* > $(CURDIR)/$$@.part
	mv $$@.part $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

$(HANDOFF_WORK)/eco.sha256: $(HANDOFF_WORK)/eco.sum
	@missing=; for file in $(HANDOFF_ECO_FILES) $(handoff_eco_records); do [ -s $$file ] || missing="$$missing $$file"; done; \
	  [ -z "$$missing" ] || { echo "handoff $(REVISION) eco: missing or empty$$missing"; exit 1; }
	rm -f $(HANDOFF)/manifest.sha256
	rm -rf $(HANDOFF)/eco && mkdir -p $(HANDOFF)/eco
	cp $(HANDOFF_ECO_FILES) $(HANDOFF)/eco/
	$(foreach record,$(HANDOFF_ECO_RECORDS),cp $(subst :, $(HANDOFF)/eco/,$(record)) &&) true
	cd $(HANDOFF) && sha256sum eco/* > $(CURDIR)/$@.part
	mv $@.part $@

$(HANDOFF)/manifest.sha256: $(LEVELS:%=$(HANDOFF_WORK)/%.sha256) $(if $(filter zero_fill,$(REVISION)),$(HANDOFF_WORK)/eco.sha256)
	sort -k 2 $^ > $@.part
	mv $@.part $@
	cd $(HANDOFF) && sha256sum --quiet -c manifest.sha256
	@cd $(HANDOFF) && find . -type f -printf '%s %P\n' | sort -k 2 | awk '{ printf "%12d  %s\n", $$1, $$2 }'

.PHONY: handoff

handoff: $(HANDOFF)/manifest.sha256
