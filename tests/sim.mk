# Simulation checks: unknown controls, power cycle and scan shift

# The source root gives rtl/, tb/ and tests/cases/, the repository itself or
# the patched copy of an ECO; each run keeps its work in its own folder
SIM_SOURCE    ?= .
SIM_BUILD     ?= build/own/sim
NETLIST       ?= build/views/next_fetch_predictor.v
SCAN_NETLIST  ?= $(NETLIST)
SCAN_REPORT   ?= build/flow/reports/scan_chains.txt
SCAN_DATABASE ?= $(BUILD)/scan.odb
SIM_ENV       := FLOW_HOME=$(FLOW_HOME) SIM_SOURCE=$(SIM_SOURCE) SIM_BUILD=$(SIM_BUILD) SCAN_REPORT=$(SCAN_REPORT)

.PHONY: check-control-x check-control-x-fault check-power-cycle check-power-cycle-fault \
  check-scan-shift check-scan-shift-fault check-cell-models check-cell-models-fault sim-checks sim-scan-netlist

# Four-state RTL run: no unknown valid, ready or response after reset
check-control-x:
	@$(SIM_ENV) bash tests/sim/control_x.sh

check-control-x-fault:
	@$(SIM_ENV) bash tests/sim/control_x.sh fault

# The bench's power_cycle test on the netlist, trace domain unknown while off
check-power-cycle:
	@$(SIM_ENV) bash tests/sim/power_cycle.sh $(NETLIST)

check-power-cycle-fault:
	@$(SIM_ENV) bash tests/sim/power_cycle.sh $(NETLIST) fault

# Every scan chain shifted with the trace domain on and off
check-scan-shift:
	@$(SIM_ENV) bash tests/sim/scan_shift.sh $(SCAN_NETLIST)

check-scan-shift-fault:
	@$(SIM_ENV) bash tests/sim/scan_shift.sh $(SCAN_NETLIST) fault

# Clear, set and clock of the kit's asynchronous flop in the netlist models
check-cell-models:
	@bash tests/sim/cell_models.sh $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(SIM_BUILD)/check-cell-models
	@echo "PASS check-cell-models: DFFASRHQNx1 clears, sets and clocks in the R, L and SL models"

check-cell-models-fault:
	@bash tests/sim/cell_models.sh $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(SIM_BUILD)/check-cell-models-fault fault
	@echo "PASS check-cell-models-fault: the models failed with RESETN cut from DFFASRHQNx1"

sim-checks: check-control-x check-control-x-fault check-power-cycle check-power-cycle-fault \
  check-scan-shift check-scan-shift-fault check-cell-models check-cell-models-fault

# Netlist of the stitched database, for runs before the hand-off netlist exists
sim-scan-netlist:
	@mkdir -p $(SIM_BUILD)
	SIM_DATABASE=$(SCAN_DATABASE) SIM_NETLIST=$(SIM_BUILD)/scan_netlist.v \
	  $(OPENROAD) -no_init -no_splash -exit tests/sim/write_netlist.tcl
