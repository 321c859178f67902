# ---------------------------------------------------------------------------
# handoff.mk  --  views of the block for the top level
# ---------------------------------------------------------------------------
# Targets:
#   handoff         every view of HANDOFF_DB in HANDOFF_DIR, each read back
#                   once by a tool that uses it
#   handoff-views   handoff, then the abstract and the timing models copied
#                   to views/ for committing
#   handoff-clean   remove HANDOFF_DIR

HANDOFF_DB      ?= $(FLOW_BUILD)/final.odb
HANDOFF_GDS     ?= $(FLOW_BUILD)/final.gds
HANDOFF_DIR     ?= $(FLOW_BUILD)/handoff
HANDOFF_THREADS ?= $(FLOW_THREADS)
HANDOFF_CORNERS  = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES    = func shift
HANDOFF_TOP      = katowice_cal
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_CASES    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))
HANDOFF_MODELS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).lib)

export HANDOFF_DB HANDOFF_DIR HANDOFF_THREADS

.PHONY: handoff handoff-views handoff-clean

handoff: $(HANDOFF_MODELS) $(HANDOFF_WORK)/gds.pass $(HANDOFF_WORK)/route.pass \
         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/check.$(corner).pass) \
         $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/sta.$(case).pass)
	@echo "handoff: every view in $(HANDOFF_DIR) was read back"

# A warning while a hand-off view is read fails the step as well, and
# removes what the step wrote.
define handoff_clean_log
	@if awk '/^handoff: reading the hand-off views/ { on = 1 } /^handoff: hand-off views read/ { on = 0 } on' \
	    $(FLOW_BUILD)/logs/$(1).log | grep -i -E "warning|error" \
	    || ! grep -q "^handoff: hand-off views read" $(FLOW_BUILD)/logs/$(1).log; then \
	    rm -f $(2); echo "handoff: a view was read with warnings, log in $(FLOW_BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

# ---------------------------------------------------------------------------
# Netlists, parasitics, abstract, pin table and grade set-up
# ---------------------------------------------------------------------------
$(HANDOFF_WORK)/views.done: $(HANDOFF_DB) flow/handoff_views.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF_WORK)
	$(call flow_run,14_handoff_views,$(HANDOFF_OPENROAD) flow/handoff_views.tcl)
	@touch $@

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Each mode and corner is timed once with the block's own constraints, as
# sign-off reads them, for the registers that its port budgets count from.
$(HANDOFF_WORK)/%.facts: $(HANDOFF_WORK)/views.done flow/handoff_facts.tcl
	$(call flow_run,14_handoff_facts.$*,HANDOFF_MODE=$(basename $*) HANDOFF_CORNER=$(patsubst .%,%,$(suffix $*)) $(HANDOFF_OPENROAD) flow/handoff_facts.tcl)
	$(call handoff_clean_log,14_handoff_facts.$*,$@)

$(HANDOFF_WORK)/sdc.done: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/$(case).facts) flow/handoff_sdc.tcl
	$(call flow_run,14_handoff_sdc,tclsh flow/handoff_sdc.tcl $(HANDOFF_DIR))
	@touch $@

# ---------------------------------------------------------------------------
# Timing models, one session for each corner
# ---------------------------------------------------------------------------
$(HANDOFF_DIR)/$(HANDOFF_TOP)_%.lib: $(HANDOFF_WORK)/sdc.done flow/handoff_model.tcl
	$(call flow_run,14_handoff_model.$*,HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff_model.tcl)
	$(call handoff_clean_log,14_handoff_model.$*,$@)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The stream that sign-off checks, taken as it is.
$(HANDOFF_DIR)/$(HANDOFF_TOP).gds: $(HANDOFF_GDS) $(HANDOFF_WORK)/views.done
	cp $(HANDOFF_GDS) $@

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------
$(HANDOFF_WORK)/check.%.pass: $(HANDOFF_DIR)/$(HANDOFF_TOP)_%.lib $(HANDOFF_WORK)/views.done flow/handoff_check.tcl
	$(call flow_run,14_handoff_check.$*,HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff_check.tcl)
	$(call handoff_clean_log,14_handoff_check.$*)
	@grep "^handoff check" $(FLOW_BUILD)/logs/14_handoff_check.$*.log
	@touch $@

$(HANDOFF_WORK)/sta.%.pass: $(HANDOFF_WORK)/sdc.done flow/handoff_sta.tcl
	$(call flow_run,14_handoff_sta.$*,HANDOFF_MODE=$(basename $*) HANDOFF_CORNER=$(patsubst .%,%,$(suffix $*)) sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_sta.tcl)
	$(call handoff_clean_log,14_handoff_sta.$*)
	@grep "^handoff sta" $(FLOW_BUILD)/logs/14_handoff_sta.$*.log
	@touch $@

$(HANDOFF_WORK)/route.pass: $(HANDOFF_DIR)/$(HANDOFF_TOP)_ss_100C_1v60.lib $(HANDOFF_WORK)/views.done flow/handoff_route.tcl
	$(call flow_run,14_handoff_route,$(HANDOFF_OPENROAD) flow/handoff_route.tcl)
	$(call handoff_clean_log,14_handoff_route)
	@grep "^handoff route" $(FLOW_BUILD)/logs/14_handoff_route.log
	@touch $@

$(HANDOFF_WORK)/gds.pass: $(HANDOFF_DIR)/$(HANDOFF_TOP).gds flow/handoff_gds.py
	$(call flow_run,14_handoff_gds,klayout -b -r flow/handoff_gds.py -rd gds=$< -rd lef=$(HANDOFF_DIR)/$(HANDOFF_TOP).lef -rd top=$(HANDOFF_TOP) -rd masters=$(HANDOFF_WORK)/masters.txt)
	@grep "^handoff gds" $(FLOW_BUILD)/logs/14_handoff_gds.log
	@touch $@

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------
# Sign-off proves the committed copies equal to those just built.
handoff-views: handoff
	@mkdir -p views
	cp $(HANDOFF_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_MODELS) views/

handoff-clean:
	rm -rf $(HANDOFF_DIR)
