# Slice abstract for the top: LEF, and Liberty at one corner a session

source flow/common.tcl
set corner $::env(CORNER)
read_db $results/place.odb

# Write the LEF once, from the slow session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_TOP).lef
    puts "abstract: written $results/$::env(DESIGN_TOP).lef"
}

# Time without port drivers, which would add their delay to every arc, and with the scan inputs free
set ::abstract_views 1
read_sdc $::env(SDC_FLOW)
unset_case_analysis [get_ports {scan_en scan_mode}]
source $::env(PLATFORM)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $results/$::env(DESIGN_TOP)_$corner.lib
puts "abstract: written $results/$::env(DESIGN_TOP)_$corner.lib"
