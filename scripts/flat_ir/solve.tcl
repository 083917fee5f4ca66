# Static drop of one supply net, solved by the layout tool's power grid solver; run by
# scripts/flat_ir/run.py
#
# FLAT_IR_MODE=flat reads the flat supply view of make_def.py, in which each slice's
# cells draw their own current through the slice's own grid, and feeds it at the top's
# feed points. FLAT_IR_MODE=block reads the routed slice alone and feeds it over the
# whole of its supply pins, which gives each slice cell's drop inside the slice.
# FLAT_IR_MODE=lumped reads the routed top with each slice as one block instance that
# draws the slice's whole power, the model of the sign-off command's drop check.
#
# Inputs (environment):
#   FLAT_IR_MODE    flat, block or lumped
#   FLAT_IR_DEF     the layout to read
#   FLAT_IR_NET     VDD or VSS
#   FLAT_IR_VOLTS   supply voltage
#   FLAT_IR_POWER   files of instance powers, "LEVEL FILE" pairs: the instance powers of a
#                   level's sign-off run (its drop check's script, which lists them); the
#                   slice's powers go to every slice instance
#   FLAT_IR_SLICES  the slice instances (flat mode)
#   FLAT_IR_SOURCES file of feed points, a line each: layer x y (um); not read in block mode
#   FLAT_IR_OUT     stem of the output files
#   FLAT_IR_SCALE   optional, for diagnosis: "LAYER FACTOR ..." pairs that scale layers' resistances
#   FLAT_IR_TAPS    optional: the taps file of make_def.py --spread; a macro listed there draws
#                   its power through its taps, in equal parts
#   TECH_LEF, CELL_LEFS, MACRO_LEFS, PLATFORM, THREADS
# Layer resistances come from the kit's RC settings ($PLATFORM/setRC.tcl): a routing
# layer's resistance per micron at its minimum width gives its sheet resistance; M8 and
# M9 take M7's and V9 takes V8's, since the kit gives none for them.

set mode $::env(FLAT_IR_MODE)
set net_name $::env(FLAT_IR_NET)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(FLAT_IR_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Layer resistances from the kit's RC settings
set rc [open $::env(PLATFORM)/setRC.tcl]
set per_um {}
set per_cut {}
foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer r]} { dict set per_um $layer $r }
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer r]} { dict set per_cut $layer $r }
}
close $rc
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set l [$tech findLayer $layer]
    if {[dict exists $per_um $layer]} {
        set sheet [expr {[dict get $per_um $layer] * 1000.0 * [$l getWidth] / 1000.0}]
    }
    $l setResistance $sheet
    puts [format "flat_ir: %s %.4f ohm a square" $layer $sheet]
}
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    if {[dict exists $per_cut $layer]} { set cut [expr {[dict get $per_cut $layer] * 1000.0}] }
    [$tech findLayer $layer] setResistance $cut
}
[$tech findLayer V0] setResistance 0.0
if {[info exists ::env(FLAT_IR_SCALE)] && $::env(FLAT_IR_SCALE) ne ""} {
    foreach {layer factor} $::env(FLAT_IR_SCALE) {
        set l [$tech findLayer $layer]
        if {$l eq "NULL" || ![string is double -strict $factor]} { error "flat_ir: unparsed scale $layer $factor" }
        $l setResistance [expr {[$l getResistance] * $factor}]
        puts "flat_ir: $layer resistance scaled by $factor, for diagnosis"
    }
}

# Join every cell's supply pins to the nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

foreach n [$block getNets] {
    if {[$n getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$n getName] -voltage $::env(FLAT_IR_VOLTS) }
    if {[$n getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$n getName] -voltage 0 }
}

# Instance powers of each level's sign-off run, read from the list in its drop check's script
proc read_powers {file} {
    set f [open $file]
    set found ""
    foreach line [split [read $f] \n] {
        if {[string match "set ::so::watts *" $line]} { set found $line }
    }
    close $f
    if {$found eq ""} { error "flat_ir: no instance powers in $file" }
    set safe [interp create -safe]
    set watts [interp eval $safe [string map {::so::watts watts} $found]]
    interp delete $safe
    return $watts
}

