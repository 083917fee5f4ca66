# Slice abstract for the top: LEF, and Liberty at one corner a session

source flow/common.tcl
set corner $::env(CORNER)
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "place"}]
set views [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : $results}]
read_db $results/$stage.odb

# Write the LEF once, from the slow session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_TOP).lef
    puts "abstract: written $views/$::env(DESIGN_TOP).lef"
}

# Read the extracted wires of the routed slice first, so that the port budgets follow its tree
if {$stage ne "place"} {
    read_spef $results/$stage.spef
    set ::clock_tree_built 1
}

# Time without port drivers, which would add their delay to every arc, and with the scan inputs free.
# The top's constraints set the drivers unguarded, so a copy without those lines is read.
set ::abstract_views 1
set source [open $::env(SDC_FLOW)]
set copy [file tempfile sdc views.sdc]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $copy $line }
}
close $source
close $copy
read_sdc $sdc
file delete $sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
source $::env(PLATFORM)/setRC.tcl
if {$stage eq "place"} {
    estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $views/$::env(DESIGN_TOP)_$corner.lib
puts "abstract: written $views/$::env(DESIGN_TOP)_$corner.lib"
