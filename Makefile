# ---------------------------------------------------------------------------
# Makefile  --  Katowice-CAL build entry points
# ---------------------------------------------------------------------------

.PHONY: FORCE all

# A stage that fails leaves no checkpoint that looks up to date.
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# Every result of the flow, to the final GDS
all: gds

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------
# Targets:
#   synth floorplan taps pdn scan gplace dplace   one stage, with any stage
#                                                 before it that is out of date
#   place             through detailed placement (7_dplace.odb)
#   ci-flow           synthesis through global placement (6_gplace.odb)
#   cts               clock tree and repair after it (9_cts.odb), from 8_stitch
#   trunk             clk trunk wired by script on met3/met4 and held (9_trunk.odb)
#   grt               global route, antennas and repair (10_grt.odb)
#   route             repair on the antenna routes, detailed route (11_drt.odb)
#   eco               timing ECO on the route's own extraction (12_eco.odb)
#   final gds         fill, final database, DEF, netlists and final.gds
#   clock-report      clk insertion delay, skew and transition on CLOCK_DB
#   trunk-report      trunk wiring by layer, width and spacing on TRUNK_DB
#   trunk-compare     per-net trunk lengths of TRUNK_ECO's report against
#                     TRUNK_RELEASE's
#   cell-census       cells of CENSUS_DB by function, with count and area,
#                     against the placed cells of PLACED_DB (7_dplace.odb)
#   rc-check          global-route estimates against extraction on the worst
#                     paths (10_grt.odb and 11_drt.odb)
#   check-floorplan   floorplan targets on FLOORPLAN_DB (default 7_dplace.odb)
#   flow-clean        remove the flow's build folder
#
# A stage reruns only when the content of its inputs changes. Each stage has
# a stamp holding a hash of its scripts, settings and the checkpoint before
# it, and the stamp is rewritten only when that hash changes.

