# Scan flop swap

source flow/common.tcl
load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]

# Make sure the shift enable has a net to join
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# Swap every plain flop for its scan twin of the same flavour, leaving out synchronizers
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_([A-Z]+)$} $master -> plain flavour]} { continue }
    if {[matches_any $scan_exclude [$inst getName]]} {
        incr kept
        continue
    }
    set twin [$db findMaster "[dict get $scan_flop_map $plain]_ASAP7_75t_$flavour"]
    if {$twin eq "NULL"} { error "scan: no scan twin for $master" }

    # Rebuild the flop under its own name and in its own group, since the scan twin has more pins
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} { $group addInst $inst }
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flops swapped, $kept synchronizer flops left plain"

# Refuse any flop that has no scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        if {![matches_any $scan_exclude [$inst getName]]} { error "scan: [$inst getName] ($master) cannot be scanned" }
    }
}

# Join the new flops to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

report_flavours
write_db $results/scan.odb
puts "scan: written $results/scan.odb"
