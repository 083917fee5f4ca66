# Clock insertion to every flop, one corner

source [file dirname [info script]]/../flat_timing/load.tcl
set out $::env(FLAT_OUT)
set clock_name $::env(MEASURE_CLOCK)

# Read the functional constraints, then take the derates off, because insertion and skew are those of the tree itself
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
unset_timing_derate
progress "read the constraints"

# Count from the clock pin, after the port's driving cell
set port [get_ports $clock_name]
set source_arrival [get_property $port arrival_max_rise]
if {$source_arrival eq ""} {
    puts "measure: FAIL, no arrival at port $clock_name"
    exit 3
}

# Write the latency of every flop of the clock, on its active edge
set table [open $out/latency.tsv w]
set flops 0
set memories 0
foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers -clock_pins -edge_triggered $option $clock_name] {
        if {[get_property [get_property [get_cells -of_objects $pin] liberty_cell] is_memory]} {
            incr memories
            continue
        }
        set early [get_property $pin arrival_min_$edge]
        set late [get_property $pin arrival_max_$edge]
        if {$early eq "" || $late eq ""} {
            puts "measure: FAIL, no clock arrival at [get_full_name $pin]"
            exit 3
        }
        puts $table [format "%s\t%s\t%.3f\t%.3f" [get_full_name $pin] $edge \
            [expr {$early - $source_arrival}] [expr {$late - $source_arrival}]]
        incr flops
    }
}
close $table

# Give the arrival at each block's clock pin
foreach {instance spef} $::env(FLAT_INSTANCE_SPEFS) {
    set pin [get_pins -quiet $instance/$clock_name]
    if {$pin eq ""} {
        puts "measure: FAIL, $instance has no pin $clock_name"
        exit 3
    }
    set arrival [get_property $pin arrival_max_rise]
    puts [format "measure: %s: %s at %.2f ps" $corner [get_full_name $pin] [expr {$arrival - $source_arrival}]]
}
puts "measure: $corner: $flops flops on $clock_name, $memories memory clock pins left out, port arrival [format %.2f $source_arrival] ps"
progress "latencies written"
