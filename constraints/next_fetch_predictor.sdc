# Next-fetch predictor constraints

# Pick the mode: func_on, func_iso or shift
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} else {
    set timing_mode func_on
}
if {$timing_mode ni {func_on func_iso shift}} {
    error "timing mode $timing_mode is none of func_on, func_iso and shift"
}
set shifting [expr {$timing_mode eq "shift"}]

# Core clock
set core_period [expr {$shifting ? 10000 : 1111}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# AHB clock
set ahb_period [expr {$shifting ? 10000 : 2222}]
create_clock -name ahb_clk -period $ahb_period [get_ports ahb_clk]
set_clock_uncertainty -setup 60 [get_clocks ahb_clk]
set_clock_uncertainty -hold 10 [get_clocks ahb_clk]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Double the margin on the SRAMs, whose Liberty has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Hold scan shift off and the test muxes on their functional inputs in the functional modes
if {!$shifting} {
    set_case_analysis 0 [get_ports scan_enable]
    set_case_analysis 0 [get_ports test_mode]
}

# Hold both test enables high for scan shift from the tester
if {$shifting} {
    set_case_analysis 1 [get_ports scan_enable]
    set_case_analysis 1 [get_ports test_mode]
}

# Hold the clamp control register set while the trace domain is isolated. Its
# flop has only an inverted output, so QN is held low, and the clamps then
# drive constant zeros.
if {$timing_mode eq "func_iso"} {
    set_case_analysis 0 [get_pins {u_power_control.clamp_q$*/QN}]
}

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ahb_edge [at_mean_arrival ahb_clk]

# Give every port half the tester period in shift, but power_isolate a fifth
# The tester holds power_isolate through the shift, and it passes through the
# scan clamps to scan_trace_out, so half the period each way would leave the
# clamps no time.
set redirect_input [expr {$shifting ? $core_period / 2.0 : 580}]
set retire_input [expr {$shifting ? $core_period / 2.0 : 560}]
set isolate_input [expr {$shifting ? $core_period / 5.0 : 555}]
set fetch_output [expr {$shifting ? $core_period / 2.0 : 420}]
set ahb_share [expr {$shifting ? 0.50 : 0.45}]

# Redirect and fetch ready
set redirect_ports [get_ports {redirect_* fetch_ready}]
set_input_delay {*}$core_edge -max $redirect_input $redirect_ports
set_input_delay {*}$core_edge -min 0 $redirect_ports

# Predictions
set fetch_ports [get_ports -filter {direction == output} fetch_*]
set_output_delay {*}$core_edge -max $fetch_output $fetch_ports
set_output_delay {*}$core_edge -min 0 $fetch_ports

# Retire stream
set_input_delay {*}$core_edge -max $retire_input [get_ports retire_*]
set_input_delay {*}$core_edge -min 0 [get_ports retire_*]

# Isolation request
set_input_delay {*}$core_edge -max $isolate_input [get_ports power_isolate]
set_input_delay {*}$core_edge -min 0 [get_ports power_isolate]

# AHB-Lite
set ahb_inputs [get_ports -filter {direction == input} ahb_h*]
set ahb_outputs [get_ports -filter {direction == output} ahb_h*]
set_input_delay {*}$ahb_edge -max [expr {$ahb_share * $ahb_period}] $ahb_inputs
set_input_delay {*}$ahb_edge -min 0 $ahb_inputs
set_output_delay {*}$ahb_edge -max [expr {$ahb_share * $ahb_period}] $ahb_outputs
set_output_delay {*}$ahb_edge -min 0 $ahb_outputs

# Scan chains, timed in every mode against the core clock
set scan_inputs [get_ports {scan_aon_in* scan_trace_in*}]
set scan_outputs [get_ports {scan_aon_out* scan_trace_out*}]
set_input_delay {*}$core_edge -max [expr {$core_period / 2.0}] $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max [expr {$core_period / 2.0}] $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# Launch the asynchronous inputs at their clock's edge, so that the bounds
# below count from a known time
set_input_delay -clock core_clk 0 [get_ports {core_reset_n power_good}]
set_input_delay -clock ahb_clk 0 [get_ports ahb_reset_n]

# Crossings and asynchronous inputs
# The bound is one core cycle in every mode. In shift the AHB flops end one
# always-on chain, and its scan output is timed through this bound.
set crossing_bound $core_period

# Bound the AHB request and its held fields into the core clock to one core
# cycle, because the clocks are asynchronous
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# Cut hold into the core clock, since no AHB clock edge has a fixed phase to it
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]

# Bound the acknowledge, the response and the core reset level into the AHB
# clock to one core cycle, because the clocks are asynchronous
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# Cut hold into the AHB clock, since no core clock edge has a fixed phase to it
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]

# Bound the resets and power-good to their synchronizers to one core cycle,
# because they change at any time
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {core_reset_n ahb_reset_n power_good}]
# Cut their hold checks, since the synchronizers take them at any arrival
set_false_path -hold -from [get_ports {core_reset_n ahb_reset_n power_good}]
