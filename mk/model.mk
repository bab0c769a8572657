# protocol models and the reference model of the decisions

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 8
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off

# each run is a model and its constant overrides, and only the small runs
# prove liveness
# four pieces share three slots, so that a run ends within five minutes
messages_four_SET := SLOTS=3
messages_MODEL :=
messages_SET := $(messages_four_SET) PROVE_LIVENESS=false
messages_small_MODEL := messages
messages_small_SET := PIECES=3 SLOTS=2 BAD_COMPLETIONS=1 DECISION_DEPTH=2
pipeline_MODEL :=
pipeline_SET :=
pipeline_fill_MODEL := pipeline
# a window below PIECES would hold back the inserts that fill a set; the
# write to a second set of bank 0 can keep the last place busy while a
# release is processed, which a menu within one flagged set never does
pipeline_fill_SET := PIECES=4 MENU_FIRST=4 MENU_LAST=8 RESULT_DEPTH=4 FIRST_WINDOW=4 DECISION_DEPTH=5
pipeline_list_MODEL := pipeline
pipeline_list_SET := PIECES=4 MENU_FIRST=4 WAYS=8
# two sets in bank 0, so starts to the other set can follow a start
pipeline_sets_MODEL := pipeline
pipeline_sets_SET := MENU_FIRST=4 MENU_LAST=9 WAYS=8

# the ECO revision's zero-fill, with the trims of its own menu
eco_revision_SET := ECO_REVISION=true MENU_LAST=9
messages_eco_MODEL := messages
messages_eco_SET := $(messages_four_SET) $(eco_revision_SET) PROVE_LIVENESS=false
messages_eco_small_MODEL := messages
messages_eco_small_SET := $(messages_small_SET) $(eco_revision_SET)

MODEL_RUNS := messages messages_small pipeline pipeline_fill pipeline_list pipeline_sets messages_eco \
  messages_eco_small

# weakened variants, each with the errors it may report; the threads of a
# run race, so the first error found can differ between runs
messages_fold_MODEL := messages
messages_fold_SET := $(messages_four_SET) FOLD_ONE_GRANULE_ONLY=false
messages_fold_EXPECT := issued ahead of an older conflicting piece|forward from the wrong write
messages_next_MODEL := messages
messages_next_SET := $(messages_four_SET) SAVED_NEXT=false
# the folded waiter's link word may already hold a release stack link
messages_next_EXPECT := walk replays a piece of another list|slot freed with a waiter on its list|walk met a piece that is not held
messages_walk_MODEL := messages
# the deadlock needs four pieces in flight, so this variant keeps four slots
messages_walk_SET := WALK_RESERVED=false RESULT_DEPTH=1
messages_walk_EXPECT := deadlock
messages_head_MODEL := messages
messages_head_SET := $(messages_four_SET) HEAD_AT_WALK=false
messages_head_EXPECT := slot freed with a waiter on its list
messages_retire_MODEL := messages
messages_retire_SET := $(messages_four_SET) RETIRE_DECISION=false
messages_retire_EXPECT := forward from a released buffer
messages_check_MODEL := messages
messages_check_SET := $(messages_small_SET) CHECK_COMPLETION=false
messages_check_EXPECT := only held pieces wait
# releases and retires that wait for a place stop the walk while dec_ready is
# low, and then the completion checks
messages_defer_MODEL := messages
messages_defer_SET := $(messages_small_SET) DEFER_DECISIONS=false
messages_defer_EXPECT := deadlock|completions are taken while dec_ready is low
messages_window_MODEL := messages
messages_window_SET := $(messages_small_SET) WINDOW_KEPT=false
messages_window_EXPECT := first decisions under way find a place
pipeline_start_MODEL := pipeline
pipeline_start_SET := INSERT_WRITE_GAP=false
pipeline_start_EXPECT := macro read and write in one cycle
pipeline_same_set_MODEL := pipeline
pipeline_same_set_SET := $(pipeline_sets_SET) SAME_SET_GAP=false
pipeline_same_set_EXPECT := compare used stale valid bits|compare used a stale row
pipeline_bypass_MODEL := pipeline
pipeline_bypass_SET := ROW_BYPASS=false
pipeline_bypass_EXPECT := compare used a stale row
pipeline_valid_merged_MODEL := pipeline
pipeline_valid_merged_SET := $(pipeline_sets_SET) VALID_MERGED_BYPASS=false
pipeline_valid_merged_EXPECT := compare used stale valid bits
pipeline_valid_write_MODEL := pipeline
pipeline_valid_write_SET := VALID_WRITE_BYPASS=false
pipeline_valid_write_EXPECT := compare used stale valid bits
pipeline_previous_MODEL := pipeline
pipeline_previous_SET := $(pipeline_sets_SET) PREVIOUS_ROW=false
pipeline_previous_EXPECT := compare used a stale row
# ranks that only age overflow once an entry outlives WAYS inserts; one
# result credit keeps the nearly-full bit exact, so a margin of 0 is safe
pipeline_renumber_MODEL := pipeline
pipeline_renumber_SET := PIECES=5 MENU_FIRST=6 MENU_LAST=7 MARGIN=0 RESULT_DEPTH=1 RENUMBER=false
pipeline_renumber_EXPECT := rank overflow
pipeline_forwarding_MODEL := pipeline
pipeline_forwarding_SET := RECORD_FORWARDING=false
pipeline_forwarding_EXPECT := record pipeline read a stale record
pipeline_stall_MODEL := pipeline
pipeline_stall_SET := RECORD_STALL=false
pipeline_stall_EXPECT := record pipeline read a stale record
pipeline_fold_MODEL := pipeline
pipeline_fold_SET := FOLD_ONE_GRANULE_ONLY=false
pipeline_fold_EXPECT := issued ahead of an older conflicting piece|forward from the wrong write
pipeline_margin_MODEL := pipeline
pipeline_margin_SET := $(pipeline_fill_SET) WAYS=3 MARGIN=2
pipeline_margin_EXPECT := insert met a full set
pipeline_next_MODEL := pipeline
pipeline_next_SET := $(pipeline_list_SET) SAVED_NEXT=false
pipeline_next_EXPECT := walk replays a piece of another list|slot freed with a waiter on its list

