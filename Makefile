# Physical design flow of the next-fetch predictor

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
include flow/settings.mk

BUILD        := build/flow
STAMPS       := $(BUILD)/stamps
FLOW_SCRIPTS := flow/scripts
YOSYS        ?= yosys
OPENROAD     ?= openroad
KLAYOUT      ?= klayout

# Plain copies of the kit's Liberty files, since Yosys reports each decompression into its output
LIB_DIR    := $(BUILD)/lib
SLOW_LIBS  := $(addprefix $(LIB_DIR)/,$(notdir $(patsubst %.gz,%,$(call cell_libs,SS))))
FAST_LIBS  := $(addprefix $(LIB_DIR)/,$(notdir $(patsubst %.gz,%,$(call cell_libs,FF))))
# The clock tree's Vt, which only the tree and the threshold-voltage swaps after routing may use
CLOCK_SLOW_LIBS := $(addprefix $(LIB_DIR)/,$(notdir $(patsubst %.gz,%,$(call vt_libs,SS,$(CLOCK_TAG)))))
CLOCK_FAST_LIBS := $(addprefix $(LIB_DIR)/,$(notdir $(patsubst %.gz,%,$(call vt_libs,FF,$(CLOCK_TAG)))))
DFF_LIB    := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(word 1,$(VT_LIST))_SS_nldm_220123.lib
ADDER_MAP  ?= $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
BUFFER_CELL := BUFx2_ASAP7_75t_$(word 1,$(VT_TAGS)) A Y

export DESIGN TRACE_MODULE SDC_FILE SDC_MODE THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS
export SLOW_LIBS FAST_LIBS CLOCK_SLOW_LIBS CLOCK_FAST_LIBS CLOCK_TAG DFF_LIB ADDER_MAP BUFFER_CELL SYNTH_DONT_USE CLOCK_PERIOD_PS ABC_DRIVER ABC_LOAD_FF
export TIE_HIGH TIE_LOW CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO BANK_CHANNEL TRACE_UTILIZATION
export TRACE_TOP_BAND BUMP_PITCH PLACE_DENSITY PLACE_BINS TAP_DISTANCE SETUP_MARGIN_PS HOLD_MARGIN_PS REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN
export FLOW_DIR := $(BUILD)
export FLOW_SCRIPTS
export RTL_FILES
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

# Settings by stage; a change to one reruns its stage, and later stages then
# follow the content of what it wrote
variable_values = $(foreach name,$(1),$(name)=$($(name)))
COMMON_VARIABLES    := $(call variable_values,DESIGN TRACE_MODULE PLATFORM_DIR VT_LIST CLOCK_VT SDC_MODE THREADS)
SYNTH_VARIABLES     := $(call variable_values,SYNTH_DONT_USE CLOCK_PERIOD_PS ABC_DRIVER ABC_LOAD_FF ADDER_MAP \
  TIE_HIGH TIE_LOW)
FLOORPLAN_VARIABLES := $(call variable_values,CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO BANK_CHANNEL \
  TRACE_UTILIZATION TRACE_TOP_BAND)
PDN_VARIABLES       := $(call variable_values,BUMP_PITCH)
PLACE_VARIABLES     := $(call variable_values,PLACE_DENSITY PLACE_BINS TAP_DISTANCE SETUP_MARGIN_PS HOLD_MARGIN_PS REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN TIE_LOW \
  ROUTE_TOP_LAYER)
COMMON_TCL := $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/domain.tcl

# Stamp files hold a hash of their inputs' content and are rewritten only when it changes
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(COMMON_VARIABLES) $(1); sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# Each stage runs in its own log and adds its runtime to the record
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "[$(1)] running, log in $(BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(BUILD)/logs/$(1).log 2>&1; then \
	  seconds=$$(( $$(date +%s) - start )); \
	  sed -i '/^$(1) /d' $(BUILD)/reports/runtime.txt 2>/dev/null; \
	  echo "$(1) $$seconds s" >> $(BUILD)/reports/runtime.txt; \
	  echo "[$(1)] done in $$seconds s"; \
	else \
	  tail -n 30 $(BUILD)/logs/$(1).log; echo "[$(1)] failed"; exit 1; \
	fi
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan pdn place ci-flow check-floorplan check-floorplan-fault clean FORCE
all: place

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/abc_delay.script

