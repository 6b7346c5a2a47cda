# ============================================================================
# pfu_top_shift.sdc : top-level constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets (ps)
# ----------------------------------------------------------------------------

set shift_period     10000
set port_delay       [expr {0.5 * $shift_period}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input and every clock gate is open in shift.
# test_mode stays free and is timed as an input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Histogram memories have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The partitions' timing views give their inputs no transition limit, and
# long top wires reached lane pins at up to 1.33 ns (top-route-14). The kit's
# own 320 ps limit holds at every pin of the design.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set clk_outside     [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# Streams and register port
set clk_inputs  [get_ports -filter "direction == input"  {pix_* hm_* lbl_*}]
set clk_outputs [get_ports -filter "direction == output" {pix_* hm_* lbl_*}]
set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]

# Scan chain 7 holds the reg_clk flops alone, so its ports are timed on reg_clk
lappend clk_inputs  {*}[get_ports {rst_n scan_en test_mode}]
lappend clk_inputs  {*}[get_ports -filter {full_name != scan_in[7]}  scan_in*]
lappend clk_outputs {*}[get_ports -filter {full_name != scan_out[7]} scan_out*]
lappend reg_inputs  {*}[get_ports {reg_rst_n scan_in[7]}]
lappend reg_outputs {*}[get_ports {scan_out[7]}]

set_input_delay  {*}$clk_outside     -max $port_delay $clk_inputs
set_input_delay  {*}$clk_outside     -min 0           $clk_inputs
set_output_delay {*}$clk_outside     -max $port_delay $clk_outputs
set_output_delay {*}$clk_outside     -min 0           $clk_outputs
set_input_delay  {*}$reg_clk_outside -max $port_delay $reg_inputs
set_input_delay  {*}$reg_clk_outside -min 0           $reg_inputs
set_output_delay {*}$reg_clk_outside -max $port_delay $reg_outputs
set_output_delay {*}$reg_clk_outside -min 0           $reg_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

set crossing_bound 1111

# Functional crossings keep their bound in shift. No scan chain crosses
# between the clocks, and their trees are not balanced to each other.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Same bound from clk into reg_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check between trees that are not balanced to each other
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check between trees that are not balanced to each other
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
