# Top constraints, functional mode

set core_period 740.7
set fabric_period 2500

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock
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

# Scan held off in functional use
set_case_analysis 0 [get_ports scan_mode]
# Shift enable held off in functional use
set_case_analysis 0 [get_ports scan_en]

# Loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fab]

# Headers
set header_ports [get_ports {hdr*_valid hdr*_data[*] hdr*_meta[*]}]
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] $header_ports
set_input_delay {*}$core_clock -min 0 $header_ports

# Results
set result_ports [get_ports {res*_valid res*_hit res*_rule[*] res*_match[*]}]
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $result_ports
set_output_delay {*}$core_clock -min 0 $result_ports

# Host port, with HRESETn released on a fabric clock edge
set host_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready ahb_hresetn}]
set host_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_clock -max [expr {0.40 * $fabric_period}] $host_inputs
set_input_delay {*}$fabric_clock -min 0 $host_inputs
set_output_delay {*}$fabric_clock -max [expr {0.40 * $fabric_period}] $host_outputs
set_output_delay {*}$fabric_clock -min 0 $host_outputs

# Scan ports, with bit 79 on the fabric clock since it serves the fabric flops' own chain
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set bit 0} {$bit < 79} {incr bit} {
    lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$fabric_clock -max [expr {0.40 * $fabric_period}] [get_ports {scan_in[79]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[79]}]
set_output_delay {*}$fabric_clock -max [expr {0.40 * $fabric_period}] [get_ports {scan_out[79]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[79]}]

# Scan inputs change only at the tester's 10 ns shift rate and reach nothing but SI pins, so they get 13 core cycles
set_multicycle_path -setup 13 -from [get_ports {scan_in[*]}]
# Hold stays at the launching edge for the multicycle scan inputs
set_multicycle_path -hold 12 -from [get_ports {scan_in[*]}]
# Scan outputs are sampled only at the tester's 10 ns shift rate, so they get 13 core cycles
set_multicycle_path -setup 13 -to [get_ports {scan_out[*]}]
# Hold stays at the launching edge for the multicycle scan outputs
set_multicycle_path -hold 12 -to [get_ports {scan_out[*]}]

# The host registers hold the configuration bus a cycle before they raise cfg_valid, so each slice's stage
# takes it on the second edge; arborg_host_regs checks in simulation that the bus is steady in that cycle
set_multicycle_path -setup 2 -from [get_cells {u_host_regs.cfg_write* u_host_regs.cfg_word* u_host_regs.cfg_wdata*}] -to [get_pins {cfg_stage*_write*/D cfg_stage*_addr*/D cfg_stage*_wdata*/D}]
# Hold stays at the launching edge for the two-cycle configuration bus
set_multicycle_path -hold 1 -from [get_cells {u_host_regs.cfg_write* u_host_regs.cfg_word* u_host_regs.cfg_wdata*}] -to [get_pins {cfg_stage*_write*/D cfg_stage*_addr*/D cfg_stage*_wdata*/D}]
# The response register takes a stage's read data a cycle after the stage has registered it;
# arborg_host_regs checks in simulation that the data is steady in that cycle
set_multicycle_path -setup 2 -from [get_cells {cfg_stage*_rdata* cfg_stage*_error*}] -to [get_pins {u_host_regs.response_rdata*/D u_host_regs.response_error*/D}]
# Hold stays at the launching edge for the two-cycle read data
set_multicycle_path -hold 1 -from [get_cells {cfg_stage*_rdata* cfg_stage*_error*}] -to [get_pins {u_host_regs.response_rdata*/D u_host_regs.response_error*/D}]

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
