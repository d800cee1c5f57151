# Back end of the physical design flow: scan, clock tree, routing, finishing and views

# Scan
SCAN_AON_CHAINS   ?= 8
SCAN_TRACE_CHAINS ?= 4
SCAN_LOCKUP_CELL  ?= DLLx1_ASAP7_75t_R
SCAN_PORT_BUFFER  ?= BUFx2_ASAP7_75t_R

# Clock tree
CTS_ROOT_BUFFER      ?= BUFx12_ASAP7_75t_$(CLOCK_TAG)
CTS_BUFFERS          ?= $(foreach size,4 8 12,BUFx$(size)_ASAP7_75t_$(CLOCK_TAG))
CTS_CLUSTER_SIZE     ?= 20
# Loads of a branch buffer in the ungated registers' trees, and of their roots
CTS_BRANCH_SIZE      ?= 6
CTS_CLUSTER_DIAMETER ?= 50
CTS_MAX_INSERTION_PS ?= 350
# The tree stage times placement estimates of the wires, which read 20 to
# 30 ps above the routed extraction in release 1.0 (332.4 ps at this stage
# on one placement of its netlist, 305.4 and 313.5 ps routed in runs 14
# and 13), so it stops only past this. The routed database is held to the
# limit above.
CTS_INSERTION_STOP_PS ?= 370
CTS_DELAY_STEP_PS    ?= 22
# Balance target: a percentile of the arrivals of the ungated leaves and the
# gates, weighted by their registers. Gated registers aim earlier where the
# setup slack into them keeps CTS_GATE_SETUP_KEEP_PS beyond that.
CTS_BALANCE_PERCENTILE ?= 75
CTS_GATE_EARLY_PS      ?= 11
CTS_GATE_SETUP_KEEP_PS ?= 30
# Registers clocked late (a regular expression): the FTQ head data registers, head_valid_q aside
CTS_LATE_REGISTERS   ?= ^u_ftq\.head_[a-uw-z]
CTS_LATE_BUFFERS     ?= 2
CTS_LATE_LIMIT_PS    ?= 40

# Stop the tree and routing stages when setup slack at the slow corner is
# worse than this before repair and the total is worse than a hundred times
# it, which no repair there recovers. Global routing's wires read the way
# compare paths up to about 170 ps worse than the tree's estimate did.
SETUP_STOP_PS ?= 300

# Routing
ROUTE_BOTTOM_LAYER       ?= M2
ROUTE_TOP_LAYER          ?= M7
ROUTE_CLOCK_BOTTOM_LAYER ?= M4
# Horizontal layers keep more of their tracks for global routing: the power
# straps already take much of M6, and the overflow at the top of the trace
# bank row and in its channels was all horizontal while M7 stood at 3%
ROUTE_LAYER_ADJUSTMENTS  ?= M2 0.15 M3 0.25 M4 0.15 M5 0.25 M6 0.10 M7 0.25
# Run 12 kept one marker from the router's 13th iteration to its 49th,
# where it was stopped after more than an hour in that iteration; the
# iterations after the 32nd only cost time there
ROUTE_END_ITERATION      ?= 32
# Rounds of repair of the markers that the router's own iterations leave,
# the router's iterations in each, and how far from a marker cells are moved
# apart (um) and by how many sites. Run 13's marker stood where a pin's
# access met a supply via stack, with cells on both sides within 1 um.
ROUTE_REPAIR_ROUNDS      ?= 2
ROUTE_REPAIR_ITERATIONS  ?= 16
ROUTE_REPAIR_REACH       ?= 1.0
ROUTE_REPAIR_SHIFT       ?= 6
ROUTE_SLEW_MARGIN        ?= 35
ROUTE_CAP_MARGIN         ?= 20
# Setup margin at global route, whose wires read faster than the extracted
# ones. On run 11's routed database, 95% of the 200 worst setup endpoints
# lost at most 63 ps from global route to extraction, the access-cycle
# compare paths 44 ps on average (route_correlation.tcl).
ROUTE_SETUP_MARGIN_PS    ?= 63

# Threshold-voltage swaps on the routed database, with a setup margin
ECO_SETUP_MARGIN_PS ?= 10
# Margins of the slew and capacitance repair on the routed wires, which runs
# only where a pin is over its limit
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN  ?= 10

# Finishing
GDS_EMPTY_MACROS ?= fakeram.*

