# Procedures of the layout checks

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set; run the check through make"
    }
    return $::env($name)
}

# Read the database and keep its block at hand
proc read_layout {} {
    global block dbu
    set database [require_env LAYOUT_DB]
    if {![file exists $database]} {
        error "no database $database"
    }
    puts "Reading $database"
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$database holds no block"
    }
    set dbu [$block getDbUnitsPerMicron]
}

# Plant a fault, when asked to, into the design in memory
proc plant_fault {} {
    if {[info exists ::env(LAYOUT_FAULT)] && $::env(LAYOUT_FAULT) ne ""} {
        puts "Planting the fault in $::env(LAYOUT_FAULT)"
        uplevel #0 [list source $::env(LAYOUT_FAULT)]
    }
}

set failures 0
proc verdict {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

proc finish {check} {
    global failures
    if {$failures} {
        puts "$check: $failures of its checks failed"
    } else {
        puts "$check: passed"
    }
    exit [expr {$failures > 0}]
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc area_um2 {master} {
    global dbu
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Name the first few of a list, for the report lines
proc first_few {names} {
    if {[llength $names] == 0} {
        return ""
    }
    return " ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}])"
}

# Group thousands for the report lines
proc count {value} {
    return [regsub -all {\d(?=(\d{3})+$)} $value {&,}]
}
