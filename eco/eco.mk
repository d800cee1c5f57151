# Functional ECO of the AHB reset on the routed database of release 1.2

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find rtl constraints tb tests/cases -type f | sort) design.json eco/design_json.py

.PHONY: eco-src

# Patched copy of the RTL, constraints, testbench and test data
$(ECO_DIR)/stamps/src.hash: FORCE
	$(call stamp,eco_src,$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO_SRC)/design.json: $(ECO_DIR)/stamps/src.hash
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl constraints tb design.json $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "[eco-src] applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@python3 eco/design_json.py $(ECO_SRC) > $(ECO_DIR)/design.json

eco-src: $(ECO_SRC)/design.json

# Synthesis of the patched RTL, the reference of the ECO's equivalence
# The patched RTL's clear flops map to DFFASRHQNx1, which the base flow bars.
ECO_CLEAR_FLOP   := DFFASRHQNx1_ASAP7_75t_R
ECO_SYNTH_DIR    := $(ECO_DIR)/synth
ECO_SDC          := $(ECO_SRC)/constraints/next_fetch_predictor.sdc
ECO_RTL_FILES     = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))
ECO_SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))

.PHONY: eco-synth eco eco-finish eco-views

eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory $(ECO_SYNTH_DIR)/synth.v BUILD=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	  SYNTH_DONT_USE="$(ECO_SYNTH_DONT_USE)"

# The edit of release 1.2's routed database, one step a session
ECO_FLOW    := $(ECO_DIR)/flow
ECO_STAMPS  := $(ECO_FLOW)/stamps
ECO_SCRIPTS := eco/scripts
ECO_BASE_DB := $(BUILD)/eco.odb
# Router iterations in each round of the ECO's detailed routing, rounds, and
# rounds of the repair (each a repair and a routing of every signal net)
ECO_ROUTE_END_ITERATION ?= $(ROUTE_END_ITERATION)
ECO_ROUTE_ROUNDS        ?= 3
ECO_REPAIR_ROUNDS       ?= 2
# Sites kept free on each side of a new cell as it is legalized
ECO_PLACE_PADDING       ?= 2
ECO_ROUTE_SETTINGS := $(call settings_of,ECO_ROUTE_END_ITERATION ECO_ROUTE_ROUNDS ECO_REPAIR_ROUNDS)
ECO_OPENROAD = env FLOW_DIR=$(ECO_FLOW) ECO_SCRIPTS=$(ECO_SCRIPTS) ECO_BASE_DB=$(ECO_BASE_DB) \
  ECO_CLEAR_FLOP=$(ECO_CLEAR_FLOP) ECO_ROUTE_LOG=$(ECO_FLOW)/logs/route.log ECO_REPAIR_LOG=$(ECO_FLOW)/logs/repair.log \
  ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) \
  ECO_PLACE_PADDING=$(ECO_PLACE_PADDING) $(OPENROAD_RUN)

# Each step runs in its own log under the ECO's folder
define eco_step
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@echo "[eco $(1)] running, log in $(ECO_FLOW)/logs/$(1).log"
	@start=$$(date +%s); \
	if env SDC_FILE=$(2) $(4) $(ECO_OPENROAD) $(3) > $(ECO_FLOW)/logs/$(1).log 2>&1; then \
	  echo "[eco $(1)] done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(ECO_FLOW)/logs/$(1).log; echo "[eco $(1)] failed"; exit 1; \
	fi
endef

# Every always-on buffer between a trace domain output and its clamps joins
# the trace domain, inside its region, every other cell held
$(ECO_STAMPS)/domain_cells.hash: $(ECO_BASE_DB) FORCE
	$(call stamp,eco_domain_cells,$(ECO_BASE_DB) $(SDC_FILE) $(ECO_SCRIPTS)/domain_cells.tcl \
	  $(ECO_SCRIPTS)/domain_chains.tcl $(COMMON_TCL))