# Views
VIEWS_DIR   ?= build/views
VIEWS_UPF   := flow/$(DESIGN).upf
VIEWS_MODES := func_on func_iso shift
export VIEWS_UPF

# Settings that each stage's stamp holds
settings_of = $(foreach name,$(1),$(name)=$($(name)))
SCAN_SETTINGS   := $(call settings_of,SCAN_AON_CHAINS SCAN_TRACE_CHAINS SCAN_LOCKUP_CELL SCAN_PORT_BUFFER)
CTS_SETTINGS    := $(call settings_of,CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_BRANCH_SIZE CTS_CLUSTER_DIAMETER \
  CTS_MAX_INSERTION_PS CTS_INSERTION_STOP_PS CTS_DELAY_STEP_PS CTS_BALANCE_PERCENTILE CTS_GATE_EARLY_PS CTS_GATE_SETUP_KEEP_PS \
  CTS_LATE_REGISTERS CTS_LATE_BUFFERS CTS_LATE_LIMIT_PS SETUP_STOP_PS REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN)
ROUTE_SETTINGS  := $(call settings_of,SETUP_STOP_PS ROUTE_BOTTOM_LAYER ROUTE_TOP_LAYER ROUTE_CLOCK_BOTTOM_LAYER \
  ROUTE_LAYER_ADJUSTMENTS ROUTE_END_ITERATION ROUTE_REPAIR_ROUNDS ROUTE_REPAIR_ITERATIONS ROUTE_REPAIR_REACH ROUTE_REPAIR_SHIFT \
  ROUTE_SLEW_MARGIN \
  ROUTE_CAP_MARGIN ROUTE_SETUP_MARGIN_PS)
ECO_SETUP_MARGIN := $(call settings_of,ECO_SETUP_MARGIN_PS ECO_SLEW_MARGIN ECO_CAP_MARGIN)
FINISH_SETTINGS := $(call settings_of,FILL_CELLS GDS_EMPTY_MACROS)
VIEWS_SETTINGS  := $(call settings_of,VIEWS_DIR)

export SCAN_AON_CHAINS SCAN_TRACE_CHAINS SCAN_LOCKUP_CELL SCAN_PORT_BUFFER
export CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_BRANCH_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_INSERTION_PS CTS_INSERTION_STOP_PS CTS_DELAY_STEP_PS
export CTS_BALANCE_PERCENTILE CTS_GATE_EARLY_PS CTS_GATE_SETUP_KEEP_PS CTS_LATE_REGISTERS CTS_LATE_BUFFERS CTS_LATE_LIMIT_PS
export SETUP_STOP_PS ROUTE_BOTTOM_LAYER ROUTE_TOP_LAYER ROUTE_CLOCK_BOTTOM_LAYER ROUTE_LAYER_ADJUSTMENTS ROUTE_END_ITERATION
export ROUTE_REPAIR_ROUNDS ROUTE_REPAIR_ITERATIONS ROUTE_REPAIR_REACH ROUTE_REPAIR_SHIFT
export ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN ROUTE_SETUP_MARGIN_PS ECO_SETUP_MARGIN_PS ECO_SLEW_MARGIN ECO_CAP_MARGIN
export FILL_CELLS GDS_EMPTY_MACROS VIEWS_DIR FLOW_HOME KLAYOUT

.PHONY: scan cts route eco finish views

# Scan chains
SCAN_INPUTS := $(BUILD)/place.odb $(SDC_FILE) $(FLOW_SCRIPTS)/scan_stitch.tcl $(COMMON_TCL)

$(STAMPS)/scan.hash: $(BUILD)/place.odb FORCE
	$(call stamp,scan $(SCAN_SETTINGS),$(SCAN_INPUTS))

$(BUILD)/scan.odb: $(STAMPS)/scan.hash
	$(call run_stage,scan,$(OPENROAD_RUN) $(FLOW_SCRIPTS)/scan_stitch.tcl)

scan: $(BUILD)/scan.odb

# Clock tree
CTS_INPUTS := $(BUILD)/scan.odb $(SDC_FILE) $(FLOW_SCRIPTS)/cts.tcl $(COMMON_TCL)

$(STAMPS)/cts.hash: $(BUILD)/scan.odb FORCE
	$(call stamp,cts $(CTS_SETTINGS),$(CTS_INPUTS))

$(BUILD)/cts.odb: $(STAMPS)/cts.hash
	$(call run_stage,cts,$(OPENROAD_RUN) $(FLOW_SCRIPTS)/cts.tcl)

