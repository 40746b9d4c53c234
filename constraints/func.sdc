# ----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints of fred
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF, as in the kit's Liberty.

# ============================================================================
# Speed grade
# ============================================================================

# FLOW_GRADE names the file of clock periods, uncertainties and budgets in
# constraints/grades, fred where it is not set.
set speed_grade [expr {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "" ? $::env(FLOW_GRADE) : "fred"}]
source constraints/grades/$speed_grade.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core   -period $grade_core_period   [get_ports clk_core]
create_clock -name clk_fabric -period $grade_fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup $grade_core_setup_uncertainty   [get_clocks clk_core]
set_clock_uncertainty -setup $grade_fabric_setup_uncertainty [get_clocks clk_fabric]
set_clock_uncertainty -hold  $grade_hold_uncertainty         [get_clocks {clk_core clk_fabric}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off in this mode, so the scan flops and the clock gates'
# test enables sit on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0  [all_outputs]
set_load 10.0 [get_ports {qout*_valid qout*_data[*]}]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# Quad ingress, south edge
set qin_inputs  [get_ports {qin*_valid qin*_data[*]}]
set qin_outputs [get_ports {qin*_ready}]
set_input_delay  {*}$core -max $grade_ingress_input  $qin_inputs
set_input_delay  {*}$core -min 0   $qin_inputs
set_output_delay {*}$core -max $grade_ingress_output $qin_outputs
set_output_delay {*}$core -min 0   $qin_outputs

# Ticket stream, west edge
set ticket_inputs  [get_ports {tkt_valid tkt_data[*]}]
set ticket_outputs [get_ports {tkt_ready}]
set_input_delay  {*}$core -max $grade_ticket_input  $ticket_inputs
set_input_delay  {*}$core -min 0   $ticket_inputs
set_output_delay {*}$core -max $grade_ticket_output $ticket_outputs
set_output_delay {*}$core -min 0   $ticket_outputs

# Egress and credit return, north edge
set egress_inputs  [get_ports {qout*_credit}]
set egress_outputs [get_ports {qout*_valid qout*_data[*]}]
set_input_delay  {*}$core -max $grade_egress_input  $egress_inputs
set_input_delay  {*}$core -min 0   $egress_inputs
set_output_delay {*}$core -max $grade_egress_output $egress_outputs
set_output_delay {*}$core -min 0   $egress_outputs

# AHB-Lite, east edge
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$fabric -max $grade_ahb_input  $ahb_inputs
set_input_delay  {*}$fabric -min 0   $ahb_inputs
set_output_delay {*}$fabric -max $grade_ahb_output $ahb_outputs
set_output_delay {*}$fabric -min 0   $ahb_outputs

# Scan, east edge
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max 830 $scan_inputs
set_input_delay  {*}$core -min 0   $scan_inputs
set_output_delay {*}$core -max 830 $scan_outputs
set_output_delay {*}$core -min 0   $scan_outputs

# ============================================================================
# Exceptions
# ============================================================================

# The scan chains carry no data in this mode, so their ports are false paths.
# Their budget is held in the scan mode.
set_false_path -from $scan_inputs
set_false_path -to   $scan_outputs

# The two clocks are asynchronous. Every crossing passes a two-flop
# synchronizer or is held stable by the handshake, so setup is bounded to one
# core period and hold is not checked.
set_max_delay $grade_crossing_bound -ignore_clock_latency -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_max_delay $grade_crossing_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# The reset inputs are asynchronous and enter a two-flop synchronizer of their
# own clock, so they are bounded like a crossing.
set reset_inputs [get_ports {rst_core_n rst_fabric_n}]
set_max_delay $grade_reset_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
