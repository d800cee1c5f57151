# Simulation checks: unknown controls, power cycle and scan shift

SIM_BUILD     := build/own/sim
NETLIST       ?= build/views/next_fetch_predictor.v
SCAN_NETLIST  ?= $(NETLIST)
SCAN_DATABASE ?= $(BUILD)/scan.odb
SIM_ENV       := FLOW_HOME=$(FLOW_HOME)

.PHONY: check-control-x check-control-x-fault check-power-cycle check-power-cycle-fault \
  check-scan-shift check-scan-shift-fault sim-checks sim-scan-netlist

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

sim-checks: check-control-x check-control-x-fault check-power-cycle check-power-cycle-fault \
  check-scan-shift check-scan-shift-fault

# Netlist of the stitched database, for runs before the hand-off netlist exists
sim-scan-netlist:
	@mkdir -p $(SIM_BUILD)
	SIM_DATABASE=$(SCAN_DATABASE) SIM_NETLIST=$(SIM_BUILD)/scan_netlist.v \
	  $(OPENROAD) -no_init -no_splash -exit tests/sim/write_netlist.tcl
