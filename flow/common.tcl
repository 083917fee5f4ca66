# Shared set-up for the layout stages

set level $::env(LEVEL)
set results $::env(RESULTS)
source flow/$level.tcl
set_thread_count $::env(THREADS)

# Read kit and macro views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
set_dont_use $::env(LAYOUT_DONT_USE)

# Read the constraints, failing on any name that matches nothing
proc read_constraints {sdc} {
    with_output_to_variable log { read_sdc $sdc }
    puts -nonewline $log
    if {[regexp -line {^.*not found.*$} $log line]} {
        error "constraints: $sdc names an object that does not exist ($line)"
    }

    # Free the test inputs, so that shift paths are timed and repaired with the functional ones
    unset_case_analysis [get_ports {scan_en scan_mode}]

    # Time the test inputs for hold only: they switch at the shift rate, 10 ns, and are constant in functional use
    set_false_path -setup -from [get_ports {scan_en scan_mode}]
}

# Fail on any endpoint that no constraint reaches
proc check_constraints {} {
    with_output_to_variable log { check_setup -unconstrained_endpoints -no_clock -generated_clocks }
    puts -nonewline $log
    if {[string trim $log] ne ""} {
        error "constraints: check_setup found unconstrained or unclocked logic"
    }
}

# Load the previous stage's database and the flow's constraints
proc load_stage {stage} {
    global results
    read_db $results/$stage.odb
    read_constraints $::env(SDC_FLOW)
    source $::env(PLATFORM)/setRC.tcl
}

# Run a tool hook if the flow's make include names one for this point
proc hook {name} {
    set file $::env(HOOKS)/$name.tcl
    if {[file exists $file]} {
        puts "hook: $file"
        uplevel #0 [list source $file]
    }
}

# Match a name against a list of glob patterns
proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Count cells by threshold flavour
proc report_flavours {} {
    set counts [dict create R 0 L 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} { continue }
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    dict for {flavour count} $counts {
        puts [format "flavour %-2s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
    return [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
}

# Fail when the SLVT share passes its limit
proc check_flavours {limit} {
    set slvt [report_flavours]
    puts [format "flavours: SLVT share %.1f%%, limit %.1f%%" $slvt $limit]
    if {$slvt > $limit} {
        error [format "flavours: SLVT share %.1f%% is over the limit of %.1f%%" $slvt $limit]
    }
}
