# Nagpur-WQE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TAGS ?= 24
FLOW ?= build/flow
RTL ?= rtl/wqe_pkg.sv $(filter-out rtl/wqe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PINS ?= views/wqe_engine.pins
THREADS ?= 8
OPENROAD := /usr/bin/time -f "time: %e s, peak %M kB" openroad -no_init -no_splash -exit -threads $(THREADS)
export FLOW TAGS RTL PINS
.DEFAULT_GOAL := place

SETTINGS := flow/settings.tcl flow/checks.tcl
SDC := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan scan place cts route eco final worst signoff check-floorplan test-check-floorplan test-flow-checks early ci-flow ci pins clean-flow FORCE

# Each stage's stamp holds the sha256 of its inputs and is rewritten only when that
# changes, so make restarts from the first stage whose input content differs.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# synthesis
$(FLOW)/synth/inputs.sha: $(RTL) flow/synth.tcl flow/settings.tcl FORCE
	$(call stamp,TAGS=$(TAGS))

$(FLOW)/synth/wqe_engine.v: $(FLOW)/synth/inputs.sha
	@echo "synth: TAGS=$(TAGS), log in $(@D)/synth.log"
	@/usr/bin/time -f "time: %e s, peak %M kB" yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(@D)/cells.txt; tail -1 $(@D)/synth.log

synth: $(FLOW)/synth/wqe_engine.v

# floorplan: macros, taps, power grid and pins
$(FLOW)/floorplan/inputs.sha: $(FLOW)/synth/wqe_engine.v flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl $(PINS) $(SETTINGS) $(SDC) FORCE
	$(call stamp)

$(FLOW)/floorplan/wqe_engine.odb: $(FLOW)/floorplan/inputs.sha
	@echo "floorplan: log in $(@D)/floorplan.log"
	@$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log | { grep -E "^(macros|pins|check|cells|utilization|time|Error)|ERROR" || true; }

floorplan: $(FLOW)/floorplan/wqe_engine.odb

# scan flops in place of plain flops
$(FLOW)/scan/inputs.sha: $(FLOW)/floorplan/wqe_engine.odb flow/scan.tcl $(SETTINGS) FORCE
	$(call stamp)

$(FLOW)/scan/wqe_engine.odb: $(FLOW)/scan/inputs.sha
	@echo "scan: log in $(@D)/scan.log"
	@$(OPENROAD) flow/scan.tcl 2>&1 | tee $(@D)/scan.log | { grep -E "^(scan|cells|time|Error)|ERROR" || true; }

scan: $(FLOW)/scan/wqe_engine.odb

# placement, then timing of the functional and BIST modes at SS
$(FLOW)/place/inputs.sha: $(FLOW)/scan/wqe_engine.odb flow/place.tcl $(SETTINGS) $(SDC) FORCE
	$(call stamp)

$(FLOW)/place/wqe_engine.odb: $(FLOW)/place/inputs.sha
	@echo "place: log in $(@D)/place.log"
	@$(OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/place.log | { grep -E "^(check|cells|utilization|worst|tns|time|Error)|ERROR|RSZ-00(34|35|40|41|43|45|62)" || true; }

$(FLOW)/place/timing_%.txt: $(FLOW)/place/wqe_engine.odb flow/timing.tcl $(SETTINGS) $(SDC)
	@echo "timing: $* mode at SS, log in $(@D)/timing_$*.log"
	@STAGE=place MODE=$* $(OPENROAD) flow/timing.tcl > $(@D)/timing_$*.log 2>&1 || { tail -20 $(@D)/timing_$*.log; exit 1; }
	@grep -E "^(worst|tns)" $@; tail -1 $(@D)/timing_$*.log

place: $(FLOW)/place/wqe_engine.odb $(FLOW)/place/timing_func.txt $(FLOW)/place/timing_mbist.txt

# scan chains stitched in placement order, then timing of the functional and BIST modes
$(FLOW)/stitch/inputs.sha: $(FLOW)/place/wqe_engine.odb flow/stitch.tcl $(SETTINGS) constraints/clocks.sdc FORCE
	$(call stamp)

$(FLOW)/stitch/wqe_engine.odb: $(FLOW)/stitch/inputs.sha
	@echo "stitch: log in $(@D)/stitch.log"
	@$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(@D)/stitch.log | { grep -E "^(stitch|check|cells|time|Error)|ERROR|RSZ-00(34|36|38|39)" || true; }

$(FLOW)/stitch/timing_%.txt: $(FLOW)/stitch/wqe_engine.odb flow/timing.tcl $(SETTINGS) $(SDC)
	@echo "timing: $* mode at SS, log in $(@D)/timing_$*.log"
	@STAGE=stitch MODE=$* $(OPENROAD) flow/timing.tcl > $(@D)/timing_$*.log 2>&1 || { tail -20 $(@D)/timing_$*.log; exit 1; }
	@grep -E "^(worst|tns)" $@; tail -1 $(@D)/timing_$*.log

.PHONY: stitch
stitch: $(FLOW)/stitch/wqe_engine.odb $(FLOW)/stitch/timing_func.txt $(FLOW)/stitch/timing_mbist.txt

# Later stages (cts, route, final) follow the same pattern: a stamp over the previous
# database and the stage's script, and a database of their own under $(FLOW).

# clock trees, then setup and hold repair in every mode at SS and FF
CORNERS := SS TT FF
MODES := func mbist shift
STAGE_REPORTS = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW)/$(1)/timing_$(mode)_$(corner).txt)) $(foreach corner,$(CORNERS),$(FLOW)/$(1)/clocks_$(corner).txt)
REPORT_OPENROAD := /usr/bin/time -f "time: %e s, peak %M kB" openroad -no_init -no_splash -exit -threads 4

