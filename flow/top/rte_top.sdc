# =====================================================================
# rte_top.sdc
# Clock, modes and port budgets of rte_top
# =====================================================================

# Times in ps, loads in fF. The flow reads this file with no mode set,
# and sign-off sets SIGNOFF_MODE to func or shift.

# Mode and period
set clk_period 1000
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode eq "shift"} {
    set clk_period 10000
}

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
if {$mode eq "func"} {
    # Functional mode holds scan shift and scan mode off, as the interface requires.
    set_case_analysis 0 [get_ports scan_en]
    # Scan mode off releases the sensor inputs to their registers.
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
    # Scan mode holds the sensor inputs at their reset values.
    set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads. The hand-off timing views leave the clock port
# undriven: write_timing_model would count the driving cell into every arc.
if {[info exists ::env(TOP_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The sensor's outputs are given only as valid 220 ps after its clock, so
# for hold they count as changing at the clock edge
set_timing_derate -early -cell_delay 0.0 [get_cells -hierarchical -filter "ref_name == rte_sensor"]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc set_port_budget {outside inputs outputs max_delay} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $max_delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $max_delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# Ray input
set_port_budget $outside \
    [get_ports {ray_in_valid ray_in_data[*]}] \
    [get_ports ray_in_ready] \
    500

# Node request
set_port_budget $outside \
    [get_ports node_req_ready] \
    [get_ports {node_req_valid node_req_addr[*]}] \
    400

# Node response
set_port_budget $outside \
    [get_ports {node_rsp_valid node_rsp_data[*]}] \
    [get_ports node_rsp_ready] \
    380

# Leaf output
set_port_budget $outside \
    [get_ports leaf_out_ready] \
    [get_ports {leaf_out_valid leaf_out_data[*]}] \
    450

# Reset
set_port_budget $outside [get_ports rst_n] {} 500

# Scan access, 40% of the period
set_port_budget $outside \
    [get_ports {scan_mode scan_in[*]}] \
    {} \
    [expr {0.4 * $clk_period}]

# Scan output, 40% of the period: each chain ends on a partition's last
# scan flop, with no lockup after it
set_port_budget $outside {} [get_ports {scan_out[*]}] [expr {0.4 * $clk_period}]

# Scan enable
if {$mode eq "flow"} {
    # scan_en changes only in shift mode, so the flow times it as shift
    # mode does: 40% of the 10 ns period in, ten functional cycles long.
    set_port_budget $outside [get_ports scan_en] {} 4000
    # Setup of scan_en at the shift period
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    # Hold of scan_en kept at the launching edge
    set_multicycle_path -hold 9 -from [get_ports scan_en]
} else {
    set_port_budget $outside [get_ports scan_en] {} [expr {0.4 * $clk_period}]
}