messages_eco_bank_MODEL := messages
messages_eco_bank_SET := $(messages_eco_SET) BANK_ZERO_FILL=false
messages_eco_bank_EXPECT := read held under one trim
messages_eco_merge_MODEL := messages
messages_eco_merge_SET := $(messages_eco_SET) MERGE_ZERO_FILL=false
messages_eco_merge_EXPECT := issued ahead of an older conflicting piece|zero-fill over live data|zero-fill from the wrong trim

MODEL_VARIANTS := messages_fold messages_next messages_walk messages_head messages_retire \
  messages_check messages_defer messages_window pipeline_start pipeline_same_set pipeline_bypass pipeline_valid_merged \
  pipeline_valid_write pipeline_previous pipeline_renumber pipeline_forwarding pipeline_stall pipeline_fold pipeline_margin pipeline_next \
  messages_eco_bank messages_eco_merge

model_base = $(MODEL_SOURCE)/$(or $($(1)_MODEL),$(1)).m
model_edits = $(foreach setting,$($(1)_SET),-e 's/^\(  $(word 1,$(subst =, ,$(setting))):\).*/\1 $(word 2,$(subst =, ,$(setting)));/')

.PHONY: model model-runs model-variants check-model

model: model-runs model-variants

model-runs: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

model-variants: $(MODEL_VARIANTS:%=$(MODEL_BUILD)/%.caught)

.SECONDEXPANSION:

$(MODEL_BUILD)/%.m: $$(call model_base,$$*) mk/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(call model_edits,$*) $< > $@

# the model checker and GNU time come from Debian's packages
$(MODEL_BUILD)/tools.done:
	mkdir -p $(MODEL_BUILD)
	command -v rumur >/dev/null && test -x /usr/bin/time || { apt-get update -qq && \
	  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur time; }
	touch $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | $(MODEL_BUILD)/tools.done
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	/usr/bin/time -f "wall %e s, peak %M KB" $< > $(MODEL_BUILD)/$*.log 2>&1 || (tail -n 40 $(MODEL_BUILD)/$*.log; exit 1)
	@grep -A4 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 3
	touch $@

$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.verifier
	! $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q -E "$($*_EXPECT)" $(MODEL_BUILD)/$*.log || (tail -n 20 $(MODEL_BUILD)/$*.log; exit 1)
	@grep -m1 -o -E "$($*_EXPECT)" $(MODEL_BUILD)/$*.log | sed "s/^/$*: /"
	touch $@

check-model:
	$(PYTEST) -q tests/test_model.py
