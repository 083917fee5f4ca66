# Clock tree and timing repair

source flow/common.tcl
source flow/clock.tcl
load_stage place
set block [ord::get_db_block]
if {![info exists repair_setup_margin]} { set repair_setup_margin $setup_margin }

# Take the memory clock pins off the register tree
if {[info exists memory_lead]} {
    set memory_net [detach_memory_clocks]
}

# Build the tree
if {[info exists trunk_layer]} {
    build_trunk
} else {
    clock_tree_synthesis -buf_list $cts_buffers -max_skew $cts_max_skew -apply_ndr none
}

# Clock the memories early, so that their inputs meet hold without a chain of buffers each
if {[info exists memory_lead]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    attach_memory_clocks $memory_net $memory_lead $memory_driver $delay_buffer
    detailed_placement
}

# Time the ports against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
source $::env(PLATFORM)/setRC.tcl
estimate_parasitics -placement
report_tree "cts: before repair"

# Repair setup at the slow corner and hold at both
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
check_constraints
report_tree "cts: after repair"
report_corners cts
report_checks -path_delay min -group_path_count 5 -format end > $results/cts_hold_ends.rpt
report_design_area
count_cells cts
check_flavours $slvt_limit

write_db $results/cts.odb
puts "cts: written $results/cts.odb"
