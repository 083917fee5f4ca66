# Flat timing of one mode and corner

source [file dirname [info script]]/load.tcl
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set margin $::env(FLAT_MARGIN)

# Read the mode's constraints as sign-off does, after the tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
progress "read the $mode constraints"

# Read the top's parasitics again, since loads set after them are timed wrongly
read_spef $::env(FLAT_TOP_SPEF)

# Check that every driver with a load is annotated
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "flat: FAIL, no annotation counts in the report"
    exit 3
}
set floating 0
set missing {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} {
        puts "flat: FAIL, unparsed annotation line: $line"
        exit 3
    }
    # Count a net that leaves its level as loaded, since its loads may lie beyond the boundary
    set net [get_nets -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input || is_hierarchical == 1"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] == 0} {
        incr floating
    } else {
        lappend missing $name
    }
}
puts "flat: annotation: $unannotated unannotated drivers, $partial in part, $floating of them with no load"
if {[llength $missing]} {
    puts "flat: FAIL, [llength $missing] drivers with loads lack parasitics, such as [lrange $missing 0 4]"
    exit 4
}
progress "annotation checked"

# Collect the worst slack of every violating endpoint
proc endpoint_slacks {delay} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $worst $end] || $slack < [dict get $worst $end]} { dict set worst $end $slack }
    }
    return $worst
}

proc path_line {path} {
    format "%10.2f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set summary [open $out/summary.tsv w]
set by_level [open $out/levels.tsv w]
set failed 0
foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "flat: FAIL, no $check path found"
        exit 5
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    set total 0.0
    set violators 0
    dict for {end slack} [endpoint_slacks $delay] {
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr violators
        }
    }
    puts $summary [format "%s\t%s\t%s\t%.2f\t%.2f\t%d" $mode $corner $check $worst $total $violators]
    puts [format "flat: %s %s %s: worst %.2f ps, total %.2f ps, %d violating endpoints" $mode $corner $check $worst $total $violators]
    if {$worst < $margin} { set failed 1 }

    # List the worst paths that cross a slice boundary
    set boundary [get_pins -quiet [lmap {instance spef} $::env(FLAT_INSTANCE_SPEFS) { string cat $instance /* }]]
    if {[llength $boundary]} {
        set crossing [find_timing_paths -path_delay $delay -through $boundary -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
        puts "flat: $mode $corner $check, worst paths across a slice boundary:"
        foreach path $crossing { puts "  [path_line $path]" }
        set report [open $out/crossing_$check.txt w]
        foreach path $crossing { puts $report [path_line $path] }
        close $report
    }

    # Give the worst slack ending in each level
    set levels [list $::env(FLAT_TOP) [concat [get_cells -filter "is_hierarchical == 0 && ref_name !~ FILLER* && ref_name !~ TAPCELL* && ref_name !~ DECAP*" *] [all_outputs]]]
    foreach {instance spef} $::env(FLAT_INSTANCE_SPEFS) { lappend levels $instance [get_cells $instance/*] }
    foreach {level cells} $levels {
        set paths [find_timing_paths -path_delay $delay -to $cells -group_path_count 1 -endpoint_path_count 1]
        set slacks [lmap path $paths { get_property $path slack }]
        if {[llength $slacks]} {
            set level_worst [tcl::mathfunc::min {*}$slacks]
            puts $by_level [format "%s\t%s\t%s\t%s\t%.2f" $mode $corner $check $level $level_worst]
            puts [format "flat: %s %s %s, worst ending in %s: %.2f ps" $mode $corner $check $level $level_worst]
        }
    }

    report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 2 > $out/paths_$check.rpt
    progress "$check reported"
}
close $summary
close $by_level

if {$failed} {
    puts "flat: FAIL, $mode $corner has slack under [format %.2f $margin] ps"
    exit 1
}
puts "flat: $mode $corner pass"