$(FLOW)/cts/inputs.sha: $(FLOW)/stitch/wqe_engine.odb flow/cts.tcl flow/repair.tcl $(SETTINGS) $(SDC) FORCE
	$(call stamp)

$(FLOW)/cts/wqe_engine.odb: $(FLOW)/cts/inputs.sha
	@echo "cts: log in $(@D)/cts.log"
	@$(OPENROAD) flow/cts.tcl 2>&1 | tee $(@D)/cts.log | { grep -E "^(cts|check|cells|utilization|worst|tns|time|Error)|ERROR|RSZ-00(34|35|40|41|43|45|46|62|64)" || true; }

cts: $(FLOW)/cts/wqe_engine.odb $(call STAGE_REPORTS,cts)

# global routing with repair at its parasitics, then detailed routing, antennas and fill
$(FLOW)/route/global.sha: $(FLOW)/cts/wqe_engine.odb flow/global_route.tcl flow/repair.tcl $(SETTINGS) $(SDC) FORCE
	$(call stamp)

$(FLOW)/route/global.odb: $(FLOW)/route/global.sha
	@echo "route: global routing, log in $(@D)/global.log"
	@$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(@D)/global.log | { grep -E "^(route|check|worst|tns|time|Error)|ERROR|GRT-0(096|101|103|119)|RSZ-00(46|62|64)" || true; }

$(FLOW)/route/inputs.sha: $(FLOW)/route/global.odb flow/route.tcl $(SETTINGS) FORCE
	$(call stamp)

# The detailed router's heap grew to 29 GB with the system allocator and eight threads,
# and jemalloc returns freed memory, which keeps it under 24 GB.
$(FLOW)/route/wqe_engine.odb: $(FLOW)/route/inputs.sha
	@echo "route: detailed routing, log in $(@D)/route.log"
	@LD_PRELOAD=libjemalloc.so.2 $(OPENROAD) flow/route.tcl 2>&1 | tee $(@D)/route.log | { grep -E "^(route|check|time|Error)|ERROR|DRT-0199" || true; }

route: $(FLOW)/route/wqe_engine.odb

# Repair on the routed database at extracted parasitics, routing only the changed nets.
# A clean database passes through unchanged. The wires of the repaired database are
# compared net by net with the routed one.
ECO_HOLD_MARGIN ?= 6
ECO_SETUP_FLOOR ?= 30
$(FLOW)/eco/inputs.sha: $(FLOW)/route/wqe_engine.odb flow/eco.tcl flow/eco_extract.tcl flow/eco_route.tcl $(SETTINGS) $(SDC) FORCE
	$(call stamp,ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR))

$(FLOW)/eco/wqe_engine.odb: $(FLOW)/eco/inputs.sha
	@echo "eco: log in $(@D)/eco.log"
	@rm -f $(@D)/routed.def $(@D)/repaired.odb
	@$(OPENROAD) flow/eco_extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	@ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(@D)/eco.log | { grep -E "^(eco|check|cells|time|Error)|ERROR|RSZ-00(32|46|62|64)" || true; }
	@if [ -f $(@D)/repaired.odb ]; then \
	  LD_PRELOAD=libjemalloc.so.2 $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(@D)/eco_route.log | { grep -E "^(eco|check|cells|time|Error)|ERROR" || true; }; \
	fi

