# Tool commands and their targets

SYNTH = gatesyn
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)
EQUIV = tools/equiv.sh
FLOW_HOOKS = tools/hooks
export FLOW_HOOKS

SYNTH_DIR = $(GRADE_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/sirente_bpu.v
SYNTH_STAGES = $(SYNTH_DIR)/stages
SYNTH_SDC = $(SYNTH_DIR)/sirente_bpu.sdc

# List the RTL from design.json once it exists
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("macros/")))')
else
RTL_FILES := $(wildcard rtl/*.v)
endif
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# An outline variant synthesizes a patched copy of the sources
ifneq ($(strip $(RTL_SOURCE)),)
RTL_FILES := $(patsubst rtl/%,$(RTL_SOURCE)/rtl/%,$(RTL_FILES))
endif

.PHONY: synth equiv equiv-placed

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_DIR)/stamp
	mkdir -p $(SYNTH_DIR)
	bash -o pipefail -c 'SYNTH_OUT=$(SYNTH_DIR) $(SYNTH) tools/synth.tcl $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log'

# Each grade and ECO proves in a folder of its own
export EQUIV_DIR = $(if $(strip $(ECO)),$(ECO_DIR),$(GRADE_DIR))/equiv

equiv: $(SYNTH_NETLIST)
	$(EQUIV) synth $(SYNTH_NETLIST) $(SYNTH_STAGES) $(RTL_FILES)

# Prove a later netlist, given as PLACED_NETLIST
equiv-placed:
	test -n "$(PLACED_NETLIST)"
	$(EQUIV) placed $(PLACED_NETLIST) $(SYNTH_STAGES) $(RTL_FILES)

# Synthesis of an ECO's patched RTL, the reference that its layout is proved against
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/sirente_bpu.v
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/stamp: tools/synth.tcl $(ECO_RTL) constraints/func.sdc constraints/common.sdc constraints/grade.sdc \
  constraints/grade_$(CLOCK_GRADE).sdc FORCE
	$(hash_inputs)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/stamp
	mkdir -p $(ECO_SYNTH_DIR)
	bash -o pipefail -c 'SYNTH_OUT=$(ECO_SYNTH_DIR) $(SYNTH) tools/synth.tcl $(ECO_RTL) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log'

# The metal-only ECO's cone, mapped onto the spare logic types alone at the
# budgets that the base gives its ports
CONE_DIR = $(ECO_DIR)/cone
CONE_SDC = $(CONE_DIR)/budgets.sdc
CONE_NETLIST = $(CONE_DIR)/cone.v
$(CONE_DIR)/stamp: tools/synth_cone.tcl eco/$(ECO)/cone.v $(CONE_SDC) $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(CONE_NETLIST): $(CONE_DIR)/stamp
	bash -o pipefail -c 'CONE_OUT=$(CONE_DIR) $(SYNTH) tools/synth_cone.tcl eco/$(ECO)/cone.v $(CONE_SDC) 2>&1 | tee $(CONE_DIR)/synth.log'