$(ECO_FLOW)/domain_cells.odb: $(ECO_STAMPS)/domain_cells.hash
	$(call eco_step,domain_cells,$(SDC_FILE),$(ECO_SCRIPTS)/domain_cells.tcl)

$(ECO_STAMPS)/scan_chains.hash: $(ECO_FLOW)/domain_cells.odb FORCE
	$(call stamp,eco_scan_chains $(SCAN_SETTINGS),$(ECO_FLOW)/domain_cells.odb $(SDC_FILE) $(ECO_SCRIPTS)/scan_chains.tcl \
	  $(ECO_SCRIPTS)/chains.tcl $(COMMON_TCL))

$(ECO_FLOW)/scan_chains.odb: $(ECO_STAMPS)/scan_chains.hash
	$(call eco_step,scan_chains,$(SDC_FILE),$(ECO_SCRIPTS)/scan_chains.tcl)

$(ECO_STAMPS)/reset_flops.hash: $(ECO_FLOW)/scan_chains.odb FORCE
	$(call stamp,eco_reset_flops $(SCAN_SETTINGS) ECO_CLEAR_FLOP=$(ECO_CLEAR_FLOP),$(ECO_FLOW)/scan_chains.odb \
	  $(SDC_FILE) $(ECO_SCRIPTS)/reset_flops.tcl $(ECO_SCRIPTS)/chains.tcl $(COMMON_TCL))

$(ECO_FLOW)/reset_flops.odb: $(ECO_STAMPS)/reset_flops.hash
	$(call eco_step,reset_flops,$(SDC_FILE),$(ECO_SCRIPTS)/reset_flops.tcl)

$(ECO_STAMPS)/place.hash: $(ECO_FLOW)/reset_flops.odb $(ECO_SRC)/design.json FORCE
	$(call stamp,eco_place ECO_PLACE_PADDING=$(ECO_PLACE_PADDING),$(ECO_FLOW)/reset_flops.odb $(ECO_SDC) $(ECO_SCRIPTS)/place.tcl \
	  $(ECO_SCRIPTS)/domain_chains.tcl $(COMMON_TCL))

$(ECO_FLOW)/place.odb: $(ECO_STAMPS)/place.hash
	$(call eco_step,place,$(ECO_SDC),$(ECO_SCRIPTS)/place.tcl)

$(ECO_STAMPS)/route.hash: $(ECO_FLOW)/place.odb FORCE
	$(call stamp,eco_route $(ROUTE_SETTINGS) $(ECO_ROUTE_SETTINGS),$(ECO_FLOW)/place.odb $(ECO_FLOW)/domain_nets.txt $(ECO_SDC) \
	  $(ECO_SCRIPTS)/route.tcl $(ECO_SCRIPTS)/routing.tcl $(COMMON_TCL))

$(ECO_FLOW)/routed.odb: $(ECO_STAMPS)/route.hash
	$(call eco_step,route,$(ECO_SDC),$(ECO_SCRIPTS)/route.tcl)

# Repair of any pin that the routed wires put over its slew or capacitance limit
$(ECO_STAMPS)/repair.hash: $(ECO_FLOW)/routed.odb FORCE
	$(call stamp,eco_repair $(ROUTE_SETTINGS) $(ECO_ROUTE_SETTINGS),$(ECO_FLOW)/routed.odb $(ECO_FLOW)/routed.spef $(ECO_SDC) \
	  $(ECO_SCRIPTS)/repair.tcl $(ECO_SCRIPTS)/routing.tcl $(ECO_SCRIPTS)/domain_chains.tcl $(COMMON_TCL))

$(ECO_FLOW)/eco.odb: $(ECO_STAMPS)/repair.hash
	$(call eco_step,repair,$(ECO_SDC),$(ECO_SCRIPTS)/repair.tcl)

eco: $(ECO_FLOW)/eco.odb

