# Slice power grid

source flow/common.tcl
load_stage floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid, with the M6 straps as the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
foreach layer $followpin_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the short memories with twice the straps, since only one or two M6 straps of each net cross them
define_pdn_grid -name short_memories -voltage_domains CORE -macro -cells fakeram7_64x28 -orient {R0 R180 MX MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid short_memories -layer M5 {*}$short_macro_strap_m5
add_pdn_connect -grid short_memories -layers {M4 M5}
add_pdn_connect -grid short_memories -layers {M5 M6}

# Join the memories' M4 rails with M5 straps over them
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_stripe -grid memories -layer M5 {*}$macro_strap_m5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Check that every supply net is one piece
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/pdn.odb
puts "pdn: written $results/pdn.odb"