set names {}
foreach inst [$block getInsts] { dict set names [string map {\\ {}} [$inst getName]] [$inst getName] }

# Macros drawn as rails and taps, with their number of taps
set taps {}
if {[info exists ::env(FLAT_IR_TAPS)] && $::env(FLAT_IR_TAPS) ne ""} {
    set f [open $::env(FLAT_IR_TAPS)]
    foreach line [split [read $f] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} { continue }
        if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} { error "flat_ir: unparsed taps line: $line" }
        dict set taps {*}$line
    }
    close $f
    if {[dict size $taps] == 0} { error "flat_ir: no macro in $::env(FLAT_IR_TAPS)" }
}
set spread 0

set total 0.0
set given 0
set missing 0
foreach {level file} $::env(FLAT_IR_POWER) {
    set watts [read_powers $file]
    if {$level eq "slice"} {
        set prefixes [lmap s $::env(FLAT_IR_SLICES) { string cat $s / }]
    } else {
        set prefixes {""}
    }
    foreach prefix $prefixes {
        foreach {name w} $watts {
            # In the flat view the slices' own cells stand in for the slice instances
            if {$mode eq "flat" && $level ne "slice" && $name in $::env(FLAT_IR_SLICES)} { continue }
            if {[dict exists $taps $prefix$name]} {
                set count [dict get $taps $prefix$name]
                for {set i 0} {$i < $count} {incr i} {
                    if {![dict exists $names $prefix${name}__tap$i]} { error "flat_ir: no tap $prefix${name}__tap$i" }
                    set_pdnsim_inst_power -inst [dict get $names $prefix${name}__tap$i] -power [expr {$w / $count}]
                }
                set total [expr {$total + $w}]
                incr given
                incr spread
                continue
            }
            if {![dict exists $names $prefix$name]} {
                incr missing
                if {$missing <= 5} { puts "flat_ir: no instance $prefix$name" }
                continue
            }
            set_pdnsim_inst_power -inst [dict get $names $prefix$name] -power $w
            set total [expr {$total + $w}]
            incr given
        }
    }
}
if {$missing > 0} { error "flat_ir: $missing instances with a power are not in the layout" }
puts [format "flat_ir: %d instances, %.1f mW in all" $given [expr {$total * 1000}]]
if {[dict size $taps] > 0} {
    if {$spread != [dict size $taps]} { error "flat_ir: $spread of [dict size $taps] macros with taps were given a power" }
    puts "flat_ir: $spread macros draw their power through their taps"
}

# A block alone is fed over the whole of its supply pins; the top at its feed points
if {$mode eq "block"} {
    analyze_power_grid -net $net_name -source_type FULL -voltage_file $::env(FLAT_IR_OUT).$net_name.voltage.csv
} else {
    # Each feed point is a square as wide as the strap under it
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { continue }
            lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set vsrc $::env(FLAT_IR_OUT).$net_name.vsrc
    set in [open $::env(FLAT_IR_SOURCES)]
    set out [open $vsrc w]
    set points 0
    set volts [expr {$net_name eq "VSS" ? 0 : $::env(FLAT_IR_VOLTS)}]
    foreach line [split [read $in] \n] {
        if {[llength $line] == 0} { continue }
        lassign $line layer x y
        set px [expr {round($x * 1000)}]
        set py [expr {round($y * 1000)}]
        set size 0
        foreach strap $straps {
            lassign $strap l x0 y0 x1 y1
            if {$l eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set size [expr {max($size, min($x1 - $x0, $y1 - $y0))}]
            }
        }
        if {$size == 0} { error "flat_ir: no $layer strap of $net_name under the feed point $x $y" }
        puts $out "$x, $y, [expr {$size / 1000.0}], $volts"
        incr points
    }
    close $in
    close $out
    if {$points == 0} { error "flat_ir: no feed points in $::env(FLAT_IR_SOURCES)" }
    puts "flat_ir: $points feed points"
    analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $::env(FLAT_IR_OUT).$net_name.voltage.csv
}
puts "flat_ir: done"
