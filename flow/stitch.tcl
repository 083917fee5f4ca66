# Scan chain stitching by location

# Centre of an instance in microns
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Cut the flops into strips of equal count from west to east; each chain climbs its strip's
# west half and comes back down the east half, so that it starts and ends at the south edge
proc order_chains {flops count} {
    set located [lsort -real -index 0 [lmap inst $flops { concat [centre $inst] [list $inst] }]]
    set total [llength $located]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set strip [lrange $located [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -real -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -real -decreasing -index 1 [lrange $strip $half end]]
        lappend chains [lmap item [concat $up $down] { lindex $item 2 }]
    }
    return $chains
}

# Net of a port, made if the netlist left the port unconnected
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Join one chain from its scan input port to its scan output port
proc stitch_chain {chain index buffer} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Give the scan output a net of its own, driven by a buffer from the chain's last flop
    set name "scan_out\[$index\]"
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_constant $old
    }
    set out [$block findNet $name]
    if {$out eq "NULL"} { set out [odb::dbNet_create $block $name] }
    $bterm connect $out
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_out_driver_$index"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out
}

# Remove a net that nothing reads any more, with the tie cells and buffers that only fed it
proc remove_constant {net} {
    if {[llength [$net getBTerms]]} { return }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { return }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            error "stitch: a scan output was driven by $master, not a constant"
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs { remove_constant $input }
    }
}

# Stitch every clock domain's flops into the chains that it owns, west to east in the order of the pins
proc stitch_domains {domains buffer} {
    set block [ord::get_db_block]
    set done {}
    foreach {clock ports} $domains {
        set flops {}
        foreach cell [all_registers -clock $clock -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {[string match "SDFH*" [[$inst getMaster] getName]] && [$inst getName] ni $done} {
                lappend flops $inst
                lappend done [$inst getName]
            }
        }
        set located [lsort -real -index 0 [lmap index $ports {
            list [lindex [centre_of_port "scan_in\[$index\]"] 0] $index
        }]]
        set chains [order_chains $flops [llength $ports]]
        foreach chain $chains item $located {
            set index [lindex $item 1]
            stitch_chain $chain $index $buffer
            puts [format "stitch: chain %2d on %-8s %5d flops" $index $clock [llength $chain]]
        }
    }

    # Join the new output drivers to the supplies
    global_connect
}

# Centre of a placed port in microns
proc centre_of_port {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
