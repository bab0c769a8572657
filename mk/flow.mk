LEVEL ?= ocu_index_bank
PARTITIONS := ocu_index_bank ocu_hazard
LEVELS := $(PARTITIONS) jersey_ocu
PYTHON ?= python3
# the tests want a Python that has pytest; the default one may lack it where the system one has it
PYTEST_PYTHON := $(firstword $(foreach python,$(PYTHON) /usr/bin/python3,$(shell $(python) -c 'import pytest' 2>/dev/null && echo $(python))) no-python-with-pytest)
PYTEST ?= $(PYTEST_PYTHON) -m pytest

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
$(foreach level,$(LEVELS),$(eval RTL_$(level) := $(call design_files,$(level))))
CLOCKS_ocu_index_bank := clk
CLOCKS_ocu_hazard := clk
CLOCKS_jersey_ocu := clk reg_clk

CONSTRAINTS = constraints/derates.sdc constraints/environment.sdc $(wildcard constraints/$(1).*.sdc) \
  $(if $(filter $(1),$(PARTITIONS)),constraints/partition.ports.sdc constraints/partition.scan.sdc)
FLOW_COMMON := flow/common.tcl flow/checks.tcl flow/plan.tcl
FLOW_ROUTE := $(FLOW_COMMON) flow/corners.tcl

# a level may replace a stage's script with flow/LEVEL/STAGE.tcl and add flow/LEVEL/corners.tcl to the later
# stages; the floorplan takes only the level's own settings, so that such a script reruns its stage onward
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)
flow_route = $(FLOW_ROUTE) $(wildcard flow/$(1)/corners.tcl)
floorplan_settings = $(wildcard $(foreach part,config macros outline power,flow/$(1)/$(part).tcl))

# the trial and CI time the top against placed partitions; the hand-off views come from the routed layouts
VIEW_STAGE ?= 3_place
export VIEW_STAGE
VIEW_SUM := $(if $(filter final,$(VIEW_STAGE)),final,place)

.NOTINTERMEDIATE:

.PHONY: synth floorplan place cts global_route route final trial ci equivalence early check-floorplan test signoff pytest-present

# each stage's sum is the hash of its inputs, of the thread count and of the sum before it; it is rewritten
# (while make reads this file) only when that content changes, so make reruns exactly the stages whose
# scripts, settings or earlier stages changed. The placer and router give the same result only at the same
# thread count.
define write_sum
$(shell mkdir -p build/$(1) && { echo threads $(FLOW_THREADS); sha256sum $(3) 2>&1; } | sha256sum > build/$(1)/$(2).sum.new && \
  if cmp -s build/$(1)/$(2).sum.new build/$(1)/$(2).sum; then rm build/$(1)/$(2).sum.new; \
  else mv build/$(1)/$(2).sum.new build/$(1)/$(2).sum; fi)
endef

define level_sums
$(call write_sum,$(1),synth,$(RTL_$(1)) tools/synth.tcl $(call CONSTRAINTS,$(1)) \
  $(if $(filter-out $(PARTITIONS),$(1)),$(foreach partition,$(PARTITIONS),build/$(partition)/views.sum)))
$(call write_sum,$(1),floorplan,build/$(1)/synth.sum flow/floorplan.tcl $(FLOW_COMMON) $(call floorplan_settings,$(1)) \
  flow/partition_power.tcl flow/pins.tcl)
$(call write_sum,$(1),scan,build/$(1)/floorplan.sum flow/scan.tcl $(FLOW_COMMON) flow/$(1)/config.tcl)
$(call write_sum,$(1),place,build/$(1)/scan.sum flow/place.tcl flow/stitch.tcl $(FLOW_COMMON) flow/$(1)/config.tcl \
  $(call CONSTRAINTS,$(1)))
$(call write_sum,$(1),cts,build/$(1)/place.sum $(call stage_script,$(1),cts) $(call flow_route,$(1)) flow/$(1)/config.tcl \
  $(call CONSTRAINTS,$(1)))
$(call write_sum,$(1),global_route,build/$(1)/cts.sum $(call stage_script,$(1),global_route) $(call flow_route,$(1)) \
  flow/$(1)/config.tcl $(call CONSTRAINTS,$(1)))
$(call write_sum,$(1),route,build/$(1)/global_route.sum $(call stage_script,$(1),route) $(call flow_route,$(1)) \
  flow/$(1)/config.tcl)
