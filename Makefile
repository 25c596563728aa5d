# Sirente-BPU build

THREADS ?= 8

# Speed grade: empty for release 1.0 at 850 MHz, or a grade such as 1ghz that has
# its period in constraints/grade_NAME.sdc, its design description design_NAME.json
# and its sign-off configuration signoff/sirente_bpu_NAME.toml. Each grade builds
# in a folder of its own.
GRADE ?=
ifeq ($(strip $(GRADE)),)
GRADE_DIR := build
CLOCK_GRADE := 850mhz
SIGNOFF_NAME := sirente_bpu
else
GRADE_DIR := build/$(GRADE)
CLOCK_GRADE := $(GRADE)
SIGNOFF_NAME := sirente_bpu_$(GRADE)
endif

# Outline variant: OUTLINE=NAME lays out release 1.2's function (the sources with
# the stale_redirect patches, as eco-src builds them) on another outline, with
# the settings of flow/outline_NAME.tcl over the released ones, in a folder of
# its own. The rehearsal base, compact_rehearsal, lays out release 1.0's
# function and takes its ECO metal-only. An outline variant may set a speed
# grade of its own (OUTLINE_GRADE_NAME) and sources of its own
# (OUTLINE_ECO_NAME); release 2.2, compact_1ghz, is release 2.1 at the 1ghz
# grade, and release 2.5, compact_repaired, is release 2.2 with the RTL repairs.
OUTLINE ?=
OUTLINE_PARENTS_compact_spares := compact
OUTLINE_PARENTS_compact_rehearsal := compact compact_spares
OUTLINE_PARENTS_compact_1ghz := compact compact_spares
OUTLINE_GRADE_compact_1ghz := 1ghz
OUTLINE_PARENTS_compact_repaired := compact compact_spares compact_1ghz
OUTLINE_GRADE_compact_repaired := 1ghz
OUTLINE_ECO_compact_repaired := rtl_repairs
METAL_ECO_OUTLINES := compact_rehearsal
ifneq ($(strip $(OUTLINE)),)
ifneq ($(strip $(GRADE)),)
$(error OUTLINE=$(OUTLINE) builds at its own grade; GRADE does not apply)
endif
ifeq ($(wildcard flow/outline_$(OUTLINE).tcl),)
$(error no settings flow/outline_$(OUTLINE).tcl for OUTLINE=$(OUTLINE))
endif
ifeq ($(filter $(OUTLINE),$(METAL_ECO_OUTLINES)),)
# Only the metal-only stage's shortage case runs an ECO on such a base, to show
# that the stage runs on it
ifneq ($(strip $(ECO)),)
ifneq ($(strip $(MAKECMDGOALS)),eco-metal-case)
$(error OUTLINE=$(OUTLINE) builds from patched sources already and takes no ECO)
endif
endif
OUTLINE_ECO := $(or $(OUTLINE_ECO_$(OUTLINE)),stale_redirect)
RTL_SOURCE := build/eco/$(OUTLINE_ECO)/src
endif
GRADE_DIR := build/$(OUTLINE)
SIGNOFF_NAME := sirente_bpu_$(OUTLINE)
ifneq ($(strip $(OUTLINE_GRADE_$(OUTLINE))),)
CLOCK_GRADE := $(OUTLINE_GRADE_$(OUTLINE))
endif
OUTLINE_SETTINGS := $(foreach name,$(OUTLINE_PARENTS_$(OUTLINE)) $(OUTLINE),flow/outline_$(name).tcl)
endif

# Functional ECO: ECO=NAME applies eco/NAME/ to a copy of the sources and to the
# grade's released database, in a folder of its own under the grade's, or
# metal-only to the rehearsal base's
ECO ?=
ifneq ($(strip $(ECO)),)
ifeq ($(wildcard eco/$(ECO)/rtl.patch),)
$(error no ECO eco/$(ECO)/rtl.patch for ECO=$(ECO))
endif
ECO_DIR := $(GRADE_DIR)/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ifeq ($(strip $(OUTLINE)),)
SIGNOFF_NAME := $(SIGNOFF_NAME)_$(ECO)
endif
endif
export FLOW_OUTLINE := $(strip $(OUTLINE))
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
ifeq ($(wildcard constraints/grade_$(CLOCK_GRADE).sdc),)
$(error no period file constraints/grade_$(CLOCK_GRADE).sdc for GRADE=$(GRADE))
endif
export CLOCK_GRADE

