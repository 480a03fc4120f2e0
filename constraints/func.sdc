# ----------------------------------------------------------------------------
# func.sdc  --  Functional mode constraints (ps, fF)
# ----------------------------------------------------------------------------

set core_period  937
set apb_period   5000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros have a typical view only, so their own arcs carry 10%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan flip-flops take D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Core side, west edge
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {rst_n req_valid req_op req_addr req_wdata req_be rsp_ready}]
set core_outputs [get_ports {req_ready rsp_valid rsp_hit rsp_state rsp_data}]

set_input_delay  {*}$core_clock -max 330 $core_inputs
set_input_delay  {*}$core_clock -min 0   $core_inputs
set_output_delay {*}$core_clock -max 330 $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

# ----------------------------------------------------------------------------
# Cluster interconnect, east edge
# ----------------------------------------------------------------------------

set fabric_inputs  [get_ports {fill_valid fill_addr fill_state fill_data victim_ready}]
set fabric_outputs [get_ports {fill_ready victim_valid victim_addr victim_dirty victim_data}]

set_input_delay  {*}$core_clock -max 470 $fabric_inputs
set_input_delay  {*}$core_clock -min 0   $fabric_inputs
set_output_delay {*}$core_clock -max 470 $fabric_outputs
set_output_delay {*}$core_clock -min 0   $fabric_outputs

# ----------------------------------------------------------------------------
# APB3, south edge
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {presetn psel penable pwrite paddr pwdata}]
set apb_outputs [get_ports {prdata pready pslverr}]

set_input_delay  {*}$apb_clock -max [expr {0.45 * $apb_period}] $apb_inputs
set_input_delay  {*}$apb_clock -min 0                           $apb_inputs
set_output_delay {*}$apb_clock -max [expr {0.45 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_clock -min 0                           $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports, south edge
# ----------------------------------------------------------------------------

# Chain 15 holds the pclk flip-flops and chains 0 to 14 the clk ones, so each
# scan port is timed against its own chain's clock.
set apb_chain 15
set core_scan_inputs  [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_scan_input  [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_output [get_ports "scan_out\[$apb_chain\]"]

set_input_delay  {*}$core_clock -max [expr {0.45 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_clock -min 0                            $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.45 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0                            $core_scan_outputs
set_input_delay  {*}$apb_clock  -max [expr {0.45 * $apb_period}]  $apb_scan_input
set_input_delay  {*}$apb_clock  -min 0                            $apb_scan_input
set_output_delay {*}$apb_clock  -max [expr {0.45 * $apb_period}]  $apb_scan_output
set_output_delay {*}$apb_clock  -min 0                            $apb_scan_output

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# APB request into the core: synchronized request level and held address and
# write data, bounded to one core period so the handshake latency holds.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Core acknowledge into the APB side: synchronized acknowledge level and held
# read data and error flag, bounded the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# No hold relation from pclk to clk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# No hold relation from clk to pclk, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
