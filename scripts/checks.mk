# Own checks of the targets that sign-off does not measure

CHECKS_BUILD = $(LAYOUT_DIR)/checks
export CASES_DIR := $(CHECKS_BUILD)/cases
CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -exit

# Inputs, the routed database once it exists
FINAL_DEF ?= $(LAYOUT_DIR)/final.def
MANUFACTURABILITY_DEF ?= $(FINAL_DEF)
MANUFACTURABILITY_REPORT ?= $(LAYOUT_DIR)/reports/manufacturability.rpt
CLOCK_TREE_DEF ?= $(FINAL_DEF)
CLOCK_TREE_SPEF ?=
VT_DEF ?= $(FINAL_DEF)
CLOCK_GATING_DEF ?= $(FINAL_DEF)
ABSTRACT_LEF ?= $(LAYOUT_DIR)/views/sirente_bpu.lef
ABSTRACT_DEF ?= $(FINAL_DEF)
SDC_VIEWS_DIR ?= $(LAYOUT_DIR)/views
SIGNOFF_REPORT ?= build/signoff/$(SIGNOFF_NAME)/report.json
SCAN_NETLIST ?= $(firstword $(wildcard $(FINAL_DEF)) $(FLOW_BUILD)/6_stitch.v)
# The clock tree stage orders the chains again, so the routed layout has its own list
SCAN_CHAINS ?= $(if $(wildcard $(FINAL_DEF)),$(FLOW_BUILD)/8_cts.chains,$(FLOW_BUILD)/6_stitch.chains)
XPROP_RTL ?= $(if $(ECO),$(ECO_RTL),$(RTL_FILES))
XPROP_NETLIST ?= $(if $(ECO),$(ECO_SYNTH_NETLIST),$(SYNTH_NETLIST))

# Input pin loads at SS against release 1.0's, on the layouts that buffer their ports at the pins
PIN_LOAD_OUTLINES := compact_1ghz compact_repaired
PIN_LOAD_CHECKS := $(if $(filter $(OUTLINE),$(PIN_LOAD_OUTLINES)),check-pin-loads)
PIN_LOADS_VIEW ?= $(LAYOUT_DIR)/views/sirente_bpu_SS.lib
PIN_LOADS_REFERENCE ?= views/sirente_bpu_SS.lib

.PHONY: checks checks-cases check-manufacturability check-clock-tree check-vt check-clock-gating check-scan-shift check-xprop
.PHONY: check-abstract check-sdc-views check-pin-loads check-pin-loads-cases
.PHONY: check-manufacturability-cases check-clock-tree-cases check-vt-cases check-clock-gating-cases check-scan-shift-cases check-xprop-cases
.PHONY: check-abstract-cases check-sdc-views-cases

# Every own check, and every bad case
checks: check-manufacturability check-clock-tree check-vt check-clock-gating check-scan-shift check-xprop \
  check-abstract check-sdc-views $(PIN_LOAD_CHECKS)
checks-cases: check-manufacturability-cases check-clock-tree-cases check-vt-cases check-clock-gating-cases \
  check-scan-shift-cases check-xprop-cases check-abstract-cases check-sdc-views-cases $(PIN_LOAD_CHECKS:=-cases)

check-manufacturability:
	CHECK_DEF=$(MANUFACTURABILITY_DEF) CHECK_REPORT=$(if $(CHECK_DIR),$(CHECK_DIR)/manufacturability.rpt,$(MANUFACTURABILITY_REPORT)) \
	  $(CHECK_OPENROAD) scripts/check_manufacturability.tcl

check-clock-tree:
	CHECK_DEF=$(CLOCK_TREE_DEF) CHECK_SPEF="$(CLOCK_TREE_SPEF)" CHECK_DIR=$(or $(CHECK_DIR),$(CHECKS_BUILD)/clock_tree) \
	  OPENROAD="$(CHECK_OPENROAD)" scripts/check_clock_tree.sh

check-vt:
	CHECK_DEF=$(VT_DEF) $(CHECK_OPENROAD) scripts/check_vt.tcl

check-clock-gating:
	CHECK_DEF=$(CLOCK_GATING_DEF) $(CHECK_OPENROAD) scripts/check_clock_gating.tcl

# Each data input within release 1.0's largest be_redirect_target pin
check-pin-loads:
	python3 scripts/check_pin_loads.py $(PIN_LOADS_VIEW) --reference $(PIN_LOADS_REFERENCE) \
	  --bound-group be_redirect_target --skip scan_in clk reg_clk

check-abstract:
	CHECK_LEF=$(ABSTRACT_LEF) CHECK_DEF=$(ABSTRACT_DEF) $(CHECK_OPENROAD) scripts/check_abstract.tcl

# The written constraints against the sign-off run's slack on the same database
check-sdc-views:
	VIEW_DIR=$(SDC_VIEWS_DIR) SIGNOFF_REPORT=$(SIGNOFF_REPORT) CHECK_DIR=$(or $(CHECK_DIR),$(CHECKS_BUILD)/sdc_views) \
	  scripts/check_sdc_views.sh

check-scan-shift:
	SIMULATOR="$(CHECK_SIM_GATES)" OPENROAD="$(CHECK_OPENROAD)" SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) \
	  CHECK_DIR=$(or $(CHECK_DIR),$(CHECKS_BUILD)/scan_shift) scripts/check_scan_shift.sh

check-xprop:
	SIMULATOR="$(CHECK_SIM)" SIMULATOR_GATES="$(CHECK_SIM_GATES)" XPROP_RTL="$(XPROP_RTL)" XPROP_NETLIST=$(XPROP_NETLIST) \
	  CHECK_DIR=$(or $(CHECK_DIR),$(CHECKS_BUILD)/xprop) scripts/check_xprop.sh

# Each bad case must make its check fail with its own message
check-manufacturability-cases:
	GOOD_DEF=$(MANUFACTURABILITY_DEF) tests/run_check_cases.sh manufacturability

check-clock-tree-cases:
	GOOD_DEF=$(CLOCK_TREE_DEF) tests/run_check_cases.sh clock_tree

check-vt-cases:
	GOOD_DEF=$(VT_DEF) tests/run_check_cases.sh vt

check-clock-gating-cases:
	GOOD_DEF=$(CLOCK_GATING_DEF) tests/run_check_cases.sh clock_gating

check-pin-loads-cases:
	GOOD_VIEW=$(PIN_LOADS_VIEW) tests/run_check_cases.sh pin_loads

check-abstract-cases:
	GOOD_LEF=$(ABSTRACT_LEF) GOOD_DEF=$(ABSTRACT_DEF) tests/run_check_cases.sh abstract

check-sdc-views-cases:
	GOOD_VIEWS=$(SDC_VIEWS_DIR) tests/run_check_cases.sh sdc_views

check-scan-shift-cases:
	GOOD_DEF=$(basename $(SCAN_NETLIST)).def GOOD_CHAINS=$(SCAN_CHAINS) tests/run_check_cases.sh scan_shift

check-xprop-cases:
	GOOD_RTL="$(XPROP_RTL)" tests/run_check_cases.sh xprop