# Fill, supplies and the stream, by the flow's own finishing step
$(ECO_STAMPS)/finish.hash: $(ECO_FLOW)/eco.odb FORCE
	$(call stamp,eco_finish $(FINISH_SETTINGS),$(ECO_FLOW)/eco.odb $(ECO_SDC) $(FLOW_SCRIPTS)/finish.tcl $(COMMON_TCL))

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds &: $(ECO_STAMPS)/finish.hash
	$(call eco_step,finish,$(ECO_SDC),$(FLOW_SCRIPTS)/finish.tcl)

$(ECO_FLOW)/reports/final.png: $(ECO_FLOW)/final.odb
	$(call eco_step,picture_final,$(ECO_SDC),$(FLOW_SCRIPTS)/picture.tcl,PICTURE_STAGE=final PICTURE_RESOLUTION=0.25)

eco-finish: $(ECO_FLOW)/final.gds $(ECO_FLOW)/reports/final.png

# Hand-off views of the ECO, by the flow's own views step, each corner and
# mode in a session of its own
ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEW_SESSIONS := design $(foreach mode,$(VIEWS_MODES),both:$(mode) readback:$(mode)) \
  $(foreach mode,$(VIEWS_MODES),slow:$(mode) fast:$(mode))

$(ECO_STAMPS)/views.hash: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds FORCE
	$(call stamp,eco_views $(VIEW_SETTINGS),$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds $(BUILD)/bumps.csv $(ECO_SDC) \
	  $(VIEWS_UPF) $(FLOW_SCRIPTS)/views.tcl $(ECO_SCRIPTS)/upf.tcl $(COMMON_TCL))

