# Rainbowfish-TCR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

PMF_COUNT ?= 4
FLOW_THREADS ?= 8
CI_JOBS ?= 3
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
export PMF_COUNT FLOW_THREADS

BUILD ?= build
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
RTL := $(sort $(wildcard rtl/*.v))
SETTINGS := flow/settings.tcl
STAGE := flow/open.tcl $(SETTINGS)
SDC_COMMON := constraints/tcr_common.sdc
SDC_HR := constraints/tcr_hr.sdc
SDC_FLOW := $(SDC_HR) $(SDC_COMMON)
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)

# The flow meets the grade named here, and its constraints take that grade's
# periods and bounds from the sign-off configuration
FLOW_GRADE ?= tcr150
grade_vars = $(shell python3 flow/grade.py signoff/$(1).toml hr)
GRADE_VARS := $(call grade_vars,$(FLOW_GRADE))
$(if $(GRADE_VARS),,$(error no constraint variables for $(FLOW_GRADE)))
$(foreach assignment,$(GRADE_VARS),$(eval export $(assignment)))

# Keep a stamp of the inputs' content, renewed only when it changes
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@{ sha256sum $(2); echo "$(3) $(GRADE_VARS)"; } | sha256sum > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; then rm $(STAMPS)/$(1).new; \
	else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; echo "make: inputs of $(1) changed"; fi
endef

# Run one OpenROAD stage and refuse a constraint that matches nothing
define openroad_stage
	@echo "make: $(1)"
	@IN=$(2) OUT=$(3) SDC=$(SDC_HR) $(OPENROAD) -log $(LOGS)/$(1).log flow/$(1).tcl > $(LOGS)/$(1).out 2>&1 \
	|| { tail -20 $(LOGS)/$(1).log; grep -E "^(Error|\[ERROR)" $(LOGS)/$(1).out; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\] .* not found" $(LOGS)/$(1).log
	@grep -E "^(floorplan|macros|pins|timing|cts|groute|route|finish)[ :]" $(LOGS)/$(1).log || true
endef

.PHONY: test-mf all synth units floorplan macros pins grid place scan scan-shift cts groute route eco gds clock-report timing check-floorplan early ci-flow ci clean-flow FORCE
all: timing check-floorplan views

FORCE:

FINAL := $(BUILD)
FINAL_SYNTH := $(FINAL)/1_synth.v

# Synthesis
$(STAMPS)/synth.sha: FORCE
	$(call stamp,synth,$(RTL) flow/synth.tcl flow/units.py $(SETTINGS),PMF_COUNT=$(PMF_COUNT))
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@echo "make: synthesis with PMF_COUNT=$(PMF_COUNT)"
	@NETLIST=$@ REPORTS=$(REPORTS) yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl
	@python3 flow/units.py $(REPORTS)/synth_stat.json $(PMF_COUNT) | tee $(REPORTS)/synth_cells.txt
synth: $(BUILD)/1_synth.v

# Cell count by unit
$(STAMPS)/units.sha: FORCE
	$(call stamp,units,$(RTL) flow/synth.tcl flow/units.py $(SETTINGS),PMF_COUNT=$(PMF_COUNT))
$(REPORTS)/synth_units.txt: $(STAMPS)/units.sha
	@echo "make: synthesis by unit with PMF_COUNT=$(PMF_COUNT)"
	@BY_UNIT=1 NETLIST=/dev/null REPORTS=$(REPORTS) yosys -q -l $(LOGS)/synth_units.log -c flow/synth.tcl
	@python3 flow/units.py $(REPORTS)/synth_units_stat.json $(PMF_COUNT) > $@
	@cat $@
units: $(REPORTS)/synth_units.txt

# Floorplan, with scan flip-flops
$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,floorplan,$< flow/floorplan.tcl $(SETTINGS) $(SDC_FLOW),)
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@echo "make: floorplan"
	@NETLIST=$(BUILD)/1_synth.v RTL_CELLS=$(REPORTS)/rtl_cells.txt OUT=$@ SDC=$(SDC_HR) \
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\] .* not found" $(LOGS)/floorplan.log
	@grep -E "^floorplan:" $(LOGS)/floorplan.log
floorplan: $(BUILD)/2_floorplan.odb

# Macros
$(STAMPS)/macros.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,macros,$< flow/macros.tcl $(STAGE) $(SDC_FLOW),)
$(BUILD)/3_macros.odb: $(STAMPS)/macros.sha
	$(call openroad_stage,macros,$(BUILD)/2_floorplan.odb,$@)
macros: $(BUILD)/3_macros.odb

# Pins
$(STAMPS)/pins.sha: $(BUILD)/3_macros.odb FORCE
	$(call stamp,pins,$< flow/pins.tcl $(STAGE) $(SDC_FLOW),)
$(BUILD)/4_pins.odb: $(STAMPS)/pins.sha
	$(call openroad_stage,pins,$(BUILD)/3_macros.odb,$@)
pins: $(BUILD)/4_pins.odb

# Power grid
$(STAMPS)/grid.sha: $(BUILD)/4_pins.odb FORCE
	$(call stamp,grid,$< flow/grid.tcl $(STAGE) $(SDC_FLOW),)
$(BUILD)/5_grid.odb: $(STAMPS)/grid.sha
	$(call openroad_stage,grid,$(BUILD)/4_pins.odb,$@)
grid: $(BUILD)/5_grid.odb

# Placement
$(STAMPS)/place.sha: $(BUILD)/5_grid.odb FORCE
	$(call stamp,place,$< flow/place.tcl $(STAGE) $(SDC_FLOW),)
$(BUILD)/6_place.odb: $(STAMPS)/place.sha
	$(call openroad_stage,place,$(BUILD)/5_grid.odb,$@)
place: $(BUILD)/6_place.odb

# Scan chains, stitched by placement
$(STAMPS)/scan.sha: $(BUILD)/6_place.odb FORCE
	$(call stamp,scan,$< flow/scan.tcl $(STAGE) $(SDC_FLOW),)
$(BUILD)/7_scan.odb: $(STAMPS)/scan.sha
	@echo "make: scan"
	@IN=$(BUILD)/6_place.odb OUT=$@ SDC=$(SDC_HR) REPORTS=$(REPORTS) \
	$(OPENROAD) -log $(LOGS)/scan.log flow/scan.tcl > /dev/null || { tail -20 $(LOGS)/scan.log; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\] .* not found" $(LOGS)/scan.log
	@grep -E "^scan:" $(LOGS)/scan.log
scan: $(BUILD)/7_scan.odb

# Shift a pattern through every chain of the stitched netlist
scan-shift: $(BUILD)/7_scan.odb
	@BUILD=$(BUILD) FINAL_ODB=$(FINAL)/final.odb scripts/scan_shift.sh

# Clock tree, routing and finishing, which read both corners
CORNER_STAGE := flow/open_corners.tcl $(SETTINGS)

$(STAMPS)/cts.sha: $(BUILD)/7_scan.odb FORCE
	$(call stamp,cts,$< flow/cts.tcl flow/clock_latency.tcl flow/hold.tcl $(CORNER_STAGE) $(SDC_FLOW),)
$(BUILD)/8_cts.odb: $(STAMPS)/cts.sha
	$(call openroad_stage,cts,$(BUILD)/7_scan.odb,$@)
cts: $(BUILD)/8_cts.odb

$(STAMPS)/groute.sha: $(BUILD)/8_cts.odb FORCE
	$(call stamp,groute,$< flow/groute.tcl flow/hold.tcl $(CORNER_STAGE) $(SDC_FLOW),)
$(BUILD)/9_groute.odb: $(STAMPS)/groute.sha
	$(call openroad_stage,groute,$(BUILD)/8_cts.odb,$@)
groute: $(BUILD)/9_groute.odb

$(STAMPS)/route.sha: $(BUILD)/9_groute.odb FORCE
	$(call stamp,route,$< flow/route.tcl $(CORNER_STAGE) $(SDC_FLOW),)
$(BUILD)/10_route.odb: $(STAMPS)/route.sha
	$(call openroad_stage,route,$(BUILD)/9_groute.odb,$@)
route: $(BUILD)/10_route.odb

# ECO on the routed database, with the hold endpoints that only lr and
# shift constraints find
$(STAMPS)/extract.sha: $(BUILD)/10_route.odb FORCE
	$(call stamp,extract,$< flow/extract.tcl $(SETTINGS),)
$(BUILD)/10_route.spef: $(STAMPS)/extract.sha
	@echo "make: extract"
	@IN=$(BUILD)/10_route.odb OUT=$@ $(OPENROAD) -log $(LOGS)/extract.log flow/extract.tcl > /dev/null \
	|| { tail -20 $(LOGS)/extract.log; exit 1; }

ECO_MODES := lr shift
$(STAMPS)/eco_hold_%.sha: $(BUILD)/10_route.spef FORCE
	$(call stamp,eco_hold_$*,$(BUILD)/10_route.odb $< flow/eco_hold.tcl $(CORNER_STAGE) constraints/tcr_$*.sdc $(SDC_COMMON),)
$(REPORTS)/eco_hold_%.lst: $(STAMPS)/eco_hold_%.sha
	@echo "make: hold endpoints in $*"
	@IN=$(BUILD)/10_route.odb OUT=$@ SDC=constraints/tcr_$*.sdc MODE=$* SPEF=$(BUILD)/10_route.spef \
	$(OPENROAD) -log $(LOGS)/eco_hold_$*.log flow/eco_hold.tcl > /dev/null || { tail -20 $(LOGS)/eco_hold_$*.log; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\] .* not found" $(LOGS)/eco_hold_$*.log
	@grep -E "^eco_hold:" $(LOGS)/eco_hold_$*.log

ECO_HOLD_LISTS := $(foreach mode,$(ECO_MODES),$(REPORTS)/eco_hold_$(mode).lst)
$(STAMPS)/eco.sha: $(BUILD)/10_route.spef $(ECO_HOLD_LISTS) FORCE
	$(call stamp,eco,$(BUILD)/10_route.odb $(BUILD)/10_route.spef $(ECO_HOLD_LISTS) flow/eco.tcl flow/hold.tcl $(CORNER_STAGE) $(SDC_FLOW),)
$(BUILD)/11_eco.odb: $(STAMPS)/eco.sha
	@echo "make: eco"
	@IN=$(BUILD)/10_route.odb OUT=$@ SDC=$(SDC_HR) SPEF=$(BUILD)/10_route.spef HOLD_LISTS="$(ECO_HOLD_LISTS)" \
	$(OPENROAD) -log $(LOGS)/eco.log flow/eco.tcl > /dev/null || { tail -20 $(LOGS)/eco.log; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\] .* not found" $(LOGS)/eco.log
	@grep -E "^eco[ :]" $(LOGS)/eco.log
eco: $(BUILD)/11_eco.odb

$(STAMPS)/finish.sha: $(BUILD)/11_eco.odb FORCE
	$(call stamp,finish,$< flow/finish.tcl $(CORNER_STAGE) $(SDC_FLOW),)
$(BUILD)/final.odb: $(STAMPS)/finish.sha
	$(call openroad_stage,finish,$(BUILD)/11_eco.odb,$@)
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds: $(BUILD)/final.odb

gds: $(FINAL)/final.gds $(FINAL_SYNTH)

# Clock tree targets in hr and lr, with the constraints of one grade
# (clock-report-133 or clock-report-150) or of both (clock-report). Each
# mode gets its own grade variables from the sign-off configuration.
GRADES := 133 150
grade_config = signoff/$(if $(filter 133,$(1)),tcr,tcr$(1)).toml
CLOCK_DB ?= $(FINAL)/final.odb
CLOCK_REPORTS := $(addprefix clock-report-,$(GRADES))
.PHONY: $(CLOCK_REPORTS)
clock-report: $(CLOCK_REPORTS)
$(CLOCK_REPORTS): clock-report-%: $(CLOCK_DB)
	@mkdir -p $(LOGS)
	@status=0; for mode in hr lr; do \
	log=$(LOGS)/clock_report_$${mode}_$*.log; \
	vars=$$(python3 flow/grade.py $(call grade_config,$*) $$mode) || { echo "clock report $$mode $*: no grade variables"; status=1; continue; }; \
	env $$vars DB=$(CLOCK_DB) MODE=$$mode $(OPENROAD) -log $$log scripts/clock_report.tcl > /dev/null \
	|| status=1; grep "^clock report" $$log; done; exit $$status

# Placed timing in each functional mode
$(STAMPS)/timing_%.sha: $(BUILD)/7_scan.odb FORCE
	$(call stamp,timing_$*,$< flow/timing.tcl $(STAGE) constraints/tcr_$*.sdc $(SDC_COMMON),)
$(REPORTS)/timing_%.txt: $(STAMPS)/timing_%.sha
	@echo "make: timing in $*"
	@IN=$(BUILD)/7_scan.odb SDC=constraints/tcr_$*.sdc MODE=$* REPORTS=$(REPORTS) \
	$(OPENROAD) -log $(LOGS)/timing_$*.log flow/timing.tcl > /dev/null || { tail -20 $(LOGS)/timing_$*.log; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\] .* not found" $(LOGS)/timing_$*.log
	@grep -E "^timing" $(LOGS)/timing_$*.log
timing: $(REPORTS)/timing_hr.txt $(REPORTS)/timing_lr.txt

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/7_scan.odb
	@START=$(BUILD)/2_floorplan.odb PLACED=$(BUILD)/7_scan.odb RTL_CELLS=$(REPORTS)/rtl_cells.txt \
	$(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	; status=$$?; grep -E "^(PASS|FAIL|check)" $(LOGS)/check_floorplan.log; exit $$status

# Constraints of every mode on the placed design
early: $(BUILD)/7_scan.odb
	signoff run signoff/tcr.toml -D build=$(BUILD) --early $(BUILD)/7_scan.odb --out $(BUILD)/signoff-early
	signoff run signoff/tcr150.toml -D build=$(BUILD) --early $(BUILD)/7_scan.odb --out $(BUILD)/signoff-early150

# Continuous integration: synthesis through global placement
ci-flow:
	@$(MAKE) --no-print-directory -j$(CI_JOBS) timing check-floorplan units
	@$(MAKE) --no-print-directory early

ci: ci-flow
	signoff run signoff/tcr_enable_eco.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	signoff run signoff/tcr150_enable_eco.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci150

# Matched filter at PMF_COUNT 3, 4 and 5 against the reference model
test-mf:
	tests/mf/run.sh

clean-flow:
	rm -rf $(STAMPS) $(LOGS) $(REPORTS) $(BUILD)/[0-9]_*.odb $(BUILD)/1[01]_*.odb $(BUILD)/10_route.spef $(BUILD)/11_eco.spef $(BUILD)/final.* $(BUILD)/1_synth.v $(BUILD)/signoff-early $(BUILD)/signoff-early150

# Hand-off views. One session writes the layout, abstract, netlists and
# parasitics. Each mode then gets a timing model at each corner, and
# constraints at each corner and grade, each from a session that loads that
# corner alone, and every model is compared with flat timing of the block.
VIEWS := $(FINAL)/views
# The abstract gains the antenna figures of each signal pin from the routed
# DEF (scripts/abstract_antenna.py). ABSTRACT_ANTENNA=0 leaves them out.
ABSTRACT_ANTENNA ?= 1
VIEW_MODES := hr lr shift
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_GRADES := 133 150
view_config_133 := signoff/tcr.toml
view_config_150 := signoff/tcr150.toml
view_vars = $(or $(shell python3 flow/grade.py $(view_config_$(2)) $(1)),$(error no constraint variables for $(1) in grade $(2)))

# The models' arcs do not depend on the periods, so one set serves both
# grades. They are written with the 133 MHz grade's periods.
VIEW_MODEL_GRADE := 133

VIEW_PAIRS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_SETS := $(foreach pair,$(VIEW_PAIRS),$(foreach grade,$(VIEW_GRADES),$(pair)_$(grade)))
SIGNOFF_SDC := /opt/signoff/sdc.tcl
VIEW_MODEL_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS)/tcr_model_$(mode).sdc)
VIEW_MODELS := $(foreach pair,$(VIEW_PAIRS),$(VIEWS)/tcr_top_$(pair).lib)
VIEW_CONSTRAINTS := $(foreach set,$(VIEW_SETS),$(VIEWS)/tcr_top_$(set).sdc)
VIEW_CHECKS := $(foreach set,$(VIEW_SETS),$(REPORTS)/check_view_sdc_$(set).txt) $(REPORTS)/check_view_pins.txt \
    $(REPORTS)/compare_models.txt \
    $(if $(filter 1,$(ABSTRACT_ANTENNA)),$(REPORTS)/check_abstract_antenna.txt)
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))
view_grade = $(lastword $(subst _, ,$(1)))
view_set_corner = $(patsubst %_$(call view_grade,$(1)),%,$(call view_corner,$(1)))
.PHONY: views views-commit compare-models

$(STAMPS)/views.sha: $(FINAL)/final.odb $(FINAL)/final.def $(FINAL)/final.gds FORCE
	$(call stamp,views,$(FINAL)/final.odb $(FINAL)/final.def $(FINAL)/final.gds flow/views.tcl scripts/abstract_antenna.py $(SETTINGS),ABSTRACT_ANTENNA=$(ABSTRACT_ANTENNA))
$(VIEWS)/tcr_top.lef: $(STAMPS)/views.sha
	@echo "make: views"
	@IN=$(FINAL)/final.odb GDS=$(FINAL)/final.gds OUT=$(VIEWS) $(OPENROAD) -log $(LOGS)/views.log flow/views.tcl \
	| grep --line-buffered "^views" || { tail -20 $(LOGS)/views.log; exit 1; }
	@if [ "$(ABSTRACT_ANTENNA)" = 1 ]; then python3 scripts/abstract_antenna.py $@ $(FINAL)/final.def $@ \
	| tee $(LOGS)/abstract_antenna.log | grep --line-buffered "^abstract antenna"; fi

# Antenna figures on every signal pin of the abstract, the built one unless
# ABSTRACT names another (make check-abstract-antenna ABSTRACT=views/tcr_top.lef)
ABSTRACT ?= $(VIEWS)/tcr_top.lef
.PHONY: check-abstract-antenna
check-abstract-antenna: $(if $(filter $(VIEWS)/%,$(ABSTRACT)),$(ABSTRACT))
	@python3 scripts/check_abstract_antenna.py $(ABSTRACT)
$(REPORTS)/check_abstract_antenna.txt: $(VIEWS)/tcr_top.lef scripts/check_abstract_antenna.py
	@python3 scripts/check_abstract_antenna.py $< > $@ || { cat $@; rm $@; exit 1; }
	@tail -1 $@
$(VIEWS)/tcr_top.gds $(VIEWS)/tcr_top.v $(VIEWS)/tcr_top.pg.v: $(VIEWS)/tcr_top.lef
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tcr_top_$(corner).spef): $(VIEWS)/tcr_top.lef

# Constraints of one mode's timing models
$(STAMPS)/view_model_sdc_%.sha: FORCE
	$(call stamp,view_model_sdc_$*,constraints/tcr_$*.sdc flow/model_sdc.tcl flow/grade.py,$(call view_vars,$*,$(VIEW_MODEL_GRADE)))
$(VIEWS)/tcr_model_%.sdc: $(STAMPS)/view_model_sdc_%.sha
	@mkdir -p $(VIEWS)
	@MODE=$* CONFIG=$(view_config_$(VIEW_MODEL_GRADE)) OUT=$@ tclsh flow/model_sdc.tcl

# Timing model of one mode at one corner, named MODE_CORNER
$(STAMPS)/view_lib_%.sha: $(VIEWS)/tcr_top.lef $(VIEW_MODEL_SDC) FORCE
	$(call stamp,view_lib_$*,$(FINAL)/final.odb $(VIEWS)/tcr_top_$(call view_corner,$*).spef $(VIEWS)/tcr_model_$(call view_mode,$*).sdc flow/timing_model.tcl $(SETTINGS),)
$(VIEWS)/tcr_top_%.lib: $(STAMPS)/view_lib_%.sha
	@echo "make: timing model $*"
	@IN=$(FINAL)/final.odb VIEWS=$(VIEWS) MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) \
	$(OPENROAD) -log $(LOGS)/timing_model_$*.log flow/timing_model.tcl \
	| grep --line-buffered "^views" || { tail -20 $(LOGS)/timing_model_$*.log; exit 1; }

# Mean clock arrival at the registers of one mode at one corner and grade,
# named MODE_CORNER_GRADE
$(STAMPS)/view_arrival_%.sha: $(VIEWS)/tcr_top.lef FORCE
	$(call stamp,view_arrival_$*,$(FINAL)/final.odb $(VIEWS)/tcr_top_$(call view_set_corner,$*).spef constraints/tcr_$(call view_mode,$*).sdc $(SDC_COMMON) $(SIGNOFF_SDC) flow/views_arrival.tcl flow/signoff_liberty.tcl $(SETTINGS),$(call view_vars,$(call view_mode,$*),$(call view_grade,$*)))
$(REPORTS)/view_arrival_%.txt: $(STAMPS)/view_arrival_%.sha
	@echo "make: clock arrival $*"
	@env $(call view_vars,$(call view_mode,$*),$(call view_grade,$*)) \
	IN=$(FINAL)/final.odb VIEWS=$(VIEWS) MODE=$(call view_mode,$*) CORNER=$(call view_set_corner,$*) OUT=$@ \
	$(OPENROAD) -log $(LOGS)/view_arrival_$*.log flow/views_arrival.tcl \
	| grep --line-buffered "^views" || { tail -20 $(LOGS)/view_arrival_$*.log; exit 1; }

# Hand-off constraints of one mode at one corner and grade
$(STAMPS)/view_sdc_%.sha: $(REPORTS)/view_arrival_%.txt FORCE
	$(call stamp,view_sdc_$*,$(REPORTS)/view_arrival_$*.txt constraints/tcr_$(call view_mode,$*).sdc $(SDC_COMMON) flow/views_sdc.tcl flow/grade.py,$(call view_vars,$(call view_mode,$*),$(call view_grade,$*)))
$(VIEWS)/tcr_top_%.sdc: $(STAMPS)/view_sdc_%.sha
	@echo "make: hand-off constraints $*"
	@MODE=$(call view_mode,$*) CORNER=$(call view_set_corner,$*) GRADE=$(call view_grade,$*) \
	CONFIG=$(view_config_$(call view_grade,$*)) ARRIVALS=$(REPORTS) OUT=$@ tclsh flow/views_sdc.tcl

# Read each hand-off constraint file on the hand-off netlist at its own
# corner, and hold its periods and bounds to its grade
$(STAMPS)/check_view_sdc_%.sha: $(VIEWS)/tcr_top_%.sdc FORCE
	$(call stamp,check_view_sdc_$*,$< $(VIEWS)/tcr_top.v $(VIEWS)/tcr_top_$(call view_set_corner,$*).spef scripts/check_view_sdc.tcl flow/signoff_liberty.tcl flow/grade.py $(SETTINGS),$(call view_vars,$(call view_mode,$*),$(call view_grade,$*)))
$(REPORTS)/check_view_sdc_%.txt: $(STAMPS)/check_view_sdc_%.sha
	@echo "make: hand-off constraints $* on the netlist"
	@SDC=$(VIEWS)/tcr_top_$*.sdc MODE=$(call view_mode,$*) CORNER=$(call view_set_corner,$*) \
	CONFIG=$(view_config_$(call view_grade,$*)) VIEWS=$(VIEWS) \
	$(OPENROAD) -log $(LOGS)/check_view_sdc_$*.log scripts/check_view_sdc.tcl > /dev/null \
	; status=$$?; grep -E "^(check view sdc|worst slack|PASS|FAIL)" $(LOGS)/check_view_sdc_$*.log > $@; \
	grep -E "^(check view sdc: [0-9]|worst slack|PASS|FAIL)" $@; exit $$status

# Compare the abstract's pins with every model's
$(STAMPS)/check_view_pins.sha: $(VIEWS)/tcr_top.lef $(VIEW_MODELS) FORCE
	$(call stamp,check_view_pins,$(VIEWS)/tcr_top.lef $(VIEW_MODELS) scripts/check_view_pins.tcl,)
$(REPORTS)/check_view_pins.txt: $(STAMPS)/check_view_pins.sha
	@echo "make: abstract pins against the timing models"
	@tclsh scripts/check_view_pins.tcl $(VIEWS)/tcr_top.lef $(VIEW_MODELS) > $@ || { cat $@; exit 1; }
	@tail -1 $@

# Port arcs of the flat block at one mode and corner
$(STAMPS)/arc_flat_%.sha: $(VIEWS)/tcr_top.lef $(VIEW_MODEL_SDC) FORCE
	$(call stamp,arc_flat_$*,$(VIEWS)/tcr_top.v $(VIEWS)/tcr_top_$(call view_corner,$*).spef $(VIEWS)/tcr_model_$(call view_mode,$*).sdc scripts/arc_figures.tcl $(SETTINGS),)
$(REPORTS)/arc_flat_%.txt: $(STAMPS)/arc_flat_%.sha
	@echo "make: flat port arcs $*"
	@FROM=flat VIEWS=$(VIEWS) MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) OUT=$@ \
	$(OPENROAD) -log $(LOGS)/arc_flat_$*.log scripts/arc_figures.tcl \
	| grep --line-buffered "^arc figures: wrote" || { tail -20 $(LOGS)/arc_flat_$*.log; exit 1; }

# Port arcs of one timing model, timed as a macro
$(STAMPS)/arc_model_%.sha: $(VIEWS)/tcr_top_%.lib $(VIEW_MODEL_SDC) FORCE
	$(call stamp,arc_model_$*,$(VIEWS)/tcr_top_$*.lib $(VIEWS)/tcr_top.lef $(VIEWS)/tcr_top.v $(VIEWS)/tcr_model_$(call view_mode,$*).sdc scripts/arc_figures.tcl $(SETTINGS),)
$(REPORTS)/arc_model_%.txt: $(STAMPS)/arc_model_%.sha
	@echo "make: model port arcs $*"
	@FROM=model MODEL=$(VIEWS)/tcr_top_$*.lib VIEWS=$(VIEWS) MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) OUT=$@ \
	$(OPENROAD) -log $(LOGS)/arc_model_$*.log scripts/arc_figures.tcl \
	| grep --line-buffered "^arc figures: wrote" || { tail -20 $(LOGS)/arc_model_$*.log; exit 1; }

# Every model against flat timing
ARC_FIGURES := $(foreach pair,$(VIEW_PAIRS),$(REPORTS)/arc_flat_$(pair).txt $(REPORTS)/arc_model_$(pair).txt)
$(STAMPS)/compare_models.sha: $(ARC_FIGURES) $(VIEW_MODELS) FORCE
	$(call stamp,compare_models,$(ARC_FIGURES) $(VIEW_MODELS) scripts/compare_models.tcl,)
$(REPORTS)/compare_models.txt: $(STAMPS)/compare_models.sha
	@echo "make: timing models against flat timing"
	@tclsh scripts/compare_models.tcl $(LOGS)/compare_models.txt $(foreach pair,$(VIEW_PAIRS),$(pair) $(REPORTS)/arc_flat_$(pair).txt \
	$(REPORTS)/arc_model_$(pair).txt $(VIEWS)/tcr_top_$(pair).lib) | grep -E "^(compare models|PASS|FAIL|\S+: FAIL)"
	@cp $(LOGS)/compare_models.txt $@
compare-models: $(REPORTS)/compare_models.txt

views: $(VIEW_MODELS) $(VIEW_CONSTRAINTS) $(VIEW_CHECKS)

# Chip-level read of the views: two copies of the block in one chip netlist,
# timed flat in OpenSTA with each hand-off constraint file. The block alone
# is timed from the same files first. With one chip SPEF of both copies
# (scripts/chip_spef.py) each copy must give the block-alone figures; with
# the block's SPEF read once for each copy by read_spef -path the
# differences are only measured. Not part of views or signoff.
STA ?= sta
CHIP := $(BUILD)/chip_read
CHIP_READS := $(foreach set,$(VIEW_SETS),$(REPORTS)/chip_read_$(set).txt)
.PHONY: chip-read
$(STAMPS)/chip_spef_%.sha: $(VIEWS)/tcr_top.lef FORCE
	$(call stamp,chip_spef_$*,$(VIEWS)/tcr_top_$*.spef scripts/chip_spef.py,)
$(CHIP)/tcr_chip_%.spef: $(STAMPS)/chip_spef_%.sha
	@mkdir -p $(CHIP)
	@echo "make: chip SPEF $*"
	@python3 scripts/chip_spef.py $(VIEWS)/tcr_top_$*.spef p,r > $@
chip_read_run = env $(call view_vars,$(call view_mode,$(1)),$(call view_grade,$(1))) VIEWS=$(VIEWS) SET=$(1) OUT=$(CHIP) \
	PARASITICS=$(2) ALONE=$(CHIP)/alone_$(1).txt CHECK=$(REPORTS)/check_view_sdc_$(1).txt \
	CHIP_SPEF=$(CHIP)/tcr_chip_$(call view_set_corner,$(1)).spef \
	$(STA) -no_splash -exit scripts/chip_read.tcl > $(LOGS)/chip_read_$(1)_$(2).log 2>&1 \
	&& tail -1 $(LOGS)/chip_read_$(1)_$(2).log | grep -q ": PASS$$" \
	|| { grep -E "^chip read.*(FAIL|rror)|^Error" $(LOGS)/chip_read_$(1)_$(2).log | head -5; exit 1; }
$(STAMPS)/chip_read_%.sha: $(REPORTS)/check_view_sdc_%.txt FORCE
	$(call stamp,chip_read_$*,$(REPORTS)/check_view_sdc_$*.txt $(VIEWS)/tcr_top_$*.sdc $(VIEWS)/tcr_top.v $(VIEWS)/tcr_top_$(call view_set_corner,$*).spef scripts/chip_read.tcl scripts/chip_sdc.py scripts/chip_spef.py flow/signoff_liberty.tcl $(SETTINGS),$(call view_vars,$(call view_mode,$*),$(call view_grade,$*)))
$(foreach set,$(VIEW_SETS),$(eval $(REPORTS)/chip_read_$(set).txt: $(CHIP)/tcr_chip_$(call view_set_corner,$(set)).spef))
$(REPORTS)/chip_read_%.txt: $(STAMPS)/chip_read_%.sha
	@echo "make: chip read $*"
	@mkdir -p $(CHIP)
	@$(call chip_read_run,$*,alone)
	@$(call chip_read_run,$*,flat)
	@$(call chip_read_run,$*,path)
	@cat $(foreach mode,alone flat path,$(LOGS)/chip_read_$*_$(mode).log) | grep "^chip read" > $@
	@grep -E "(flat|path): u_p worst|PASS" $@
chip-read: $(CHIP_READS)

# The hand-off check again with the cell Liberty that the sign-off timing
# reads, which is an older revision than the kit's. This one only measures:
# it fails when a session gives no slack, never on the slack itself.
SIGNOFF_CELL_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEW_LIBERTY_CHECKS := $(foreach set,$(VIEW_SETS),$(REPORTS)/liberty_check_$(set).txt)
.PHONY: view-liberty
$(REPORTS)/liberty_check_%.txt: $(VIEWS)/tcr_top_%.sdc
	@echo "make: hand-off constraints $* with the sign-off cell Liberty"
	@CELL_LIB_DIR=$(SIGNOFF_CELL_LIB_DIR) SDC=$< MODE=$(call view_mode,$*) CORNER=$(call view_set_corner,$*) \
	CONFIG=$(view_config_$(call view_grade,$*)) VIEWS=$(VIEWS) \
	$(OPENROAD) -log $(LOGS)/liberty_check_$*.log scripts/check_view_sdc.tcl > /dev/null; \
	grep -E "^worst slack (max|min) -?[0-9]" $(LOGS)/liberty_check_$*.log > $@.tmp; \
	if [ "$$(wc -l < $@.tmp)" = 2 ]; then mv $@.tmp $@; else rm $@.tmp; tail -20 $(LOGS)/liberty_check_$*.log; exit 1; fi

# Print both checks' worst slacks side by side. The kit's figures come from
# the logs of make views, so run that first.
view-liberty: $(VIEW_LIBERTY_CHECKS)
	@printf "%-26s %9s %9s %12s %12s\n" "set" "kit max" "kit min" "sign-off max" "sign-off min"
	@for set in $(VIEW_SETS); do \
	kit=$$(grep -E "^worst slack (max|min) -?[0-9]" $(LOGS)/check_view_sdc_$$set.log | awk '{print $$4}'); \
	signoff=$$(awk '{print $$4}' $(REPORTS)/liberty_check_$$set.txt); \
	[ $$(echo $$kit | wc -w) = 2 ] || { echo "$$set: no slack in $(LOGS)/check_view_sdc_$$set.log"; exit 1; }; \
	printf "%-26s %9s %9s %12s %12s\n" $$set $$kit $$signoff; done

# Copy the views that an integrator reads first into the repository. Each
# begins with the same header line in the build, so both copies are equal.
VIEWS_COMMITTED := views
views-commit: views
	@mkdir -p $(VIEWS_COMMITTED)
	@cp $(VIEWS)/tcr_top.lef $(VIEW_MODELS) $(VIEW_CONSTRAINTS) $(VIEWS_COMMITTED)/
	@echo "make: copied the abstract, $(words $(VIEW_MODELS)) timing models and $(words $(VIEW_CONSTRAINTS)) constraint files to $(VIEWS_COMMITTED)/"

# Project checks that the sign-off command does not make
CHECKS := $(FINAL)/checks
FINAL_ODB := $(FINAL)/final.odb
MODE_SWITCHES := $(addprefix mode-switch-,$(GRADES))
.PHONY: mode-switch $(MODE_SWITCHES) reset-xcheck outline signoff

# Mode switches with clk_hr at one grade (mode-switch-133 or
# mode-switch-150) or at both (mode-switch), on the final netlist with its
# SDF, or on the synthesized netlist with unit delays until the final
# database exists
mode-switch: $(MODE_SWITCHES)
$(MODE_SWITCHES): mode-switch-%: $(if $(wildcard $(FINAL_ODB)),$(FINAL_ODB),$(FINAL_SYNTH))
	@CONFIG=$(call grade_config,$*) OUT=$(CHECKS)/mode_switch_$* FINAL_ODB=$(FINAL_ODB) SYNTH=$(FINAL_SYNTH) \
	scripts/mode_switch.sh

# No control output unknown after reset, on the RTL and the synthesized netlist
reset-xcheck: $(FINAL_SYNTH)
	@OUT=$(CHECKS)/reset_xcheck NETLIST=$(FINAL_SYNTH) RTL_DIR=rtl scripts/reset_xcheck.sh

# Outline and utilization, on the final database or else the placed one
outline: $(BUILD)/2_floorplan.odb $(if $(wildcard $(FINAL_ODB)),$(FINAL_ODB),$(BUILD)/7_scan.odb)
	@mkdir -p $(CHECKS)
	@START=$< DB=$(lastword $^) $(OPENROAD) -log $(CHECKS)/outline.log scripts/outline.tcl > /dev/null \
	; status=$$?; grep "^outline" $(CHECKS)/outline.log; exit $$status

# Build through GDS and the views, then run the sign-off command at both
# grades and every project check at both grades side by side.
# Every step runs even when an earlier one fails, and any failure fails.
# The sign-off commands have a line of their own, so that make -n only
# prints them. Each run's output lines begin with its configuration.
SIGNOFF_CHECKS := mode-switch-133 mode-switch-150 reset-xcheck outline clock-report-133 clock-report-150 scan-shift
SIGNOFF_133 ?= tcr_enable_eco
SIGNOFF_150 ?= tcr150_enable_eco
signoff: gds views
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/failed.txt
	@{ signoff run signoff/$(SIGNOFF_133).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SIGNOFF_133) 2>&1 \
	    | sed -u "s/^/$(SIGNOFF_133): /" || echo "signoff-$(SIGNOFF_133)" >> $(CHECKS)/failed.txt; } & \
	{ signoff run signoff/$(SIGNOFF_150).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SIGNOFF_150) 2>&1 \
	    | sed -u "s/^/$(SIGNOFF_150): /" || echo "signoff-$(SIGNOFF_150)" >> $(CHECKS)/failed.txt; } & \
	{ for check in $(SIGNOFF_CHECKS); do \
	    echo "make: $$check"; \
	    $(MAKE) --no-print-directory $$check || echo "$$check" >> $(CHECKS)/failed.txt; \
	done; } & \
	wait
	@if [ -s $(CHECKS)/failed.txt ]; then echo "make: signoff failed in" $$(cat $(CHECKS)/failed.txt); exit 1; fi
	@echo "make: signoff passed"
