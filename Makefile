# ---------------------------------------------------------------------------
# Makefile  --  Katowice-CAL build entry points
# ---------------------------------------------------------------------------

.PHONY: FORCE all
.DEFAULT_GOAL := all

# Every result that the flow builds so far
all: place

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------
# Targets:
#   synth floorplan taps pdn scan gplace dplace   one stage, with any stage
#                                                 before it that is out of date
#   place             through detailed placement (7_dplace.odb)
#   ci-flow           synthesis through global placement (6_gplace.odb)
#   check-floorplan   floorplan targets on FLOORPLAN_DB (default 7_dplace.odb)
#   flow-clean        remove the flow's build folder
#
# A stage reruns only when the content of its inputs changes. Each stage has
# a stamp holding a hash of its scripts, settings and the checkpoint before
# it, and the stamp is rewritten only when that hash changes.

FLOW_BUILD   ?= build/katowice_cal
CAL_STAGES   ?= 4
FLOW_THREADS ?= 4
ifndef FLOW_RTL
FLOW_RTL     := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(wildcard rtl/*.v))
endif
FLOORPLAN_DB ?= $(FLOW_BUILD)/7_dplace.odb

export FLOW_BUILD CAL_STAGES FLOW_RTL
export QT_QPA_PLATFORM = offscreen

FLOW_COMMON  = flow/config.tcl flow/session.tcl flow/grade.tcl flow/constraints/katowice_cal_func.sdc flow/constraints/katowice_cal_shift.sdc
FLOW_STAMPS  = $(FLOW_BUILD)/stamps
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
OPENROAD     = openroad -no_init -exit -threads $(FLOW_THREADS)

# Hash the prerequisites and the settings; replace the stamp only on change.
define flow_stamp
	@mkdir -p $(@D)
	@{ echo "CAL_STAGES=$(CAL_STAGES) FLOW_RTL=$(FLOW_RTL)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Run one stage with its log; on failure show the end of the log.
define flow_run
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	    tail -n 30 $(FLOW_BUILD)/logs/$(1).log; \
	    echo "flow: $(1) failed, log in $(FLOW_BUILD)/logs/$(1).log"; exit 1; \
	fi; \
	echo "$$(( $$(date +%s) - start ))" > $(FLOW_BUILD)/reports/$(1).seconds
endef

synth:     $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
taps:      $(FLOW_BUILD)/3_taps.odb
pdn:       $(FLOW_BUILD)/4_pdn.odb
scan:      $(FLOW_BUILD)/5_scan.odb
gplace:    $(FLOW_BUILD)/6_gplace.odb
dplace:    $(FLOW_BUILD)/7_dplace.odb
place:     dplace
ci-flow:   gplace
.PHONY: synth floorplan taps pdn scan gplace dplace place ci-flow check-floorplan flow-clean

$(FLOW_STAMPS)/views: flow/grade.tcl FORCE
	$(flow_stamp)
$(FLOW_BUILD)/views/stamp: $(FLOW_STAMPS)/views
	$(call flow_run,0_views,tclsh flow/grade.tcl views $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros $(FLOW_BUILD)/views $(SRAM_MASTERS))
	@cp $< $@

$(FLOW_STAMPS)/1_synth: flow/1_synth.tcl flow/config.tcl $(FLOW_RTL) FORCE
	$(flow_stamp)
$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/1_synth
	$(call flow_run,1_synth,yosys -c flow/1_synth.tcl)

$(FLOW_STAMPS)/2_floorplan: flow/2_floorplan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/views/stamp FORCE
	$(flow_stamp)
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/2_floorplan
	$(call flow_run,2_floorplan,$(OPENROAD) flow/2_floorplan.tcl)

$(FLOW_STAMPS)/3_taps: flow/3_taps.tcl $(FLOW_COMMON) $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/3_taps.odb: $(FLOW_STAMPS)/3_taps
	$(call flow_run,3_taps,$(OPENROAD) flow/3_taps.tcl)

$(FLOW_STAMPS)/4_pdn: flow/4_pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/3_taps.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/4_pdn.odb: $(FLOW_STAMPS)/4_pdn
	$(call flow_run,4_pdn,$(OPENROAD) flow/4_pdn.tcl)

$(FLOW_STAMPS)/5_scan: flow/5_scan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/4_pdn.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/5_scan.odb: $(FLOW_STAMPS)/5_scan
	$(call flow_run,5_scan,$(OPENROAD) flow/5_scan.tcl)

$(FLOW_STAMPS)/6_gplace: flow/6_gplace.tcl $(FLOW_COMMON) $(FLOW_BUILD)/5_scan.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/6_gplace.odb: $(FLOW_STAMPS)/6_gplace
	$(call flow_run,6_gplace,$(OPENROAD) flow/6_gplace.tcl)

$(FLOW_STAMPS)/7_dplace: flow/7_dplace.tcl $(FLOW_COMMON) $(FLOW_BUILD)/6_gplace.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/7_dplace.odb: $(FLOW_STAMPS)/7_dplace
	$(call flow_run,7_dplace,$(OPENROAD) flow/7_dplace.tcl)

check-floorplan:
	FLOORPLAN_DB=$(FLOORPLAN_DB) $(OPENROAD) scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)

# ---------------------------------------------------------------------------
# Verification and CI
# ---------------------------------------------------------------------------
# Targets:
#   ci            every check that runs on a landing (scripts/ci.sh)
#   cases         regenerate the bench's cases from the model
#   unit          unit benches of the shared blocks
#   bench         the top-level bench through signoff
#   model-long    the model's convergence runs (minutes, outside CI)
#   paths         worst setup slack by path class on FLOW_DB (default 7_dplace)

.PHONY: ci cases unit bench model-long paths

ci:
	bash scripts/ci.sh

cases:
	python3 model/gen_cases.py

unit:
	bash tb/unit/run.sh

bench:
	signoff run signoff/katowice_cal.toml --only lock,design,bench --out build/signoff_bench

model-long:
	python3 model/long_run.py

paths:
	$(OPENROAD) scripts/path_classes.tcl
