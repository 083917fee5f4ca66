# Clock tree helpers

# Centre of an instance pin in microns
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Timing name of an instance pin
proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late rising arrival at a pin, in ps
proc late_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# Register clock pins of a clock, memories and blocks left out
proc register_clock_pins {clock} {
    set blocks {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} { lappend blocks [$master getName] }
        }
    }
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_name [[$pin instance] cell]] in $blocks} { continue }
        lappend pins [get_full_name $pin]
    }
    return $pins
}

# Clock pins of the hardened blocks on a clock
proc block_clock_pins {clock} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match fake* [$master getName]]} { continue }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [string match clk* [[$iterm getMTerm] getName]]} { lappend pins [iterm_name $iterm] }
        }
    }
    return $pins
}

# Mean, least and greatest late arrival over a list of pins
proc arrival_spread {pins} {
    set arrivals [lmap pin $pins { late_arrival $pin }]
    list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Memory clock pins
proc memory_clock_pins {} {
    set iterms {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match fake* [$master getName]]} {
            foreach iterm [$inst getITerms] {
                if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend iterms $iterm }
            }
        }
    }
    return $iterms
}

# Take the memory clock pins off the clock, onto a net of their own
proc detach_memory_clocks {} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block clk_memory]
    $net setSigType CLOCK
    foreach iterm [memory_clock_pins] {
        $iterm disconnect
        $iterm connect $net
    }
    puts "clock: [llength [$net getITerms]] memory clock pins taken off the register tree"
    return $net
}

# Give the memories a tree of their own from the clock port, delayed until they lead the registers'
# mean arrival by the given time, so that the register tree carries no extra load
proc attach_memory_clocks {net lead root_cell delay_cell} {
    global cts_buffers
    set block [ord::get_db_block]
    set clock [lindex [all_clocks] 0]

    # Put the memory root at the middle of the memory clock pins
    set places [lmap iterm [$net getITerms] { pin_centre $iterm }]
    set root_x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
    set root_y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
    set port_net [[$block findBTerm [get_name [lindex [get_property $clock sources] 0]]] getNet]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_cell] clk_memory_root]
    $root setLocation [expr {round($root_x * 1000)}] [expr {round($root_y * 1000)}]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $net
    clock_tree_synthesis -clk_nets [list [$net getName]] -buf_list $cts_buffers -apply_ndr none
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # Delay whichever tree is early one buffer at a time: the memory root while the lead stays above
    # its least value after the next buffer, or the register tree's root until the lead is reached.
    # The registers are measured again each time, since the memory root loads their clock.
    set memories [lmap iterm [memory_clock_pins] { iterm_name $iterm }]
    set registers [register_clock_pins $clock]
    set register_root {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $root} { set register_root [$iterm getInst] }
    }
    set step_delay 30.0
    set memory_steps 0
    set register_steps 0
    for {set step 0} {$step < 30} {incr step} {
        set now [expr {[lindex [arrival_spread $registers] 0] - [lindex [arrival_spread $memories] 0]}]
        if {$now < $lead && $register_root ne "" && $memory_steps == 0} {
            set delayed $register_root
            set name clk_register_delay_$register_steps
            incr register_steps
        } elseif {$now - $step_delay >= $lead && $register_steps == 0} {
            set delayed $root
            set name clk_memory_delay_$memory_steps
            incr memory_steps
        } else {
            break
        }
        insert_buffer -buffer_cell $delay_cell -load_pins [list [iterm_name [$delayed findITerm A]]] \
            -location [pin_centre [$delayed findITerm A]] -buffer_name $name -net_name $name
        estimate_parasitics -placement
        set step_delay [expr {abs($now - ([lindex [arrival_spread $registers] 0] - [lindex [arrival_spread $memories] 0]))}]
    }
    lassign [arrival_spread $memories] reached least most
    lassign [arrival_spread $registers] mean
    puts [format "clock: memories at %.1f to %.1f ps, mean %.1f, %.1f ps before the registers' mean of %.1f" \
        $least $most $reached [expr {$mean - $reached}] $mean]
    puts "clock: $memory_steps delay buffers ahead of the memory root, $register_steps ahead of the register tree"
}

