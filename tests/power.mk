# Power by register group

# Run 14 is judged with POWER_DB=... POWER_SPEF=... POWER_ACTIVITY=... and
# the total of its sign-off run in POWER_SIGNOFF_MW
POWER_DB       ?= $(BUILD)/final.odb
POWER_SPEF     ?= $(BUILD)/route.spef
POWER_ACTIVITY ?= build/signoff/next_fetch_predictor/activity/activity.tcl
POWER_SIGNOFF_MW ?=
POWER_LIMITS   ?= signoff/next_fetch_predictor.limits.toml
POWER_DIR      ?= build/own/power
POWER_THREADS  ?= 4
POWER_LIBS     := $(foreach tag,R L SL,$(call vt_libs,TT,$(tag)))

export POWER_DB POWER_SPEF POWER_ACTIVITY POWER_SIGNOFF_MW POWER_LIMITS POWER_DIR POWER_LIBS

.PHONY: power-groups
power-groups: THREADS = $(POWER_THREADS)
power-groups:
	@mkdir -p $(POWER_DIR)
	@echo "[power-groups] $(POWER_DB) with $(POWER_ACTIVITY), log in $(POWER_DIR)/power_groups.log"
	@set -o pipefail; $(OPENROAD_RUN) $(FLOW_SCRIPTS)/power_groups.tcl 2>&1 | tee $(POWER_DIR)/power_groups.log
