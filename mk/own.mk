# flat timing and clock figures across the levels, the threshold flavour share, and the floorplan of every level

FLAT_STAGE ?= 3_place
FLAT_TOP ?= jersey_ocu
FLAT_LEVELS ?= $(LEVELS)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_WORK ?= build/flat/$(FLAT_STAGE)
FLAT_CONSTRAINTS ?= constraints
CLOCK_INSERTION_PS ?= 600
CLOCK_SKEW_PS ?= 100
SLVT_LIMIT_PCT ?= 32

# each level at FLAT_STAGE unless FLAT_STAGE_<level> says otherwise: its netlist, or one written from its DEF
# where the stage wrote none, and its extracted SPEF, or wires estimated from its DEF
flat_stage = $(or $(FLAT_STAGE_$(1)),$(FLAT_STAGE))
flat_def = build/$(1)/$(call flat_stage,$(1)).def
flat_netlist = $(or $(FLAT_NETLIST_$(1)),$(wildcard build/$(1)/$(call flat_stage,$(1)).v))
flat_spef = $(or $(FLAT_SPEF_$(1)),$(wildcard build/$(1)/$(call flat_stage,$(1)).spef),$(FLAT_WORK)/$(1).estimated.spef)
# the sessions read copies, so that a level rebuilt meanwhile can't mix two netlists in one run
FLAT_COPIES = $(foreach level,$(FLAT_LEVELS),$(FLAT_WORK)/$(level).v)
FLAT_NETLISTS = $(foreach level,$(FLAT_LEVELS),$(level) $(FLAT_WORK)/$(level).v)
FLAT_PARASITICS = $(foreach level,$(FLAT_LEVELS),$(level) $(call flat_spef,$(level)))
FLAT_ESTIMATES = $(filter %.estimated.spef,$(foreach level,$(FLAT_LEVELS),$(call flat_spef,$(level))))

FLAT_SESSION = TOP=$(FLAT_TOP) OUT=$(FLAT_WORK) SDC_DIR=$(FLAT_CONSTRAINTS) NETLISTS="$(FLAT_NETLISTS)" PARASITICS="$(FLAT_PARASITICS)"

.PHONY: flat-parasitics flat-timing clock-check vt-check check-floorplan-all

define flat_inputs
ifneq ($(call flat_netlist,$(1)),)
$(FLAT_WORK)/$(1).v: $(call flat_netlist,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
else
$(FLAT_WORK)/$(1).v: $(call flat_def,$(1)) flow/flat_level.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) DEF=$$< NETLIST=$$@.part $(PLACE_AND_ROUTE) flow/flat_level.tcl > $(FLAT_WORK)/$(1).netlist.log 2>&1 \
	  || { tail -n 20 $(FLAT_WORK)/$(1).netlist.log; exit 1; }
	mv $$@.part $$@
endif

$(FLAT_WORK)/$(1).estimated.spef: $(call flat_def,$(1)) flow/flat_level.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) DEF=$$< SPEF=$$@.part $(PLACE_AND_ROUTE) flow/flat_level.tcl > $(FLAT_WORK)/$(1).estimated.log 2>&1 \
	  || { tail -n 20 $(FLAT_WORK)/$(1).estimated.log; exit 1; }
	mv $$@.part $$@
endef
$(foreach level,$(FLAT_LEVELS),$(eval $(call flat_inputs,$(level))))

flat-parasitics: $(FLAT_ESTIMATES)

# one session a mode and corner; every session runs, and any miss fails the target
flat-timing: $(FLAT_COPIES) $(FLAT_ESTIMATES)
	@mkdir -p $(FLAT_WORK)
	@[ -n "$(strip $(FLAT_MODES))" ] && [ -n "$(strip $(FLAT_CORNERS))" ] || { echo "flat timing: FAIL, no mode or corner"; exit 1; }
	@fail=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  start=$$(date +%s); rm -f $(FLAT_WORK)/timing_$${mode}_$$corner.txt; \
	  MODE=$$mode CORNER=$$corner $(FLAT_SESSION) $(PLACE_AND_ROUTE) flow/flat_timing.tcl \
	    > $(FLAT_WORK)/timing_$${mode}_$$corner.log 2>&1 || fail=1; \
	  if grep -q "^flat $$mode $$corner: " $(FLAT_WORK)/timing_$${mode}_$$corner.txt 2>/dev/null; then \
	    grep -v "^parasitics " $(FLAT_WORK)/timing_$${mode}_$$corner.txt; \
	  else echo "flat $$mode $$corner: FAIL, no result"; tail -n 5 $(FLAT_WORK)/timing_$${mode}_$$corner.log; fail=1; fi; \
	  echo "session $$mode $$corner: $$(( $$(date +%s) - start )) s"; \
	done; done; exit $$fail

clock-check: $(FLAT_COPIES) $(FLAT_ESTIMATES)
	@mkdir -p $(FLAT_WORK)
	@[ -n "$(strip $(FLAT_CORNERS))" ] || { echo "clock: FAIL, no corner"; exit 1; }
	@fail=0; for corner in $(FLAT_CORNERS); do \
	  rm -f $(FLAT_WORK)/clock_$$corner.rpt; \
	  CORNER=$$corner INSERTION_PS=$(CLOCK_INSERTION_PS) SKEW_PS=$(CLOCK_SKEW_PS) $(FLAT_SESSION) \
	    $(PLACE_AND_ROUTE) flow/clock_check.tcl > $(FLAT_WORK)/clock_$$corner.log 2>&1 || fail=1; \
	  if grep -q "^clock $$corner: " $(FLAT_WORK)/clock_$$corner.rpt 2>/dev/null; then \
	    grep -v "^sram " $(FLAT_WORK)/clock_$$corner.rpt; \
	  else echo "clock $$corner: FAIL, no result"; tail -n 5 $(FLAT_WORK)/clock_$$corner.log; fail=1; fi; \
	done; exit $$fail

vt-check: $(FLAT_COPIES)
	$(PYTHON) scripts/vt_share.py --top $(FLAT_TOP) --limit $(SLVT_LIMIT_PCT) $(FLAT_COPIES)

check-floorplan-all:
	@fail=0; for level in $(LEVELS); do \
	  $(PYTHON) flow/check_floorplan.py $$level build/$$level || fail=1; \
	done; exit $$fail

signoff-own: flat-timing clock-check vt-check check-floorplan-all