# Report latency and skew of every clock, registers and memories apart
proc report_tree {title} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins [register_clock_pins $clock]
        if {![llength $pins]} { continue }
        lassign [arrival_spread $pins] mean least most
        puts [format "%s: %s registers %d, late latency %.1f to %.1f ps, mean %.1f, spread %.1f" \
            $title $name [llength $pins] $least $most $mean [expr {$most - $least}]]
    }
    set blocks [block_clock_pins [lindex [all_clocks] 0]]
    if {[llength $blocks]} {
        lassign [arrival_spread $blocks] mean least most
        puts [format "%s: block clock pins %d, late latency %.1f to %.1f ps, mean %.1f" $title [llength $blocks] $least $most $mean]
    }
    set memories [lmap iterm [memory_clock_pins] { iterm_name $iterm }]
    if {[llength $memories]} {
        lassign [arrival_spread $memories] mean least most
        puts [format "%s: memories %d, late latency %.1f to %.1f ps, mean %.1f" $title [llength $memories] $least $most $mean]
    }
    report_clock_skew
}

# Make a clock buffer at a place in microns, driving a new net
proc clock_buffer {name cell x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# Drive a buffer's input from a net
proc feed {inst net} {
    [$inst findITerm A] connect $net
}

# Clock insertion inside a hardened block, from the max_clock_tree_path of its Liberty view, in ps
proc block_insertion {lib_file clock_pin} {
    set text [read [open $lib_file]]
    set start [string first "pin(\"$clock_pin\")" $text]
    if {$start < 0} { set start [string first "pin($clock_pin)" $text] }
    if {$start < 0} { error "clock: no pin $clock_pin in $lib_file" }
    set at [string first "max_clock_tree_path" $text $start]
    if {$at < 0 || ![regexp {values\("([-\d.]+)[,"]} [string range $text $at [expr {$at + 400}]] -> value]} {
        error "clock: no max_clock_tree_path for $clock_pin in $lib_file"
    }

    # Take the rise value at the sharpest input slew, in the library's own time unit
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} { error "clock: no time unit in $lib_file" }
    expr {$unit eq "ns" ? $value * 1000.0 : $value}
}

# Mean late arrival of the registers on a net's subtree, the blocks' insertion added for their clock pins
proc mean_leaf_arrival {pins} {
    lassign [arrival_spread $pins] mean
    return $mean
}

