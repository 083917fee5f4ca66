# Flat design of both levels

sta::set_thread_count $::env(FLAT_THREADS)
set corner $::env(FLAT_CORNER)
set started [clock seconds]
proc progress {text} {
    puts "flat: [expr {[clock seconds] - $::started}] s, $text"
    flush stdout
}

# Read the kit and memory views of the corner
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
progress "read [llength $::env(FLAT_LIBS)] Liberty files at $corner"

# Link the top with the slice's routed netlist in every slice instance
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $::env(FLAT_TOP)
progress "linked $::env(FLAT_TOP)"

# Fail on any cell that has no timing view, apart from fill, decoupling cells and taps
set known {}
set blind {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0 && ref_name !~ FILLER* && ref_name !~ TAPCELL* && ref_name !~ DECAP*" *] {
    set reference [get_property $cell ref_name]
    if {![dict exists $known $reference]} {
        dict set known $reference [expr {[get_lib_cells -quiet */$reference] ne ""}]
    }
    if {![dict get $known $reference]} { dict incr blind $reference }
}
if {[dict size $blind]} {
    puts "flat: FAIL, cells with no timing view: $blind"
    exit 3
}
progress "every cell has a timing view"

# Read the top's parasitics, and each slice instance's own
read_spef $::env(FLAT_TOP_SPEF)
foreach {instance spef} $::env(FLAT_INSTANCE_SPEFS) {
    read_spef -path $instance $spef
    progress "read the parasitics of $instance"
}
