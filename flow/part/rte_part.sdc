# =====================================================================
# rte_part.sdc
# Partition constraints by mode and interface
# =====================================================================

# Times in ps and capacitances in fF, as the ASAP7 libraries
#
# Port budgets, counted from the mean clock arrival at the registers:
#
#   Group                 Outside   Inside   Reason
#   node_data, node_valid   700      270     top node register copy, up to 400 um of buffered wire
#   other inputs            550      420     top register one cycle away, wire across the channels
#   outputs                 600      370     partition output register, wire to the top's register
#   scan_en, scan_out       40% of the period, as the top's scan ports
#   scan_in                 40% of the period after the falling edge, behind the top's lockup latch
#
# Inside is the period less the outside budget and the 30 ps setup uncertainty.

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------

# func and shift are set by sign-off; the flow runs with scan_en free
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ---------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------

set period 1000
if {$mode eq "shift"} {
    set period 10000
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ---------------------------------------------------------------------
# Scan enable by mode
# ---------------------------------------------------------------------

# Functional mode: scan flops take D and clock gates follow their enables
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode: scan flops take SI and clock gates stay open
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ---------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakerams have a typical view only, so they take 10%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# ---------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------

# The timing views leave the clock port undriven: write_timing_model would
# count the driving cell into every arc and hide hold at the top
if {[info exists ::env(PART_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The flow's repairs hold the inputs 15 ps past the budget: the tree moves
# between placement estimates and extraction, and partition sign-off 3
# read -6.6 ps and -9.7 ps of hold at 1,106 input endpoints that the flow
# had closed with its 20 ps margin. Sign-off and the views keep 0.
set input_hold 0
if {$mode eq "flow" && ![info exists ::env(PART_VIEW)]} {
    set input_hold -15
}

# ---------------------------------------------------------------------
# Node response bus
# ---------------------------------------------------------------------

set node_inputs [get_ports {node_data[*] node_valid}]
set_input_delay {*}$outside -max 700 $node_inputs
set_input_delay {*}$outside -min $input_hold $node_inputs

# ---------------------------------------------------------------------
# Ray load
# ---------------------------------------------------------------------

set load_inputs [get_ports {load_valid load_slot[*] load_data[*] batch_start}]
set_input_delay {*}$outside -max 550 $load_inputs
set_input_delay {*}$outside -min $input_hold $load_inputs

# ---------------------------------------------------------------------
# Offer, decision and completion
# ---------------------------------------------------------------------

set link_inputs [get_ports {offer_valid offer_entry[*] offer_children[*] offer_last decide_valid decide_commit decide_entry[*]}]
set_input_delay {*}$outside -max 550 $link_inputs
set_input_delay {*}$outside -min $input_hold $link_inputs

set link_outputs [get_ports {answer_valid answer_accept done_valid done_mask[*]}]
set_output_delay {*}$outside -max 600 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# ---------------------------------------------------------------------
# Leaf link
# ---------------------------------------------------------------------

set leaf_inputs [get_ports leaf_credit]
set_input_delay {*}$outside -max 550 $leaf_inputs
set_input_delay {*}$outside -min $input_hold $leaf_inputs

set leaf_outputs [get_ports {leaf_valid leaf_data[*] leaf_empty}]
set_output_delay {*}$outside -max 600 $leaf_outputs
set_output_delay {*}$outside -min 0 $leaf_outputs

# ---------------------------------------------------------------------
# Alarm and reset
# ---------------------------------------------------------------------

set control_inputs [get_ports {alarm rst_n}]
set_input_delay {*}$outside -max 550 $control_inputs
set_input_delay {*}$outside -min $input_hold $control_inputs

# ---------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------

set scan_budget [expr {0.4 * $period}]

set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# The top's lockup latch before each partition chain opens on the falling
# edge, so the chain inputs count the scan budget from that edge. In
# shift mode that leaves 1 ns inside; the flow's 1 ns period leaves 70 ps
# from the port to the chain's first flop.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -max $scan_budget $scan_inputs
set_input_delay {*}$outside -clock_fall -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
