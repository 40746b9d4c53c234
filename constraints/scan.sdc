# ----------------------------------------------------------------------------
# scan.sdc
# Scan shift and capture constraints of fred
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF, as in the kit's Liberty. The clocks and
# port budgets of this mode are the same in every speed grade, and only the
# reset bound follows the grade's core period.

# ============================================================================
# Speed grade
# ============================================================================

set speed_grade [expr {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "" ? $::env(FLOW_GRADE) : "fred"}]
source constraints/grades/$speed_grade.tcl

# ============================================================================
# Clocks
# ============================================================================

# The tester drives both clock ports from one source at the shift rate, so
# the two domains are timed against each other here.
create_clock -name clk_core   -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

set_clock_uncertainty -setup 300.0 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold  8.0   [get_clocks {clk_core clk_fabric}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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
set_input_delay  {*}$core -max 360 $qin_inputs
set_input_delay  {*}$core -min 0   $qin_inputs
set_output_delay {*}$core -max 400 $qin_outputs
set_output_delay {*}$core -min 0   $qin_outputs

# Ticket stream, west edge
set ticket_inputs  [get_ports {tkt_valid tkt_data[*]}]
set ticket_outputs [get_ports {tkt_ready}]
set_input_delay  {*}$core -max 400 $ticket_inputs
set_input_delay  {*}$core -min 0   $ticket_inputs
set_output_delay {*}$core -max 400 $ticket_outputs
set_output_delay {*}$core -min 0   $ticket_outputs

# Egress and credit return, north edge
set egress_inputs  [get_ports {qout*_credit}]
set egress_outputs [get_ports {qout*_valid qout*_data[*]}]
set_input_delay  {*}$core -max 580 $egress_inputs
set_input_delay  {*}$core -min 0   $egress_inputs
set_output_delay {*}$core -max 580 $egress_outputs
set_output_delay {*}$core -min 0   $egress_outputs

# AHB-Lite, east edge
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$fabric -max 830 $ahb_inputs
set_input_delay  {*}$fabric -min 0   $ahb_inputs
set_output_delay {*}$fabric -max 830 $ahb_outputs
set_output_delay {*}$fabric -min 0   $ahb_outputs

# Scan, east edge
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max 830 $scan_inputs
set_input_delay  {*}$core -min 0   $scan_inputs
set_output_delay {*}$core -max 830 $scan_outputs
set_output_delay {*}$core -min 0   $scan_outputs

# ============================================================================
# Exceptions
# ============================================================================

# The reset inputs stay asynchronous under test and enter a two-flop
# synchronizer of their own clock, so they are bounded as in the functional
# mode and hold is not checked.
set reset_inputs [get_ports {rst_core_n rst_fabric_n}]
set_max_delay $grade_reset_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