FLOW_BUILD := $(GRADE_DIR)/flow
LAYOUT_DIR := $(if $(strip $(ECO)),$(ECO_DIR),$(FLOW_BUILD))
OPENROAD ?= openroad
KLAYOUT ?= klayout
STA ?= sta

include $(wildcard tools/*.mk)
include $(wildcard scripts/*.mk)
.DEFAULT_GOAL := place

export FLOW_HOME
export FLOW_THREADS := $(THREADS)
export FLOW_BUILD
export SYNTH_NETLIST
export FLOW_SDC := constraints/func.sdc

STAMPS := $(FLOW_BUILD)/stamps
LOGS := $(FLOW_BUILD)/logs
FLOW_COMMON := flow/config.tcl flow/common.tcl flow/spares.tcl $(OUTLINE_SETTINGS)
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: floorplan pdn place cts groute route eco gds views layout signoff picture ci ci-sources ci-signoff ci-eco ci-flow ci-equiv ci-early ci-grade ci-compact ci-early-grade check-floorplan check-floorplan-cases FORCE
FORCE:

# Stamps hold a hash of each stage's inputs and change only when their content does,
# so new file dates alone rebuild nothing
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Run one stage script and keep its log
define run_stage
	@mkdir -p $(LOGS)
	bash -o pipefail -c '$(PNR) $(1) 2>&1 | tee $(LOGS)/$(basename $(@F)).log'
endef

# Stage inputs
$(SYNTH_DIR)/stamp: tools/synth.tcl $(RTL_FILES) constraints/func.sdc constraints/common.sdc constraints/grade.sdc \
  constraints/grade_$(CLOCK_GRADE).sdc FORCE
	$(hash_inputs)
$(STAMPS)/1_floorplan: $(SYNTH_NETLIST) $(CONSTRAINTS) flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(STAMPS)/2_scan: $(STAMPS)/1_floorplan flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(STAMPS)/3_pdn: $(STAMPS)/2_scan flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(STAMPS)/4_rules: $(STAMPS)/3_pdn flow/rules.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(STAMPS)/5_global: $(STAMPS)/4_rules flow/global_place.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(STAMPS)/6_stitch: $(STAMPS)/5_global flow/scan_stitch.tcl flow/scan_order.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(STAMPS)/7_place: $(STAMPS)/6_stitch flow/place_repair.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(STAMPS)/8_cts: $(STAMPS)/7_place flow/cts.tcl flow/scan_order.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(STAMPS)/9_groute: $(STAMPS)/8_cts flow/global_route.tcl $(FLOW_COMMON) $(FLOW_HOOKS)/trunk_layers.tcl FORCE
	$(hash_inputs)
$(STAMPS)/10_route: $(STAMPS)/9_groute flow/detail_route.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(STAMPS)/10_route_spef: $(STAMPS)/10_route flow/extract.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(STAMPS)/11_eco: $(STAMPS)/10_route_spef flow/eco.tcl $(FLOW_COMMON) $(FLOW_HOOKS)/trunk_layers.tcl FORCE
	$(hash_inputs)
$(STAMPS)/gds: $(STAMPS)/11_eco flow/gds.py flow/config.tcl $(OUTLINE_SETTINGS) FORCE
	$(hash_inputs)
$(STAMPS)/views: $(STAMPS)/11_eco flow/abstract.tcl flow/constraints_view.tcl flow/timing_view.tcl flow/views.tcl flow/shift_view_reference.py $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(hash_inputs)
$(STAMPS)/picture: $(STAMPS)/7_place flow/picture.tcl flow/config.tcl $(OUTLINE_SETTINGS) FORCE
	$(hash_inputs)

# Stages, each redone only when its stamp changes
$(FLOW_BUILD)/1_floorplan.odb: $(STAMPS)/1_floorplan
	$(call run_stage,flow/floorplan.tcl)
$(FLOW_BUILD)/2_scan.odb: $(STAMPS)/2_scan | $(FLOW_BUILD)/1_floorplan.odb
	$(call run_stage,flow/scan_swap.tcl)
$(FLOW_BUILD)/3_pdn.odb: $(STAMPS)/3_pdn | $(FLOW_BUILD)/2_scan.odb
	$(call run_stage,flow/pdn.tcl)
$(FLOW_BUILD)/4_rules.odb: $(STAMPS)/4_rules | $(FLOW_BUILD)/3_pdn.odb
	$(call run_stage,flow/rules.tcl)
$(FLOW_BUILD)/5_global.odb: $(STAMPS)/5_global | $(FLOW_BUILD)/4_rules.odb
	$(call run_stage,flow/global_place.tcl)
$(FLOW_BUILD)/6_stitch.odb: $(STAMPS)/6_stitch | $(FLOW_BUILD)/5_global.odb
	$(call run_stage,flow/scan_stitch.tcl)
$(FLOW_BUILD)/7_place.odb: $(STAMPS)/7_place | $(FLOW_BUILD)/6_stitch.odb
	$(call run_stage,flow/place_repair.tcl)
$(FLOW_BUILD)/8_cts.odb: $(STAMPS)/8_cts | $(FLOW_BUILD)/7_place.odb
	$(call run_stage,flow/cts.tcl)
$(FLOW_BUILD)/9_groute.odb: $(STAMPS)/9_groute | $(FLOW_BUILD)/8_cts.odb
	$(call run_stage,flow/global_route.tcl)
$(FLOW_BUILD)/10_route.odb: $(STAMPS)/10_route | $(FLOW_BUILD)/9_groute.odb
	$(call run_stage,flow/detail_route.tcl)
$(FLOW_BUILD)/10_route.spef: $(STAMPS)/10_route_spef | $(FLOW_BUILD)/10_route.odb
	bash -o pipefail -c 'EXTRACT_STAGE=10_route $(PNR) flow/extract.tcl 2>&1 | tee $(LOGS)/10_route_spef.log'
$(FLOW_BUILD)/11_eco.odb: $(STAMPS)/11_eco | $(FLOW_BUILD)/10_route.spef
	$(call run_stage,flow/eco.tcl)

# GDS from the final DEF and the kit's cell layouts
$(FLOW_BUILD)/final.gds: $(STAMPS)/gds | $(FLOW_BUILD)/11_eco.odb
	bash -o pipefail -c '$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$@ -rd config=flow/config.tcl 2>&1 | tee $(LOGS)/gds.log'

# Hand-off views, each corner and mode in a session of its own
VIEWS := $(FLOW_BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
$(VIEWS)/stamp: $(STAMPS)/views $(FLOW_BUILD)/final.gds
	mkdir -p $(VIEWS)
	cp $(FLOW_BUILD)/final.gds $(VIEWS)/sirente_bpu.gds
	bash -o pipefail -c '$(PNR) flow/abstract.tcl 2>&1 | tee $(LOGS)/views_abstract.log'
	for mode in $(VIEW_MODES); do bash -o pipefail -c "VIEW_MODE=$$mode $(PNR) flow/constraints_view.tcl 2>&1 | tee $(LOGS)/views_$$mode.log" || exit 1; done
	for corner in $(VIEW_CORNERS); do bash -o pipefail -c "VIEW_CORNER=$$corner $(PNR) flow/timing_view.tcl 2>&1 | tee $(LOGS)/views_$$corner.log" || exit 1; done
	bash -o pipefail -c "python3 flow/shift_view_reference.py --view $(VIEWS)/sirente_bpu_shift.sdc --arrivals $(VIEWS)/clock_arrivals_CORNER.txt --corners $(VIEW_CORNERS) 2>&1 | tee $(LOGS)/views_shift_reference.log"
	touch $@

$(FLOW_BUILD)/7_place.png: $(STAMPS)/picture | $(FLOW_BUILD)/7_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/7_place.odb
picture: $(FLOW_BUILD)/7_place.png
cts: $(FLOW_BUILD)/8_cts.odb
groute: $(FLOW_BUILD)/9_groute.odb
route: $(FLOW_BUILD)/10_route.odb
ifeq ($(strip $(ECO)),)
eco: $(FLOW_BUILD)/11_eco.odb
else
eco: $(ECO_DIR)/views/stamp $(ECO_SYNTH_NETLIST)
endif
gds: $(FLOW_BUILD)/final.gds
views: $(VIEWS)/stamp

# Everything from synthesis to the hand-off views, and the spare-cell map of
# an outline with spares
SPARE_OUTLINES := compact_spares compact_rehearsal compact_1ghz compact_repaired
layout: views $(if $(filter $(OUTLINE),$(SPARE_OUTLINES)),spare-map)

# The project's own checks, run after the sign-off command
OWN_CHECKS := check-floorplan checks checks-cases

# Rebuild from a clean tree, then run the sign-off command and the own checks,
# all of them even where one fails. The rehearsal's configuration reads the
# patched sources where design_stale_redirect.json names them, in the
# release grade's ECO folder, so its sign-off writes that copy too.
# Pass SIGNOFF_ARGS=--record to write the run's figures to runs/signoff.csv
signoff:
	rm -rf $(FLOW_BUILD) $(SYNTH_DIR) $(ECO_DIR)
	$(MAKE) --no-print-directory layout ECO=
	$(if $(strip $(ECO)),$(MAKE) --no-print-directory eco)
	$(if $(filter $(OUTLINE),$(METAL_ECO_OUTLINES)),$(MAKE) --no-print-directory eco-src ECO=$(ECO) OUTLINE=)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(if $(strip $(OWN_CHECKS)),$(MAKE) -k --no-print-directory $(OWN_CHECKS) || status=1;) \
	exit $$status

# Slack of the known timing risks, timed on the hand-off views at SS
.PHONY: report-margins
report-margins: $(VIEWS)/stamp
	VIEW_DIR=$(VIEWS) $(STA) -no_init -no_splash -exit scripts/report_margins.tcl

# Floorplan and scan targets on the stitched placement
CHECK_DEF ?= $(FLOW_BUILD)/6_stitch.def
check-floorplan: $(FLOW_BUILD)/6_stitch.odb
	CHECK_DEF=$(CHECK_DEF) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Each bad case must make the check fail with its own message
check-floorplan-cases: $(FLOW_BUILD)/6_stitch.odb
	tests/run_floorplan_cases.sh

# The flow's part in CI: through global placement and scan stitching, with its checks
ci-flow: check-floorplan check-floorplan-cases

# Sign-off of the sources: lock, design, bench, mutants and coverage
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# The stitched netlist, proved equal to the RTL
ci-equiv: $(FLOW_BUILD)/6_stitch.odb
	$(MAKE) --no-print-directory equiv-placed PLACED_NETLIST=$(FLOW_BUILD)/6_stitch.v

# Constraints and taps of the stitched placement, in both modes
ci-early: $(FLOW_BUILD)/6_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/6_stitch.def

# The 1ghz grade through scan stitching, with its floorplan check and early sign-off
ci-grade:
	$(MAKE) --no-print-directory ci-flow ci-early GRADE=1ghz

# Release 2.5, the compact derivative with spares at 1 GHz and the RTL
# repairs, through scan stitching, with its floorplan check and early
# sign-off. Releases 2.0 to 2.4 share its outline, floorplan and spares
# scripts.
ci-compact:
	$(MAKE) --no-print-directory ci-flow ci-early OUTLINE=compact_repaired

# Release 1.0's early sign-off, the 1ghz grade and release 2.5 side by side,
# each with a log of its own that is shown when all have ended. The early
# sign-offs run their timing sessions one thread each, so together they
# keep CI within 20 minutes.
CI_LOGS := build/ci
ci-early-grade:
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory ci-early > $(CI_LOGS)/early.log 2>&1 & early=$$!; \
	$(MAKE) --no-print-directory ci-grade > $(CI_LOGS)/grade.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory ci-compact > $(CI_LOGS)/compact.log 2>&1 & compact=$$!; \
	status=0; \
	wait $$early || { status=1; echo "ci-early failed"; }; \
	wait $$grade || { status=1; echo "ci-grade failed"; }; \
	wait $$compact || { status=1; echo "ci-compact failed"; }; \
	cat $(CI_LOGS)/early.log $(CI_LOGS)/grade.log $(CI_LOGS)/compact.log; \
	exit $$status

# Release 2.5's sources, the RTL repairs on the stale_redirect patches: lock,
# design description, bench and mutants, and the design descriptions in step
ci-eco:
	$(MAKE) --no-print-directory check-design-variants
	$(MAKE) --no-print-directory eco-src ECO=rtl_repairs
	signoff run signoff/sirente_bpu_compact_repaired.toml --only lock,design,bench,mutants

# Release 1.0's source checks and release 2.5's side by side, each with a log of
# its own that is shown when both have ended
ci-sources:
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory ci-signoff > $(CI_LOGS)/signoff.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory ci-eco > $(CI_LOGS)/eco.log 2>&1 & eco=$$!; \
	status=0; \
	wait $$base || { status=1; echo "ci-signoff failed"; }; \
	wait $$eco || { status=1; echo "ci-eco failed"; }; \
	cat $(CI_LOGS)/signoff.log $(CI_LOGS)/eco.log; \
	exit $$status

# Later settings off for every released configuration, on for release 2.2,
# and the check's bad case
.PHONY: check-settings
check-settings:
	tclsh scripts/check_settings.tcl
	tests/run_settings_case.sh build/checks/settings_case

# Everything that CI runs, in order
ci: check-settings ci-sources ci-flow ci-equiv ci-early-grade

# Routed layout picture
$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.gds flow/picture.tcl
	PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

# Small layout picture for the README, scaled from the routed picture
# (doc/layout.png for release 1.0, doc/layout_GRADE.png for a grade and
# doc/layout_OUTLINE.png for an outline variant)
LAYOUT_PICTURE := doc/layout$(if $(strip $(GRADE)),_$(GRADE))$(if $(strip $(OUTLINE)),_$(OUTLINE)).png
.PHONY: layout-picture
layout-picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(FLOW_BUILD)/final.png
	convert $< -resize 640x -colors 64 -strip $@

# Hold at FF on the router's extraction against sign-off's parasitics of the
# same routed layout, endpoint by endpoint, from a sign-off run's folder
HOLD_SIGNOFF_DIR ?= build/signoff/$(SIGNOFF_NAME)
.PHONY: compare-hold
compare-hold: $(FLOW_BUILD)/final.odb
	SIGNOFF_SPEF=$(HOLD_SIGNOFF_DIR)/parasitics/FF.spef HOLD_WINDOW=20 \
	  bash -o pipefail -c '$(PNR) scripts/compare_hold.tcl 2>&1 | grep -v -E "^\[(INFO|WARNING)|^read "'

# Worst setup path of each class of path at SS on a stage, STAGE=7_place by default
.PHONY: report-paths
REPORT_STAGE ?= 7_place
report-paths:
	STAGE=$(REPORT_STAGE) $(PNR) scripts/report_path_classes.tcl 2>&1 | grep -v -E '^\[(INFO|WARNING)'

# Route demand and cell density maps, from a stage's route guides
# (MAP_STAGE=9_groute by default) and the clock tree stage's placement
.PHONY: maps
MAP_STAGE ?= 9_groute
MAPS := $(FLOW_BUILD)/maps
maps: $(FLOW_BUILD)/$(MAP_STAGE).odb $(FLOW_BUILD)/8_cts.odb
	mkdir -p $(MAPS)
	STAGE=$(MAP_STAGE) GUIDES_OUT=$(MAPS)/$(MAP_STAGE).guides $(PNR) scripts/write_guides.tcl
	python3 scripts/draw_maps.py --guides $(MAPS)/$(MAP_STAGE).guides --def $(FLOW_BUILD)/8_cts.def --prefix $(MAPS)/$(MAP_STAGE)

# Design descriptions of the grades and ECOs, written from design.json
.PHONY: design-variants check-design-variants
design-variants:
	python3 scripts/design_variants.py

check-design-variants:
	python3 scripts/design_variants.py --check

# An outline variant's patched sources, built by eco-src
ifneq ($(strip $(OUTLINE_ECO)),)
.PHONY: outline-src
outline-src:
	$(MAKE) --no-print-directory eco-src ECO=$(OUTLINE_ECO) OUTLINE=

$(RTL_SOURCE)/rtl/%.v: outline-src
	@test -f $@
endif

# Patched copy of the RTL, testbench and model for an ECO, on the patches of
# the ECO it builds on (ECO_BASE_NAME)
ECO_BASE_rtl_repairs := stale_redirect
ECO_PATCHES = $(foreach name,$(ECO_BASE_$(ECO)) $(ECO),$(sort $(wildcard eco/$(name)/*.patch)))
ECO_SOURCES = $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v tb/cells/*.v model/*.sv))
.PHONY: eco-src
eco-src: $(ECO_SRC)/ready

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(ECO_SOURCES) FORCE
	$(hash_inputs)

$(ECO_SRC)/ready: $(ECO_SRC)/stamp
	test -n "$(ECO)"
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# The ECO on the grade's released database: netlist edit, placement of the new
# cells and incremental routing, then the GDS and the hand-off views
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_LOGS = $(ECO_DIR)/logs

$(ECO_SRC)/rtl/%.v: $(ECO_SRC)/ready
	@test -f $@

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/11_eco.odb
	@test -f $@

ifeq ($(filter $(OUTLINE),$(METAL_ECO_OUTLINES)),)
ECO_SCRIPT := flow/functional_eco.tcl
ECO_INPUTS = eco/$(ECO)/netlist.tcl
else
ECO_SCRIPT := flow/metal_eco.tcl
ECO_INPUTS = eco/$(ECO)/cut.tcl $(CONE_NETLIST)
endif
$(ECO_STAMPS)/12_eco: $(FLOW_BUILD)/final.odb $(ECO_INPUTS) $(ECO_SCRIPT) $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(hash_inputs)
$(ECO_STAMPS)/gds: $(ECO_STAMPS)/12_eco flow/gds.py flow/config.tcl FORCE
	$(hash_inputs)
$(ECO_STAMPS)/views: $(ECO_STAMPS)/12_eco flow/abstract.tcl flow/constraints_view.tcl flow/timing_view.tcl flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(hash_inputs)

$(ECO_DIR)/final.odb: $(ECO_STAMPS)/12_eco
	@mkdir -p $(ECO_LOGS)
	bash -o pipefail -c 'ECO_NAME=$(ECO) ECO_START=$(FLOW_BUILD)/final.odb FLOW_BUILD=$(ECO_DIR) CONE_NETLIST=$(CONE_NETLIST) $(PNR) $(ECO_SCRIPT) 2>&1 | tee $(ECO_LOGS)/12_eco.log'

# The metal-only ECO's cone: the budgets that the base gives its ports, then
# the cone mapped onto the spare types
$(ECO_STAMPS)/cone_budgets: $(FLOW_BUILD)/final.odb eco/$(ECO)/cut.tcl flow/cone_budgets.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(hash_inputs)
$(CONE_SDC): $(ECO_STAMPS)/cone_budgets
	@mkdir -p $(CONE_DIR) $(ECO_LOGS)
	bash -o pipefail -c 'ECO_NAME=$(ECO) ECO_START=$(FLOW_BUILD)/final.odb CONE_SDC=$@ $(PNR) flow/cone_budgets.tcl 2>&1 | tee $(ECO_LOGS)/cone_budgets.log'

.PHONY: eco-metal eco-metal-case
eco-metal: $(ECO_DIR)/views/stamp

# The stage must stop, naming the type, when its reach holds too few spares
eco-metal-case: $(FLOW_BUILD)/final.odb $(CONE_NETLIST)
	PNR="$(PNR)" tests/run_metal_eco_case.sh $(ECO) $(FLOW_BUILD)/final.odb $(CONE_NETLIST) $(ECO_DIR)/case

# Picture of the spare cells of the routed layout, doc/spares_OUTLINE.png
SPARE_PICTURE := doc/spares_$(OUTLINE).png
.PHONY: spare-picture
spare-picture: $(SPARE_PICTURE)
$(SPARE_PICTURE): $(FLOW_BUILD)/final.def scripts/draw_spares.py scripts/report_regions.py
	python3 scripts/draw_spares.py $< --out $@

# Spare-cell map of the routed layout
.PHONY: spare-map
spare-map: $(VIEWS)/spare_map.csv
$(VIEWS)/spare_map.csv: $(FLOW_BUILD)/final.def scripts/write_spare_map.py
	mkdir -p $(VIEWS)
	python3 scripts/write_spare_map.py $< --out $@

$(ECO_DIR)/final.gds: $(ECO_STAMPS)/gds | $(ECO_DIR)/final.odb
	bash -o pipefail -c '$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/final.def -rd gds_file=$@ -rd config=flow/config.tcl 2>&1 | tee $(ECO_LOGS)/gds.log'

$(ECO_DIR)/views/stamp: $(ECO_STAMPS)/views $(ECO_DIR)/final.gds
	mkdir -p $(ECO_DIR)/views
	cp $(ECO_DIR)/final.gds $(ECO_DIR)/views/sirente_bpu.gds
	bash -o pipefail -c 'FLOW_BUILD=$(ECO_DIR) $(PNR) flow/abstract.tcl 2>&1 | tee $(ECO_LOGS)/views_abstract.log'
	for mode in $(VIEW_MODES); do bash -o pipefail -c "FLOW_BUILD=$(ECO_DIR) VIEW_MODE=$$mode $(PNR) flow/constraints_view.tcl 2>&1 | tee $(ECO_LOGS)/views_$$mode.log" || exit 1; done
	for corner in $(VIEW_CORNERS); do bash -o pipefail -c "FLOW_BUILD=$(ECO_DIR) VIEW_CORNER=$$corner $(PNR) flow/timing_view.tcl 2>&1 | tee $(ECO_LOGS)/views_$$corner.log" || exit 1; done
	touch $@

# Differences of an ECO's views from its grade's released ones
RELEASED_VIEWS = views$(if $(strip $(GRADE)),/$(GRADE))
.PHONY: compare-views
compare-views: $(ECO_DIR)/views/stamp
	cmp $(RELEASED_VIEWS)/sirente_bpu.lef $(ECO_DIR)/views/sirente_bpu.lef && echo "compare: the LEF abstract is unchanged"
	for corner in $(VIEW_CORNERS); do \
	  python3 scripts/compare_liberty.py $(RELEASED_VIEWS)/sirente_bpu_$$corner.lib $(ECO_DIR)/views/sirente_bpu_$$corner.lib || exit 1; \
	done


# Failing setup paths of an ECO'd layout at SS on the sign-off run's parasitics,
# grouped by start and end register, and the same with every LVT cell on them
# swapped to SLVT
ECO_PATHS = $(ECO_DIR)/reports/eco_paths
ECO_PATHS_SPEF ?= build/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef
.PHONY: report-eco-paths
report-eco-paths:
	mkdir -p $(ECO_PATHS)
	PATHS_DEF=$(ECO_DIR)/final.def PATHS_SPEF=$(ECO_PATHS_SPEF) PATHS_CORNER=SS PATHS_OUT=$(ECO_PATHS)/paths.tsv \
	  bash -o pipefail -c '$(OPENROAD) -no_init -no_splash -exit scripts/report_eco_paths.tcl 2>&1 | tee $(ECO_PATHS)/paths.log'
	python3 scripts/report_eco_paths.py $(ECO_PATHS)/paths.tsv $(FLOW_BUILD)/final.def --prefix eco_$(ECO)_ | tee $(ECO_PATHS)/layout.rpt
	python3 scripts/report_eco_paths.py $(ECO_PATHS)/paths.tsv $(FLOW_BUILD)/final.def --prefix eco_$(ECO)_ --label swapped | tee $(ECO_PATHS)/swapped.rpt
