# Layout checks

# The checks read the database as it stands and never run the flow to refresh it
LAYOUT_DB      ?= $(BUILD)/final.odb
LAYOUT_SPEF    ?=
LAYOUT_DIR     ?= build/own/layout
LAYOUT_THREADS ?= 2

# Limits of the targets table (Shaunavon next-fetch predictor, Targets and results)
LAYOUT_UTILIZATION_TOLERANCE ?= 0.03
LAYOUT_ASPECT_TOLERANCE      ?= 0.1
LAYOUT_SLVT_SHARE            ?= 0.32
LAYOUT_INSERTION_PS          ?= 350

LAYOUT_CHECKS := outline slvt insertion gates
LAYOUT_TARGETS := $(foreach check,$(LAYOUT_CHECKS),check-$(check) check-$(check)-fault)

.PHONY: check-layout $(LAYOUT_TARGETS)

$(LAYOUT_TARGETS): THREADS = $(LAYOUT_THREADS)
export LAYOUT_DB LAYOUT_SPEF LAYOUT_DIR LAYOUT_UTILIZATION_TOLERANCE LAYOUT_ASPECT_TOLERANCE LAYOUT_SLVT_SHARE \
  LAYOUT_INSERTION_PS

check-layout: check-outline check-slvt check-insertion check-gates

# Run one check, keeping its log
define layout_check
	@mkdir -p $(LAYOUT_DIR)
	@echo "[check-$(1)] checking $(LAYOUT_DB), log in $(LAYOUT_DIR)/check_$(1).log"
	@set -o pipefail; start=$$(date +%s); \
	if env LAYOUT_FAULT= $(OPENROAD_RUN) tests/layout/check_$(1).tcl 2>&1 | tee $(LAYOUT_DIR)/check_$(1).log; then \
	  echo "[check-$(1)] passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -q "^FAIL " $(LAYOUT_DIR)/check_$(1).log || echo "FAIL $(1): the check did not finish"; \
	  echo "[check-$(1)] failed in $$(( $$(date +%s) - start )) s"; exit 1; \
	fi
endef

# Run one check on a planted fault, which must fail on the lines given
define layout_fault
	@mkdir -p $(LAYOUT_DIR)
	@echo "[check-$(1)-fault] checking $(LAYOUT_DB) with the fault in $(2)"
	@set -f; start=$$(date +%s); \
	if env LAYOUT_FAULT=$(2) $(OPENROAD_RUN) tests/layout/check_$(1).tcl > $(LAYOUT_DIR)/check_$(1)_fault.log 2>&1; then \
	  cat $(LAYOUT_DIR)/check_$(1)_fault.log; \
	  echo "[check-$(1)-fault] the check passed a faulty design"; exit 1; \
	fi; \
	grep "^FAIL" $(LAYOUT_DIR)/check_$(1)_fault.log; \
	for pattern in $(3); do \
	  grep -q "^FAIL $$pattern" $(LAYOUT_DIR)/check_$(1)_fault.log || \
	    { echo "[check-$(1)-fault] no failure matching '$$pattern', so not on the planted fault"; exit 1; }; \
	done; \
	echo "[check-$(1)-fault] the check caught the planted fault in $$(( $$(date +%s) - start )) s"
endef

check-outline:
	$(call layout_check,outline)

check-outline-fault:
	$(call layout_fault,outline,tests/layout/faults/stretched_outline.tcl,outline:.*not.one.box aspect: utilization:)

check-slvt:
	$(call layout_check,slvt)

check-slvt-fault:
	$(call layout_fault,slvt,tests/layout/faults/slvt_swap.tcl,slvt:)

check-insertion:
	$(call layout_check,insertion)

check-insertion-fault:
	$(call layout_fault,insertion,tests/layout/faults/broken_clock.tcl,clock_pins:.*1.with.no.clock insertion:.*.srams.)

# Clock gates: every register behind one gate at most, every gate's SE on
# scan_enable; run it on the database after the clock tree or the final one
check-gates:
	$(call layout_check,gates)

check-gates-fault:
	$(call layout_fault,gates,tests/faults/stacked_gate.tcl,series:.*behind.two.or.more.gates)

# Timing model check: the func_on model of each corner against the routed
# block, read from the views as they stand (make views first)
MODEL_CHECK_DIR          ?= build/own/model
MODEL_CHECK_TOLERANCE_PS ?= 3
MODEL_CHECK_SESSIONS := block_slow block_fast model_slow model_fast

.PHONY: check-model check-model-fault

# Run the four timing sessions and the comparison in directory $(1), with
# $(2) as extra environment
define model_check
	@mkdir -p $(1)
	@set -o pipefail; start=$$(date +%s); \
	for session in $(MODEL_CHECK_SESSIONS); do \
	  env $(2) MODEL_CHECK_DIR=$(1) MODEL_CHECK_SIDE=$${session%_*} VIEW_CORNER=$${session#*_} \
	    MODEL_CHECK_TOLERANCE_PS=$(MODEL_CHECK_TOLERANCE_PS) $(OPENROAD_RUN) $(FLOW_SCRIPTS)/model_check.tcl \
	    > $(1)/$$session.log 2>&1 || { tail -n 20 $(1)/$$session.log; echo "FAIL model: session $$session did not finish"; exit 1; }; \
	done; \
	env $(2) MODEL_CHECK_DIR=$(1) MODEL_CHECK_SIDE=compare MODEL_CHECK_TOLERANCE_PS=$(MODEL_CHECK_TOLERANCE_PS) \
	  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/model_check.tcl 2>&1 | tee $(1)/compare.log; \
	status=$$?; echo "[model] $$(( $$(date +%s) - start )) s"; exit $$status
endef

check-model: THREADS = $(LAYOUT_THREADS)
check-model:
	$(call model_check,$(MODEL_CHECK_DIR),$(if $(MODEL_CHECK_LIB),MODEL_CHECK_LIB=$(MODEL_CHECK_LIB)))

# Planted fault: the fast corner's model timed at the slow corner
check-model-fault: THREADS = $(LAYOUT_THREADS)
check-model-fault:
	@if $(MAKE) --no-print-directory check-model MODEL_CHECK_DIR=$(MODEL_CHECK_DIR)_fault \
	  MODEL_CHECK_LIB=$(abspath $(VIEW_PREFIX)_$(SDC_MODE)_fast.lib) > $(MODEL_CHECK_DIR)_fault.log 2>&1; then \
	  cat $(MODEL_CHECK_DIR)_fault.log; echo "[check-model-fault] the check passed the wrong corner's model"; exit 1; fi; \
	grep -A3 "^FAIL" $(MODEL_CHECK_DIR)_fault.log; \
	grep -q "^  .* slow: block" $(MODEL_CHECK_DIR)_fault.log || \
	  { echo "[check-model-fault] no slow-corner port among the failures, so not on the planted fault"; exit 1; }; \
	echo "[check-model-fault] the check caught the fast model at the slow corner"