cts: $(BUILD)/cts.odb

# Routing
ROUTE_INPUTS := $(BUILD)/cts.odb $(SDC_FILE) $(FLOW_SCRIPTS)/route.tcl $(COMMON_TCL)

$(STAMPS)/route.hash: $(BUILD)/cts.odb FORCE
	$(call stamp,route $(ROUTE_SETTINGS),$(ROUTE_INPUTS))

$(BUILD)/route.odb: $(STAMPS)/route.hash
	$(call run_stage,route,$(OPENROAD_RUN) $(FLOW_SCRIPTS)/route.tcl)

route: $(BUILD)/route.odb

# Repair the markers of a routed database that an earlier routing stage
# left as route_failed.odb, and write route.odb from it
.PHONY: route-repair
route-repair:
	$(call run_stage,route_repair,$(OPENROAD_RUN) $(FLOW_SCRIPTS)/route_repair.tcl)

# Slew, capacitance and fanout repair, then threshold-voltage repair, on the routed database
ECO_INPUTS := $(BUILD)/route.odb $(BUILD)/route.spef $(SDC_FILE) $(FLOW_SCRIPTS)/eco_electrical.tcl \
  $(FLOW_SCRIPTS)/eco_choose.tcl $(FLOW_SCRIPTS)/eco.tcl $(COMMON_TCL)

$(STAMPS)/eco.hash: $(BUILD)/route.odb FORCE
	$(call stamp,eco $(ROUTE_SETTINGS) $(ECO_SETUP_MARGIN),$(ECO_INPUTS))

# The resizer times each swapped cell's nets on global routes, which read
# faster than the extracted wires, so each round starts from the last
# round's database, timed on the extraction again
$(BUILD)/eco.odb: $(STAMPS)/eco.hash
	$(call run_stage,eco_electrical,$(OPENROAD_RUN) $(FLOW_SCRIPTS)/eco_electrical.tcl)
	$(call run_stage,eco_choose_1,env ECO_ROUND=1 ECO_FROM=eco_electrical.odb $(OPENROAD_RUN) $(FLOW_SCRIPTS)/eco_choose.tcl)
	$(call run_stage,eco_1,env ECO_ROUND=1 ECO_FROM=eco_electrical.odb $(OPENROAD_RUN) $(FLOW_SCRIPTS)/eco.tcl)
	$(call run_stage,eco_choose_2,env ECO_ROUND=2 ECO_FROM=eco.odb $(OPENROAD_RUN) $(FLOW_SCRIPTS)/eco_choose.tcl)
	$(call run_stage,eco_2,env ECO_ROUND=2 ECO_FROM=eco.odb $(OPENROAD_RUN) $(FLOW_SCRIPTS)/eco.tcl)
	$(call run_stage,eco_choose_3,env ECO_ROUND=3 ECO_FROM=eco.odb $(OPENROAD_RUN) $(FLOW_SCRIPTS)/eco_choose.tcl)
	$(call run_stage,eco_3,env ECO_ROUND=3 ECO_FROM=eco.odb $(OPENROAD_RUN) $(FLOW_SCRIPTS)/eco.tcl)

eco: $(BUILD)/eco.odb

# Fill, supplies and the stream
FINISH_INPUTS := $(BUILD)/eco.odb $(SDC_FILE) $(FLOW_SCRIPTS)/finish.tcl $(COMMON_TCL)

$(STAMPS)/finish.hash: $(BUILD)/eco.odb FORCE
	$(call stamp,finish $(FINISH_SETTINGS),$(FINISH_INPUTS))

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds &: $(STAMPS)/finish.hash
	$(call run_stage,finish,$(OPENROAD_RUN) $(FLOW_SCRIPTS)/finish.tcl)

# Picture of the routed layout, small enough for the README
$(STAMPS)/picture_final.hash: $(BUILD)/final.odb FORCE
	$(call stamp,picture_final,$(BUILD)/final.odb $(FLOW_SCRIPTS)/picture.tcl)

$(BUILD)/reports/final.png: $(STAMPS)/picture_final.hash
	$(call run_stage,picture_final,env PICTURE_STAGE=final PICTURE_RESOLUTION=0.25 $(OPENROAD_RUN) $(FLOW_SCRIPTS)/picture.tcl)

finish: $(BUILD)/final.gds $(BUILD)/reports/final.png

