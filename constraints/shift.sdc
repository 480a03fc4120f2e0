# ----------------------------------------------------------------------------
# shift.sdc  --  Scan shift mode constraints (ps, fF)
# ----------------------------------------------------------------------------

set shift_period 10000
set core_period  937

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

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

# Scan shift: every scan flip-flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

set port_delay [expr {0.45 * $shift_period}]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------

# Chain 15 holds the pclk flip-flops and chains 0 to 14 the clk ones.
set apb_chain 15
set core_inputs  [get_ports {rst_n req_valid req_op req_addr req_wdata req_be rsp_ready
                             fill_valid fill_addr fill_state fill_data victim_ready scan_en}]
set core_outputs [get_ports {req_ready rsp_valid rsp_hit rsp_state rsp_data
                             fill_ready victim_valid victim_addr victim_dirty victim_data}]
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_clock -max $port_delay $core_inputs
set_input_delay  {*}$core_clock -min 0           $core_inputs
set_output_delay {*}$core_clock -max $port_delay $core_outputs
set_output_delay {*}$core_clock -min 0           $core_outputs

# ----------------------------------------------------------------------------
# Ports on pclk
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports [list presetn psel penable pwrite paddr pwdata "scan_in\[$apb_chain\]"]]
set apb_outputs [get_ports [list prdata pready pslverr "scan_out\[$apb_chain\]"]]

set_input_delay  {*}$apb_clock -max $port_delay $apb_inputs
set_input_delay  {*}$apb_clock -min 0           $apb_inputs
set_output_delay {*}$apb_clock -max $port_delay $apb_outputs
set_output_delay {*}$apb_clock -min 0           $apb_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The functional crossings keep their bound of one core period in this mode,
# because the two clock ports are still driven apart.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Same bound from clk to pclk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# No hold relation from pclk to clk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# No hold relation from clk to pclk, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