$(ECO_STAMPS)/views.pass: $(ECO_STAMPS)/views.hash
	@rm -f $@
	@cp $(BUILD)/bumps.csv $(ECO_FLOW)/bumps.csv
	@for session in $(ECO_VIEW_SESSIONS); do \
	  corner=$${session%%:*}; mode=$${session#*:}; [ "$$mode" = "$$session" ] && mode=$(SDC_MODE); \
	  $(MAKE) --no-print-directory eco-view-session ECO_VIEW_CORNER=$$corner ECO_VIEW_MODE=$$mode || exit 1; \
	done
	$(call eco_step,views_upf,$(ECO_SDC),$(ECO_SCRIPTS)/upf.tcl,VIEWS_DIR=$(ECO_VIEWS))
	@touch $@

.PHONY: eco-view-session
eco-view-session:
	$(call eco_step,views_$(ECO_VIEW_CORNER)_$(ECO_VIEW_MODE),$(ECO_SDC),$(FLOW_SCRIPTS)/views.tcl,\
	  VIEWS_DIR=$(ECO_VIEWS) VIEW_CORNER=$(ECO_VIEW_CORNER) VIEW_MODE=$(ECO_VIEW_MODE))

eco-views: $(ECO_STAMPS)/views.pass

# Clock-gating checks of the ECO, every mode at both corners
$(ECO_STAMPS)/gating.pass: $(ECO_STAMPS)/views.pass $(FLOW_SCRIPTS)/gating_report.tcl
	@rm -f $@
	@for corner in slow fast; do \
	  for mode in $(VIEWS_MODES) all; do \
	    $(MAKE) --no-print-directory eco-gating-session ECO_GATING_CORNER=$$corner ECO_GATING_MODE=$$mode || exit 1; \
	  done; \
	done
	@touch $@

.PHONY: eco-gating eco-gating-session
eco-gating-session:
	$(call eco_step,gating_$(ECO_GATING_CORNER)_$(ECO_GATING_MODE),$(ECO_SDC),$(FLOW_SCRIPTS)/gating_report.tcl,\
	  VIEWS_DIR=$(ECO_VIEWS) GATING_CORNER=$(ECO_GATING_CORNER) GATING_MODES="$(VIEWS_MODES)" \
	  $(if $(filter all,$(ECO_GATING_MODE)),,GATING_MODE=$(ECO_GATING_MODE)))

eco-gating: $(ECO_STAMPS)/gating.pass

# Proof that the request flop's D is low whenever the bridge is in reset, and
# the same proof on two planted faults, each of which must give a counterexample
.PHONY: check-request-clear check-request-clear-fault
check-request-clear: $(ECO_SRC)/design.json
	bash tests/formal/request_clear.sh $(ECO_SRC)

check-request-clear-fault: $(ECO_SRC)/design.json
	@for fault in fault synchronizer_fault; do \
	  bash tests/formal/request_clear.sh $(ECO_SRC) $$fault; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "[check-request-clear-fault] $$fault: exit $$status, no counterexample"; exit 1; fi; \
	done; \
	echo "[check-request-clear-fault] both planted faults gave counterexamples"

# Assertion paths of the AHB reset through the clear arcs, at each corner on
# the ECO's database and the views' parasitics
RESET_PATHS_DIR := build/own-eco/reset_paths
define reset_paths
	@mkdir -p $(RESET_PATHS_DIR)
	env SDC_FILE=$(ECO_SDC) RESET_PATHS_DB=$(1) RESET_PATHS_SPEF=$(2) RESET_PATHS_CORNER=$(3) \
	  RESET_PATHS_REPORT=$(RESET_PATHS_DIR)/$(4)_$(3).txt $(OPENROAD_RUN) $(ECO_SCRIPTS)/reset_paths.tcl \
	  > $(RESET_PATHS_DIR)/$(4)_$(3).log 2>&1
endef

.PHONY: check-reset-paths check-reset-paths-fault
check-reset-paths: $(ECO_STAMPS)/views.pass
	@for corner in slow fast; do \
	  echo "[check-reset-paths] $$corner corner on $(ECO_FLOW)/final.odb"; \
	  $(MAKE) --no-print-directory reset-paths-session RESET_PATHS_SESSION_DB=$(ECO_FLOW)/final.odb \
	    RESET_PATHS_SESSION_SPEF=$(ECO_VIEWS)/$(DESIGN)_$$corner.spef RESET_PATHS_SESSION_CORNER=$$corner \
	    RESET_PATHS_SESSION_NAME=eco || { cat $(RESET_PATHS_DIR)/eco_$$corner.txt; exit 1; }; \
	  cat $(RESET_PATHS_DIR)/eco_$$corner.txt; \
	done

.PHONY: reset-paths-session
reset-paths-session:
	$(call reset_paths,$(RESET_PATHS_SESSION_DB),$(RESET_PATHS_SESSION_SPEF),$(RESET_PATHS_SESSION_CORNER),$(RESET_PATHS_SESSION_NAME))

# The same report must fail on release 1.2's database, which has no clear
# arcs, and on the ECO's with the request flop's clear delayed behind buffers
check-reset-paths-fault: $(ECO_STAMPS)/views.pass
	@echo "[check-reset-paths-fault] release 1.2's database, which ahb_reset_n reaches only at a D pin"
	@if $(MAKE) --no-print-directory reset-paths-session RESET_PATHS_SESSION_DB=$(BUILD)/final.odb \
	    RESET_PATHS_SESSION_SPEF=$(VIEWS_DIR)/$(DESIGN)_slow.spef RESET_PATHS_SESSION_CORNER=slow \
	    RESET_PATHS_SESSION_NAME=base > /dev/null 2>&1; then \
	  cat $(RESET_PATHS_DIR)/base_slow.txt; echo "[check-reset-paths-fault] the report passed release 1.2"; exit 1; fi
	@grep "^FAIL" $(RESET_PATHS_DIR)/base_slow.txt
	@grep -q "^FAIL no path from ahb_reset_n" $(RESET_PATHS_DIR)/base_slow.txt || \
	  { echo "[check-reset-paths-fault] no 'no path' failure on release 1.2"; exit 1; }
	@echo "[check-reset-paths-fault] the request flop's clear delayed by two buffers on the ECO's database"
	env FAULT_DB=$(ECO_FLOW)/final.odb FAULT_DB_LATE_CLEAR=$(RESET_PATHS_DIR)/late_clear.odb \
	  $(OPENROAD_RUN) eco/faults/late_request_clear.tcl > $(RESET_PATHS_DIR)/late_clear_fault.log 2>&1
	@if $(MAKE) --no-print-directory reset-paths-session RESET_PATHS_SESSION_DB=$(RESET_PATHS_DIR)/late_clear.odb \
	    RESET_PATHS_SESSION_SPEF=$(ECO_VIEWS)/$(DESIGN)_slow.spef RESET_PATHS_SESSION_CORNER=slow \
	    RESET_PATHS_SESSION_NAME=late_clear > /dev/null 2>&1; then \
	  cat $(RESET_PATHS_DIR)/late_clear_slow.txt; echo "[check-reset-paths-fault] the report passed a late clear"; exit 1; fi
	@grep "^FAIL" $(RESET_PATHS_DIR)/late_clear_slow.txt
	@grep -q "^FAIL the clear at .*arrives" $(RESET_PATHS_DIR)/late_clear_slow.txt || \
	  { echo "[check-reset-paths-fault] no late-clear failure"; exit 1; }
	@echo "[check-reset-paths-fault] both planted faults failed the report"

# Power intent of the hand-off views against their netlist and the layout's
# supplies, and the same check on four planted faults, each of which must fail
UPF_DIR      := build/own-eco/upf
UPF_VIEWS    ?= $(ECO_VIEWS)
UPF_DB       ?= $(ECO_FLOW)/final.odb
UPF_LIBERTY  := $(SLOW_LIBS) $(CLOCK_SLOW_LIBS) $(MACRO_LIBS)
UPF_CHECK     = python3 tests/upf/check_upf.py --netlist $(UPF_VIEWS)/$(DESIGN).v --design $(DESIGN) \
  --supplies $(UPF_DIR)/supplies.txt --liberty $(UPF_LIBERTY) --upf

.PHONY: check-upf check-upf-fault upf-supplies
upf-supplies: $(ECO_STAMPS)/views.pass $(UPF_LIBERTY)
	@mkdir -p $(UPF_DIR)
	@env UPF_DB=$(UPF_DB) UPF_SUPPLIES=$(UPF_DIR)/supplies.txt $(OPENROAD_RUN) tests/upf/supplies.tcl \
	  > $(UPF_DIR)/supplies.log 2>&1 || { tail -n 20 $(UPF_DIR)/supplies.log; exit 1; }
	@tail -n 1 $(UPF_DIR)/supplies.log

check-upf: upf-supplies
	$(UPF_CHECK) $(UPF_VIEWS)/$(DESIGN).upf

# The faults: the RTL-level power intent of release 1.2, which names the trace
# domain's level and the clamp control's pin; the views' own without the scan
# outputs' strategy; without one trace domain cell; and with the sense flipped
check-upf-fault: upf-supplies
	@awk '/^set_isolation iso_trace_scan_outputs/ {skip = 1} skip && /^$$/ {skip = 0; next} !skip' \
	  $(UPF_VIEWS)/$(DESIGN).upf > $(UPF_DIR)/no_scan_strategy.upf
	@awk '/^create_power_domain PD_TRACE/ {drop = 1; print; next} drop && /^    \{/ {drop = 0; next} {print}' \
	  $(UPF_VIEWS)/$(DESIGN).upf > $(UPF_DIR)/missing_cell.upf
	@sed 's/-isolation_sense low/-isolation_sense high/' $(UPF_VIEWS)/$(DESIGN).upf > $(UPF_DIR)/sense_high.upf
	@for fault in "$(VIEWS_UPF) elements: PD_TRACE names u_trace_domain," \
	    "$(UPF_DIR)/no_scan_strategy.upf clamps: .*scan.* not from iso_trace_outputs's isolation signal" \
	    "$(UPF_DIR)/missing_cell.upf supplies: .* is on VDD_TRACE in the layout but in PD_AON" \
	    "$(UPF_DIR)/sense_high.upf clamps: .* does not clamp to 0 with its enable high"; do \
	  upf=$${fault%% *}; expected=$${fault#* }; \
	  echo "[check-upf-fault] $$upf"; \
	  if $(UPF_CHECK) $$upf > $(UPF_DIR)/fault.log 2>&1; then \
	    cat $(UPF_DIR)/fault.log; echo "[check-upf-fault] $$upf passed"; exit 1; fi; \
	  grep "^FAIL" $(UPF_DIR)/fault.log | head -n 3; \
	  grep -q "^FAIL $$expected" $(UPF_DIR)/fault.log || { echo "[check-upf-fault] no failure '$$expected'"; exit 1; }; \
	done; \
	echo "[check-upf-fault] all four planted faults failed the check"

# The ECO's trace domain rule on planted chains of added cells, and the
# flow's own rule on the same, which must leave two chains always-on
DOMAIN_DIR := build/own-eco/domain
DOMAIN_RUN  = env ECO_SCRIPTS=$(ECO_SCRIPTS) $(OPENROAD_RUN)

.PHONY: check-domain-chain check-domain-chain-fault check-domain-crossings check-domain-crossings-fault
check-domain-chain:
	@mkdir -p $(DOMAIN_DIR)
	@$(DOMAIN_RUN) tests/domain/chain.tcl > $(DOMAIN_DIR)/chain.log 2>&1 || { cat $(DOMAIN_DIR)/chain.log; exit 1; }
	@grep -v "^\[INFO" $(DOMAIN_DIR)/chain.log

check-domain-chain-fault:
	@mkdir -p $(DOMAIN_DIR)
	@if env DOMAIN_RULE=flow $(DOMAIN_RUN) tests/domain/chain.tcl > $(DOMAIN_DIR)/chain_fault.log 2>&1; then \
	  cat $(DOMAIN_DIR)/chain_fault.log; echo "[check-domain-chain-fault] the flow's rule passed"; exit 1; fi
	@grep "^FAIL" $(DOMAIN_DIR)/chain_fault.log
	@grep -q "^FAIL chain_a1 *aon" $(DOMAIN_DIR)/chain_fault.log && grep -q "^FAIL chain_a2 *aon" $(DOMAIN_DIR)/chain_fault.log || \
	  { echo "[check-domain-chain-fault] the chain of two did not stay always-on"; exit 1; }
	@echo "[check-domain-chain-fault] the flow's rule left the planted chains always-on"

# No always-on cell between a trace output and its clamps on the ECO's final
# database; the same query must fail on release 1.2's
check-domain-crossings: $(ECO_FLOW)/final.odb
	@mkdir -p $(DOMAIN_DIR)
	@env CROSSINGS_DB=$(ECO_FLOW)/final.odb $(DOMAIN_RUN) tests/domain/crossings.tcl > $(DOMAIN_DIR)/crossings.log 2>&1 || \
	  { grep -v "^\[INFO" $(DOMAIN_DIR)/crossings.log; exit 1; }
	@grep -v "^\[INFO" $(DOMAIN_DIR)/crossings.log

check-domain-crossings-fault: $(BUILD)/final.odb
	@mkdir -p $(DOMAIN_DIR)
	@if env CROSSINGS_DB=$(BUILD)/final.odb $(DOMAIN_RUN) tests/domain/crossings.tcl > $(DOMAIN_DIR)/crossings_fault.log 2>&1; then \
	  cat $(DOMAIN_DIR)/crossings_fault.log; echo "[check-domain-crossings-fault] the query found none on release 1.2"; exit 1; fi
	@grep "^FAIL\|^PD_TRACE" $(DOMAIN_DIR)/crossings_fault.log
	@grep -q "^FAIL always-on cell between" $(DOMAIN_DIR)/crossings_fault.log || \
	  { echo "[check-domain-crossings-fault] no always-on cell reported on release 1.2"; exit 1; }
	@echo "[check-domain-crossings-fault] the query failed release 1.2's final database"
