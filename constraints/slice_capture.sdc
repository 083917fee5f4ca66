# Slice constraints, scan capture mode

set period 10000

# Core clock at the tester's rate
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

# Scan test mode on
set_case_analysis 1 [get_ports scan_mode]
# Scan enable off, so every flop captures
set_case_analysis 0 [get_ports scan_en]

# Loads and drivers
set_load 10 [all_outputs]
# The abstract's timing views are written without port drivers, which would add their delay to every arc
if {![info exists ::abstract_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Tester budgets against the mean clock arrival, with the top's wire to each slice added
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