$(STAMPS)/synth.hash: FORCE
	$(call stamp,synth $(SYNTH_VARIABLES),$(SYNTH_INPUTS))

$(BUILD)/synth.v: $(STAMPS)/synth.hash | $(SLOW_LIBS) $(FAST_LIBS) $(CLOCK_SLOW_LIBS) $(CLOCK_FAST_LIBS)
	$(call run_stage,synth,$(YOSYS) -c $(FLOW_SCRIPTS)/synth.tcl)

synth: $(BUILD)/synth.v

# Floorplan
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(SDC_FILE) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/pins.tcl $(COMMON_TCL)

$(STAMPS)/floorplan.hash: $(BUILD)/synth.v FORCE
	$(call stamp,floorplan $(FLOORPLAN_VARIABLES),$(FLOORPLAN_INPUTS))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run_stage,floorplan,$(OPENROAD_RUN) $(FLOW_SCRIPTS)/floorplan.tcl)

floorplan: $(BUILD)/floorplan.odb

# Power grid
PDN_INPUTS := $(BUILD)/floorplan.odb $(SDC_FILE) $(FLOW_SCRIPTS)/pdn.tcl $(COMMON_TCL)

$(STAMPS)/pdn.hash: $(BUILD)/floorplan.odb FORCE
	$(call stamp,pdn $(PDN_VARIABLES),$(PDN_INPUTS))

$(BUILD)/pdn.odb: $(STAMPS)/pdn.hash
	$(call run_stage,pdn,$(OPENROAD_RUN) $(FLOW_SCRIPTS)/pdn.tcl)

pdn: $(BUILD)/pdn.odb

# Placement
PLACE_INPUTS := $(BUILD)/pdn.odb $(SDC_FILE) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/pins.tcl \
  $(FLOW_SCRIPTS)/scan.tcl $(FLOW_SCRIPTS)/checks.tcl $(COMMON_TCL)

$(STAMPS)/place.hash: $(BUILD)/pdn.odb FORCE
	$(call stamp,place $(PLACE_VARIABLES),$(PLACE_INPUTS))

$(BUILD)/place.odb: $(STAMPS)/place.hash
	$(call run_stage,place,env PLACE_STOP= $(OPENROAD_RUN) $(FLOW_SCRIPTS)/place.tcl)

# Picture of the placed layout, in a session of its own
$(STAMPS)/picture.hash: $(BUILD)/place.odb FORCE
	$(call stamp,picture,$(BUILD)/place.odb $(FLOW_SCRIPTS)/picture.tcl)

$(BUILD)/reports/place.png: $(STAMPS)/picture.hash
	$(call run_stage,picture,env PICTURE_STAGE=place PICTURE_RESOLUTION=0.12 $(OPENROAD_RUN) $(FLOW_SCRIPTS)/picture.tcl)

place: $(BUILD)/place.odb $(BUILD)/reports/place.png

# Continuous integration: through global placement, failing on constraint, macro and supply faults
$(STAMPS)/global_place.hash: $(BUILD)/pdn.odb FORCE
	$(call stamp,global_place $(PLACE_VARIABLES),$(PLACE_INPUTS))

$(BUILD)/global_place.odb: $(STAMPS)/global_place.hash
	$(call run_stage,global_place,env PLACE_STOP=global $(OPENROAD_RUN) $(FLOW_SCRIPTS)/place.tcl)

ci-flow: $(BUILD)/global_place.odb
	@grep -h "^check " $(BUILD)/reports/global_place_checks.txt

