# synthesis (gatesyn), place and route (laypnr), simulation (poppy) and equivalence (eqcheck)
THREADS ?= 8
CPUS ?= 0-$(shell expr $(THREADS) - 1)
# synthesis and layout always run at eight threads, since their results repeat exactly only at a fixed count;
# THREADS sets the other tools' count and CPUS the cores that each job is pinned to
override FLOW_THREADS := 8
PIN := taskset -c $(CPUS)
export FLOW_HOME ?= /opt/orfs/flow
export THREADS
# the router's own options for the top's post-route hold repair, which flow/jersey_ocu/final.tcl sources
export HOLD_REPAIR := tools/hold_repair.tcl

SYNTHESIZE := THREADS=$(FLOW_THREADS) $(PIN) gatesyn
REFERENCE := $(PIN) gatesyn ref --threads $(THREADS)
PLACE_AND_ROUTE := $(PIN) laypnr -exit -no_init -threads $(FLOW_THREADS)
VERILATE := poppy verilate
SIMULATE := poppy sim
# four-state run of a testbench top from a file list, with the cell models' timing off
FOUR_STATE = $(PIN) poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top $(1) -f $(2)
EQUIVALENCE := $(PIN) eqcheck

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
STD_LIBS := $(foreach vt,RVT LVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SRAM_LIBS := $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_256x32.lib

# synthesis of a level from the sources that its design file names
build/%/synth.v: build/%/synth.sum
	@mkdir -p $(@D)
	$(SYNTHESIZE) tools/synth.tcl $* build/$* constraints/$*.func.sdc build $(RTL_$*) > build/$*/synth.log 2>&1 \
	  || { tail -n 20 build/$*/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" build/$*/synth.log
	@touch $@

# equivalence of the placed netlist, scan outputs aside and scan_en held low, to the RTL; eqcheck wants a real
# folder with its inputs one folder below
build/%/equivalence.pass: build/%/3_place.v build/%/synth.v tools/eqcheck/job.yaml
	$(eval work := $(realpath build)/$*/equivalence)
	rm -rf $(work) && mkdir -p $(work)/inputs
	$(REFERENCE) --top $* $(foreach lib,$(STD_LIBS) $(SRAM_LIBS),--lib $(lib)) --remove-port scan_out \
	  $(if $(filter-out $(PARTITIONS),$*),$(foreach partition,$(PARTITIONS),--blackbox $(partition))) \
	  -o $(work)/inputs/reference.v $(RTL_$*) > $(work)/reference.log 2>&1 || { tail -n 20 $(work)/reference.log; exit 1; }
	cp build/$*/3_place_functional.v $(work)/inputs/netlist.v
	cp -r build/$*/hints $(work)/inputs/hints
	@sed -e 's|@TOP@|$*|g' -e 's|@LIBS@|$(foreach lib,$(STD_LIBS) $(SRAM_LIBS),'"'"'$(lib)'"'"',)|' -e 's|,]|]|' \
	  -e "s|@CLOCKS@|$(foreach clock,$(CLOCKS_$*),'$(clock)',)|" -e 's|,]|]|' \
	  -e 's|@CONTROL_RULE@|$(if $(word 2,$(CLOCKS_$*)),off,on)|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck/job.yaml > $(work)/job.yaml
	cd $(work) && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -n 5 eqcheck.out; exit $$status
	touch $@
