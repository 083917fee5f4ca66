# Slice constraints, functional mode

set period 740.7

# Core clock
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Scan held off in functional use
set_case_analysis 0 [get_ports scan_mode]
# Shift enable held off in functional use
set_case_analysis 0 [get_ports scan_en]

# Loads and drivers
set_load 10 [all_outputs]
# The abstract's timing views are written without port drivers, which would add their delay to every arc
if {![info exists ::abstract_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Header from the top's port buffer
set_input_delay {*}$outside -max [expr {0.52 * $period}] [get_ports {hdr_valid hdr_data[*] hdr_meta[*]}]
# The top launches headers at its own registers' mean arrival, which can come about 20 ps before the slice's
# (the trunk's variation and the balancing step), so the header inputs hold against data that changes that early
set_input_delay {*}$outside -min -20 [get_ports {hdr_valid hdr_data[*] hdr_meta[*]}]

# Result to the strip registers at edge 13
set_output_delay {*}$outside -max [expr {0.60 * $period}] [get_ports {res_valid res_hit res_rule[*] res_match[*] res_meta[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_hit res_rule[*] res_match[*] res_meta[*]}]

# Configuration port from the bridge's core-side registers
set_input_delay {*}$outside -max [expr {0.35 * $period}] [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max [expr {0.35 * $period}] [get_ports {cfg_rdata[*] cfg_error}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rdata[*] cfg_error}]

# Reset straight from the top's register beside the slice's clock pin
set_input_delay {*}$outside -max [expr {0.15 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