eco: $(FLOW)/eco/wqe_engine.odb $(call STAGE_REPORTS,eco)

# final database, DEF, parasitics and GDS
$(FLOW)/final/inputs.sha: $(FLOW)/eco/wqe_engine.odb flow/final.tcl $(SETTINGS) FORCE
	$(call stamp)

$(FLOW)/final/wqe_engine.odb: $(FLOW)/final/inputs.sha
	@echo "final: log in $(@D)/final.log"
	@$(OPENROAD) flow/final.tcl 2>&1 | tee $(@D)/final.log | { grep -E "^(final|check|cells|utilization|time|Error)|ERROR" || true; }

# A recipe of its own makes make look at the DEF's new date, so that the GDS follows it.
$(FLOW)/final/wqe_engine.def $(FLOW)/final/wqe_engine.spef: $(FLOW)/final/wqe_engine.odb
	@test -s $@

# wires that the post-route repair changed, net by net
$(FLOW)/final/wires.txt: $(FLOW)/final/wqe_engine.def scripts/wire_changes.py
	@python3 scripts/wire_changes.py $(FLOW)/eco/routed.def $< > $@.new
	@mv $@.new $@
	@grep -E "^wires: [0-9]" $@

# The platform's .lyt names its LEF relative to the DEF's folder, so the stream script
# is given every LEF by its full path. The fakeram macros have no layout and stay
# black boxes.
ASAP7 := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(ASAP7)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW)/final/wqe_engine.gds: $(FLOW)/final/wqe_engine.def scripts/stream_gds.py
	@echo "gds: log in $(@D)/gds.log"
	@/usr/bin/time -f "time: %e s, peak %M kB" klayout -zz -rd tech_file=$(ASAP7)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(CELL_GDS)" -rd in_def=$< -rd design_name=wqe_engine -rd black_boxes="fakeram.*" \
	  -rd out_file=$@ -r scripts/stream_gds.py 2>&1 | tee $(@D)/gds.log | { grep -E "^(gds|time)|ERROR" || true; }
	@test -s $@

final: $(FLOW)/final/wqe_engine.gds $(FLOW)/final/wires.txt $(call STAGE_REPORTS,eco) $(call STAGE_REPORTS,final)

# timing of one mode at one corner, and clock arrivals at one corner, after a stage
define stage_reports
$(FLOW)/$(1)/timing_%.txt: $(FLOW)/$(1)/wqe_engine.odb scripts/timing_report.tcl $(SETTINGS) $(SDC)
	@STAGE=$(1) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) $(REPORT_OPENROAD) scripts/timing_report.tcl 2>&1 \
	  | tee $(FLOW)/$(1)/timing_$$*.log | grep -E "^(timing|time|Error)|ERROR" | tee -a $(FLOW)/$(1)/$(1).log
	@test -s $$@

$(FLOW)/$(1)/clocks_%.txt: $(FLOW)/$(1)/wqe_engine.odb scripts/clock_report.tcl $(SETTINGS) $(SDC)
	@CLOCK_DB=$(FLOW)/$(1)/wqe_engine.odb CORNER=$$* $(REPORT_OPENROAD) scripts/clock_report.tcl 2>&1 \
	  | tee $(FLOW)/$(1)/clocks_$$*.log | grep -E "^(clocks|time|Error)|ERROR" | tee -a $(FLOW)/$(1)/$(1).log > $$@.new
	@mv $$@.new $$@
endef
# the same for a stage in another build folder, such as an ECO's
STAGE_REPORTS_IN = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(1)/$(2)/timing_$(mode)_$(corner).txt)) $(foreach corner,$(CORNERS),$(1)/$(2)/clocks_$(corner).txt)
define stage_reports_in
$(1)/$(2)/timing_%.txt: $(1)/$(2)/wqe_engine.odb scripts/timing_report.tcl $(SETTINGS) $(SDC)
	@FLOW=$(1) STAGE=$(2) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) $(REPORT_OPENROAD) scripts/timing_report.tcl 2>&1 \
	  | tee $(1)/$(2)/timing_$$*.log | grep -E "^(timing|time|Error)|ERROR" | tee -a $(1)/$(2)/$(2).log
	@test -s $$@

$(1)/$(2)/clocks_%.txt: $(1)/$(2)/wqe_engine.odb scripts/clock_report.tcl $(SETTINGS) $(SDC)
	@CLOCK_DB=$(1)/$(2)/wqe_engine.odb CORNER=$$* $(REPORT_OPENROAD) scripts/clock_report.tcl 2>&1 \
	  | tee $(1)/$(2)/clocks_$$*.log | grep -E "^(clocks|time|Error)|ERROR" | tee -a $(1)/$(2)/$(2).log > $$@.new
	@mv $$@.new $$@
endef

$(eval $(call stage_reports,cts))
$(eval $(call stage_reports,eco))
$(eval $(call stage_reports,final))

# the ten worst setup paths of each mode at SS and hold endpoints at FF, on the final
# database and its extraction
WORST ?= build/worst
$(WORST)/worst_%.txt: $(FLOW)/final/wqe_engine.odb scripts/worst_paths.tcl $(SDC)
	@mkdir -p $(WORST)
	@WORST_MODE=$(word 1,$(subst _, ,$*)) WORST_CORNER=$(word 2,$(subst _, ,$*)) WORST_DB=$< \
	  WORST_SPEF_$(word 2,$(subst _, ,$*))=$(FLOW)/final/wqe_engine.spef WORST_OUT=$(WORST) \
	  $(REPORT_OPENROAD) scripts/worst_paths.tcl > $(WORST)/worst_$*.log 2>&1 || { tail -5 $(WORST)/worst_$*.log; exit 1; }
	@grep "^worst:" $(WORST)/worst_$*.log | tail -1

worst: $(foreach mode,func mbist shift,$(WORST)/worst_$(mode)_SS.txt $(WORST)/worst_$(mode)_FF.txt)

# The released design: every stage to GDS, then its sign-off run and the project's own
# checks, which always both run, and the target fails if either does.
# SIGNOFF_FLAGS="--release" applies the release bars in the same run.
SIGNOFF_FLAGS ?=
.PHONY: signoff-release
signoff-release: final views
	@status=0; \
	signoff run signoff/wqe_engine.toml --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	exit $$status

# The current design, ECO 2 laid out anew: release 1.0's floorplan for the frozen ports,
# pins and outline, the layout and its views, the sign-off run and the project's own
# checks. A failure of one part does not stop the others, and the target fails if any
# part does.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory $(FLOW)/floorplan/wqe_engine.odb || status=1; \
	$(MAKE) --no-print-directory eco2 || status=1; \
	$(MAKE) --no-print-directory eco2-views || status=1; \
	signoff run signoff/wqe_engine_eco2.toml --out build/signoff/eco2 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-own-eco2 || status=1; \
	exit $$status

# floorplan and scan targets on the placed database
check-floorplan: $(FLOW)/place/wqe_engine.odb
	@echo "check-floorplan: log in $(FLOW)/place/check_floorplan.log"
	@$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW)/place/check_floorplan.log | { grep -E "^(check|FAIL|PASS|time|  )|ERROR" || true; }

# the check must fail on a pin order with two pins swapped
test-check-floorplan: $(FLOW)/place/wqe_engine.odb
	tests/check_floorplan_swapped_pins.sh

# each flow check must stop on its bad input
test-flow-checks: $(FLOW)/place/wqe_engine.odb
	tests/flow_checks.sh

# constraints and taps, judged by the sign-off command
early: $(FLOW)/place/wqe_engine.odb
	signoff run signoff/wqe_engine.toml --early $(FLOW)/place/wqe_engine.odb

ci-flow: synth floorplan scan place check-floorplan test-check-floorplan test-flow-checks early

ci:
	$(MAKE) eco2-src
	signoff run signoff/wqe_engine_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-eco2
	$(MAKE) eco2-ci-flow

# regenerate the pin order from the RTL ports
pins:
	python3 scripts/pin_order.py

# Hand-off views for the NIC top, from the final database into $(VIEWS). Each corner
# and mode is written in an openroad session of its own, so make -j4 runs four at a
# time. VIEWS_DB names another database for a trial, and VIEWS_GDS= leaves the GDS out.
VIEWS ?= build/views
VIEWS_DB ?= $(FLOW)/final/wqe_engine.odb
VIEWS_GDS ?= $(FLOW)/final/wqe_engine.gds
VIEW_CORNERS := SS TT FF
VIEW_MODES := func mbist shift
VIEW_FILES := $(VIEWS)/wqe_engine.lef $(VIEWS)/wqe_engine.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/wqe_engine_$(corner).lib $(VIEWS)/wqe_engine_$(corner).spef) $(foreach mode,$(VIEW_MODES),$(VIEWS)/wqe_engine_$(mode).sdc) $(if $(VIEWS_GDS),$(VIEWS)/wqe_engine.gds)
VIEW_OPENROAD := VIEWS=$(VIEWS) VIEWS_DB=$(VIEWS_DB) /usr/bin/time -f "time: %e s, peak %M kB" openroad -no_init -no_splash -exit -threads 1

