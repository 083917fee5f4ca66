# Final timing on extracted parasitics, and the routed design's files

source flow/common.tcl
source flow/clock.tcl
set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]

# Write the layout before extraction, which drops the router's patches
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_power.v
puts "final: written $results/final.def and $results/final.v"

# Extract and time both corners
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $results/final.spef
puts "final: written $results/final.spef"
read_spef $results/final.spef
read_constraints $::env(SDC_FLOW)
report_tree "final"
report_corners "final"
report_checks -path_delay max -group_path_count 10 -format end > $results/final_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $results/final_hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} > $results/final_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Publish the mean clock arrival at the registers, from which the port budgets count
set arrival [open $results/clock_arrival.txt w]
puts $arrival "# Mean clock arrival at the registers of $::env(DESIGN_TOP), in ps, at each corner of the routed layout"
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        puts $arrival [format "%-10s %-5s %8.1f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $arrival
puts "final: written $results/clock_arrival.txt"
report_design_area
count_cells final
check_flavours $slvt_limit
write_db $results/final.odb