PDK_ROOT     ?= /opt/pdk
FLOW_BUILD   ?= build/katowice_cal
CAL_STAGES   ?= 4
FLOW_THREADS ?= 4
ifndef FLOW_RTL
FLOW_RTL     := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(wildcard rtl/*.v))
endif
FLOORPLAN_DB ?= $(FLOW_BUILD)/7_dplace.odb
ROUTE_THREADS ?= 8
CTS_FROM     ?= 8_stitch
CLOCK_DB     ?= $(FLOW_BUILD)/final.odb
TRUNK_DB     ?= $(FLOW_BUILD)/final.odb
CENSUS_DB    ?= $(FLOW_BUILD)/final.odb
PLACED_DB    ?= $(FLOW_BUILD)/7_dplace.odb

export PDK_ROOT FLOW_BUILD CAL_STAGES FLOW_RTL CTS_FROM ROUTE_THREADS
export QT_QPA_PLATFORM = offscreen

FLOW_COMMON  = flow/config.tcl flow/session.tcl flow/grade.tcl flow/constraints/katowice_cal_func.sdc flow/constraints/katowice_cal_shift.sdc
FLOW_STAMPS  = $(FLOW_BUILD)/stamps
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
OPENROAD     = openroad -no_init -exit -threads $(FLOW_THREADS)
OPENROAD_PNR = openroad -no_init -exit -threads $(ROUTE_THREADS)
FLOW_CLOCK   = flow/clock_trunk.tcl flow/reset_tree.tcl
FLOW_TRUNK   = flow/trunk_wire.tcl flow/trunk_route.py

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
	$(call flow_run,0_views_cells,tclsh flow/grade.tcl cells $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(FLOW_BUILD)/views/sky130_fd_sc_hd.lef)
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

cts:       $(FLOW_BUILD)/9_cts.odb
trunk:     $(FLOW_BUILD)/9_trunk.odb
grt:       $(FLOW_BUILD)/10_grt.odb
route:     $(FLOW_BUILD)/11_drt.odb
eco:       $(FLOW_BUILD)/12_eco.odb
final:     $(FLOW_BUILD)/final.odb
gds:       $(FLOW_BUILD)/final.gds
.PHONY: cts trunk grt route final gds eco clock-report trunk-report trunk-compare cell-census rc-check

$(FLOW_STAMPS)/9_cts: flow/9_cts.tcl $(FLOW_CLOCK) $(FLOW_COMMON) $(FLOW_BUILD)/$(CTS_FROM).odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/9_cts.odb: $(FLOW_STAMPS)/9_cts
	$(call flow_run,9_cts,$(OPENROAD_PNR) flow/9_cts.tcl)

$(FLOW_STAMPS)/9_trunk: flow/9_trunk.tcl $(FLOW_TRUNK) $(FLOW_CLOCK) $(FLOW_COMMON) $(FLOW_BUILD)/9_cts.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/9_trunk.odb: $(FLOW_STAMPS)/9_trunk
	$(call flow_run,9_trunk,$(OPENROAD_PNR) flow/9_trunk.tcl)

$(FLOW_STAMPS)/10_grt: flow/10_grt.tcl flow/sram_drivers.tcl $(FLOW_TRUNK) $(FLOW_CLOCK) $(FLOW_COMMON) $(FLOW_BUILD)/9_trunk.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/10_grt.odb: $(FLOW_STAMPS)/10_grt
	$(call flow_run,10_grt,$(OPENROAD_PNR) flow/10_grt.tcl)

$(FLOW_STAMPS)/11_drt: flow/11_drt.tcl flow/sram_drivers.tcl flow/antenna_pins.tcl $(FLOW_TRUNK) $(FLOW_CLOCK) $(FLOW_COMMON) $(FLOW_BUILD)/10_grt.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/11_drt.odb: $(FLOW_STAMPS)/11_drt
	$(call flow_run,11_drt,$(OPENROAD_PNR) flow/11_drt.tcl)

# 12_eco writes the extraction of 11_drt.odb and of 12_eco.odb, and
# 13_final reads the second for its timing summary.
$(FLOW_STAMPS)/12_eco: flow/12_eco.tcl $(FLOW_TRUNK) $(FLOW_CLOCK) $(FLOW_COMMON) $(FLOW_BUILD)/11_drt.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/12_eco.odb: $(FLOW_STAMPS)/12_eco
	$(call flow_run,12_eco,$(OPENROAD_PNR) flow/12_eco.tcl)

# 13_final writes final.odb, final.def, final.v, final.pg.v and final.gds.
$(FLOW_STAMPS)/13_final: flow/13_final.tcl $(FLOW_TRUNK) $(FLOW_CLOCK) $(FLOW_COMMON) $(FLOW_BUILD)/12_eco.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/final.odb: $(FLOW_STAMPS)/13_final
	$(call flow_run,13_final,$(OPENROAD_PNR) flow/13_final.tcl)
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	@test -s $@ || { echo "flow: no $@, see $(FLOW_BUILD)/logs/13_final.log"; exit 1; }

clock-report:
	CLOCK_DB=$(CLOCK_DB) openroad -no_init -exit -threads 1 scripts/clock_report.tcl

trunk-report:
	TRUNK_DB=$(TRUNK_DB) openroad -no_init -exit -threads 1 scripts/trunk_report.tcl

# Every trunk net of the ECO keeps the release's length on each layer.
TRUNK_RELEASE ?= build/katowice_cal/reports/trunk_report.txt
TRUNK_ECO     ?= build/katowice_cal_1_4/reports/trunk_report.txt
trunk-compare:
	python3 scripts/trunk_compare.py $(TRUNK_RELEASE) $(TRUNK_ECO)

cell-census:
	CENSUS_DB=$(CENSUS_DB) PLACED_DB=$(PLACED_DB) openroad -no_init -exit -threads 1 scripts/cell_census.tcl

rc-check:
	RC_STEP=estimate $(OPENROAD) scripts/rc_check.tcl
	RC_STEP=extract $(OPENROAD) scripts/rc_check.tcl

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
#   model-bounds  the skew and tone frequency at which calibration leaves
#                 the output worse than the reset values (minutes, outside CI)
#   paths         worst setup slack by path class on FLOW_DB (default 7_dplace)
#   proof-farrow  cal_farrow against its lane1 load mutant, then the planted
#                 lane swap, which must fail (about 8 minutes)
#   proof-bridge  cal_apb_bridge against its hold flag mutant, then the
#                 planted one-stage flag, which must fail (seconds)
#   signoff       rebuild to GDS, then the signoff command and the own checks
#                 (scripts/signoff_all.sh; hours, outside CI)

.PHONY: ci cases unit bench model-long model-bounds paths proof-farrow proof-bridge signoff

signoff:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff_all.sh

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

model-bounds:
	python3 model/skew_bounds.py --processes 8

paths:
	$(OPENROAD) scripts/path_classes.tcl

PROOF_BUILD ?= build/proof

proof-farrow:
	sby -f --prefix $(PROOF_BUILD)/farrow_lane tests/proof/farrow_lane.sby lane1_stuck
	sby -f --prefix $(PROOF_BUILD)/farrow_lane tests/proof/farrow_lane.sby lane1_stuck_async
	sby -f --prefix $(PROOF_BUILD)/farrow_lane tests/proof/farrow_lane.sby lane1_swapped; test $$? -eq 2

proof-bridge:
	sby -f --prefix $(PROOF_BUILD)/bridge_hold tests/proof/bridge_hold.sby first_free
	sby -f --prefix $(PROOF_BUILD)/bridge_hold tests/proof/bridge_hold.sby one_stage; test $$? -eq 2

# ---------------------------------------------------------------------------
# Scan stitching and test checks
# ---------------------------------------------------------------------------
# Targets:
#   stitch         scan chains stitched by placement (8_stitch.odb)
#   scan-shift     shift simulation through every chain of SCAN_DB
#   reset-xcheck   four-state output check after reset, on the RTL and on
#                  XCHECK_DESIGN (a netlist or database; empty for RTL only)
#   reset-pulse    the shortest rst_n low time against the reset pins'
#                  pulse widths at the slow corner, on PULSE_DB

SCAN_DB       ?= $(FLOW_BUILD)/8_stitch.odb
XCHECK_DESIGN ?= $(SCAN_DB)

stitch: $(FLOW_BUILD)/8_stitch.odb
.PHONY: stitch scan-shift reset-xcheck reset-pulse

$(FLOW_STAMPS)/8_stitch: flow/8_stitch.tcl $(FLOW_COMMON) $(FLOW_BUILD)/7_dplace.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/8_stitch.odb: $(FLOW_STAMPS)/8_stitch
	$(call flow_run,8_stitch,$(OPENROAD) flow/8_stitch.tcl)

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_DB)

reset-xcheck:
	bash scripts/reset_xcheck.sh $(XCHECK_DESIGN)

# The shortest rst_n pulse against the reset pins' pulse widths
PULSE_DB ?= $(FLOW_BUILD)/final.odb
reset-pulse:
	PULSE_DB=$(PULSE_DB) openroad -no_init -exit -threads 1 scripts/reset_pulse.tcl

# ---------------------------------------------------------------------------
# Antenna ratios on the drawn layout
# ---------------------------------------------------------------------------
# Targets:
#   antenna-gds    metal side-area and cut-area ratios of ANTENNA_GDS, with
#                  every cell and SRAM drawn and the nets extracted layer by
#                  layer in process order, against the technology LEF's
#                  PWL limits; the pins named from ANTENNA_DB
#   antenna-cases  the same check on generated layouts of known result
ANTENNA_GDS     ?= $(FLOW_BUILD)/final.gds
ANTENNA_DB      ?= $(FLOW_BUILD)/final.odb
ANTENNA_OUT     ?= $(FLOW_BUILD)/antenna_gds
ANTENNA_JOBS    ?= 4
.PHONY: antenna-gds antenna-cases
antenna-gds:
	bash scripts/antenna_gds.sh $(ANTENNA_GDS) katowice_cal $(ANTENNA_DB) $(ANTENNA_OUT) $(ANTENNA_JOBS)

antenna-cases:
	bash scripts/antenna_gds_cases.sh build/antenna_cases
include flow/handoff.mk

# ---------------------------------------------------------------------------
# Version 1.4, clipped-sample counter by ECO on release 1.3
# ---------------------------------------------------------------------------
# Targets:
#   eco-copy      the sources with the patches of eco/ applied, in ECO_COPY,
#                 and the bench's cases generated there by the patched model
#   eco-bench     the patched copy's bench through signoff
#
# The frozen sources stay as they are, so that every target above still
# builds release 1.3. The copy is made again only when the content of a
# patch or of a source changes.

ECO_COPY    ?= build/v1_4
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_SOURCES  = design.json rtl tb model tests doc

.PHONY: eco-copy eco-bench

eco-copy: $(ECO_COPY)/stamp

$(ECO_COPY)/stamp: $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_PATCHES); find $(ECO_SOURCES) -type f | LC_ALL=C sort | xargs sha256sum; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else \
	    echo "eco: patched copy in $(ECO_COPY)"; \
	    rm -rf $(addprefix $(ECO_COPY)/,$(ECO_SOURCES)); \
	    cp -r $(ECO_SOURCES) $(ECO_COPY)/ || exit 1; \
	    for file in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_COPY) < $$file || exit 1; done; \
	    (cd $(ECO_COPY) && python3 model/gen_cases.py > gen_cases.log) || exit 1; \
	    mv $@.new $@; \
	fi

eco-bench: eco-copy
	signoff run signoff/katowice_cal_1_4.toml --only lock,design,bench --out build/signoff_bench_1_4

# Targets:
#   eco-synth     the patched RTL synthesized as the release was (1_synth.v),
#                 which sign-off's equivalence check compares with the ECO
#   eco-cells     the RTL difference at the release's registers, mapped to
#                 cells (eco/clip_gates.v, clip_cells.tcl)
#   eco-clip      the cells written into release 1.3's final database,
#                 placed, clocked, reset, stitched and routed (14_clip.odb)
#   eco-repair    extraction, and repair that may add cells but changes
#                 none of the release (15_clip_eco.odb)
#   eco-final     fill, final database, netlists and GDS of version 1.4
#   eco-build     eco-final and eco-synth, all that the ECO's sign-off reads
#   eco-handoff   the hand-off views of version 1.4, each read back
#   eco-handoff-views  eco-handoff, then its abstract and timing models
#                 copied to views/v1_4/ for committing

ECO_BUILD   ?= build/katowice_cal_1_4
ECO_STAMPS   = $(ECO_BUILD)/stamps
ECO_START   ?= build/katowice_cal/final.odb
ECO_RTL     := $(addprefix $(ECO_COPY)/,$(FLOW_RTL))
ECO_STAGES   = 1_synth clip_cells 14_clip 15_clip_eco 16_clip_final
ECO_TARGETS  = $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/clip_cells.tcl $(ECO_BUILD)/14_clip.odb \
               $(ECO_BUILD)/15_clip_eco.odb $(ECO_BUILD)/final.odb \
               $(addprefix $(ECO_STAMPS)/,$(ECO_STAGES))

# The hand-off of version 1.4 runs in a make of its own on the ECO's build
# folder, where the rules below would name the release's targets again.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

$(ECO_TARGETS): private FLOW_BUILD = $(ECO_BUILD)
$(ECO_TARGETS): private FLOW_RTL = $(ECO_RTL)
export ECO_START

.PHONY: eco-synth eco-cells eco-clip eco-repair eco-final eco-build eco-handoff eco-handoff-views
eco-synth:  $(ECO_BUILD)/1_synth.v
eco-cells:  $(ECO_BUILD)/clip_cells.tcl
eco-clip:   $(ECO_BUILD)/14_clip.odb
eco-repair: $(ECO_BUILD)/15_clip_eco.odb
eco-final:  $(ECO_BUILD)/final.gds
eco-build:  eco-final eco-synth

$(ECO_RTL): $(ECO_COPY)/stamp ;

$(ECO_STAMPS)/1_synth: flow/1_synth.tcl flow/config.tcl $(ECO_RTL) FORCE
	$(flow_stamp)
$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/1_synth
	$(call flow_run,1_synth,yosys -c flow/1_synth.tcl)

$(ECO_STAMPS)/clip_cells: eco/clip_gates.v eco/clip_synth.tcl eco/clip_cells.py flow/config.tcl FORCE
	$(flow_stamp)
$(ECO_BUILD)/clip_cells.tcl: $(ECO_STAMPS)/clip_cells
	$(call flow_run,clip_synth,yosys -c eco/clip_synth.tcl)
	python3 eco/clip_cells.py $(ECO_BUILD)/clip_gates.json $@

# The ECO reads the release's SRAM views.
$(ECO_BUILD)/views/stamp: $(FLOW_BUILD)/views/stamp
	rm -rf $(ECO_BUILD)/views
	mkdir -p $(ECO_BUILD)
	cp -r $(FLOW_BUILD)/views $(ECO_BUILD)/views

$(ECO_STAMPS)/14_clip: eco/14_clip.tcl eco/clip_fill.tcl eco/clip_antenna.tcl flow/antenna_pins.tcl $(FLOW_TRUNK) $(FLOW_CLOCK) $(FLOW_COMMON) $(ECO_BUILD)/views/stamp $(ECO_BUILD)/clip_cells.tcl $(ECO_START) FORCE
	$(flow_stamp)
$(ECO_BUILD)/14_clip.odb: $(ECO_STAMPS)/14_clip
	$(call flow_run,14_clip,$(OPENROAD_PNR) eco/14_clip.tcl)

$(ECO_STAMPS)/15_clip_eco: eco/15_clip_eco.tcl eco/clip_misses.tcl eco/clip_fill.tcl eco/clip_antenna.tcl flow/antenna_pins.tcl $(FLOW_TRUNK) $(FLOW_CLOCK) $(FLOW_COMMON) $(ECO_BUILD)/14_clip.odb $(ECO_START) FORCE
	$(flow_stamp)
$(ECO_BUILD)/15_clip_eco.odb: $(ECO_STAMPS)/15_clip_eco
	$(call flow_run,15_clip_eco,env CLIP_ROUND=1 $(OPENROAD_PNR) eco/15_clip_eco.tcl)
	$(call flow_run,15_clip_eco_2,env CLIP_ROUND=2 $(OPENROAD_PNR) eco/15_clip_eco.tcl)
	$(call flow_run,15_clip_eco_3,env CLIP_ROUND=3 $(OPENROAD_PNR) eco/15_clip_eco.tcl)
	$(call flow_run,15_clip_eco_4,env CLIP_ROUND=4 $(OPENROAD_PNR) eco/15_clip_eco.tcl)

$(ECO_STAMPS)/16_clip_final: eco/16_clip_final.tcl eco/region_picture.py $(FLOW_TRUNK) $(FLOW_CLOCK) $(FLOW_COMMON) $(ECO_BUILD)/15_clip_eco.odb $(ECO_START) FORCE
	$(flow_stamp)
$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/16_clip_final
	$(call flow_run,16_clip_final,$(OPENROAD_PNR) eco/16_clip_final.tcl)
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	@test -s $@ || { echo "flow: no $@, see $(ECO_BUILD)/logs/16_clip_final.log"; exit 1; }

endif

# The ECO's final database and GDS are taken as they are, so that the
# hand-off's make never rebuilds them.
eco-handoff: $(ECO_BUILD)/final.gds
	$(MAKE) -o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/final.gds handoff FLOW_BUILD=$(ECO_BUILD) \
	    HANDOFF_DB=$(ECO_BUILD)/final.odb HANDOFF_GDS=$(ECO_BUILD)/final.gds HANDOFF_DIR=$(ECO_BUILD)/handoff

eco-handoff-views: eco-handoff
	@mkdir -p views/v1_4
	cp $(ECO_BUILD)/handoff/$(HANDOFF_TOP).lef $(patsubst $(FLOW_BUILD)/%,$(ECO_BUILD)/%,$(HANDOFF_MODELS)) views/v1_4/
