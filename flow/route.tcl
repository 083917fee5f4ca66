# Global and detailed routing

source flow/common.tcl
set ::clock_tree_built 1
load_stage cts
set block [ord::get_db_block]
if {![info exists repair_setup_margin]} { set repair_setup_margin $setup_margin }
set_routing_layers -signal $routing_layers

# Route globally, which stops on any overflow
global_route -congestion_report_file $results/route_congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_corners "route: global"
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Route again from scratch, since routing the repairs alone left the detailed router far more to mend
global_route -congestion_report_file $results/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "route: repaired"

# Route in detail
detailed_route -output_drc $results/route_drc.rpt -verbose 1
hook route

# Repair timing on the extracted routes
hook route_repair

# Fill the rows and join the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
hook route_check
count_cells route
check_flavours $slvt_limit

write_db $results/route.odb
write_def $results/route.def
puts "route: written $results/route.odb"