# Hand-off views, each timing corner in a session of its own
VIEWS_INPUTS := $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/bumps.csv $(SDC_FILE) $(VIEWS_UPF) \
  $(FLOW_SCRIPTS)/views.tcl $(COMMON_TCL)
VIEW_SETTINGS := $(call settings_of,VIEWS_DIR VIEWS_MODES)
VIEW_PREFIX := $(VIEWS_DIR)/$(DESIGN)
DESIGN_VIEWS := $(addprefix $(VIEW_PREFIX),.lef .v .gds .upf _slow.spef _fast.spef)
MODE_VIEWS := $(foreach mode,$(VIEWS_MODES),$(VIEW_PREFIX)_$(mode).sdc)
MODEL_VIEWS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,slow fast,$(VIEW_PREFIX)_$(mode)_$(corner).lib))

$(STAMPS)/views.hash: $(BUILD)/final.odb $(BUILD)/final.gds FORCE
	$(call stamp,views $(VIEW_SETTINGS),$(VIEWS_INPUTS))

$(DESIGN_VIEWS) &: $(STAMPS)/views.hash
	$(call run_stage,views_design,env VIEW_CORNER=design $(OPENROAD_RUN) $(FLOW_SCRIPTS)/views.tcl)

# Constraints of each mode, resolved at both corners and read back on the netlist
$(MODE_VIEWS): $(VIEW_PREFIX)_%.sdc: $(STAMPS)/views.hash $(VIEW_PREFIX)_slow.spef $(VIEW_PREFIX).v
	$(call run_stage,views_sdc_$*,env VIEW_CORNER=both VIEW_MODE=$* $(OPENROAD_RUN) $(FLOW_SCRIPTS)/views.tcl)

$(STAMPS)/views_readback.pass: $(MODE_VIEWS) $(VIEW_PREFIX).v
	@rm -f $@
	$(call run_stage,views_readback_func_on,env VIEW_CORNER=readback VIEW_MODE=func_on $(OPENROAD_RUN) \
	  $(FLOW_SCRIPTS)/views.tcl)
	$(call run_stage,views_readback_func_iso,env VIEW_CORNER=readback VIEW_MODE=func_iso $(OPENROAD_RUN) \
	  $(FLOW_SCRIPTS)/views.tcl)
	$(call run_stage,views_readback_shift,env VIEW_CORNER=readback VIEW_MODE=shift $(OPENROAD_RUN) \
	  $(FLOW_SCRIPTS)/views.tcl)
	@touch $@

# Timing models, one session for each mode and corner
view_corner = $(lastword $(subst _, ,$(1)))
$(MODEL_VIEWS): $(VIEW_PREFIX)_%.lib: $(STAMPS)/views.hash $(VIEW_PREFIX)_slow.spef
	$(call run_stage,views_$*,env VIEW_CORNER=$(call view_corner,$*) VIEW_MODE=$(patsubst %_$(call view_corner,$*),%,$*) \
	  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/views.tcl)

views: $(DESIGN_VIEWS) $(MODE_VIEWS) $(MODEL_VIEWS) $(STAMPS)/views_readback.pass

# Clock-gating checks at every gate's enable, in every mode at both corners,
# on the final database and the parasitics that the views stage extracted.
# Each mode and corner takes a session of its own, since one with both
# corners gives the fast corner the slow delays. GATING_DB and GATING_SPEF
# in the environment time another database (GATING_SPEF=none reads no
# parasitics).
GATING_INPUTS := $(BUILD)/final.odb $(SDC_FILE) $(FLOW_SCRIPTS)/gating_report.tcl

define gating_mode
	$(call run_stage,gating_$(1)_$(2),env GATING_CORNER=$(1) GATING_MODE=$(2) GATING_MODES="$(VIEWS_MODES)" \
	  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/gating_report.tcl)

endef

.PHONY: gating
$(STAMPS)/gating_%.pass: $(GATING_INPUTS) $(VIEW_PREFIX)_%.spef
	@rm -f $@
	$(foreach mode,$(VIEWS_MODES),$(call gating_mode,$*,$(mode)))
	$(call run_stage,gating_$*,env GATING_CORNER=$* GATING_MODES="$(VIEWS_MODES)" $(OPENROAD_RUN) \
	  $(FLOW_SCRIPTS)/gating_report.tcl)
	@touch $@

gating: $(STAMPS)/gating_slow.pass $(STAMPS)/gating_fast.pass
