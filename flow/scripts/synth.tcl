# Synthesis
yosys -import
package require json

set design $::env(DESIGN)
set trace_module $::env(TRACE_MODULE)
set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports

# Collect the Liberty and dont-use arguments
set liberty_args {}
foreach lib $::env(SLOW_LIBS) {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
    lappend dont_use_args -dont_use $pattern
}

# Read the cells and macros as black boxes
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv $file
}
hierarchy -check -top $design
setattr -mod -set keep_hierarchy 1 $trace_module

# Run the coarse steps with the units still apart
# Keep the queues' read pointers out of their read ports. A pointer merged into
# a port comes back from memory_map as a second copy of its register, and from
# a random start state the copy and the RTL's one register differ.
synth -top $design -run :fine -nordff
design -save coarse

# Write the ABC constraints
set abc_constraints $out/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

# Map to cells. The kit's full-adder map stays off, for carry-lookahead
# adders that ABC maps for delay; flops are named after their registers
# before mapping, so that the constraints can find them.
proc map_to_cells {} {
    global liberty_args dont_use_args abc_constraints
    set extra_map {}
    if {$::env(ADDER_MAP) ne ""} {
        set extra_map [list -extra-map $::env(ADDER_MAP)]
    }
    synth -top $::env(DESIGN) -run fine: -noabc {*}$extra_map
    opt -purge
    yosys rename -wire {t:$_*DFF*}
    dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
    opt
    setundef -zero
    abc -script $::env(FLOW_SCRIPTS)/abc_delay.script {*}$liberty_args {*}$dont_use_args \
        -constr $abc_constraints -D $::env(CLOCK_PERIOD_PS)
    splitnets
    opt_clean -purge
    hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
    insbuf -buf {*}$::env(BUFFER_CELL)
    opt_clean -purge
}

# Map each unit on its own to count its cells
map_to_cells
tee -q -o $reports/synth_units.json stat -json {*}$liberty_args -top $design
tee -q -o $reports/synth_units_full.txt stat {*}$liberty_args -top $design

set units [json::json2dict [read [set file [open $reports/synth_units.json]]]]
close $file
set modules [dict create]
dict for {key module} [dict get $units modules] {
    dict set modules [string trimleft $key "\\"] $module
}

# Own cells and area of a module, without its submodules
proc own_figures {name} {
    global modules
    set module [dict get $modules $name]
    set cells 0
    set area [expr {[dict exists $module area] ? [dict get $module area] : 0.0}]
    dict for {type count} [dict get $module num_cells_by_type] {
        set child [string trimleft $type "\\"]
        if {[dict exists $modules $child]} {
            set child_module [dict get $modules $child]
            if {[dict exists $child_module area]} {
                set area [expr {$area - $count * [dict get $child_module area]}]
            }
        } else {
            incr cells $count
        }
    }
    return [list $cells $area]
}

# Count the instances of every module below the top
set instance_count [dict create $design 1]
proc count_instances {name multiplier} {
    global modules instance_count
    dict for {type count} [dict get $modules $name num_cells_by_type] {
        set child [string trimleft $type "\\"]
        if {[dict exists $modules $child]} {
            dict incr instance_count $child [expr {$count * $multiplier}]
            count_instances $child [expr {$count * $multiplier}]
        }
    }
}
count_instances $design 1

set file [open $reports/synth_units.txt w]
puts $file [format "%-22s %9s %11s %11s %12s %12s" unit instances "cells each" "area each" "cells total" "area um2"]
set total_cells 0
set total_area 0.0
foreach name [lsort [dict keys $instance_count]] {
    set count [dict get $instance_count $name]
    lassign [own_figures $name] cells area
    regsub {^\$paramod\\([^\\]+)\\.*$} $name {\1} unit
    puts $file [format "%-22s %9d %11d %11.2f %12d %12.2f" $unit $count $cells $area \
        [expr {$cells * $count}] [expr {$area * $count}]]
    incr total_cells [expr {$cells * $count}]
    set total_area [expr {$total_area + $area * $count}]
}
puts $file [format "%-22s %9s %11s %11s %12d %12.2f" total "" "" "" $total_cells $total_area]
close $file
puts "Cells by unit written to $reports/synth_units.txt"

# Map the flat design, keeping the trace domain as its own level
design -load coarse
flatten
map_to_cells
check -assert -mapped
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args -top $design
tee -q -o $reports/synth_stat.json stat -json {*}$liberty_args -top $design

# Count the threshold-voltage mix and the flops
set stat [json::json2dict [read [set file [open $reports/synth_stat.json]]]]
close $file
set flavours [dict create R 0 L 0 SL 0]
set flops 0
set macros 0
dict for {key module} [dict get $stat modules] {
    dict for {type count} [dict get $module num_cells_by_type] {
        set type [string trimleft $type "\\"]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $type -> flavour]} {
            dict incr flavours $flavour $count
        }
        if {[regexp {^(DFF|SDF)} $type]} {
            incr flops $count
        }
        if {[string match fakeram* $type]} {
            incr macros $count
        }
    }
}
set cells [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
set file [open $reports/synth_vt.txt w]
foreach {flavour name} {R RVT L LVT SL SLVT} {
    set count [dict get $flavours $flavour]
    puts $file [format "%-5s %8d %6.1f%%" $name $count [expr {100.0 * $count / max($cells, 1)}]]
}
puts $file [format "%-5s %8d" cells $cells]
puts $file [format "%-5s %8d" flops $flops]
puts $file [format "%-5s %8d" macros $macros]
close $file

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