# Trunk of buffers up the strip, with a tap to each slice's clock pin and one to each port's own registers
proc build_trunk {} {
    global trunk_buffer tap_buffer trunk_layer trunk_ndr cts_buffers cts_max_skew delay_buffer stats_width strip_gap
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm clk_core] getNet]

    # Find the slices, north to south
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "arborg_slice"} { lappend slices $inst }
    }
    set slices [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $slices]
    set trunk_x [expr {[[[lindex $slices 0] getBBox] xMax] / 1000.0 + $strip_gap + $stats_width / 2.0}]
    set centres [lmap slice $slices { expr {([[$slice getBBox] yMin] + [[$slice getBBox] yMax]) / 2000.0} }]
    set middle [expr {([lindex $centres 0] + [lindex $centres end]) / 2.0}]
    puts [format "clock: trunk at x %.2f um, middle at y %.2f um, %d slices" $trunk_x $middle [llength $slices]]

    # Take every sink off the clock net
    set sinks {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
            $iterm disconnect
        }
    }

    # Lay the trunk: a middle buffer, one for each half, then the taps
    set root [clock_buffer clk_trunk_root $trunk_buffer $trunk_x $middle]
    feed $root $clock_net
    set half [expr {[llength $slices] / 2}]
    set taps {}
    foreach side {north south} first [list 0 $half] last [list [expr {$half - 1}] end] {
        set ys [lrange $centres $first $last]
        set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
        set branch [clock_buffer clk_trunk_$side $trunk_buffer $trunk_x $y]
        feed $branch [[$root findITerm Y] getNet]
        foreach slice [lrange $slices $first $last] y $ys {
            regexp {(\d+)$} [$slice getName] -> port
            set slice_pin [$slice findITerm clk_core]
            set pin_x [lindex [pin_centre $slice_pin] 0]
            set slice_tap [clock_buffer clk_tap_slice$port $tap_buffer [expr {$pin_x + 1.0}] $y]
            set stats_tap [clock_buffer clk_tap_stats$port $tap_buffer $trunk_x [expr {$y - 2.0}]]
            feed $slice_tap [[$branch findITerm Y] getNet]
            feed $stats_tap [[$branch findITerm Y] getNet]
            lappend taps [list $port $slice_tap $stats_tap $y $slice_pin]
        }
    }
    set trunk_nets [list [$clock_net getName]]
    foreach inst [list $root {*}[lmap side {north south} { $block findInst clk_trunk_$side }]] {
        lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
    }

    # Hang each sink on the tap of the port nearest in height
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "arborg_slice"} {
            regexp {(\d+)$} [$inst getName] -> port
            foreach tap $taps {
                if {[lindex $tap 0] == $port} { $iterm connect [[[lindex $tap 1] findITerm Y] getNet] }
            }
            continue
        }
        set y [lindex [pin_centre $iterm] 1]
        set nearest [lindex [lsort -real -index 0 [lmap tap $taps { list [expr {abs([lindex $tap 3] - $y)}] [lindex $tap 2] }]] 0 1]
        $iterm connect [[$nearest findITerm Y] getNet]
    }

    # Route the trunk on its own layer at double width and spacing
    create_ndr -name clock_trunk -width "$trunk_layer *2" -spacing "$trunk_layer *2"
    foreach net $trunk_nets {
        assign_ndr -ndr clock_trunk -net $net
    }
    set ::trunk_nets $trunk_nets
    hook trunk
    detailed_placement

    # Build the trees below the statistics taps, and for the fabric clock
    set tree_nets [lmap tap $taps { [[[lindex $tap 2] findITerm Y] getNet] getName }]
    lappend tree_nets [[[$block findBTerm clk_fab] getNet] getName]
    clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -max_skew $cts_max_skew -apply_ndr none
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # Delay each port's own registers, or its slice, until both see the same mean insertion
    set insertion [block_insertion [lindex $::env(LIBS) end] clk_core]
    puts [format "clock: slice insertion %.1f ps from its Liberty view" $insertion]
    foreach tap $taps {
        lassign $tap port slice_tap stats_tap y slice_pin
        set stats_pins [lmap iterm [stats_leaves $stats_tap] { iterm_name $iterm }]
        set side 0
        for {set step 0} {$step < 40} {incr step} {
            set slice_arrival [expr {[late_arrival [iterm_name $slice_pin]] + $insertion}]
            set stats_arrival [mean_leaf_arrival $stats_pins]
            set gap [expr {$slice_arrival - $stats_arrival}]
            if {abs($gap) < 12.0 || $gap * $side < 0} { break }
            set side [expr {$gap > 0 ? 1 : -1}]
            set earlier [expr {$gap > 0 ? $stats_tap : $slice_tap}]
            set where [pin_centre [$earlier findITerm A]]
            insert_buffer -buffer_cell $delay_buffer -load_pins [list [iterm_name [$earlier findITerm A]]] \
                -location $where -buffer_name clk_delay_port${port}_$step -net_name clk_delay_port${port}_$step
            estimate_parasitics -placement
        }
        puts [format "clock: port %s, slice registers at %.1f ps, own registers at %.1f ps, %d delay buffers" \
            $port $slice_arrival $stats_arrival $step]
    }
    detailed_placement
}

# Register and memory clock pins below a tap
proc stats_leaves {tap} {
    set leaves {}
    set nets [list [[$tap findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set output {}
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
            }
            if {[[$inst getMaster] isBlock] || $output eq "" || [[$inst getMaster] isSequential]} {
                lappend leaves $iterm
            } else {
                lappend nets $output
            }
        }
    }
    return $leaves
}
