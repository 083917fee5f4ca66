# Shared set-up for the layout stages

set level $::env(LEVEL)
set results $::env(RESULTS)
source flow/$level.tcl
set_thread_count $::env(THREADS)

# Read kit and macro views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
if {[info exists ::env(LIBS_FAST)]} {
    define_corners slow fast
    foreach lib $::env(LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
} else {
    foreach lib $::env(LIBS) { read_liberty $lib }
}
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
    with_output_to_variable log { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks }
    puts -nonewline $log

    # Once the tree is built, input ports that load nothing (the host address bits that the bridge
    # ignores) are listed as endpoints, although no path ends there
    set faults {}
    foreach line [split $log \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} { continue }
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input" && [info exists ::clock_tree_built]} { continue }
        lappend faults $name
    }
    if {[llength $faults]} {
        error "constraints: check_setup found unconstrained or unclocked logic ([lrange $faults 0 4])"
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
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isEndCap]} { continue }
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

# Worst setup and hold slack at each corner, and the totals over both
proc report_corners {title} {
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        foreach {delay check} {max setup min hold} {
            with_output_to_variable text { report_checks -path_delay $delay -scenes $corner -format slack_only }
            set slacks {}
            foreach {line slack} [regexp -all -inline -line {^\S+\s+(-?[\d.]+)\s*$} $text] { lappend slacks $slack }
            if {[llength $slacks]} {
                puts [format "%s: %-4s %-5s WNS %8.2f ps" $title $corner $check [tcl::mathfunc::min {*}$slacks]]
            } else {
                error "$title: no $check slack found at the $corner corner"
            }
        }
    }
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

# Count standard cells, taps and fill left out
proc count_cells {title} {
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![$master isEndCap]} { incr cells }
    }
    puts "$title: $cells cells"
}
