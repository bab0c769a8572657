# cell and macro models for simulations of the netlists, built from the platform's at run time

GATE_MODEL_DIR := build/gates
GATE_CELL_FILES := $(foreach group,AO INVBUF OA SIMPLE,asap7sc7p5t_$(group)_RVT_TT_201020) asap7sc7p5t_SEQ_RVT_TT_220101
GATE_FLAVORS := R L
GATE_MODELS = $(foreach flavor,$(GATE_FLAVORS),$(GATE_CELL_FILES:%=$(GATE_MODEL_DIR)/$(flavor)/%.v)) $(SIM_MODELS)

# flop outputs take 20 ps, so that flops behind clock gates and buffers sample before their drivers change;
# the LVT models are copies of the RVT ones under their own names
$(GATE_MODEL_DIR)/R/%.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.02) (\2, /' $< > $@
	if grep -q '^module SDFH' $@; then grep -q 'buf #(0.02) (QN, ' $@; fi

$(GATE_MODEL_DIR)/L/%.v: $(GATE_MODEL_DIR)/R/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# the macro models come from sim.mk, which is read later
.SECONDEXPANSION:
