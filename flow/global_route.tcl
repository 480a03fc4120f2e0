# ----------------------------------------------------------------------------
# global_route.tcl  --  Global routing, repair and timing at global route
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_timing.tcl
source [file dirname [info script]]/clock_levels.tcl
source [file dirname [info script]]/clock_route_balance.tcl

read_db $::env(INPUT_DB)
read_kit_liberty
set_kit_dont_use

# Hold repair may use the kit's delay cells, which the platform's pattern for
# weak cells (*xp*) bars. Each gives the delay of several buffers, which cut
# the hold cells after the tree from 20,528 to 6,203 on run r06's tree.
unset_dont_use [get_lib_cells */HB*xp67*]
set_kit_parasitics

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_route_layers

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Overflow stops the stage. The congestion report and a picture of the
# congestion map are kept for the diagnosis. The constraints are read first,
# because the router finds the clock nets through them.
set congestion $::env(FLOW_REPORTS)/5_1_congestion.rpt
use_mode func
pin_access
set failed [catch {global_route -congestion_iterations $::env(ROUTE_ITERATIONS) \
                       -congestion_report_file $congestion -verbose} message]
save_image -width 1400 -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_REPORTS)/5_1_congestion.png
if {$failed} {
    write_db [file rootname $::env(OUTPUT_DB)].failed.odb
    error "global_route: $message"
}

# ----------------------------------------------------------------------------
# Clock balance on the routed wires
# ----------------------------------------------------------------------------

use_mode func
if {$::env(CLOCK_ROUTE_ROUNDS) > 0} {
    # The pads are routed by the resizer as it inserts them; legalization
    # is wrapped in the incremental router, as after the data repair below
    clock_route_balance $::env(FLOW_REPORTS)/5_1_clock_balance.txt \
        [list apply {{congestion} {
            global_route -start_incremental
            detailed_placement
            global_route -end_incremental -congestion_report_file $congestion
        }} $congestion]
    puts [exec cat $::env(FLOW_REPORTS)/5_1_clock_balance.txt]
}

# ----------------------------------------------------------------------------
# Timing at global route
# ----------------------------------------------------------------------------

# The database and the global-route estimate ahead of the data repair are
# kept for flow/clock_judge.tcl, with the clk tree's levels.
estimate_parasitics -global_routing -spef_file $::env(PRE_REPAIR_SPEF)
write_db $::env(PRE_REPAIR_DB)
write_clock_levels $::env(FLOW_REPORTS)/5_1_clock_levels.tsv 0 1 0
report_stage_timing 5_1_pre func

# Repair with the routed wire estimates. With global-route parasitics the
# resizer routes each net that it changes again itself, so only the moves of
# legalization are wrapped in the incremental router. Routing the repaired
# placement again from the start (run r09) moved other nets' routes: setup
# went from -37.8 ps in the repair's estimate to -200.7 ps. Starting the
# incremental router ahead of the repair stopped with GRT-0229 (run r09a).
# Should the incremental router stop, the placement is routed again from the
# start, and the report 5_1_route_attempts.txt says so.
proc legalize_routed {congestion} {
    global_route -start_incremental
    detailed_placement
    if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
        set notes [open $::env(FLOW_REPORTS)/5_1_route_attempts.txt a]
        puts $notes "incremental global routing stopped ($message); routed again from the start"
        close $notes
        global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -congestion_report_file $congestion
    }
}

# scan_en is held by case analysis in func, and the repair skips a held net,
# so it is released while the repair runs: at global route in run r11 its
# second-level buffers saw 1,586 ps of input slew.
#
# The repair keeps a margin below the slew and capacitance limits
# (REPAIR_SLEW_MARGIN, REPAIR_CAP_MARGIN percent): on run r12's database,
# rebuilt as r14 base, the 36 pins over the slew limit both at global route
# and extracted had up to 12.2% more slew extracted (median 2.6%), and 63
# pins that passed at global route failed extracted, up to 376.1 ps against
# 320 ps (runs/r14_clock_levels.rst, section 3).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
legalize_routed $congestion

# The port delays are referenced to a register at the mean clock arrival,
# which the constraints pick when they are read. Read before the estimate,
# they keep the pick of the balance's own timing, and the repair put two
# hold cells on interconnect input ports that the stage's report then found
# 120 ps over their hold (run r15 p), so each repair reads them again on its
# own estimate.
proc retime_mode {mode} {
    use_mode $mode
    estimate_parasitics -global_routing
    use_mode $mode
    estimate_parasitics -global_routing
}

retime_mode func
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
retime_mode func
repair_hold_macros_last $::env(ROUTE_HOLD_MARGIN)
legalize_routed $congestion

retime_mode shift
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
legalize_routed $congestion

# The shift repair and legalization move cells after the func hold repair
# (run r14 a4: +2.7 ps at FF against a 10 ps margin), so func is repaired
# once more on the legalized placement
retime_mode func
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
legalize_routed $congestion
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing 5_1_global shift
use_mode func
estimate_parasitics -global_routing
report_stage_timing 5_1_global func

global_connect
write_guides $::env(GUIDES)
write_db $::env(OUTPUT_DB)