.PHONY: views

# The views read the database but never build it, so a missing one stops here.
$(VIEWS)/inputs.sha: flow/views.tcl flow/view_timing.tcl flow/view_sdc.tcl $(SETTINGS) $(SDC) FORCE
	@for input in $(VIEWS_DB) $(VIEWS_GDS); do \
	  test -s $$input || { echo "views: missing input $$input (make final builds it, or give VIEWS_DB and VIEWS_GDS)"; exit 1; }; \
	done
	@mkdir -p $(FLOW)/views
	$(call stamp,$$(sha256sum $(VIEWS_DB) $(VIEWS_GDS)))

# Each committed text view opens with a line that names its generator.
define view_header
@test -s $(1) && { echo "$(2) Generated by 'make views' ($(3)) from the final database. Do not edit. $(4)"; cat $(1); } > $(1).new && mv $(1).new $(1)
endef

$(VIEWS)/wqe_engine.lef: $(VIEWS)/inputs.sha
	@echo "views: abstract and netlist, log in $(FLOW)/views/abstract.log"
	@$(VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW)/views/abstract.log | { grep -E "^(views|time|Error)|ERROR" || true; }
	$(call view_header,$@,#,flow/views.tcl,)

$(VIEWS)/wqe_engine.v: $(VIEWS)/wqe_engine.lef
	@test -s $@

$(VIEWS)/wqe_engine_%.lib: $(VIEWS)/inputs.sha
	@echo "views: $* timing model and parasitics, log in $(FLOW)/views/timing_$*.log"
	@CORNER=$* $(VIEW_OPENROAD) flow/view_timing.tcl 2>&1 | tee $(FLOW)/views/timing_$*.log | { grep -E "^(views|time|Error)|ERROR" || true; }
	$(call view_header,$@,/*,flow/view_timing.tcl,*/)

$(VIEWS)/wqe_engine_%.spef: $(VIEWS)/wqe_engine_%.lib
	@test -s $@ || { echo "views: no $@, since $(VIEWS_DB) is not routed"; exit 1; }

$(VIEWS)/wqe_engine_%.sdc: $(VIEWS)/inputs.sha
	@echo "views: $* constraints, log in $(FLOW)/views/sdc_$*.log"
	@MODE=$* $(VIEW_OPENROAD) flow/view_sdc.tcl 2>&1 | tee $(FLOW)/views/sdc_$*.log | { grep -E "^(views|time|Error)|ERROR" || true; }
	$(call view_header,$@,#,flow/view_sdc.tcl,)

$(VIEWS)/wqe_engine.gds: $(VIEWS)/inputs.sha
	@echo "views: copy of $(VIEWS_GDS)"
	@cp $(VIEWS_GDS) $@

# every view present and not empty
views: $(VIEW_FILES)
	@missing=0; \
	for file in $^; do \
	  if [ -s $$file ]; then printf "views: %-36s %10d bytes\n" $$file $$(stat -c %s $$file); \
	  else echo "views: missing $$file"; missing=1; fi; \
	done; \
	exit $$missing

clean-flow:
	rm -rf $(FLOW)/synth $(FLOW)/floorplan $(FLOW)/scan $(FLOW)/place
	rm -rf $(FLOW)/cts $(FLOW)/route $(FLOW)/eco $(FLOW)/final

# the project's own checks beyond the sign-off command
include flow/checks.mk
include flow/pins.mk
include model/model.mk

# picture of the layout for the README: units coloured, macros hatched
PICTURE_DB ?= $(FLOW)/final/wqe_engine.odb
.PHONY: picture
picture:
	@test -f $(PICTURE_DB) || { echo "picture: $(PICTURE_DB) is missing"; exit 1; }
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(FLOW)/picture_boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	klayout -zz -rd boxes=$(FLOW)/picture_boxes.txt -rd out_file=doc/layout.png -r scripts/layout_picture.py

# ECO 1 on release 1.0: the patched copy of the RTL and bench
ECO1 ?= build/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
export ECO1

$(ECO1)/src/inputs.sha: $(RTL) $(wildcard tb/*.sv) $(ECO1_PATCHES) FORCE
	$(call stamp)

$(ECO1)/src/applied: $(ECO1)/src/inputs.sha
	@rm -rf $(ECO1)/src/rtl $(ECO1)/src/tb
	@cp -r rtl tb $(ECO1)/src/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -d $(ECO1)/src -p1 --no-backup-if-mismatch -s -i $(CURDIR)/$$patch || exit 1; \
	done
	@touch $@

.PHONY: eco1-src eco1 eco1-final eco1-views
eco1-src: $(ECO1)/src/applied

# resynthesis of the patched copy with the release's script and settings
$(ECO1)/synth/inputs.sha: $(ECO1)/src/applied flow/synth.tcl flow/settings.tcl FORCE
	@mkdir -p $(@D)
	@{ cd $(ECO1)/src && sha256sum rtl/*.sv; cd $(CURDIR) && sha256sum flow/synth.tcl flow/settings.tcl; echo "TAGS=$(TAGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi

$(ECO1)/synth/wqe_engine.v: $(ECO1)/synth/inputs.sha
	@echo "eco1: synthesis of the patched copy, log in $(@D)/synth.log"
	@FLOW=$(ECO1) RTL="$(ECO1)/src/rtl/wqe_pkg.sv $$(ls $(ECO1)/src/rtl/*.sv | grep -v /wqe_pkg.sv | sort | tr '\n' ' ')" \
	  /usr/bin/time -f "time: %e s, peak %M kB" yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(@D)/cells.txt; tail -1 $(@D)/synth.log

# the changed registers' cones, proved against the release netlist and written as edits
ECO1_LIBERTY := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz)
$(ECO1)/cones/inputs.sha: $(ECO1)/synth/wqe_engine.v $(FLOW)/synth/wqe_engine.v $(FLOW)/final/wqe_engine.odb flow/eco1_cones.py FORCE
	$(call stamp)

$(ECO1)/cones/cones.tcl: $(ECO1)/cones/inputs.sha
	@echo "eco1: cones, log in $(@D)/cones.log"
	@ECO_RELEASE_NETLIST=$(FLOW)/synth/wqe_engine.v ECO_NETLIST=$(ECO1)/synth/wqe_engine.v ECO_RELEASE_DB=$(FLOW)/final/wqe_engine.odb \
	  ECO_BUILD=$(@D) ECO_LIBERTY="$(ECO1_LIBERTY)" /usr/bin/time -f "time: %e s, peak %M kB" \
	  openroad -python -no_splash -exit flow/eco1_cones.py 2>&1 | tee $(@D)/cones.log | { grep -E "^eco1: [^c]|^eco1: cells|time:" || true; }
	@test -s $@

# new cells in free sites with every start cell locked, incremental global route;
# detailed routing of the changed nets in a scratch session that holds every other
# net's wires as special wiring; then their wiring spliced into the placed database
ECO1_ROUTE_SCRIPTS := flow/eco1_place.tcl flow/eco1_route.sh flow/eco1_route.py flow/eco1_splice.py flow/eco1_check.py flow/eco1_wires.py
$(ECO1)/route/inputs.sha: $(ECO1)/cones/cones.tcl $(FLOW)/final/wqe_engine.odb $(ECO1_ROUTE_SCRIPTS) $(SETTINGS) FORCE
	$(call stamp)

$(ECO1)/route/wqe_engine.odb: $(ECO1)/route/inputs.sha
	@echo "eco1: placement and global route, log in $(@D)/place.log"
	@ECO1_RELEASE_DB=$(FLOW)/final/wqe_engine.odb $(OPENROAD) flow/eco1_place.tcl 2>&1 | tee $(@D)/place.log | { grep -E "^(eco1|check|time|Error)|ERROR" || true; }
	@rm -f $(@D)/released.txt $(@D)/guards.txt $(@D)/rerouted.txt $(@D)/latest.txt $(@D)/pass*.odb $(@D)/pass*.def
	@ECO1=$(ECO1) THREADS=$(THREADS) sh flow/eco1_route.sh

# the post-route repair and the final stage of the release flow, on the ECO database
$(ECO1)/eco/inputs.sha: $(ECO1)/route/wqe_engine.odb flow/eco.tcl flow/eco_extract.tcl flow/eco_route.tcl $(SETTINGS) $(SDC) FORCE
	$(call stamp,ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR))

$(ECO1)/eco/wqe_engine.odb: $(ECO1)/eco/inputs.sha
	@echo "eco1: extraction and post-route repair, log in $(@D)/eco.log"
	@rm -f $(@D)/routed.def $(@D)/repaired.odb
	@FLOW=$(ECO1) $(OPENROAD) flow/eco_extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	@FLOW=$(ECO1) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(@D)/eco.log | { grep -E "^(eco|check|cells|time|Error)|ERROR|RSZ-00(32|46|62|64)" || true; } \
	  || { echo "eco1: the post-route repair stopped (see $(@D)/eco.log), so the routed database goes to the final stage unrepaired, for sign-off to judge"; \
	       rm -f $(@D)/repaired.odb; cp $(ECO1)/route/wqe_engine.odb $@; }
	@if [ -f $(@D)/repaired.odb ]; then \
	  FLOW=$(ECO1) LD_PRELOAD=libjemalloc.so.2 $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(@D)/eco_route.log | { grep -E "^(eco|check|cells|time|Error)|ERROR" || true; }; \
	fi

$(ECO1)/final/inputs.sha: $(ECO1)/eco/wqe_engine.odb flow/final.tcl $(SETTINGS) FORCE
	$(call stamp)

$(ECO1)/final/wqe_engine.odb: $(ECO1)/final/inputs.sha
	@echo "eco1: final, log in $(@D)/final.log"
	@FLOW=$(ECO1) $(OPENROAD) flow/final.tcl 2>&1 | tee $(@D)/final.log | { grep -E "^(final|check|cells|utilization|time|Error)|ERROR" || true; }

$(ECO1)/final/wqe_engine.def $(ECO1)/final/wqe_engine.spef: $(ECO1)/final/wqe_engine.odb
	@test -s $@

$(ECO1)/final/wqe_engine.gds: $(ECO1)/final/wqe_engine.def scripts/stream_gds.py
	@echo "eco1: gds, log in $(@D)/gds.log"
	@/usr/bin/time -f "time: %e s, peak %M kB" klayout -zz -rd tech_file=$(ASAP7)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(CELL_GDS)" -rd in_def=$< -rd design_name=wqe_engine -rd black_boxes="fakeram.*" \
	  -rd out_file=$@ -r scripts/stream_gds.py 2>&1 | tee $(@D)/gds.log | { grep -E "^(gds|time)|ERROR" || true; }
	@test -s $@

# wires that the ECO changed, net by net, against release 1.0's final DEF
$(ECO1)/final/wires.txt: $(ECO1)/final/wqe_engine.def $(FLOW)/final/wqe_engine.def scripts/wire_changes.py
	@python3 scripts/wire_changes.py $(FLOW)/final/wqe_engine.def $< > $@.new
	@mv $@.new $@
	@grep -E "^wires: [0-9]" $@

$(eval $(call stage_reports_in,$(ECO1),eco))
$(eval $(call stage_reports_in,$(ECO1),final))

# rerouted wires on the next track beside nets with a non-default rule, which that
# rule's double spacing forbids and sign-off does not judge (a report)
$(ECO1)/final/ndr.txt: $(ECO1)/final/wqe_engine.def $(ECO1)/route/wqe_engine.odb scripts/ndr_neighbours.py flow/eco1_wires.py
	@python3 scripts/ndr_neighbours.py $< --among $(ECO1)/route/rerouted.txt > $@.new
	@mv $@.new $@
	@head -2 $@

eco1: $(ECO1)/final/wqe_engine.gds $(ECO1)/final/wires.txt $(ECO1)/final/ndr.txt $(call STAGE_REPORTS_IN,$(ECO1),final)

# the project's own checks on the ECO's layout, netlist and RTL
ECO1_RTL = $(ECO1)/src/rtl/wqe_pkg.sv $(filter-out $(ECO1)/src/rtl/wqe_pkg.sv,$(sort $(wildcard $(ECO1)/src/rtl/*.sv)))
.PHONY: check-own-eco1
check-own-eco1: $(ECO1)/src/applied
	@$(MAKE) --no-print-directory check-own CHECKS=$(ECO1)/checks CHECK_DB=$(ECO1)/final/wqe_engine.odb \
	  CHECK_NETLIST=$(ECO1)/synth/wqe_engine.v RTL="$(ECO1_RTL)"

# the ECO's hand-off views, written as the release's are
eco1-views: $(ECO1)/final/wqe_engine.gds
	@$(MAKE) --no-print-directory views FLOW=$(ECO1) VIEWS=$(ECO1)/views VIEWS_DB=$(ECO1)/final/wqe_engine.odb VIEWS_GDS=$(ECO1)/final/wqe_engine.gds
	@if cmp -s $(ECO1)/views/wqe_engine.lef views/wqe_engine.lef; then echo "eco1: LEF equal to release 1.0's views/wqe_engine.lef"; \
	else diff $(ECO1)/views/wqe_engine.lef views/wqe_engine.lef | head -20; echo "eco1: LEF differs from release 1.0's"; exit 1; fi

# ECO 2 on release 1.1: the patched copy of the RTL, bench and constraints, with ECO 1's
# patches applied first
ECO2 ?= build/eco2
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
export ECO2

$(ECO2)/src/inputs.sha: $(RTL) $(wildcard tb/*.sv) $(SDC) $(ECO1_PATCHES) $(ECO2_PATCHES) FORCE
	$(call stamp)

$(ECO2)/src/applied: $(ECO2)/src/inputs.sha
	@rm -rf $(ECO2)/src/rtl $(ECO2)/src/tb $(ECO2)/src/constraints
	@cp -r rtl tb constraints $(ECO2)/src/
	@for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -d $(ECO2)/src -p1 --no-backup-if-mismatch -s -i $(CURDIR)/$$patch || exit 1; \
	done
	@touch $@

.PHONY: eco2-src
eco2-src: $(ECO2)/src/applied

# ECO 2 as one new layout: the release flow on the patched copy. The flow's scripts read
# constraints/ from the folder they run in, so the layout is made in a folder that links
# every part of the project except constraints/, which is the patched copy.
ECO2_ROOT := $(ECO2)/root
ECO2_RTL = $(ECO2)/src/rtl/wqe_pkg.sv $(filter-out $(ECO2)/src/rtl/wqe_pkg.sv,$(sort $(wildcard $(ECO2)/src/rtl/*.sv)))
ECO2_LINKS := Makefile flow scripts views models model tests tb eco signoff
ECO2_MAKE = $(MAKE) --no-print-directory -C $(ECO2_ROOT) FLOW=$(ECO2) RTL="$(ECO2_RTL)" VIEWS=$(ECO2)/views CHECKS=$(ECO2)/checks WORST=$(ECO2)/worst

$(ECO2_ROOT)/linked: | $(ECO2)/src/applied
	@rm -rf $(ECO2_ROOT)
	@mkdir -p $(ECO2_ROOT)
	@for part in $(ECO2_LINKS); do ln -s $(CURDIR)/$$part $(ECO2_ROOT)/$$part; done
	@ln -s $(CURDIR)/$(ECO2)/src/constraints $(ECO2_ROOT)/constraints
	@ln -s $(CURDIR)/build $(ECO2_ROOT)/build
	@touch $@

.PHONY: eco2 eco2-views eco2-global check-own-eco2 eco2-ci-flow
# every stage to global routing, the detailed router's input
eco2-global: $(ECO2_ROOT)/linked
	@$(ECO2_MAKE) $(ECO2)/route/global.odb

eco2: $(ECO2_ROOT)/linked
	@$(ECO2_MAKE) final

eco2-views: $(ECO2_ROOT)/linked
	@$(ECO2_MAKE) views

check-own-eco2: $(ECO2_ROOT)/linked
	@$(ECO2_MAKE) check-own

# synthesis to placement with its checks, and the early sign-off of its constraints
eco2-ci-flow: $(ECO2_ROOT)/linked
	@$(ECO2_MAKE) synth floorplan scan place check-floorplan test-check-floorplan test-flow-checks
	signoff run signoff/wqe_engine_eco2.toml --early $(ECO2)/place/wqe_engine.odb

# scan_en's own paths in shift mode at each corner, on ECO 2's final database (a report;
# sign-off judges them with every other path)
.PHONY: eco2-scan-en
eco2-scan-en: $(ECO2_ROOT)/linked
	@for corner in $(CORNERS); do \
	  cd $(ECO2_ROOT) && CORNER=$$corner SCAN_EN_DB=$(ECO2)/final/wqe_engine.odb SCAN_EN_SPEF=$(ECO2)/final/wqe_engine.spef \
	    SCAN_EN_REPORT=$(ECO2)/final/scan_en_$$corner.txt $(REPORT_OPENROAD) scripts/scan_enable_timing.tcl > $(ECO2)/final/scan_en_$$corner.log 2>&1 \
	    || { tail -3 $(ECO2)/final/scan_en_$$corner.log; exit 1; }; \
	  grep "^scan_en:" $(ECO2)/final/scan_en_$$corner.log; cd $(CURDIR); \
	done
