# Top constraints, scan capture mode

set core_period 10000
set fabric_period 10000

# Core clock at the tester's rate
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock at the tester's rate
create_clock -name clk_fab -period $fabric_period [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The regfiles have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Scan test mode on
set_case_analysis 1 [get_ports scan_mode]
# Scan enable off, so every flop captures
set_case_analysis 0 [get_ports scan_en]

# Loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Tester budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fab]

# Core-side ports, leaving scan bit 79 to the fabric clock since it serves the fabric flops' own chain
set core_inputs [get_ports {hdr*_valid hdr*_data[*] hdr*_meta[*] scan_en scan_mode}]
set core_outputs [get_ports {res*_valid res*_hit res*_rule[*] res*_match[*]}]
for {set bit 0} {$bit < 79} {incr bit} {
    lappend core_inputs [get_ports "scan_in\[$bit\]"]
    lappend core_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Host port and the fabric scan chain
set host_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready ahb_hresetn scan_in[79]}]
set host_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[79]}]
set_input_delay {*}$fabric_clock -max [expr {0.40 * $fabric_period}] $host_inputs
set_input_delay {*}$fabric_clock -min 0 $host_inputs
set_output_delay {*}$fabric_clock -max [expr {0.40 * $fabric_period}] $host_outputs
set_output_delay {*}$fabric_clock -min 0 $host_outputs

# The core reset asserts at any time and is released through the synchronizers: bound its wire
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# The synchronizers take any arrival of the core reset, so it has no hold check
set_false_path -hold -from [get_ports rst_core_n]

# Bridge requests and held words reach the fabric side's synchronizers within one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_fab]
# The fabric side's synchronizers take any arrival, so core-to-fabric paths have no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Acknowledges and read words reach the core side's synchronizers within one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fab] -to [get_clocks clk_core]
# HRESETn reaches the core side's reset synchronizer within one fabric period of its release
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports ahb_hresetn] -to [get_clocks clk_core]
# The core side's synchronizers take any arrival, so fabric-to-core paths have no hold check
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