$(call write_sum,$(1),final,build/$(1)/route.sum $(call stage_script,$(1),final) $(call flow_route,$(1)) \
  $(call CONSTRAINTS,$(1)) $(if $(wildcard flow/$(1)/final.tcl),$(HOLD_REPAIR)))
$(call write_sum,$(1),gds,build/$(1)/final.sum flow/gds.py)
$(call write_sum,$(1),views,build/$(1)/$(VIEW_SUM).sum $(call stage_script,$(1),views) flow/open_pins.py \
  flow/partition_pins.tcl $(FLOW_COMMON) $(call CONSTRAINTS,$(1)) $(if $(filter final,$(VIEW_STAGE)),build/$(1)/gds.sum))
endef

ifneq ($(wildcard designs/*.json),)
$(foreach level,$(LEVELS),$(eval $(call level_sums,$(level))))
endif

# the top is synthesized and laid out against its partitions' views
build/jersey_ocu/synth.v: | $(foreach partition,$(PARTITIONS),build/$(partition)/views/done)

# the tools leave a result that has not changed untouched, so each stage marks its database as new
define stage
	LEVEL=$* OUT=build/$* NETLIST=build/$*/synth.v $(PLACE_AND_ROUTE) $(call stage_script,$*,$(1)) > build/$*/$(2).log 2>&1 \
	  || { tail -n 25 build/$*/$(2).log; exit 1; }
	touch build/$*/$(2).odb
endef

build/%/1_floorplan.odb: build/%/floorplan.sum | build/%/synth.v
	$(call stage,floorplan,1_floorplan)
	@grep -h "^outline" build/$*/1_floorplan.log

build/%/2_scan.odb: build/%/scan.sum | build/%/1_floorplan.odb
	$(call stage,scan,2_scan)
	@grep -h "swapped\|inferred" build/$*/2_scan.log

build/%/3_place.odb: build/%/place.sum | build/%/2_scan.odb
	$(call stage,place,3_place)
	@grep -h "^chain\|^worst slack\|^tns\|^Design area" build/$*/3_place.log

build/%/4_cts.odb: build/%/cts.sum | build/%/3_place.odb
	$(call stage,cts,4_cts)
	@cat build/$*/4_cts_clock.rpt build/$*/4_cts_summary.rpt
	@grep -h "^macro input hold" build/$*/4_cts_macro_hold.rpt

build/%/5_global_route.odb: build/%/global_route.sum | build/%/4_cts.odb
	$(call stage,global_route,5_global_route)
	@grep -h "overflow\|^antenna" build/$*/5_global_route.log | tail -n 4
	@cat build/$*/5_global_route_summary.rpt

build/%/6_route.odb: build/%/route.sum | build/%/5_global_route.odb
	$(call stage,route,6_route)
	@grep -h "^router violations\|^antenna" build/$*/6_route.log

# the layout that sign-off reads is written before extraction; its DEF is final.def
build/%/final.odb: build/%/final.sum | build/%/6_route.odb
	$(call stage,final,final)
	sha256sum $(if $(filter-out $(PARTITIONS),$*),$(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).lef)) \
	  /dev/null > build/$*/final.from
	@grep -h "^placed" build/$*/final.log
	@cat build/$*/final_summary.rpt
	@grep -h "^macro input hold" build/$*/final_macro_hold.rpt

# the top's layout takes in each partition's own, by its view and its GDS
build/%/final.gds: build/%/gds.sum | build/%/final.odb
	$(PYTHON) flow/gds.py build/$*/final.def $@ \
	  $(if $(filter-out $(PARTITIONS),$*),$(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).lef \
	  build/$(partition)/final.gds)) > build/$*/gds.log 2>&1 || { tail -n 25 build/$*/gds.log; exit 1; }
	@cat build/$*/gds.log
	sha256sum build/$*/final.odb $(if $(filter-out $(PARTITIONS),$*),$(foreach partition,$(PARTITIONS),build/$(partition)/final.gds)) \
	  > build/$*/gds.from

build/jersey_ocu/final.gds: | $(foreach partition,$(PARTITIONS),build/$(partition)/final.gds)

# routed views keep their notches clear of the level's own wires, which its GDS gives
VIEW_GDS = $(if $(filter final,$(VIEW_STAGE)),build/$(1)/final.gds)

