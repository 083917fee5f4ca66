# Synthesis script for gatesyn

set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Read libraries, macros last so that the cells set the units
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
set_dont_use $::env(SYNTH_DONT_USE)

# Read sources
set options {}
foreach box $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $box }
read_rtl -top $::env(SYNTH_TOP) {*}$options {*}$::env(SYNTH_FILES)

# Keep every register as written, so that the RTL proof pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build for the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -effort $::env(SYNTH_EFFORT)

# Write netlist and reports
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
write_netlist $out/synth.v
puts "synthesis: netlist written to $out/synth.v"
