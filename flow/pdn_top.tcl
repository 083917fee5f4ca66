# Top power grid

source flow/common.tcl
load_stage floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid, with M7 straps over the whole die as the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
foreach layer $followpin_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_stripe -grid core -layer M7 {*}$strap_m7
add_pdn_stripe -grid core -layer M7 {*}$strap_m7_west
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} {*}$via_m6_m7

# Land the M7 straps on the slices' M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells arborg_slice \
    -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} {*}$via_m6_m7

# Join the regfiles' M4 rails with M5 straps over them
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_stripe -grid regfiles -layer M5 {*}$macro_strap_m5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen

# Check that every supply net is one piece
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/pdn.odb
puts "pdn: written $results/pdn.odb"