build/%/views/done: build/%/views.sum | build/%/$(VIEW_STAGE).odb $(call VIEW_GDS,%)
	@mkdir -p $(@D)
	for corner in slow typical fast; do \
	  CORNER=$$corner LEVEL=$* OUT=build/$* $(PLACE_AND_ROUTE) $(call stage_script,$*,views) > build/$*/views_$$corner.log 2>&1 \
	    || { tail -n 25 build/$*/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON) flow/open_pins.py build/$*/views/$*.lef $(call VIEW_GDS,$*) > build/$*/open_pins.log 2>&1 \
	  || { tail -n 25 build/$*/open_pins.log; exit 1; }
	@tail -n 1 build/$*/open_pins.log
	sha256sum build/$*/$(VIEW_STAGE).odb $(call VIEW_GDS,$*) > build/$*/views/from.sha256
	touch $@

build/%/3_place.png: build/%/3_place.odb
	$(PYTHON) flow/picture.py build/$*/3_place.def $@ \
	  $(if $(filter-out $(PARTITIONS),$*),$(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).lef))

synth: build/$(LEVEL)/synth.v
floorplan: build/$(LEVEL)/1_floorplan.odb
place: build/$(LEVEL)/3_place.odb build/$(LEVEL)/3_place.png
cts: build/$(LEVEL)/4_cts.odb
global_route: build/$(LEVEL)/5_global_route.odb
route: build/$(LEVEL)/6_route.odb
final: build/$(LEVEL)/final.gds build/$(LEVEL)/views/done
equivalence: build/$(LEVEL)/equivalence.pass

# partitions and their views first, then the top against them
trial:
	$(foreach partition,$(PARTITIONS),$(MAKE) place build/$(partition)/views/done LEVEL=$(partition) &&) true
	$(MAKE) place LEVEL=jersey_ocu

# constraints and taps of each level: on its placed DEF where there is one, else on its netlist
early:
	for level in $(LEVELS); do \
	  if [ -f build/$$level/3_place.def ]; then input=build/$$level/3_place.def; else $(MAKE) synth LEVEL=$$level || exit 1; input=build/$$level/synth.v; fi; \
	  signoff run signoff/$$level.toml --early $$input || exit 1; \
	done

# every level from its sources to GDS and routed views, partitions first, then a whole sign-off run of each
# level, the project's own checks on the routed netlists and the hand-off views, then the same for the
# zero-fill revision on the routed base; every step runs, and any failure fails the target
SIGNOFF_FLAGS ?=
ROUTED := VIEW_STAGE=final FLAT_STAGE=final SCAN_STAGE=final RESET_STAGE=final

# the layout tests at the end need pytest, so a machine without it stops before the first stage
pytest-present:
	@$(PYTEST) --version >/dev/null 2>&1 || { echo "no Python here has the module pytest, which the layout tests of make signoff need (Debian: python3-pytest)"; exit 1; }

signoff: pytest-present
	$(foreach partition,$(PARTITIONS),$(MAKE) final LEVEL=$(partition) $(ROUTED) &&) \
	  $(MAKE) final LEVEL=jersey_ocu $(ROUTED)
	fail=0; for level in $(LEVELS); do signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || fail=1; done; \
	  $(MAKE) signoff-own $(ROUTED) || fail=1; $(MAKE) handoff $(ROUTED) || fail=1; \
	  $(MAKE) signoff-eco || fail=1; exit $$fail

check-floorplan: build/$(LEVEL)/3_place.odb
	$(PYTHON) flow/check_floorplan.py $(LEVEL) build/$(LEVEL)

test:
	$(PYTEST) -q tests

# the partitions are tested where they stand in the top's bench, so coverage and mutants run once, at the top
ci:
	for level in $(PARTITIONS); do signoff run signoff/$$level.toml --only lock,design,bench || exit 1; done
	signoff run signoff/jersey_ocu.toml --only lock,design,bench,coverage,mutants
	$(MAKE) eco-rtl
	for level in ocu_index_bank jersey_ocu; do signoff run signoff/eco/$$level.toml --only lock,design,bench || exit 1; done
	$(MAKE) check-traces
	$(MAKE) sim-cases
	$(MAKE) sim-units
	$(MAKE) reset-check-rtl
	$(MAKE) place LEVEL=ocu_index_bank
	$(MAKE) equivalence LEVEL=ocu_index_bank
	$(MAKE) scan-check LEVEL=ocu_index_bank
	$(MAKE) early
	$(MAKE) check-floorplan LEVEL=ocu_index_bank
	$(MAKE) test

