# Netlist of a placed DEF

foreach lef $::env(EQUIV_LEFS) { read_lef $lef }
read_def $::env(EQUIV_DEF)

# Leave out the cells that have no logic, which the checker cannot read
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
puts "equiv: netlist written to $::env(EQUIV_NETLIST)"