# Floorplan and scan checks on the placed design, or on the database that
# PLACED_DB names (continuous integration gives the globally placed one)
PLACED_DB ?= $(BUILD)/place.odb
export PLACED_DB

check-floorplan: $(PLACED_DB)
	$(OPENROAD_RUN) tests/check_floorplan.tcl

# The same checks must fail on a design with a planted fault
check-floorplan-fault: $(PLACED_DB)
	@echo "[check-floorplan-fault] running the checks on a design with a planted fault"
	@if FLOORPLAN_FAULT=tests/faults/rotated_bank.tcl $(OPENROAD_RUN) tests/check_floorplan.tcl \
	    > $(BUILD)/logs/check_floorplan_fault.log 2>&1; then \
	  cat $(BUILD)/logs/check_floorplan_fault.log; \
	  echo "[check-floorplan-fault] the checks passed a faulty design"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/logs/check_floorplan_fault.log
	@grep -q "^FAIL macro orientation" $(BUILD)/logs/check_floorplan_fault.log || \
	  { echo "[check-floorplan-fault] the checks failed, but not on the planted fault"; exit 1; }
	@echo "[check-floorplan-fault] the checks caught the planted fault"

# The scan chain check must fail on a stitched design with a flop moved
# between chains
.PHONY: check-floorplan-chains-fault
check-floorplan-chains-fault: $(PLACED_DB)
	@echo "[check-floorplan-chains-fault] running the checks with a flop moved between scan chains"
	@mkdir -p $(BUILD)/logs
	@if FLOORPLAN_FAULT=tests/faults/moved_scan_flop.tcl FLOORPLAN_CHAINS=1 $(OPENROAD_RUN) tests/check_floorplan.tcl \
	    > $(BUILD)/logs/check_floorplan_chains_fault.log 2>&1; then \
	  cat $(BUILD)/logs/check_floorplan_chains_fault.log; \
	  echo "[check-floorplan-chains-fault] the checks passed a faulty design"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/logs/check_floorplan_chains_fault.log
	@grep -q "^FAIL scan_chains" $(BUILD)/logs/check_floorplan_chains_fault.log || \
	  { echo "[check-floorplan-chains-fault] the checks failed, but not on the planted fault"; exit 1; }
	@echo "[check-floorplan-chains-fault] the checks caught the planted fault"

clean:
	rm -rf $(BUILD)

# Back-end stages, from scan stitching to the hand-off views
-include flow/backend.mk

# Functional ECO of release 1.2
-include eco/eco.mk

# Power sources for sign-off, taken from the bumps that the power grid stage placed
BUMPS_TOML := signoff/next_fetch_predictor.bumps.toml
BUMPS_HEADER := \# Generated by make bumps from the power grid stage (flow/scripts/pdn.tcl); do not edit.

.PHONY: bumps check-bumps signoff
bumps: $(BUILD)/pdn.odb
	{ echo "$(BUMPS_HEADER)"; cat $(BUILD)/bumps.toml; } > $(BUMPS_TOML)

check-bumps: $(BUILD)/pdn.odb
	@if { echo "$(BUMPS_HEADER)"; cat $(BUILD)/bumps.toml; } | cmp -s - $(BUMPS_TOML); then \
	  echo "PASS bumps: $(BUMPS_TOML) holds the bumps of this build"; \
	else \
	  echo "FAIL bumps: $(BUMPS_TOML) differs from $(BUILD)/bumps.toml; run make bumps"; exit 1; \
	fi

# Every stage, the sign-off command in every mode and the project's own checks
signoff:
	bash tests/signoff.sh

# Checks of every landing, and the project's own layout and simulation checks
-include tests/ci.mk
-include tests/layout.mk
-include tests/sim.mk
-include tests/formal.mk
-include tests/power.mk

# Run a script of your own with the flow's settings, to inspect a database
.PHONY: openroad-script
openroad-script:
	$(OPENROAD_RUN) $(SCRIPT)
